# ============================================================================
#  prescott_shift.sdc    Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

foreach clock {core_clk reg_clk lclk0 lclk1 lclk2 lclk3} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}

set_clock_uncertainty -setup 1.2 [all_clocks]

# Shift holds the scan enable, and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/prescott_common.sdc

# ----------------------------------------------------------------------------
#  Functional ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every port a quarter period from the edge of
# the clock that times it in operation.
foreach link {0 1 2 3} {
    set link_outside [at_mean_arrival lclk$link]
    set lanes [get_ports "link${link}_data[*] link${link}_frame"]
    set_input_delay  {*}$link_outside -min 0.0  $lanes
    set_input_delay  {*}$link_outside -max 10.0 $lanes
    set_output_delay {*}$link_outside -min 0.0  [get_ports link${link}_pause]
    set_output_delay {*}$link_outside -max 10.0 [get_ports link${link}_pause]
}

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -min 0.0  [get_ports match_ready]
set_input_delay  {*}$core_outside -max 10.0 [get_ports match_ready]
set_output_delay {*}$core_outside -min 0.0  [get_ports "match_data[*] match_valid"]
set_output_delay {*}$core_outside -max 10.0 [get_ports "match_data[*] match_valid"]

set register_outside [at_mean_arrival reg_clk]
set register_inputs  [get_ports "cfg_addr[*] cfg_wdata[*] cfg_write cfg_req"]
set register_outputs [get_ports "cfg_rdata[*] cfg_ack"]
set_input_delay  {*}$register_outside -min 0.0  $register_inputs
set_input_delay  {*}$register_outside -max 10.0 $register_inputs
set_output_delay {*}$register_outside -min 0.0  $register_outputs
set_output_delay {*}$register_outside -max 10.0 $register_outputs

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

source constraints/prescott_scan.sdc
