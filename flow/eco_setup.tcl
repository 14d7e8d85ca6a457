# ============================================================================
#  eco_setup.tcl    Setup repair of single paths on the routed database
# ============================================================================

# The third ECO round. It runs on the second round's database and times it
# on sign-off's extraction of that database alone, so that no net is timed
# on an estimate. An SRAM clock pin whose leads lie outside their window
# gets the cell of its own buffer that brings them furthest inside, on its
# present feed. Then, on each path below the setup margin, the stage with
# the largest delay gets the next stronger cell of its kind, and the paths
# are timed again, until none is left below the margin or no stage can
# grow. Only the resized cells are legalized and their nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
puts "ECO: setup round"

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_common.tcl]
read_parasitics

# Arrivals are read only once the timer has run: a pin's arrival read
# before the first full timing update crashes OpenSTA.
report_worst_slack -max

# ----------------------------------------------------------------------------
#  SRAM clock leads
# ----------------------------------------------------------------------------

set before [cell_snapshot]

# The second round chooses the SRAM clock buffers' cells on the extraction
# of the first round's database, and moves some feeds; in run signoff13 its
# choices came out up to 0.057 ns (slow) and 0.031 ns (fast) below its
# prediction on the extraction of its own routes, and 7 of the 32 lead checks
# lay outside. Here the cells are chosen on that extraction, and no feed
# moves, so that only the resized buffers and their two nets change. A pin
# inside its window keeps its cell.
set trimmed 0
set pins [sram_clock_pins]
foreach entry $pins {
    lassign $entry inst pin port iterm hang registers
    set original [[$hang getMaster] getName]
    dict set originals $iterm $original
    if {[lindex [lead_margin $iterm $registers {0 0}] 0] >= 0} continue
    set cell [lindex [best_cell $hang $iterm $registers $::lead_cells] 0]
    $hang swapMaster [[ord::get_db] findMaster $cell]
    if {$cell ne $original} { incr trimmed }
}
foreach entry $pins {
    lassign $entry inst pin port iterm hang registers
    set feed [[[$hang findITerm A] getNet] getName]
    lassign [lead_margin $iterm $registers {0 0}] margin late early
    puts [format "ECO: %s/%s leads by %.3f and %.3f ns with %s on %s, was %s on %s" [$inst getName] $pin \
        $late $early [[$hang getMaster] getName] $feed [dict get $originals $iterm] $feed]
    if {$margin < 0} {
        puts [format "ECO: %s/%s stays %.3f ns outside the window" [$inst getName] $pin [expr {-$margin}]]
    }
}
puts "ECO: $trimmed SRAM clock buffers resized"

# ----------------------------------------------------------------------------
#  Resizing
# ----------------------------------------------------------------------------

set scan_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_worst_slack -min

set setup_margin 0.1
set hold_margin  0.03
set max_swaps    40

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

route_changes $before {}
