# ============================================================================
#  scan_enable.tcl    Scan port buffers and scan enable distribution
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A point inside the core nearest to a port
proc port_point {name} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
#  Scan port buffers
# ----------------------------------------------------------------------------

# The chains were stitched after the flow buffered its ports, so a scan
# port that met no logic then gets its buffer here.
set port_cell sg13g2_buf_2
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$bterm getNet]
    lassign [port_point $name] x y
    set buffer_name [string map {[ _ ] {}} $name]_buffer

    if {[$bterm getIoType] eq "INPUT"} {
        set loads [loads_of $net]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
        set output [place_buffer $buffer_name $port_cell $x $y $net SIGNAL]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
    } else {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [loads_of $net]] == 0} continue
        $bterm disconnect
        set output [place_buffer $buffer_name $port_cell $x $y $net SIGNAL]
        $bterm connect $output
    }
    puts "Scan: buffer on $name"
}

# ----------------------------------------------------------------------------
#  Scan enable and test mode distribution
# ----------------------------------------------------------------------------

# Sinks are split into groups of at most eight, the kit's fanout limit.
# Each group gets a buffer at its centre, and the buffers are grouped again
# the same way.
set group_size 8
set level_cells {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Buffers that timing-driven placement put on these nets are taken out
# first, so that every sink joins the tree.
proc absorb_buffers {net} {
    set changed 1
    while {$changed} {
        set changed 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getBTerms]] > 0} continue
            foreach load [loads_of $output] {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set changed 1
        }
    }
}

foreach port {scan_en test_mode} {
    set source [port_net $port]
    absorb_buffers $source
    set sinks {}
    foreach iterm [loads_of $source] {
        lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }

    set level 0
    set buffers 0
    while {[llength $sinks] > $group_size} {
        set cell [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]
        set next {}
        set index 0
        foreach group [split_groups $sinks $group_size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set name ${port}_tree_${level}_$index
            set output [place_buffer $name $cell $x $y $source SIGNAL]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            lappend next [list [[$block findInst $name] findITerm A] $x $y]
            incr index
            incr buffers
        }
        set sinks $next
        incr level
    }
    puts "Scan: $port reaches [llength [loads_of $source]] buffers or pins at the top, $buffers buffers in $level levels"
}
