# ============================================================================
#  post_cts.tcl    SRAM clock pins, constraints on the tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set hang_cell     sg13g2_buf_4
set distance_cost 0.5

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc distance {inst x y} {
    lassign [centre $inst] inst_x inst_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu}]
}

# Tree nets with a free load, each with its driver's late and early arrival
proc clock_offers {port} {
    set offers {}
    foreach tree_net [buffer_tree $port] {
        set free [expr {8 - [llength [loads_of $tree_net]]}]
        if {$free <= 0} continue
        set driver [driver_of $tree_net]
        lappend offers [list $tree_net [arrival $driver] [early_arrival $driver] [$driver getInst] $free]
    }
    return $offers
}

# A hung pin gets its own buffer beside it, fed from a tree net
proc hang_pin {iterm cell x y source} {
    set name [string map {. _ / _} [[$iterm getInst] getName]]_[string tolower [[$iterm getMTerm] getName]]_hang
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [place_buffer $name $cell $x $y $source]
    return [[[ord::get_db_block] findInst $name] findITerm A]
}

proc move_hang {input net} {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
}

# ----------------------------------------------------------------------------
#  Fanout of the tree
# ----------------------------------------------------------------------------

# The tree builder leaves some roots of gated branches with 16 loads. Their
# loads are split into groups of eight, each behind a copy of the driver.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [loads_of $net]
    if {[llength $loads] <= 8} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue

    set items {}
    foreach iterm $loads { lappend items [list $iterm {*}[centre [$iterm getInst]]] }
    set cell [[[$driver getInst] getMaster] getName]
    set index 0
    foreach group [split_groups $items 8] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set output [place_buffer [[$driver getInst] getName]_split$index $cell $x $y $net]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $output
        }
        incr index
    }
    puts "Clock: [$net getName] split from [llength $loads] loads into $index groups"
    incr split
}
if {$split} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
#  Tree buffers and the SRAM column
# ----------------------------------------------------------------------------

# A net between two bands of the SRAM column runs round its west or east
# edge (clock_common.tcl). The tree builder moves a branch point that
# falls on an SRAM to the nearest free site, which can lie in the band on the
# far side of the SRAM from the branch's sinks. Then the branch's wires to
# those sinks go round the column and back: in run signoff6,
# clknet_5_19_0_core_clk_regs lay north of u_ram_time1 and drove two leaves
# south of u_ram_channels2, with 1,970 um of wire for a bounding box of
# 768 um, and their flip-flops came last on core_clk (2.71 ns at the slow
# corner on the routed database; the same flip-flops had 2.36 ns in run
# signoff5, whose tree reached them along the column's west edge).
#
# A buffer of a register tree (the nets the builder names *_regs) that lies
# in one band of the column and drives loads in another band gets a copy of
# itself in that band, at the middle of those loads, fed from its own
# driver, and those loads move to the copy. A buffer whose loads all lie in
# one other band moves there instead. Then only the one wire from the
# driver goes round the column for each band. A copy is made only while the
# driver has fewer than 8 loads. Buffers are taken from the
# leaves up, so that their loads have settled first. Delay buffers keep
# their places, since the builder put them there to lengthen their path.
proc clock_buffer_output {inst} {
    if {![is_buffer $inst]} { return NULL }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return NULL }
    return $net
}

proc middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc settle_buffer {inst} {
    set net [clock_buffer_output $inst]
    foreach iterm [loads_of $net] {
        if {[clock_buffer_output [$iterm getInst]] ne "NULL"} { settle_buffer [$iterm getInst] }
    }
    set name [$inst getName]
    if {![string match *_regs [$net getName]] || [string match delaybuf_* $name]} return
    set own [column_band [centre $inst]]
    if {$own eq "outside"} return

    set groups {}
    foreach iterm [loads_of $net] {
        dict lappend groups [column_band [centre [$iterm getInst]]] $iterm
    }
    set across [lsearch -all -inline -not -exact [dict keys $groups] outside]
    set across [lsearch -all -inline -not -exact $across $own]
    if {[llength $across] == 0} return

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[dict size $groups] == 1} {
        lassign [middle [dict get $groups $across]] x y
        lassign [centre $inst] old_x old_y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr ::settled
        puts [format "Clock: %-40s moved into band %s, %.0f um" $name $across \
            [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
        return
    }
    set input [[$inst findITerm A] getNet]
    set cell [[$inst getMaster] getName]
    foreach band $across {
        if {[llength [loads_of $input]] >= 8} break
        set group [dict get $groups $band]
        lassign [middle $group] x y
        set copy [place_buffer ${name}_band$band $cell $x $y $input]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy
        }
        incr ::settled
        puts [format "Clock: %-40s %d loads in band %s behind a copy" $name [llength $group] $band]
    }
}

