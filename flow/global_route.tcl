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

# The repairs after global routing see the functional mode, in which
# sign-off holds scan_en and test_mode at 0. The shift paths got their hold
# repair after the clock tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]
