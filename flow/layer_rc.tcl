# ============================================================================
#  layer_rc.tcl    Wire parasitics of each corner for the estimates
# ============================================================================

# Sign-off times the slow corner with every extracted capacitance 12%
# higher and the fast corner with it 12% lower. The placement, clock tree and
# global-route estimates scale the platform's layer values the same way, so
# that their repairs see sign-off's corners. Resistance is left as it is.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach {corner scale} $::env(PRESCOTT_CAP_SCALE) {
    foreach line $rc_lines {
        if {![regexp {^set_(layer|wire)_rc } $line]} continue
        if {[regexp -- {-capacitance\s+(\S+)} $line -> capacitance]} {
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" line
        }
        eval $line -corner $corner
    }
}