set ::settled 0
foreach port {core_clk lclk0 lclk1 lclk2 lclk3 reg_clk} {
    foreach iterm [loads_of [[$block findBTerm $port] getNet]] {
        if {[clock_buffer_output [$iterm getInst]] ne "NULL"} { settle_buffer [$iterm getInst] }
    }
}
puts "Clock: $::settled register tree buffers moved or copied into the bands of their loads"

# ----------------------------------------------------------------------------
#  Flip-flops on inner tree nets
# ----------------------------------------------------------------------------

# The builder hangs a few flip-flops straight on a register tree net that
# also drives buffers, one buffer stage above the other flip-flops, and
# they arrive first: in run signoff8, u_reader2.capture_channels[8] and [10]
# on clknet_5_19_0_core_clk_regs's band copy arrived at 2.052 ns at the slow
# corner, the next flip-flop at 2.125 ns, and core_clk's skew came to
# 0.608 ns on the routed database. Such flip-flops get a leaf buffer of
# their own, of the net's driving cell, at their middle. The band copies'
# nets count as register tree nets here.
set leafed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *_regs* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    set flops {}
    set inner 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[clock_buffer_output $inst] ne "NULL"} {
            set inner 1
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend flops $iterm
        }
    }
    if {!$inner || [llength $flops] == 0} continue
    lassign [middle $flops] x y
    set leaf [place_buffer [[$driver getInst] getName]_leaf [[[$driver getInst] getMaster] getName] $x $y $net]
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $leaf
    }
    incr leafed
    puts "Clock: [llength $flops] flip-flops on [$net getName] behind a leaf buffer"
}
if {$::settled || $leafed} {
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------------------

# Each pin gets its own buffer on the channel side, fed from a tree net with
# a free load, so that it leads the flip-flops at its pins by 0.2 to 0.5 ns
# at both corners. The lead at the fast corner is about half the lead at the
# slow one, so the slow lead must lie near 0.45 ns. The fast corner's lead
# is taken from the early arrivals, scaled by the ratio of the late and
# early derates. A tree net is chosen first, for a fast lead inside the
# window and a slow lead inside it or above, at a cost of distance_cost ns
# for each mm of wire. Each round measures every pin, corrects its
# prediction by what it measured, and moves the pins that lie outside.
# Then the buffer of a pin that leads by too much is swapped for a slower
# cell, one step at a time.
set lead_window  {0.21 0.49}
set slow_window  {0.23 0.75}
set fast_window  {0.23 0.47}
set trim_cells   {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set attempts 6

proc window_miss {value window} {
    lassign $window low high
    return [expr {max(0.0, $low - $value, $value - $high)}]
}

set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    regexp {([0-9])\.u_sram$} [$inst getName] -> link

    foreach {pin port patterns} [list \
        A_CLK lclk$link {A_ADDR* A_DIN* A_MEN A_WEN} \
        B_CLK core_clk  {B_ADDR* B_MEN B_REN B_DOUT*}] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} continue

        set box [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
            set y [expr {[$macro yMin] - 8 * $dbu}]
        } else {
            set y [expr {[$macro yMax] + 6 * $dbu}]
        }
        set input [hang_pin $iterm $hang_cell $x $y [port_net $port]]

        dict set pins $iterm [dict create \
            port      $port \
            input     $input \
            location  [list $x $y] \
            registers [register_clocks $inst $patterns] \
            late      0.0 \
            early     0.0 \
            tried     {}]
    }
}

