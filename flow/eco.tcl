# ============================================================================
#  eco.tcl    Timing repair on the routed database
# ============================================================================

# ECO_ROUND 1 repairs the routed database. ECO_ROUND 2 runs on the first
# round's result, with the extraction of that result: it chooses the cells of
# the SRAM clock buffers again, and moves the feed of an SRAM clock pin only
# where no cell brings that pin's leads inside their window. It moves no
# register clock pin and bypasses no tree buffer, so that the other wires it
# judges on are the wires that stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} {
    utl::error FLW 144 "ECO_ROUND is $eco_round, not 1 or 2"
}
puts "ECO: round $eco_round"

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Sign-off parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_common.tcl]
read_parasitics
set scan_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis $scan_ports

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

set before [cell_snapshot]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
#  Netlist edits
# ----------------------------------------------------------------------------

# Nets whose pins change without a new, moved or resized cell on them; their
# wires are routed again with the others.
set ::rewired {}

proc rewire {iterm net} {
    dict set ::rewired [[$iterm getNet] getName] [$iterm getNet]
    dict set ::rewired [$net getName] $net
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
#  Register clock pins far from their tree net
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers on upper tree nets, and one of them
# (u_reader3.capture_channels[10] in eco5) sat 630 um from its driver with
# 348 ps of clock slew at the typical corner, 408 ps at the slow one, against
# 150 ps. A register whose clock pin reads more than clock_slew_bound ns at
# the slow corner moves to the nearest tree net that drives registers and
# has a free load; registers behind a clock gate stay where they are.
# 0.18 ns at the slow corner is 150 ps at the typical one, by the ratio of
# eco5's worst pin; the next worst pin read 0.178 ns there.
set clock_slew_bound 0.18
set clock_moves 0
foreach port [expr {$eco_round == 1 ? {core_clk lclk0 lclk1 lclk2 lclk3 reg_clk} : {}}] {
    set leaves {}
    set tree [buffer_tree $port]
    foreach net $tree {
        set loads [loads_of $net]
        if {[llength $loads] >= 8} continue
        set registers 0
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} { incr registers }
        }
        if {$registers > 0} { dict set leaves $net [llength $loads] }
    }
    foreach iterm [clock_sinks $port] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_gate $inst]} continue
        if {[lsearch -exact $tree [$iterm getNet]] < 0} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_slew_bound} continue

        set best ""
        dict for {net count} $leaves {
            if {$net eq [$iterm getNet] || $count >= 8} continue
            set length [column_path_um [[driver_of $net] getInst] $inst]
            if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
        }
        if {$best eq ""} {
            utl::warn FLW 142 "no tree net with a free load for [$inst getName]"
            continue
        }
        lassign $best net length
        puts [format "ECO: %s clock slew %.3f ns on %s, moved to %s (driver %.0f um away)" \
            [$inst getName] $slew [[$iterm getNet] getName] [$net getName] $length]
        rewire $iterm $net
        dict incr leaves $net
        incr clock_moves
    }
}
puts "ECO: $clock_moves register clock pins moved"

# ----------------------------------------------------------------------------
#  Latest core_clk flip-flops
# ----------------------------------------------------------------------------

