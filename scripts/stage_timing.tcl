# ============================================================================
#  stage_timing.tcl    Setup and hold of one flow stage
# ============================================================================

# Run through the flow's run target, so that corners and layer values are
# the flow's own. scan_en and test_mode are held at 0, as sign-off's func
# mode holds them.
#
# Global-route parasitics exist only in the session that routed. Guides read
# back from a file are not meant for them (GRT-0008), and on signoff6's
# tree they gave +0.310 and -0.132 ns, against +0.042 and -0.037 ns on the
# routes of the stage run again (record clock2). So for the global route
# stage the flow's own stage script is run here on a copy of the tree
# database (4_cts.odb and 4_cts.sdc in the results folder), repairs
# included, and timed on its routes.
set stage $::env(STAGE_NAME)
if {$stage eq "grt"} {
    source $::env(SCRIPTS_DIR)/global_route.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
    if {$stage ne "place"} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach {corner kind} {slow max fast min slow min} {
    set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
    puts [format "stage_timing: %-5s %-4s %-3s worst slack %.3f ns" $stage $corner $kind $slack]
}
report_tns
