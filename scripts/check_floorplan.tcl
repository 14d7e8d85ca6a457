# ============================================================================
#  check_floorplan.tcl    Placed block against its floorplan, scan rules and spares
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set ::failures 0
proc verdict {name ok detail} {
    puts [format "%-12s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        dict set srams [$inst getName] $inst
    }
}

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

set column ""
set previous ""
foreach link {0 1 2 3} {
    foreach {name orient} [list u_ram_channels$link.u_sram R0 u_ram_time$link.u_sram MX] {
        if {![dict exists $srams $name]} {
            verdict macro 0 "$name is missing"
            continue
        }
        set inst [dict get $srams $name]
        lassign [$inst getLocation] x y
        if {$column eq ""} { set column $x }
        set ok [expr {[$inst getOrient] eq $orient && $x == $column && $x % 5 == 0 && $y % 5 == 0}]
        if {$previous ne ""} { set ok [expr {$ok && $y < $previous}] }
        verdict macro $ok "$name at ([um $x], [um $y]) [$inst getOrient], expected $orient in the column at [um $column], below the one before"
        set previous $y
    }
}

# ----------------------------------------------------------------------------
#  Keep-outs
# ----------------------------------------------------------------------------

dict for {name inst} $srams {
    set box [$inst getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        set rect [$blockage getBBox]
        if {![$blockage isSoft] && [$rect xMin] < [$box xMin] && [$rect yMin] < [$box yMin]
            && [$rect xMax] > [$box xMax] && [$rect yMax] > [$box yMax]} {
            set found 1
        }
    }
    verdict keep-out $found "$name has a hard halo"
}

foreach link {0 1 2 3} {
    set upper [[dict get $srams u_ram_channels$link.u_sram] getBBox]
    set lower [[dict get $srams u_ram_time$link.u_sram] getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        set rect [$blockage getBBox]
        if {[$blockage isSoft] && [$rect xMin] >= [$upper xMax] && [$rect xMin] - [$upper xMax] < 20 * $dbu
            && [$rect yMin] <= [$lower yMax] + 5 * $dbu && [$rect yMax] >= [$upper yMin] - 5 * $dbu} {
            set found 1
        }
    }
    verdict keep-out $found "channel $link has a soft blockage at its mouth"
}

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

set sides {
    *_rst_n     north
    lclk*       west
    link*       west
    core_clk    north
    reg_clk     north
    match_*     east
    cfg_*       east
    scan_*      south
    test_mode   south
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set groups {}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    set expected ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} { set expected $wanted; break }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match match_* $name] && $y > $middle_y} { set side "east, north half" }
    if {[string match cfg_* $name] && $y < $middle_y} { set side "east, south half" }
    if {$side ne $expected} { lappend wrong "$name ($side, not $expected)" }
    if {[regexp {^link(\d)_(data|frame|pause)} $name -> link]} { dict lappend groups $link $y }
}
verdict pins [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "every pin on its side"}]

foreach link {0 1 2 3} {
    set ys [lsort -integer [dict get $groups $link]]
    set box [[$block findBTerm lclk$link] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set pitch [expr {([lindex $ys end] - [lindex $ys 0]) / double([llength $ys] - 1)}]
    set upper [[dict get $srams u_ram_channels$link.u_sram] getBBox]
    set lower [[dict get $srams u_ram_time$link.u_sram] getBBox]
    set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $ys 0] && $y < [lindex $ys end]
                  && abs($y - $median) <= $pitch
                  && [lindex $ys 0] >= [$lower yMax] && [lindex $ys end] <= [$upper yMin]}]
    verdict pins $ok "lclk$link at [um $y] in its group [um [lindex $ys 0]] to [um [lindex $ys end]], channel [um [$lower yMax]] to [um [$upper yMin]]"
}

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return "unknown"
}

# The scan data loads of a net, through buffers, and whether a port ends it
proc next_in_chain {net out} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out} { return [list end] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads $inst }
        if {[is_buffer $inst]} {
            set further [next_in_chain [[$inst findITerm X] getNet] $out]
            if {[llength $further]} { return $further }
        }
    }
    return $loads
}

for {set chain 0} {$chain < 13} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set state broken
    while {$length < 100000} {
        set next [next_in_chain $net "scan_out\[$chain\]"]
        if {$next eq "end"} { set state complete; break }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        dict incr clocks [clock_port $inst]
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    verdict chains [expr {$state eq "complete" && $length > 0 && [dict size $clocks] == 1}] \
        "chain $chain $state, $length registers on [join [dict keys $clocks] {, }]"
}

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set ceiling [[$tech findLayer Metal5] getRoutingLevel]
set top [dict get $settings MAX_ROUTING_LAYER]
verdict layers [expr {[[$tech findLayer $top] getRoutingLevel] <= $ceiling}] "MAX_ROUTING_LAYER is $top"

set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $ceiling} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} { lappend high [$net getName]; break }
    }
}
verdict layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above Metal5: [lrange $high 0 9]" : "no signal pin or wire above Metal5"}]

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_spares.tcl]

if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
}
puts "check_floorplan: all passed"