# The own clock report holds core_clk's insertion to 2.7 ns and its skew to
# 0.6 ns at the slow corner, on sign-off's extraction. Every buffer of the
# tree is an sg13g2_buf_16, so the latest flip-flops come earlier only with
# fewer buffers on their path. On the routed database of run signoff12 the
# core_clk flip-flops read 2.192 to 2.844 ns there. The tree builder pads
# its branches with delay buffers (delaybuf_*, about 0.1 ns each): five lie
# on the root of the ungated register tree and up to four ahead of a clock
# gate. Behind each gate of the term words, whose 32 flip-flops spread over
# some 700 um, it builds four levels of two-way branches, and those
# flip-flops, up to 0.85 ns after their gate's output, come last where no
# delay buffer lies on their path.
#
# While the latest flip-flop arrives after tail_bound ns, the buffers on its
# path are taken from the port down, and the first that can go is
# bypassed: its loads move to its driver's net, and it is removed. A buffer
# can go when its driver is a buffer (never a clock gate or the port), its
# driver then has at most 8 loads, the bounding box of that driver and its
# loads stays within bypass_reach um, and no flip-flop behind it falls
# below tail_bound less skew_bound. A tree buffer can go only where it
# repeats a wire to one load. A net whose pins change loses its extracted
# wires in the timer, so the timer can't judge a bypass once made: the
# flip-flops behind a buffer are taken to come earlier by a share of the
# buffer's own delay, as timed on the extraction before any bypass. A delay
# buffer lies beside its driver, so its whole delay is saved. A repeater's
# wire stays and its driver drives that wire too, so only tree_share of
# its delay is counted. A one-load tree buffer within beside_um of its
# driver repeats no wire, and its whole delay counts too: the band copies
# of the clock tree stage (post_cts.tcl) stack up to three of them at one
# spot ahead of each band's subtree, as the delay buffers lie a stage apart.
#
# Both limits on tree buffers were measured on trials on the routed
# database of run signoff12, timed on sign-off's extraction after the
# round's routes. In run eco28, with the whole delay counted for every
# buffer, a reach of 800 um and a bound of 2.55 ns, bypasses of two
# repeaters of the core_clk trunk saved about half their delay, and the
# latest flip-flop came out at 2.687 ns for 2.544 ns predicted. In run
# eco29, which took tree buffers with several loads from the flip-flop up,
# a leaf and three levels of the tree behind u_state.u_previous_gate came
# out slower than before, and the latest flip-flop at 2.900 ns. The skew
# bound keeps the earliest flip-flops, which come earlier with the
# repeaters, where the latest can still meet the skew target. A flip-flop
# that no buffer can bring earlier is left. The first round alone does
# this.
set tail_bound   2.55
set skew_bound   0.43
set bypass_reach 800
set tree_share   0.5
set beside_um    100

proc clock_latency {iterm} {
    return [expr {[arrival $iterm] - $::clock_origin}]
}

