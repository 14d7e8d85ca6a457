# ============================================================================
#  scan_replace.tcl    Flip-flops swapped for their scan twins
# ============================================================================

# scan_replace crashes once the power grid is built, so it runs here at the
# end of the floorplan step.
scan_replace
