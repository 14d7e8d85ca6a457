# ============================================================================
#  view_model.tcl    Liberty timing model of one mode and corner
# ============================================================================

set check  view_model
set output $::env(VIEW_LIB)
source [file dirname [info script]]/view_corner.tcl

# ----------------------------------------------------------------------------
#  Constraints without driving cells
# ----------------------------------------------------------------------------

read_sdc_without $sdc {set_driving_cell} [file rootname $output].sdc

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
