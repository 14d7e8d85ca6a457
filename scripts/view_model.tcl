# ============================================================================
#  view_model.tcl    Liberty timing model of one mode and corner
# ============================================================================

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set odb    $::env(VIEW_ODB)
set spef   $::env(VIEW_SPEF)
set sdc    $::env(VIEW_SDC)
set output $::env(VIEW_LIB)

proc refuse {message} {
    puts "view_model: $message"
    exit 1
}

foreach file [concat $::env(VIEW_LIBERTY) [list $odb $spef $sdc]] {
    if {![file exists $file]} { refuse "no file $file" }
}

# ----------------------------------------------------------------------------
#  Block at one corner
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model took the slow corner's
# clock-to-output, so each session loads one.
foreach liberty $::env(VIEW_LIBERTY) { read_liberty $liberty }
read_db $odb
read_spef $spef

# ----------------------------------------------------------------------------
#  Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of a clock port into every arc,
# so the set_driving_cell lines are left out of the copy that is read here.
set input [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $input]] \n]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]

set scratch [file rootname $output].sdc
set copy [open $scratch w]
puts $copy [join $kept \n]
close $copy
read_sdc $scratch
file delete $scratch

# ----------------------------------------------------------------------------
#  Model
# ----------------------------------------------------------------------------

set library prescott_${mode}_$corner
write_timing_model -library_name $library -cell_name prescott $output.raw

set input [open $output.raw]
set text  [read $input]
close $input
file delete $output.raw

set model [open $output w]
puts $model "/* Written by scripts/view_model.tcl from $odb and $spef, mode $mode, corner $corner */"
puts -nonewline $model $text
close $model
puts "view_model: wrote $output"
