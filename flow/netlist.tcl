# ============================================================================
#  netlist.tcl    Netlist walks shared by the scan and clock hooks
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net that a port's loads see, behind the flow's input buffer
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# A buffer placed on the row grid near x, y, driven by input. Returns the
# new net that it drives, named after the instance.
proc place_buffer {name cell x y input {type CLOCK}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]

    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$x - [$master getWidth] / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $step_x * $step_x}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $step_y * $step_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set net [odb::dbNet_create $block ${name}_[string tolower $type]]
    $net setSigType $type
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# Items {object x y} split at the median of the wider side of their box
# until each group holds at most size
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }

    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $index $items]

    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $items 0 [expr {$first - 1}]] $size] \
                   [split_groups [lrange $items $first end] $size]]
}
