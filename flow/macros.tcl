# ============================================================================
#  macros.tcl    SRAM column, halos and channel keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]

set strip   [expr {round(80 * $dbu)}]
set channel [expr {round(80 * $dbu)}]
set spacing [expr {round(60 * $dbu)}]
set halo    [expr {round(5 * $dbu)}]
set mouth   [expr {round(40 * $dbu)}]

# ----------------------------------------------------------------------------
#  Column of pairs
# ----------------------------------------------------------------------------

# Link N owns the pair u_ram_channelsN (upper, pins down) and u_ram_timeN
# (lower, mirrored so that its pins face up). Pairs run from link 0 in the
# north to link 3 in the south.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend srams [$inst getName] $inst
    }
}
if {[dict size $srams] != 8} {
    utl::error FLW 101 "expected 8 SRAMs, found [dict size $srams]"
}

set master [[dict get $srams u_ram_channels0.u_sram] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set column [expr {8 * $height + 4 * $channel + 3 * $spacing}]
set spare  [expr {[$core dy] - $column}]
if {$spare < 0} {
    utl::error FLW 102 "the SRAM column is [expr {$column / $dbu}] um, the core only [expr {[$core dy] / $dbu}] um tall"
}

# Macro edges on the site grid keep the rows beside them whole
set x [expr {[$core xMin] + $strip}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set top [expr {[$core yMax] - $spare / 2}]

set channels {}
foreach link {0 1 2 3} {
    set upper [expr {$top - $link * (2 * $height + $channel + $spacing) - $height}]
    set upper [expr {[$core yMin] + ($upper - [$core yMin]) / $site_height * $site_height}]
    set lower [expr {$upper - $channel - $height}]
    set lower [expr {[$core yMin] + ($lower - [$core yMin]) / $site_height * $site_height}]

    place_macro -macro_name u_ram_channels$link.u_sram \
        -location [list [expr {double($x) / $dbu}] [expr {double($upper) / $dbu}]] -orientation R0
    place_macro -macro_name u_ram_time$link.u_sram \
        -location [list [expr {double($x) / $dbu}] [expr {double($lower) / $dbu}]] -orientation MX
    lappend channels [list [expr {$lower + $height}] $upper]
}

# ----------------------------------------------------------------------------
#  Halos and channel mouths
# ----------------------------------------------------------------------------

foreach {name inst} $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The mouths stay free of cells that the channel does not need, so that the
# write data, read data and port clocks can leave the channel eastwards.
foreach span $channels {
    lassign $span bottom top
    set mouth_blockage [odb::dbBlockage_create $block \
        [expr {$x + $width + $halo}] $bottom [expr {$x + $width + $halo + $mouth}] $top]
    $mouth_blockage setSoft
}

foreach {name inst} $srams {
    set location [$inst getLocation]
    puts [format "Macro: %-24s %8.2f %8.2f %s" $name \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient]]
}
