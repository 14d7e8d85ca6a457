# ============================================================================
#  spares.tcl    Spare cell clusters for metal-only changes
# ============================================================================

# Sourced after global placement, once the scan chains are stitched, so that
# no spare flip-flop joins a chain. Each cluster holds the mix below with
# every input tied low and no output used. The gates and tie cells are
# dont_touch; the flip-flop is not, since the tree builder stops on a
# dont_touch register, and its clock pin is tied low, which keeps it off the
# clock trees. The detailed placement of the place stage legalizes the
# clusters. The count and the pitch are derived in the specification
# (section 4.6, Spare cells).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Kind and cell of each spare of a cluster
set spare_mix {
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    mux2  sg13g2_mux2_1
    a21o  sg13g2_a21o_1
    buf   sg13g2_buf_1
    dff   sg13g2_sdfrbp_1
}

# Largest pitch of the grid over the logic region, and of the clusters along
# each band across the SRAM column, in um. A tie cell drives at most tie_loads inputs, the
# kit's fanout limit.
set logic_pitch   160
set column_pitch  200
set tie_loads     8

# ----------------------------------------------------------------------------
#  Regions
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        dict set srams [$inst getName] $inst
    }
}
if {[dict size $srams] != 8} {
    utl::error FLW 161 "expected 8 SRAMs, found [dict size $srams]"
}
set column_east [tcl::mathfunc::max {*}[lmap inst [dict values $srams] { [$inst getBBox] xMax }]]

# Cluster centres in DBU, each {name x y}
set centres {}

# The logic region runs from the SRAM column to the east edge of the core,
# over the full height. The grid divides it into equal tiles no larger than
# the pitch and puts a cluster at the centre of each.
set width  [expr {[$core xMax] - $column_east}]
set height [$core dy]
set columns [expr {int(ceil(double($width) / ($logic_pitch * $dbu)))}]
set rows    [expr {int(ceil(double($height) / ($logic_pitch * $dbu)))}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend centres [list [format "spare_logic_c%d_r%02d" $column $row] \
            [expr {$column_east + round(($column + 0.5) * $width / $columns)}] \
            [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]]
    }
}

# The SRAM column, from the west edge of the core to the column's east edge,
# is crossed by bands that hold cells: each link's channel between its two
# SRAMs, the gaps between pairs and the two ends of the column. Each band's
# clusters lie on its centre line, and the first one of each lies in the
# receiver strip, so that a link's lclk logic has spares of its own.
set edges [list [$core yMin]]
foreach link {3 2 1 0} {
    foreach name [list u_ram_time$link.u_sram u_ram_channels$link.u_sram] {
        set box [[dict get $srams $name] getBBox]
        lappend edges [$box yMin] [$box yMax]
    }
}
lappend edges [$core yMax]
set length [expr {$column_east - [$core xMin]}]
set count [expr {int(ceil(double($length) / ($column_pitch * $dbu)))}]
set band 0
foreach {bottom top} $edges {
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [list "spare_band${band}_$index" \
            [expr {[$core xMin] + round(($index + 0.5) * $length / $count)}] [expr {($bottom + $top) / 2}]]
    }
    incr band
}

# The receiver strip, west of the SRAMs, holds link resets and port buffers
# beside each SRAM as well. A cluster sits in the strip beside the middle of
# each SRAM, halfway between the bands above and below it.
set column_west [tcl::mathfunc::min {*}[lmap inst [dict values $srams] { [$inst getBBox] xMin }]]
foreach name [dict keys $srams] {
    set box [[dict get $srams $name] getBBox]
    lappend centres [list "spare_strip_[lindex [split $name .] 0]" \
        [expr {([$core xMin] + $column_west) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
#  Clusters
# ----------------------------------------------------------------------------

set site   [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]

proc on_grid {value origin step} {
    return [expr {$origin + ($value - $origin) / $step * $step}]
}

proc tie_net {block name} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
    set net [odb::dbNet_create $block ${name}_lo]
    [$tie findITerm L_LO] connect $net
    return [list $tie $net]
}

set spare_count 0
set untouchable {}
foreach centre $centres {
    lassign $centre prefix cx cy
    set cells {}
    foreach {kind cell} $spare_mix {
        lappend cells [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$kind]
    }

    # The flip-flop has a tie cell of its own, whose net stays free of
    # dont_touch like the flip-flop; the gates share the others.
    set flop [lindex $cells end]
    lassign [tie_net $block ${prefix}_tie0] tie net
    lappend cells $tie
    foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    set inputs {}
    foreach inst [lrange $cells 0 end-2] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set index 1
    set tie_nets {}
    while {[llength $inputs] > 0} {
        lassign [tie_net $block ${prefix}_tie$index] tie net
        lappend cells $tie
        lappend tie_nets $net
        foreach iterm [lrange $inputs 0 [expr {$tie_loads - 1}]] { $iterm connect $net }
        set inputs [lrange $inputs $tie_loads end]
        incr index
    }

    foreach inst $cells {
        if {$inst ne $flop} { lappend untouchable $inst }
    }
    lappend untouchable {*}$tie_nets

    # Two rows of cells side by side about the centre; the detailed
    # placement then moves them onto free sites.
    set half [expr {([llength $cells] + 1) / 2}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
        set total 0
        foreach inst $part { incr total [[$inst getMaster] getWidth] }
        set x [on_grid [expr {$cx - $total / 2}] [$core xMin] $step_x]
        set y [on_grid [expr {$cy + ($offset - 1) * $step_y}] [$core yMin] $step_y]
        foreach inst $part {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
    incr spare_count [dict size $spare_mix]
}

# The floorplan's global connections join the spares' supply pins before
# dont_touch is set on every cell but the flip-flops and on the gates' tie
# nets, since a later global_connect skips a dont_touch cell (signoff6 left
# 1,400 spares off the supply nets so).
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }

puts [format "Spares: %d clusters, %d spare cells, logic grid %d x %d at %.1f x %.1f um, %d column and strip clusters" \
    [llength $centres] $spare_count $columns $rows [expr {double($width) / $columns / $dbu}] \
    [expr {double($height) / $rows / $dbu}] [expr {[llength $centres] - $columns * $rows}]]