for {set round 0} {$round < $attempts} {incr round} {
    set offers {}
    set free_loads {}
    foreach port [lsort -unique [lmap pin [dict values $pins] {dict get $pin port}]] {
        foreach offer [clock_offers $port] {
            dict lappend offers $port $offer
            dict set free_loads [lindex $offer 0] [lindex $offer 4]
        }
    }

    set moved 0
    dict for {iterm pin} $pins {
        if {$round > 0} {
            lassign [sram_leads $iterm [dict get $pin registers]] late early
            if {[window_miss $late $slow_window] == 0 && [window_miss $early $fast_window] == 0} continue
        }
        set registers [dict get $pin registers]
        set late_reference  [mean_arrival $registers]
        set early_reference [mean_early_arrival $registers]
        lassign [dict get $pin location] x y

        set best ""
        foreach offer [dict get $offers [dict get $pin port]] {
            lassign $offer tree_net late_arrival early_arrival driver
            if {[lsearch -exact [dict get $pin tried] $tree_net] >= 0} continue
            if {[dict get $free_loads $tree_net] <= 0} continue
            set late  [expr {$late_reference - $late_arrival - [dict get $pin late]}]
            set early [expr {($early_reference - $early_arrival - [dict get $pin early]) * $::early_scale}]
            set cost [expr {[window_miss $late $slow_window] + [window_miss $early $fast_window]
                            + 0.05 * abs($early - 0.3) + $distance_cost * [distance $driver $x $y] / 1000}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $tree_net $cost]
            }
        }
        if {$best eq ""} {
            utl::error FLW 131 "no clock net with a free load for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }

        move_hang [dict get $pin input] [lindex $best 0]
        dict incr free_loads [lindex $best 0] -1
        dict set pins $iterm tried [concat [dict get $pin tried] [list [lindex $best 0]]]
        incr moved
    }
    puts "Clock: round $round moved $moved SRAM clock pins"
    if {$moved == 0} break

    estimate_parasitics -placement
    dict for {iterm pin} $pins {
        set driver [driver_of [[dict get $pin input] getNet]]
        dict set pins $iterm late  [expr {[arrival $iterm] - [arrival $driver]}]
        dict set pins $iterm early [expr {[early_arrival $iterm] - [early_arrival $driver]}]
    }
}

set frozen {}
foreach step [lrange $trim_cells 1 end] {
    set swapped {}
    dict for {iterm pin} $pins {
        if {[dict exists $frozen $iterm]} continue
        lassign [sram_leads $iterm [dict get $pin registers]] late early
        if {$late <= [lindex $lead_window 1] || $early < [lindex $fast_window 0]} continue
        set hang [[dict get $pin input] getInst]
        dict lappend swapped $iterm [[$hang getMaster] getName]
        $hang swapMaster [[ord::get_db] findMaster $step]
    }
    if {[dict size $swapped] == 0} break
    estimate_parasitics -placement

    # A step that takes the fast lead below the window is undone
    dict for {iterm cell} $swapped {
        lassign [sram_leads $iterm [dict get $pins $iterm registers]] late early
        if {$early < [lindex $lead_window 0]} {
            [[dict get $pins $iterm input] getInst] swapMaster [[ord::get_db] findMaster [lindex $cell 0]]
            dict set frozen $iterm 1
        }
    }
    puts "Clock: [dict size $swapped] SRAM clock buffers swapped for $step"
}
estimate_parasitics -placement

dict for {iterm pin} $pins {
    lassign [sram_leads $iterm [dict get $pin registers]] late early
    puts [format "Clock: %-26s %-5s on %-40s lead %.3f ns late, %.3f ns early, over %d registers" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[dict get $pin input] getNet] getName] $late $early [llength [dict get $pin registers]]]
    if {[window_miss $late $lead_window] > 0 || [window_miss $early $lead_window] > 0} {
        utl::warn FLW 132 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] leads its registers by [format "%.3f and %.3f" $late $early] ns"
    }
}

global_connect

# ----------------------------------------------------------------------------
#  Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PRESCOTT_SDC)
set_max_transition 0.2 -clock_path [all_clocks]

estimate_parasitics -placement
report_clock_tree

# Setup is repaired with scan_en and test_mode held at 0, as sign-off times
# the functional mode. Left free, their quarter-period budgets put 14,000
# scan enables behind a 3.3 ns bound that no mode checks, and the repair
# stalled on them. Hold is repaired with both free, so that the shift paths
# get their delay cells.
set scan_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_ports
repair_timing_helper -setup
unset_case_analysis $scan_ports
repair_timing_helper -hold
detailed_placement

estimate_parasitics -placement
report_clock_tree
report_worst_slack -max
report_worst_slack -min
report_tns
