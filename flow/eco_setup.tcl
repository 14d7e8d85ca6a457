# ============================================================================
#  eco_setup.tcl    Setup repair of single paths on the routed database
# ============================================================================

# The third ECO round. It runs on the second round's database and times it
# on sign-off's extraction of that database alone, so that no net is timed
# on an estimate. On each path below the setup margin, the stage with the
# largest delay gets the next stronger cell of its kind, and the paths are
# timed again, until none is left below the margin or no stage can grow.
# Only the resized cells are legalized and their nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
puts "ECO: setup round"

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    set spef [lindex [glob -nocomplain $::env(ECO_SPEF)/*$corner*.spef] 0]
    if {$spef eq ""} {
        utl::error FLW 145 "no $corner parasitics in $::env(ECO_SPEF)"
    }
    read_spef -corner $corner $spef
}

set scan_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
#  Resizing
# ----------------------------------------------------------------------------

set setup_margin 0.1
set hold_margin  0.03
set max_swaps    40

proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set candidate [[ord::get_db] findMaster ${base}_$next]
        if {$candidate ne "NULL"} { return $candidate }
    }
    return ""
}

# Stage of a path with the largest delay whose cell has a stronger size: the
# delay from the cell's input on the path to the next cell's input
proc slowest_stage {path_end} {
    set points [get_property $path_end points]
    set best ""
    for {set index 1} {$index + 1 < [llength $points]} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set master [stronger [[$inst getMaster] getName]]
        if {$master eq ""} continue
        set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival]
                         - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        if {$best eq "" || $delay > [lindex $best 0]} {
            set best [list $delay $inst $master]
        }
    }
    return $best
}

set resized {}
set swaps 0
while {$swaps < $max_swaps} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20 \
                  -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    set changed 0
    foreach path_end $ends {
        set stage [slowest_stage $path_end]
        if {$stage eq ""} continue
        lassign $stage delay inst master
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        dict set resized [$inst getName] $inst
        puts [format "ECO: %s %s -> %s (stage %.3f ns) on the path to %s, slack %.3f ns" \
            [$inst getName] $old [$master getName] $delay $endpoint $slack]
        incr swaps
        set changed 1
        break
    }
    if {!$changed} break
}
puts "ECO: [dict size $resized] cells resized"
report_worst_slack -max
unset_case_analysis $scan_ports
report_worst_slack -min
set_case_analysis 0 $scan_ports
if {[sta::worst_slack -min] < $hold_margin} {
    puts "ECO: hold below $hold_margin ns after the resizing"
}
unset_case_analysis $scan_ports

# ----------------------------------------------------------------------------
#  Placement and routing
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Unchanged cells are locked, so that only the resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [dict values $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
