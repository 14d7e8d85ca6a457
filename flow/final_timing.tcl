# ============================================================================
#  final_timing.tcl    Final report at sign-off's parasitic corners
# ============================================================================

# The stock report reads one SPEF at the nominal capacitance of the
# extraction rules for every corner. Sign-off scales every capacitance of the
# same extraction by a factor for each corner, which cost the term hit paths
# 0.61 ns of setup, so each corner reads its own scaled copy here and the
# metrics are reported again.

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 161 "no extracted parasitics in $spef"
}
set factors $::env(PRESCOTT_CAP_SCALE)
foreach corner $::env(CORNERS) {
    if {![dict exists $factors $corner]} {
        utl::error FLW 162 "PRESCOTT_CAP_SCALE has no factor for corner $corner"
    }
}

# ----------------------------------------------------------------------------
#  Corner copies of the SPEF
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
    set copy $::env(RESULTS_DIR)/6_final_$corner.spef
    set source [open $spef r]
    set target [open $copy w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit scale]} {
            puts $target "*C_UNIT [expr {$unit * [dict get $factors $corner]}] $scale"
            set scaled 1
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        utl::error FLW 163 "$spef has no C_UNIT line"
    }
    read_spef -corner $corner $copy
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

# The flow's SDC leaves scan_en and test_mode free, and sign-off's func mode
# holds them at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_metrics 6 "finish"
