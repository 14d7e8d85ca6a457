# ============================================================================
#  post_cts.tcl    SRAM clock pins, constraints on the tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lead_min      0.2
set lead_max      0.5
set hang_cell     sg13g2_buf_4
set distance_cost 0.5
set attempts      4

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Tree nets
# ----------------------------------------------------------------------------

# Nets behind a clock port through buffers only, so that no SRAM hangs
# behind a clock gate. Nets that already clock an SRAM are left out, and so
# are the tree builder's dummy loads, which drive nothing.
proc tree_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "" && ![string match *_u_sram_?_clk [[$driver getInst] getName]]} {
            lappend found $net
        }
        foreach iterm [loads_of $net] {
            if {[is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $found
}

proc distance {inst x y} {
    lassign [centre $inst] inst_x inst_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu}]
}

# ----------------------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------------------

# Each pin gets its own buffer on the channel side, fed from a tree net with
# a free load. A net's cost is the distance of the pin's predicted arrival
# from the middle of the lead window, plus distance_cost ns for each mm of
# wire. The first prediction is the driver's own arrival. Each later round
# measures every pin, corrects its prediction by what it measured, and moves
# the pins that lie outside the window.
set middle [expr {($lead_min + $lead_max) / 2}]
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
        set name [string map {. _} [$inst getName]]_[string tolower $pin]
        $iterm connect [place_buffer $name $hang_cell $x $y [clock_net $port]]

        dict set pins $iterm [dict create \
            port      $port \
            input     [[$block findInst $name] findITerm A] \
            location  [list $x $y] \
            registers [register_clocks $inst $patterns] \
            delta     0.0 \
            tried     {}]
    }
}

for {set round 0} {$round < $attempts} {incr round} {
    set offers {}
    set free_loads {}
    foreach port [lsort -unique [lmap pin [dict values $pins] {dict get $pin port}]] {
        foreach tree_net [tree_nets $port] {
            set free [expr {8 - [llength [loads_of $tree_net]]}]
            if {$free <= 0} continue
            set driver [driver_of $tree_net]
            dict lappend offers $port [list $tree_net [arrival $driver] [$driver getInst]]
            dict set free_loads $tree_net $free
        }
    }

    set moved 0
    dict for {iterm pin} $pins {
        set reference [mean_arrival [dict get $pin registers]]
        if {$round > 0} {
            set lead [expr {$reference - [arrival $iterm]}]
            if {$lead >= $lead_min && $lead <= $lead_max} continue
        }
        set target [expr {$reference - $middle - [dict get $pin delta]}]
        lassign [dict get $pin location] x y

        set best ""
        foreach offer [dict get $offers [dict get $pin port]] {
            lassign $offer tree_net driver_arrival driver
            if {[lsearch -exact [dict get $pin tried] $tree_net] >= 0} continue
            if {[dict get $free_loads $tree_net] <= 0} continue
            set cost [expr {abs($driver_arrival - $target) + $distance_cost * [distance $driver $x $y] / 1000}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $tree_net $cost]
            }
        }
        if {$best eq ""} {
            utl::error FLW 131 "no clock net with a free load for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }

        set input [dict get $pin input]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 0]
        dict incr free_loads [lindex $best 0] -1
        dict set pins $iterm tried [concat [dict get $pin tried] [list [lindex $best 0]]]
        incr moved
    }
    puts "Clock: round $round moved $moved SRAM clock pins"
    if {$moved == 0} break

    estimate_parasitics -placement
    dict for {iterm pin} $pins {
        set driver [driver_of [[dict get $pin input] getNet]]
        dict set pins $iterm delta [expr {[arrival $iterm] - [arrival $driver]}]
    }
}

dict for {iterm pin} $pins {
    set lead [expr {[mean_arrival [dict get $pin registers]] - [arrival $iterm]}]
    puts [format "Clock: %-26s %-5s on %-40s lead %.3f ns over %d registers" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[dict get $pin input] getNet] getName] $lead [llength [dict get $pin registers]]]
    if {$lead < $lead_min || $lead > $lead_max} {
        utl::warn FLW 132 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] leads its registers by [format %.3f $lead] ns"
    }
}
global_connect

# ----------------------------------------------------------------------------
#  Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PRESCOTT_SDC)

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
