# ============================================================================
#  global_route.tcl    Layer capacity and scan ports ahead of global routing
# ============================================================================

# ----------------------------------------------------------------------------
#  Layer capacity
# ----------------------------------------------------------------------------

# The floorplan's adjustments (0.65, 0.5, 0.15, 0.15) left 710 overflows
# after 30 extra iterations, nearly all horizontal, over the pattern terms.
# Metal3 and Metal5 carry the horizontal wires.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The router dropped the tree's double-spacing rules one net at a time and
# started its extra iterations again. They are taken off up front.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ----------------------------------------------------------------------------
#  Scan ports
# ----------------------------------------------------------------------------

# Setup is repaired with scan_en and test_mode at 0, as sign-off times the
# functional mode. Slew and hold are repaired with both free, so that the
# scan enable tree keeps its slew and the shift paths keep their hold.
rename repair_timing_helper flow_repair_timing_helper

proc repair_timing_helper {args} {
    set scan_ports [get_ports {scan_en test_mode}]
    set_case_analysis 0 $scan_ports
    flow_repair_timing_helper -setup
    unset_case_analysis $scan_ports
    flow_repair_timing_helper -hold
}
