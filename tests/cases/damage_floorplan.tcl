# ============================================================================
#  damage_floorplan.tcl    Placed block with a flipped SRAM and a moved pin
# ============================================================================

# The floorplan check must refuse this copy: u_ram_time2 loses its mirror,
# lclk2 moves to the north edge and the halo of u_ram_channels1 is removed.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set sram [$block findInst u_ram_time2.u_sram]
$sram setPlacementStatus PLACED
$sram setOrient R0

set die [$block getDieArea]
place_pin -pin_name lclk2 -layer Metal2 -location [list 200 [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary

set box [[$block findInst u_ram_channels1.u_sram] getBBox]
foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    if {![$blockage isSoft] && [$rect xMin] < [$box xMin] && [$rect yMin] < [$box yMin]
        && [$rect xMax] > [$box xMax] && [$rect yMax] > [$box yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

write_db $::env(DAMAGED_ODB)
