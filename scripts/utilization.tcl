# ============================================================================
#  utilization.tcl    Starting utilization of the floorplan
# ============================================================================

set odb       [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : ""}]
set target    0.53
set tolerance 0.01

if {![file exists $odb]} {
    puts "utilization: no database '$odb', not run"
    puts "utilization: FAIL"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Areas
# ----------------------------------------------------------------------------

# Every instance counts, tie cells and any buffer included, since the
# figure is the one that placement starts from.
set groups {
    "scan flip-flops" sg13g2_sdf*
    "tie cells"       sg13g2_tie*
    "buffers"         sg13g2_buf_*
    "other cells"     *
}
set counts {}
set areas  {}
foreach {label pattern} $groups {
    dict set counts $label 0
    dict set areas  $label 0.0
}
set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    foreach {label pattern} $groups {
        if {[string match $pattern [$master getName]]} {
            dict incr counts $label
            dict set areas $label [expr {[dict get $areas $label] + $area}]
            break
        }
    }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

puts "utilization: $odb"
puts [format "utilization: %-18s %8s %12s" "" count "area (um2)"]
foreach {label pattern} $groups {
    puts [format "utilization: %-18s %8d %12.0f" $label [dict get $counts $label] [dict get $areas $label]]
}
puts [format "utilization: %-18s %8d %12.0f" "standard cells" $cells $cell_area]
puts [format "utilization: %-18s %8d %12.0f" "macros" $macros $macro_area]
puts [format "utilization: %-18s %8s %12.0f" "core" "" $core_area]
puts [format "utilization: %.2f%% of the core against %.0f%% +- %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
puts [format "utilization: %.2f%% without the tie cells, not judged" \
    [expr {100 * ($cell_area + $macro_area - [dict get $areas "tie cells"]) / $core_area}]]

if {[dict get $counts "scan flip-flops"] == 0} {
    puts "utilization: FAIL, no scan flip-flop, so the database is from before scan replacement"
    exit 1
}
if {abs($utilization - $target) > $tolerance} {
    puts "utilization: FAIL, [format %.2f [expr {100 * $utilization}]]% is outside [format %.0f [expr {100 * ($target - $tolerance)}]]% to [format %.0f [expr {100 * ($target + $tolerance)}]]%"
    exit 1
}
puts "utilization: PASS"
