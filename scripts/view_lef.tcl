# ============================================================================
#  view_lef.tcl    LEF abstract of the final block
# ============================================================================

set odb    $::env(VIEW_ODB)
set output $::env(VIEW_LEF)
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc refuse {message} {
    puts "view_lef: $message"
    exit 1
}

if {![file exists $odb]} { refuse "no database '$odb'" }
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
#  Antenna areas of the kit's cells
# ----------------------------------------------------------------------------

# write_abstract_lef gives the pins no antenna areas, so a top-level wire into
# the block would be checked against nothing. Each pin gets the gate and
# diffusion areas of the cell pins on its net, from the cells' LEF.
proc area_of {areas key} {
    return [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
}

set macros {}
set gate_areas {}
set diffusion_areas {}
foreach lef $::env(VIEW_CELL_LEFS) {
    if {![file exists $lef]} { refuse "no cell LEF $lef" }
    set input [open $lef]
    set macro ""
    set pin   ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            dict set macros $macro 1
            continue
        }
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set gate_areas $macro/$pin [expr {max($area, [area_of $gate_areas $macro/$pin])}]
        }
        if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set diffusion_areas $macro/$pin [expr {max($area, [area_of $diffusion_areas $macro/$pin])}]
        }
    }
    close $input
}

set antenna {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set gate      0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        set macro  [$master getName]
        set pin    [[$iterm getMTerm] getName]
        if {![dict exists $macros $macro]} { refuse "[$bterm getName] meets $macro, which no cell LEF describes" }
        if {[$iterm getIoType] eq "INPUT"} {
            set gate [expr {$gate + [area_of $gate_areas $macro/$pin]}]
        }
        set diffusion [expr {$diffusion + [area_of $diffusion_areas $macro/$pin]}]
    }
    set lines {}
    if {$gate > 0} { lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate] }
    if {$diffusion > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion] }
    dict set antenna [$bterm getName] $lines
}

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------

set scratch $output.raw
write_abstract_lef -bloat_occupied_layers $scratch
set input [open $scratch]
set raw   [split [read -nonewline $input] \n]
close $input
file delete $scratch

# The obstructions cover the outline on the signal layers only. TopMetal1
# carries nothing but the supply straps, which are the power pins, and
# TopMetal2 stays free for the chip.
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
}]]
set obstruction [list "  OBS"]
foreach layer $blocked_layers {
    lappend obstruction "    LAYER $layer ;" "     RECT  $outline ;"
}
lappend obstruction "  END"

set lef       [list "# Written by scripts/view_lef.tcl from $odb"]
set pin       ""
set skipping  0
set replaced  0
set annotated 0
foreach line $raw {
    if {$skipping} {
        if {$line eq "  END"} { set skipping 0 }
        continue
    }
    if {$line eq "  OBS"} {
        lappend lef {*}$obstruction
        set skipping 1
        incr replaced
        continue
    }
    regexp {^  PIN (\S+)$} $line -> pin
    lappend lef $line
    if {[string trim $line] eq "USE SIGNAL ;"} {
        if {![dict exists $antenna $pin]} { refuse "the abstract has a pin $pin that the block lacks" }
        lappend lef {*}[dict get $antenna $pin]
        incr annotated
    }
}
if {$replaced != 1} { refuse "the abstract has $replaced obstruction sections, not one" }
if {$annotated != [dict size $antenna]} {
    refuse "the abstract has $annotated signal pins and the block [dict size $antenna]"
}

set file [open $output w]
puts $file [join $lef \n]
close $file
puts "view_lef: wrote $output, $annotated signal pins, obstructions on [join $blocked_layers {, }]"