# Buffers between a register's clock pin and the port, through buffers and
# gates, from the port down
proc path_buffers {iterm} {
    set buffers {}
    while 1 {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set buffers [linsert $buffers 0 $inst]
            set iterm [$inst findITerm A]
        } elseif {[is_gate $inst]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $buffers
}

# A buffer's loads move to its input net, and the buffer leaves that net
proc bypass_buffer {buffer} {
    set input [$buffer findITerm A]
    set in_net [$input getNet]
    set out_net [[$buffer findITerm X] getNet]
    set loads [loads_of $out_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    $input disconnect
    return [list $in_net $out_net $loads]
}

# Half perimeter in um of the box round a net's driver and loads, with the
# loads of a buffer that would be bypassed
proc merged_box_um {net buffer} {
    set insts [list [[driver_of $net] getInst]]
    foreach iterm [loads_of $net] {
        if {[$iterm getInst] ne $buffer} { lappend insts [$iterm getInst] }
    }
    foreach iterm [loads_of [[$buffer findITerm X] getNet]] { lappend insts [$iterm getInst] }
    set xs [lmap inst $insts { lindex [centre $inst] 0 }]
    set ys [lmap inst $insts { lindex [centre $inst] 1 }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

if {$eco_round == 1} {
    set ::clock_origin [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
    set latency {}
    foreach iterm [clock_sinks core_clk] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        dict set latency $iterm [clock_latency $iterm]
    }
    set arrivals [lsort -real [dict values $latency]]
    puts [format "ECO: core_clk flip-flops %.3f to %.3f ns at the slow corner" [lindex $arrivals 0] [lindex $arrivals end]]
    set floor [expr {$tail_bound - $skew_bound}]

    # Flip-flops behind each buffer, and the buffer's delay, read before any
    # bypass
    set behind {}
    set own_delay {}
    dict for {iterm value} $latency {
        foreach buffer [path_buffers $iterm] {
            dict lappend behind $buffer $iterm
            if {![dict exists $own_delay $buffer]} {
                dict set own_delay $buffer [expr {[arrival [$buffer findITerm X]] - [arrival [$buffer findITerm A]]}]
            }
        }
    }

    set bypassed 0
    set left {}
    while 1 {
        set last ""
        dict for {iterm value} $latency {
            if {[dict exists $left $iterm]} continue
            if {$last eq "" || $value > [dict get $latency $last]} { set last $iterm }
        }
        if {$last eq "" || [dict get $latency $last] <= $tail_bound} break

        set chosen ""
        foreach buffer [path_buffers $last] {
            set in_net [[$buffer findITerm A] getNet]
            set driver [driver_of $in_net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
            if {[llength [loads_of $in_net]] - 1 + [llength [loads_of [[$buffer findITerm X] getNet]]] > 8} continue
            if {[merged_box_um $in_net $buffer] > $bypass_reach} continue
            set delay [dict get $own_delay $buffer]
            if {![string match delaybuf_* [$buffer getName]]} {
                if {[llength [loads_of [[$buffer findITerm X] getNet]]] != 1} continue
                if {[column_path_um [$driver getInst] $buffer] > $beside_um} {
                    set delay [expr {$tree_share * $delay}]
                }
            }
            set lowest [tcl::mathfunc::min {*}[lmap iterm [dict get $behind $buffer] { dict get $latency $iterm }]]
            if {$lowest - $delay < $floor} continue
            set chosen $buffer
            break
        }
        if {$chosen eq ""} {
            dict set left $last 1
            continue
        }
        foreach iterm [dict get $behind $chosen] {
            dict set latency $iterm [expr {[dict get $latency $iterm] - $delay}]
        }
        lassign [bypass_buffer $chosen] in_net out_net loads
        puts [format "ECO: %s bypassed (%.3f ns, %d flip-flops), %d loads on %s" [$chosen getName] $delay \
            [llength [dict get $behind $chosen]] [llength $loads] [$in_net getName]]
        dict set ::rewired [$in_net getName] $in_net
        dict unset ::rewired [$out_net getName]
        odb::dbInst_destroy $chosen
        odb::dbNet_destroy $out_net
        incr bypassed
    }
    set arrivals [lsort -real [dict values $latency]]
    puts [format "ECO: %d buffers bypassed, core_clk flip-flops %.3f to %.3f ns as predicted, skew %.3f ns, %d flip-flops left after %.2f ns" \
        $bypassed [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
        [dict size $left] $tail_bound]

    # The SRAM clock leads below are chosen on the extraction read again, so
    # that only the nets that changed lack their wires
    read_parasitics
}

# ----------------------------------------------------------------------------
#  SRAM clock leads
# ----------------------------------------------------------------------------

# The fast lead is about 0.44 of the slow one, so both lie inside the
# window only for a slow lead of about 0.455 to 0.5 ns. On the extracted
# parasitics every cell of lead_cells is tried as the pin's own buffer, fed
# from its own tree net, and the cell that leaves both leads furthest inside
# the window is kept. For a pin that no cell brings inside, every tree net
# of its clock with a free load and a pin within lead_reach um of the
# buffer is tried as well; the reach keeps the clock slew of the wire to the
# buffer inside its limit. The length counts its way round the SRAM column
# (clock_common.tcl).
#
# A feed is tried without connecting the buffer to it, since a net whose
# pins change loses its extracted wires in the timer, and with them the
# arrivals of every flip-flop behind it. The buffer's input is taken to
# arrive where the net's nearest pin does, on the extraction, plus
# lead_wire ns per um of the wire from there to the buffer at each corner,
# and the buffer's cells are timed on its present feed, shifted by the
# difference. lead_wire is the loss measured on u_ram_channels3's B_CLK
# buffer when it was connected again to its own net (18 ps at the slow
# corner and 12 ps at the fast one over 357 um). A new feed must gain
# lead_gain ns of margin over the old one.
#
# Once moved, the buffer is a pin that the extraction does not hold. The
# extraction is read again at once, so that the other pins are judged on
# the wires of both nets; the moved buffer is then timed at its new
# driver's output, and its leads are cut by the wire from that driver to
# its tap, which the pin keeps in later passes.
set lead_reach 500
set lead_wire  {0.050e-3 0.034e-3}
set lead_gain  0.01

# The pin of a net nearest to a cell, round the column: {length late early},
# the length in um and the pin's arrivals
proc nearest_tap {net inst} {
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getInst] eq $inst} continue
        set length [column_path_um [$iterm getInst] $inst]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $iterm] }
    }
    lassign $best length iterm
    return [list $length [arrival $iterm] [early_arrival $iterm]]
}

# A pin's lead also moves when another pin's buffer leaves or joins its
# feed net: in run signoff10 the first round moved u_ram_time1's A_CLK
# buffer off delaynet_3_lclk1 after it had chosen u_ram_channels1's A_CLK
# cell on that net, which then came out 6 ps faster, and that lead ended
# 0.007 ns outside the window, where the second round could not move it.
# The first round therefore makes its choice over all pins again until a
# pass moves no feed, in at most lead_passes passes, and its last pass
# moves none. The second round makes two passes: the first moves the feed
# of a pin that no cell brings inside, and the second moves none.
set lead_passes 3
set ::lead_cuts {}

# One pass over the SRAM clock pins; returns the number of feeds moved
proc lead_pass {moves} {
    global lead_reach lead_wire lead_gain
    set moved 0
    foreach entry [sram_clock_pins] {
        lassign $entry inst pin port iterm hang registers
        set original [[$hang getMaster] getName]
        set input [$hang findITerm A]
        set feed [$input getNet]
        set kept_cut [expr {[dict exists $::lead_cuts [$hang getName]] ? [dict get $::lead_cuts [$hang getName]] : {0 0}}]

        set best [concat $feed [best_cell $hang $iterm $registers $::lead_cells $kept_cut] [list $kept_cut]]
        set kept [lindex $best 2]
        set trials [expr {$kept < 0 && $moves ? [buffer_tree $port] : {}}]
        set here_late  [arrival $input]
        set here_early [early_arrival $input]
        foreach net $trials {
            if {$net eq $feed || [llength [loads_of $net]] >= 8} continue
            lassign [nearest_tap $net $hang] length tap_late tap_early
            if {$length > $lead_reach} continue
            set cut [list [expr {$tap_late - $here_late + [lindex $lead_wire 0] * $length}] \
                          [expr {($tap_early - $here_early) * $::early_scale + [lindex $lead_wire 1] * $length}]]
            set trial [best_cell $hang $iterm $registers $::lead_cells $cut]
            if {[lindex $trial 1] > [lindex $best 2] && [lindex $trial 1] > $kept + $lead_gain} {
                set driver [driver_of $net]
                set net_cut [list [expr {$tap_late - [arrival $driver] + [lindex $lead_wire 0] * $length}] \
                                  [expr {($tap_early - [early_arrival $driver]) * $::early_scale + [lindex $lead_wire 1] * $length}]]
                set best [concat $net $trial [list $net_cut]]
            }
        }
        lassign $best net cell margin late early cut
        $hang swapMaster [[ord::get_db] findMaster $cell]
        if {$net ne $feed} {
            rewire $input $net
            dict set ::lead_cuts [$hang getName] $cut
            read_parasitics
            incr moved
        }
        puts [format "ECO: %s/%s leads by %.3f and %.3f ns with %s on %s, was %s on %s" [$inst getName] $pin \
            $late $early $cell [$net getName] $original [$feed getName]]
        if {$margin < 0} {
            puts [format "ECO: %s/%s stays %.3f ns outside the window%s" [$inst getName] $pin [expr {-$margin}] \
                [expr {$moves ? "" : " on its feed, which this pass does not move"}]]
        }
    }
    return $moved
}

set passes [expr {$eco_round == 1 ? $lead_passes : 2}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    puts "ECO: SRAM clock leads, pass $pass of at most $passes"
    set moved [lead_pass [expr {$pass < $passes}]]
    puts "ECO: pass $pass moved $moved feeds"
    if {$moved == 0} break
}

# ----------------------------------------------------------------------------
#  Slew
# ----------------------------------------------------------------------------

# The driver of every net with a pin over the slew limit on the extracted
# wires is swapped for the next stronger cell of its kind, in up to three
# rounds, against 90% of the constraints' limit, as the wires of a resized
# driver and the antenna diodes of the routing that follows add some slew
# (eco6 left five pins at 1.013 ns behind a buf_16 whose net gained four
# diodes). A logic cell with no stronger size (in eco5 two a22oi_1 gates,
# each 170 um or more from its load, at 1.08 ns) gets a buf_4 beside it that
# drives the net's loads. A buffer with no stronger size keeps the half of
# its loads nearer to it, and the far half moves behind a buf_8 halfway to
# them. scan_en and test_mode stay free, as sign-off judges slew on their
# trees too.
proc slew_drivers {} {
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
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] [get_full_name $driver]
        }
    }
    return $drivers
}

