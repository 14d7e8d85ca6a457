# ============================================================================
#  clock_trunk.tcl    SRAM clock pins and trunks ahead of the tree builder
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_cell  sg13g2_buf_16
set branch_cell sg13g2_buf_8

# Sign-off allows 150 ps of clock slew at the typical corner, which is about
# 0.2 ns at the slow corner that the flow times. The tree builder and the
# clock net repair keep to this limit.
set_max_transition 0.2 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
#  Floorplan landmarks
# ----------------------------------------------------------------------------

# Channels reach from the column's west edge to the end of their mouths
set column [[$block findInst u_ram_channels0.u_sram] getBBox]
set ::column_west [$column xMin]
set ::mouth_east  [expr {[$column xMax] + 45 * $dbu}]

set ::channels {}
foreach link {0 1 2 3} {
    set upper [[$block findInst u_ram_channels$link.u_sram] getBBox]
    set lower [[$block findInst u_ram_time$link.u_sram] getBBox]
    dict set ::channels $link [list [$lower yMax] [$upper yMin]]
}

proc channel_middle {link} {
    lassign [dict get $::channels $link] bottom top
    return [expr {($bottom + $top) / 2}]
}

proc in_channel {inst link} {
    lassign [centre $inst] x y
    lassign [dict get $::channels $link] bottom top
    return [expr {$x > $::column_west && $x < $::mouth_east && $y > $bottom && $y < $top}]
}

proc nearest_link {inst} {
    lassign [centre $inst] x y
    set best 0
    foreach link {1 2 3} {
        if {abs($y - [channel_middle $link]) < abs($y - [channel_middle $best])} { set best $link }
    }
    return $best
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------------------

# A_CLK and B_CLK stay off the tree builder, which would put the macros on a
# tree of their own. The hook after the tree hangs each one on the branch
# that clocks it 0.2 to 0.5 ns ahead of its flip-flops.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach pin {A_CLK B_CLK} {
        [$inst findITerm $pin] disconnect
    }
}

# With PRESCOTT_CLOCK_TRUNK at 0 the stock tree is built from the ports, and
# only the SRAM clock pins are held back.
if {!$::env(PRESCOTT_CLOCK_TRUNK)} {
    return
}

set clock_nets {}

# ----------------------------------------------------------------------------
#  core_clk sinks by region
# ----------------------------------------------------------------------------

set core_net [port_net core_clk]
set groups {}
foreach iterm [loads_of $core_net] {
    set inst [$iterm getInst]
    set link [nearest_link $inst]
    if {[is_gate $inst]} {
        dict lappend groups gates$link $iterm
    } elseif {[in_channel $inst $link]} {
        dict lappend groups channel$link $iterm
    } else {
        dict lappend groups logic$link $iterm
    }
}
foreach group [lsort [dict keys $groups]] {
    puts [format "Clock: core_clk %-9s %5d sinks" $group [llength [dict get $groups $group]]]
}

# ----------------------------------------------------------------------------
#  core_clk trunk
# ----------------------------------------------------------------------------

# The trunk runs down the west side of the logic region below the core_clk
# pin. A hub at mid-height splits it north and south, each half splits
# again between two pairs, and every pair gets a tap at its channel's height.
# All four taps are the same distance from the hub.
set pin    [[$block findBTerm core_clk] getBBox]
set trunk_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set top    [expr {[$core yMax] - 2 * $dbu}]
set middle [expr {([channel_middle 1] + [channel_middle 2]) / 2}]
set north  [expr {([channel_middle 0] + [channel_middle 1]) / 2}]
set south  [expr {([channel_middle 2] + [channel_middle 3]) / 2}]

set net [place_buffer trunk_root $trunk_cell $trunk_x $top $core_net]
set net [place_buffer trunk_repeater $trunk_cell $trunk_x [expr {($top + $middle) / 2}] $net]
set hub [place_buffer trunk_hub $trunk_cell $trunk_x $middle $net]
set quarter(0) [place_buffer trunk_north $trunk_cell $trunk_x $north $hub]
set quarter(1) $quarter(0)
set quarter(2) [place_buffer trunk_south $trunk_cell $trunk_x $south $hub]
set quarter(3) $quarter(2)

# Each tap feeds the pair channel (port B, R0 and R1 flip-flops), the logic
# band at the same height and that band's clock gates, each from a branch
# buffer at the centre of its sinks.
foreach link {0 1 2 3} {
    set tap [place_buffer trunk_tap$link $trunk_cell $trunk_x [channel_middle $link] $quarter($link)]
    foreach group [list channel$link logic$link gates$link] {
        if {![dict exists $groups $group]} continue
        set sinks [dict get $groups $group]
        lassign [centroid $sinks] x y
        set branch [place_buffer core_$group $branch_cell $x $y $tap]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend clock_nets [$branch getName]
    }
}

# ----------------------------------------------------------------------------
#  Link clocks
# ----------------------------------------------------------------------------

# Each lclkN gets a root beside its west pin and two branches: the 17
# fenced capture flip-flops, and the write side with port A.
foreach link {0 1 2 3} {
    set port_net [port_net lclk$link]
    set capture {}
    set write {}
    foreach iterm [loads_of $port_net] {
        set name [[$iterm getInst] getName]
        if {[string match "u_receiver$link.capture_data*" $name]
            || [string match "u_receiver$link.capture_frame*" $name]} {
            lappend capture $iterm
        } else {
            lappend write $iterm
        }
    }
    puts [format "Clock: lclk%d capture %4d sinks, write side %4d sinks" $link [llength $capture] [llength $write]]

    set pin [[$block findBTerm lclk$link] getBBox]
    set root [place_buffer link${link}_root $branch_cell [expr {[$core xMin] + 2 * $dbu}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2}] $port_net]
    foreach {group sinks} [list capture $capture write $write] {
        if {[llength $sinks] == 0} continue
        lassign [centroid $sinks] x y
        set branch [place_buffer link${link}_$group $branch_cell $x $y $root]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend clock_nets [$branch getName]
    }
}

# ----------------------------------------------------------------------------
#  Register port clock and gated branches
# ----------------------------------------------------------------------------

lappend clock_nets [[port_net reg_clk] getName]

# Nets behind clock gates get a tree only when they are listed.
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

global_connect

# ----------------------------------------------------------------------------
#  Tree builder arguments
# ----------------------------------------------------------------------------

# CTS_ARGS replaces the flow's own arguments, so the cluster size and buffer
# distance are repeated here. Without -clk_nets the trunk would be buffered
# again.
set ::env(CTS_ARGS) [list \
    -clk_nets                   [join $clock_nets] \
    -sink_clustering_enable \
    -sink_clustering_size       $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers   $::env(CTS_BUF_DISTANCE) \
    -apply_ndr                  none \
    -repair_clock_nets]
puts "Clock: [llength $clock_nets] nets for the tree builder"
