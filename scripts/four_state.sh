#!/usr/bin/env bash
# ============================================================================
#  four_state.sh    Four-state reset simulation of the RTL and netlist
# ============================================================================
set -uo pipefail

netlist=${1:-}
work=${FOUR_STATE_WORK:-build/checks/four_state}
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "four_state: $*, not run"
    echo "four_state: FAIL"
    exit 1
}

for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in $rtl_files; do
    [ -f "$file" ] || fail "no RTL file $file"
done
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/*.log "$work"/prescott.v

# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------

# The kit's flip-flops and latches switch Q in zero time, so behind a clock
# gate a register can take its neighbour's new value in the same edge. A
# working copy gives Q and Q_N 10 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #(0.01) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v" \
    || fail "the flip-flop models of the kit have changed"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# ----------------------------------------------------------------------------
#  Netlist from a database
# ----------------------------------------------------------------------------

if [[ "$netlist" == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad is not installed"
    echo "read_db $netlist; write_verilog $work/prescott.v" > "$work/write_netlist.tcl"
    timeout 600 openroad -exit -no_splash -no_init -threads 4 "$work/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || fail "no netlist could be written from $netlist"
    echo "four_state: netlist written from $netlist"
    netlist=$work/prescott.v
fi

# ----------------------------------------------------------------------------
#  Simulations
# ----------------------------------------------------------------------------

# run NAME FILES...: compile and simulate, leaving NAME.log
run() {
    local name=$1
    shift
    iverilog -g2012 -s four_state_tb -o "$work/$name.vvp" scripts/four_state_tb.v "$@" "${models[@]}" \
        > "$work/$name.compile.log" 2>&1 \
        || { grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -20; return 2; }
    timeout 600 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    local status=$?
    sed -n 's/^/  /; /\$finish called/!p' "$work/$name.log"
    [ $status -eq 124 ] && { echo "  timed out after 600 s"; return 2; }
    [ $status -eq 0 ] && grep -qE '^[1-9][0-9]* passed, 0 failed$' "$work/$name.log"
}

failures=0
echo "four_state: RTL: $(echo $rtl_files)"
run rtl $rtl_files || failures=$((failures + 1))

if [ -n "$netlist" ]; then
    echo "four_state: netlist: $netlist"
    run netlist "$netlist" || failures=$((failures + 1))
else
    echo "four_state: netlist: none given"
fi

echo "four_state: Icarus with the kit's cell and SRAM models, every register starting unknown"
echo "four_state: not covered: scan_en or test_mode at 1, link traffic, register accesses"
if [ $failures -ne 0 ]; then
    echo "four_state: FAIL, $failures of the simulations failed"
    exit 1
fi
echo "four_state: PASS"
