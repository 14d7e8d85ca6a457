# ============================================================================
#  view_corner.tcl    Routed block at one corner for the view scripts
# ============================================================================

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set odb    $::env(VIEW_ODB)
set spef   $::env(VIEW_SPEF)
set sdc    $::env(VIEW_SDC)

proc refuse {message} {
    puts "$::check: $message, not run"
    puts "$::check: FAIL"
    exit 1
}

foreach file [concat $::env(VIEW_LIBERTY) [list $odb $spef $sdc]] {
    if {![file exists $file]} { refuse "no file $file" }
}

# With several corners loaded, a model took the slow corner's
# clock-to-output at the fast corner, so each session loads one.
foreach liberty $::env(VIEW_LIBERTY) { read_liberty $liberty }
read_db $odb
read_spef $spef

# The SDC is read from a copy without the commands named, since
# write_timing_model counts a clock port's driving cell into every arc and
# sets aside port delays and derates.
proc read_sdc_without {sdc commands scratch} {
    set input [open $sdc]
    set lines [split [string map [list "\\\n" " "] [read $input]] \n]
    close $input
    set kept [lmap line $lines {
        if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $commands} continue
        set line
    }]
    file mkdir [file dirname $scratch]
    set copy [open $scratch w]
    puts $copy [join $kept \n]
    close $copy
    read_sdc $scratch
    file delete $scratch
}
