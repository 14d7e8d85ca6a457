# ============================================================================
#  stage_timing.tcl    Setup and hold of one flow stage
# ============================================================================

# Run through the flow's run target, so that corners and layer values are
# the flow's own. scan_en and test_mode are held at 0, as sign-off's func
# mode holds them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set stage $::env(STAGE_NAME)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "grt"} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach {corner kind} {slow max fast min slow min} {
    set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
    puts [format "stage_timing: %-5s %-4s %-3s worst slack %.3f ns" $stage $corner $kind $slack]
}
report_tns
