# ============================================================================
#  post_cts.tcl    Constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PRESCOTT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
