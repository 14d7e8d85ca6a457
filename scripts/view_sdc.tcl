# ============================================================================
#  view_sdc.tcl    Resolved constraints of one mode for hand-off
# ============================================================================

set mode    $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)
set odb     $::env(VIEW_ODB)
set output  $::env(VIEW_SDC)

proc refuse {message} {
    puts "view_sdc: $message"
    exit 1
}

if {![file exists constraints/prescott_$mode.sdc]} { refuse "no constraints for the mode '$mode'" }
if {![file exists $odb]} { refuse "no database '$odb'" }

# ----------------------------------------------------------------------------
#  Corners
# ----------------------------------------------------------------------------

# Every corner is loaded, so that each register chosen as a reference pin
# lies nearest the mean clock arrival at all of them.
define_corners {*}$corners
foreach corner $corners {
    foreach liberty $::env(VIEW_LIBERTY_$corner) {
        if {![file exists $liberty]} { refuse "no Liberty $liberty" }
        read_liberty -corner $corner $liberty
    }
}
read_db $odb
foreach corner $corners {
    set spef $::env(VIEW_SPEF_$corner)
    if {![file exists $spef]} { refuse "no SPEF $spef" }
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

# The func constraints hold scan_en and test_mode at 0 only when SIGNOFF_MODE
# is set, as it is in every sign-off session.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source constraints/prescott_$mode.sdc

set scratch $output.raw
write_sdc -no_timestamp $scratch

set input [open $scratch]
set text  [read $input]
close $input
file delete $scratch
if {[string first /opt/signoff $text] >= 0} { refuse "the written SDC still names a file of the sign-off installation" }

set sdc [open $output w]
puts $sdc "# Written by scripts/view_sdc.tcl from $odb, mode $mode, corners [join $corners {, }]"
puts -nonewline $sdc $text
close $sdc
puts "view_sdc: wrote $output"
