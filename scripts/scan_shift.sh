#!/usr/bin/env bash
# ============================================================================
#  scan_shift.sh    Scan shift simulation of the stitched netlist
# ============================================================================
set -uo pipefail

database=${1:?usage: scan_shift.sh DATABASE [WORK]}
work=${2:-build/checks/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "scan_shift: $*, not run"
    echo "scan_shift: FAIL"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
for tool in openroad iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
rm -f "$work"/prescott.v "$work"/chains.args "$work"/scan_shift.vvp "$work"/simulation.log

# ----------------------------------------------------------------------------
#  Netlist and chains
# ----------------------------------------------------------------------------

SCAN_ODB=$database SCAN_NETLIST=$work/prescott.v SCAN_ARGUMENTS=$work/chains.args \
    timeout 600 openroad -exit -no_splash -no_init -threads 4 scripts/scan_chains.tcl \
    > "$work/chains.log" 2>&1
rules=$?
grep '^scan_chains:' "$work/chains.log"
[ $rules -eq 0 ] || [ $rules -eq 3 ] || fail "the netlist or the chains could not be read from $database"

# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------

# The kit's flip-flops and latches switch Q in zero time, so behind a clock
# tree a register can take its neighbour's new value in the same edge. A
# working copy gives Q and Q_N 10 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #(0.01) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v" \
    || fail "the flip-flop models of the kit have changed"

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

echo "scan_shift: iverilog on $work/prescott.v with the kit's cell and SRAM models"
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    scripts/scan_shift_tb.v "$work/prescott.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "the netlist did not compile"; }

timeout 1200 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/simulation.log" 2>&1
status=$?
grep -E '^chain|passed,' "$work/simulation.log"
echo "scan_shift: not covered: capture cycles, and cell delays other than the 10 ps at Q"
[ $status -eq 124 ] && fail "the simulation timed out after 1200 s"

chains=$(grep -c '^+length' "$work/chains.args")
if [ $status -ne 0 ] || ! grep -qx "$chains passed, 0 failed" "$work/simulation.log"; then
    echo "scan_shift: FAIL, the shift $([ $rules -eq 3 ] && echo "and the chain rules ")failed"
    exit 1
fi
if [ $rules -eq 3 ]; then
    echo "scan_shift: FAIL, every chain shifts but the chain rules failed"
    exit 1
fi
echo "scan_shift: PASS, $chains chains shifted with scan_en and test_mode at 1"
