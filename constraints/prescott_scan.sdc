# ============================================================================
#  prescott_scan.sdc    Scan port budgets for both modes
# ============================================================================

# Chains 0 to 7 run on core_clk, 8 to 11 on lclk0 to lclk3, 12 on reg_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lclk0 lclk1 lclk2 lclk3 reg_clk}

set chain 0
foreach clock $chain_clocks {
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -min 0.0      [get_ports "scan_in[$chain]"]
    set_input_delay  {*}$outside -max $quarter [get_ports "scan_in[$chain]"]
    set_output_delay {*}$outside -min 0.0      [get_ports "scan_out[$chain]"]
    set_output_delay {*}$outside -max $quarter [get_ports "scan_out[$chain]"]
    incr chain
}

# The tester sets scan_en and test_mode a quarter period ahead of every clock.
foreach clock [lsort -unique $chain_clocks] {
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -add_delay -min 0.0      [get_ports "scan_en test_mode"]
    set_input_delay {*}$outside -add_delay -max $quarter [get_ports "scan_en test_mode"]
}
