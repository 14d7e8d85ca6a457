# ============================================================================
#  flat_timing.tcl    Port timing of the routed block at one corner
# ============================================================================

set check  flat_timing
set output $::env(PORT_TABLE)
source [file dirname [info script]]/view_corner.tcl

# ----------------------------------------------------------------------------
#  Constraints as the model saw them
# ----------------------------------------------------------------------------

# The model is written without driving cells, port delays and derates. The
# output load stays, since the model's tables are read at the same load.
read_sdc_without $sdc {set_driving_cell set_input_delay set_output_delay set_timing_derate} $output.sdc

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------

source [file dirname [info script]]/port_timing.tcl
set count [write_port_timing $output "the routed block $odb, mode $mode, corner $corner"]
if {$count == 0} { refuse "no port has a figure" }
puts "flat_timing: wrote $output, $count figures"
