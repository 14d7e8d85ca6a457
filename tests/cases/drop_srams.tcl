# ============================================================================
#  drop_srams.tcl    Floorplan with its eight SRAMs removed
# ============================================================================

# The utilization check must refuse this copy, whose figure falls by about
# 32 points without the macros.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}

write_db $::env(DAMAGED_ODB)
