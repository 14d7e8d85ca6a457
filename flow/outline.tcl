# ============================================================================
#  outline.tcl    Die and core outline from the synthesized netlist
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Cell area at scan size
# ----------------------------------------------------------------------------

# Buffers are left out because the floorplan step removes the ABC buffers.
# Each flip-flop counts at the size of its scan twin (sg13g2_dfrbpq_1 becomes
# sg13g2_sdfrbpq_1), which it gets before placement.
set cells      0
set flops      0
set buffers    0
set cell_area  0.0
set scan_area  0.0
set tie_area   0.0
set ties       0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        incr buffers
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        incr flops
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]

    # The floorplan step gives every load of a tie cell a tie cell of its own
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {$loads > 1} {
                    incr ties [expr {$loads - 1}]
                    set tie_area [expr {$tie_area + ($loads - 1) * $area}]
                }
            }
        }
    }
}
set scan_area [expr {$scan_area + $tie_area}]

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

# The die is 1.5 times as tall as it is wide, and the core inside a margin m
# has area A: W (1.5 W + m) = A for the core width W.
set utilization $::env(PRESCOTT_UTILIZATION)
set aspect      $::env(PRESCOTT_ASPECT)
set margin      $::env(CORE_MARGIN)
set core_area   [expr {($scan_area + $macro_area) / $utilization}]
set core_width  [expr {(-$margin + sqrt($margin * $margin + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# Die edges on a 2 um grid, so that the 1.5 ratio stays exact on the
# manufacturing grid
set formula_width [expr {2.0 * round(($core_width + 2 * $margin) / 2.0)}]

# The outline stays at the width fixed at RTL freeze, and later RTL changes
# move the starting utilization instead
set die_width   $::env(PRESCOTT_DIE_WIDTH)
set die_height  [expr {$aspect * $die_width}]
set core_used   [expr {($scan_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report {
    "cells without ABC buffers"  %d
    "ABC buffers left out"       %d
    "flip-flops at scan size"    %d
    "tie cells added by fanout"  %d
    "cell area (um2)"            %.0f
    "cell area after scan (um2)" %.0f
    "tie cell area added (um2)"  %.0f
    "macro area (um2)"           %.0f
    "core area at target (um2)"  %.0f
    "die width at target (um)"   %.1f
    "die width (um)"             %.1f
    "die height (um)"            %.1f
    "starting utilization"       %.4f
}
set values [list $cells $buffers $flops $ties $cell_area $scan_area $tie_area $macro_area $core_area \
                $formula_width $die_width $die_height $core_used]
foreach {label format} $report value $values {
    puts [format "Outline: %-28s $format" $label $value]
}
