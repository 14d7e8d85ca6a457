# ============================================================================
#  flat_timing.tcl    Port timing of the routed block at one corner
# ============================================================================

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set odb    $::env(VIEW_ODB)
set spef   $::env(VIEW_SPEF)
set sdc    $::env(VIEW_SDC)
set output $::env(PORT_TABLE)

proc refuse {message} {
    puts "flat_timing: $message, not run"
    puts "flat_timing: FAIL"
    exit 1
}

foreach file [concat $::env(VIEW_LIBERTY) [list $odb $spef $sdc]] {
    if {![file exists $file]} { refuse "no file $file" }
}

foreach liberty $::env(VIEW_LIBERTY) { read_liberty $liberty }
read_db $odb
read_spef $spef

# ----------------------------------------------------------------------------
#  Constraints as the model saw them
# ----------------------------------------------------------------------------

# write_timing_model sets aside port delays, port loads and derates, and the
# model is written without driving cells. The output load stays, since the
# model's tables are read at the same load.
set input [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $input]] \n]
close $input
set left_out {set_driving_cell set_input_delay set_output_delay set_timing_derate}
set kept [lmap line $lines {
    if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $left_out} continue
    set line
}]

file mkdir [file dirname $output]
set copy [open $output.sdc w]
puts $copy [join $kept \n]
close $copy
read_sdc $output.sdc
file delete $output.sdc

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------

source [file dirname [info script]]/port_timing.tcl
set count [write_port_timing $output "the routed block $odb, mode $mode, corner $corner"]
if {$count == 0} { refuse "no port has a figure" }
puts "flat_timing: wrote $output, $count figures"