proc mean_location {iterms} {
    set xs [lmap iterm $iterms { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $iterms { lindex [centre [$iterm getInst]] 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $sdc]
close $sdc
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $constraints -> slew_limit]} {
    utl::error FLW 143 "no max transition in 6_final.sdc"
}
set_max_transition [expr {0.9 * $slew_limit}] [current_design]

for {set round 0} {$round < 3} {incr round} {
    set drivers [slew_drivers]
    set swapped 0
    foreach inst [dict keys $drivers] {
        set master [stronger [[$inst getMaster] getName]]
        if {$master eq ""} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers over [expr {0.9 * $slew_limit}] ns, $swapped made stronger"
    if {$swapped == 0} break
}

set inserted 0
dict for {inst pin} [slew_drivers] {
    if {[stronger [[$inst getMaster] getName]] ne ""} continue
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set loads [loads_of $net]
    set name [string map {. _ / _ \\ {} [ {} ] {}} [$inst getName]]_slew
    lassign [centre $inst] x y
    if {[is_buffer $inst] && [llength $loads] > 1} {
        set items [lmap iterm $loads { list $iterm {*}[centre [$iterm getInst]] }]
        set far ""
        foreach group [split_groups $items [expr {([llength $loads] + 1) / 2}]] {
            set group [lmap item $group { lindex $item 0 }]
            lassign [mean_location $group] group_x group_y
            set length [expr {abs($group_x - $x) + abs($group_y - $y)}]
            if {$far eq "" || $length > [lindex $far 1]} { set far [list $group $length $group_x $group_y] }
        }
        lassign $far loads length group_x group_y
        set buffered [place_buffer $name sg13g2_buf_8 [expr {($x + $group_x) / 2}] [expr {($y + $group_y) / 2}] $net SIGNAL]
    } else {
        set buffered [place_buffer $name sg13g2_buf_4 $x $y $net SIGNAL]
    }
    foreach iterm $loads { rewire $iterm $buffered }
    puts "ECO: [$inst getName] ([[$inst getMaster] getName]) drives [llength $loads] loads through $name"
    incr inserted
}
puts "ECO: $inserted slew buffers inserted"
set_max_transition $slew_limit [current_design]
read_parasitics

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

route_changes $before $::rewired
