# ============================================================================
#  clock_common.tcl    Netlist walks shared by the clock tree hooks
# ============================================================================

set ::sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

source [file join [file dirname [info script]] netlist.tcl]

# Register and macro clock pins behind a clock port, through buffers,
# inverters and clock gates
proc clock_sinks {port} {
    return [clock_sinks_of [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc clock_sinks_of {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_gate $inst]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Nets behind a clock port through buffers only, so that nothing behind a
# clock gate counts. Nets that an SRAM clock pin's own buffer drives are left
# out, and so are the tree builder's dummy loads, which drive nothing.
proc buffer_tree {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "" && ![string match *_hang [[$driver getInst] getName]]} {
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

# Clock pins of the flip-flops that launch into or capture from a macro's
# pins, through buffers
proc register_clocks {inst patterns} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue

        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            while {$driver ne "" && [is_buffer [$driver getInst]]} {
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
                lappend clocks [[$driver getInst] findITerm CLK]
            }
        } else {
            set nets [list $net]
            while {[llength $nets] > 0} {
                set nets [lassign $nets next]
                foreach load [loads_of $next] {
                    set load_inst [$load getInst]
                    if {[is_buffer $load_inst]} {
                        lappend nets [[$load_inst findITerm X] getNet]
                    } elseif {[[$load_inst getMaster] isSequential]} {
                        lappend clocks [$load_inst findITerm CLK]
                    }
                }
            }
        }
    }
    return [lsort -unique $clocks]
}

proc arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

proc early_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_min_rise]
}

proc mean_early_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [early_arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

# Lead of an SRAM clock pin on the mean of its registers, late and at the
# fast corner. The fast corner's lead is taken from the early arrivals,
# scaled by the ratio of the late and early derates, which reproduces the
# own clock report at the fast corner.
set ::early_scale [expr {1.05 / 0.95}]

proc sram_leads {iterm registers} {
    set late  [expr {[mean_arrival $registers] - [arrival $iterm]}]
    set early [expr {([mean_early_arrival $registers] - [early_arrival $iterm]) * $::early_scale}]
    return [list $late $early]
}

# Insertion and skew over each clock's registers, and each macro clock pin's
# lead on the registers at its pins
proc report_clock_tree {} {
    foreach port {core_clk lclk0 lclk1 lclk2 lclk3 reg_clk} {
        set arrivals {}
        foreach iterm [clock_sinks $port] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lappend arrivals [arrival $iterm]
        }
        set arrivals [lsort -real $arrivals]
        puts [format "Clock: %-8s %5d registers  insertion %.3f to %.3f ns  skew %.3f ns" $port \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach {pin patterns} {A_CLK {A_ADDR* A_DIN* A_MEN A_WEN} B_CLK {B_ADDR* B_MEN B_REN B_DOUT*}} {
            set registers [register_clocks $inst $patterns]
            set pin_arrival [arrival [$inst findITerm $pin]]
            set leads {}
            foreach register $registers { lappend leads [expr {[arrival $register] - $pin_arrival}] }
            set leads [lsort -real $leads]
            puts [format "Clock: %-26s %-5s %.3f ns, ahead of %2d registers by %.3f to %.3f ns" \
                [$inst getName] $pin $pin_arrival [llength $registers] [lindex $leads 0] [lindex $leads end]]
        }
    }
}

# ----------------------------------------------------------------------------
#  The SRAM column
# ----------------------------------------------------------------------------

# The SRAMs block Metal1 to Metal4, and Metal5, the one routing layer left
# over them, runs east-west, so a wire between two bands of the column runs
# round its west or east edge. The column's edges and the SRAMs' spans,
# bottom up, are read once.
proc column_geometry {} {
    if {[info exists ::column_srams]} return
    set ::column_west 1e12
    set ::column_east -1e12
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set box [$inst getBBox]
        set ::column_west [expr {min($::column_west, [$box xMin])}]
        set ::column_east [expr {max($::column_east, [$box xMax])}]
        lappend spans [list [$box yMin] [$box yMax]]
    }
    set ::column_srams [lsort -integer -index 0 $spans]
}

# The band of the column that a point lies in (0 below the lowest SRAM), or
# "outside"
proc column_band {point} {
    column_geometry
    lassign $point x y
    if {$x <= $::column_west || $x >= $::column_east} { return outside }
    set band 0
    foreach sram $::column_srams {
        if {$y < [lindex $sram 0]} { return $band }
        incr band
    }
    return $band
}

# Wire length in um between two cells, round the nearer edge of the column
# when they lie in two of its bands
proc column_path_um {inst other} {
    lassign [centre $inst] x y
    lassign [centre $other] other_x other_y
    set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
    set band [column_band [list $x $y]]
    set other_band [column_band [list $other_x $other_y]]
    if {$band ne "outside" && $other_band ne "outside" && $band != $other_band} {
        set west [expr {$x + $other_x - 2 * $::column_west}]
        set east [expr {2 * $::column_east - $x - $other_x}]
        set length [expr {abs($y - $other_y) + min($west, $east)}]
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
