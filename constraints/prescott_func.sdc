# ============================================================================
#  prescott_func.sdc    Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name reg_clk  -period 20.0  [get_ports reg_clk]
foreach link {0 1 2 3} {
    create_clock -name lclk$link -period 10.0 [get_ports lclk$link]
}

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lclk*]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]

# The flow leaves scan_en and test_mode free, so that shift paths are timed
# and get hold repair. Sign-off holds them at 0 in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/prescott_common.sdc

# ----------------------------------------------------------------------------
#  Links
# ----------------------------------------------------------------------------

# Lanes are valid from 1.75 ns before to 1.75 ns after the forwarded clock's
# rising edge at the pins, so the budgets count from the lclk pin.
foreach link {0 1 2 3} {
    set lanes [get_ports "link${link}_data[*] link${link}_frame"]
    set_input_delay  -clock lclk$link -min 1.75 $lanes
    set_input_delay  -clock lclk$link -max 8.25 $lanes
    set_output_delay -clock lclk$link -min 0.0  [get_ports link${link}_pause]
    set_output_delay -clock lclk$link -max 4.2  [get_ports link${link}_pause]
}

# ----------------------------------------------------------------------------
#  Match stream
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -min 0.0  [get_ports match_ready]
set_input_delay  {*}$core_outside -max 3.75 [get_ports match_ready]
set_output_delay {*}$core_outside -min 0.0  [get_ports "match_data[*] match_valid"]
set_output_delay {*}$core_outside -max 3.75 [get_ports "match_data[*] match_valid"]

# ----------------------------------------------------------------------------
#  Register port
# ----------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]
set register_inputs  [get_ports "cfg_addr[*] cfg_wdata[*] cfg_write cfg_req"]
set register_outputs [get_ports "cfg_rdata[*] cfg_ack"]
set_input_delay  {*}$register_outside -min 0.0 $register_inputs
set_input_delay  {*}$register_outside -max 8.0 $register_inputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs
set_output_delay {*}$register_outside -max 8.0 $register_outputs

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

source constraints/prescott_scan.sdc
