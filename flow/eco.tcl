# ============================================================================
#  eco.tcl    Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Sign-off parasitics
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    set spef [lindex [glob -nocomplain $::env(ECO_SPEF)/*$corner*.spef] 0]
    if {$spef eq ""} {
        utl::error FLW 141 "no $corner parasitics in $::env(ECO_SPEF)"
    }
    read_spef -corner $corner $spef
}
set scan_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis $scan_ports

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
#  SRAM clock leads
# ----------------------------------------------------------------------------

# Each SRAM clock pin must lead the mean of its flip-flops by 0.2 to 0.5 ns
# at both corners. On the extracted parasitics every cell of lead_cells is
# tried as the pin's own buffer, and the one that leaves both leads
# furthest inside the window is kept.
source [file join [file dirname [info script]] clock_common.tcl]

set lead_cells  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach {pin patterns} {A_CLK {A_ADDR* A_DIN* A_MEN A_WEN} B_CLK {B_ADDR* B_MEN B_REN B_DOUT*}} {
        set iterm [$inst findITerm $pin]
        set hang [[driver_of [$iterm getNet]] getInst]
        set original [[$hang getMaster] getName]
        if {[lsearch -exact $lead_cells $original] < 0} continue
        set registers [register_clocks $inst $patterns]

        set best ""
        foreach cell $lead_cells {
            $hang swapMaster [[ord::get_db] findMaster $cell]
            lassign [sram_leads $iterm $registers] late early
            set margin [expr {min($late - 0.2, 0.5 - $late, $early - 0.2, 0.5 - $early)}]
            if {$best eq "" || $margin > [lindex $best 1]} {
                set best [list $cell $margin $late $early]
            }
        }
        lassign $best cell margin late early
        $hang swapMaster [[ord::get_db] findMaster $cell]
        puts [format "ECO: %s/%s leads by %.3f and %.3f ns with %s, was %s" [$inst getName] $pin \
            $late $early $cell $original]
    }
}

# ----------------------------------------------------------------------------
#  Slew
# ----------------------------------------------------------------------------

# The driver of every net with a pin over the slew limit on the extracted
# wires is swapped for the next stronger cell of its kind, in up to three
# rounds. No buffer is inserted, because its new nets would have no
# parasitics here. scan_en and test_mode stay free, as sign-off judges slew
# on their trees too.
proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set candidate [[ord::get_db] findMaster ${base}_$next]
        if {$candidate ne "NULL"} { return $candidate }
    }
    return ""
}

for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    set swapped 0
    foreach inst [dict keys $drivers] {
        set master [stronger [[$inst getMaster] getName]]
        if {$master eq ""} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers over the limit, $swapped made stronger"
    if {$swapped == 0} break
}

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# are seen, and setup in the functional mode that sign-off times. Design
# repair is left out: on extracted wires its new nets have no parasitics, and
# in signoff3 it put single-strength buffers on the term hit paths (1.3 ns
# of slew, setup from +0.09 to -0.61 ns).
set_case_analysis 0 $scan_ports

# The rerouted result comes out slower than the repair sees it. The margin
# also binds the hold repair that follows.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper -setup
unset_case_analysis $scan_ports
repair_timing_helper -hold
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_worst_slack -min
unset_case_analysis $scan_ports

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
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

# ----------------------------------------------------------------------------
#  Routing and fill
# ----------------------------------------------------------------------------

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
