# ============================================================================
#  damage_views.tcl    Views with one shifted arc and one moved pin
# ============================================================================

# The view checks must refuse both copies. In the model the setup of
# link2_data[5] against lclk2 for a rising input grows by 50 ps, and in the
# LEF lclk1 moves from its link group to the north edge.
set model_in  $::env(VIEW_LIB)
set lef_in    $::env(VIEW_LEF)
set model_out $::env(DAMAGED)/[file tail $model_in]
set lef_out   $::env(DAMAGED)/[file tail $lef_in]

proc lines_of {file} {
    set input [open $file]
    set lines [split [read -nonewline $input] \n]
    close $input
    return $lines
}

proc write_lines {file lines} {
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

# ----------------------------------------------------------------------------
#  Model
# ----------------------------------------------------------------------------

set lines   [lines_of $model_in]
set pin     ""
set related ""
set type    ""
set shifted 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    if {$pin eq "link2_data\[5\]" && $related eq "lclk2" && $type eq "setup_rising"
            && [string match *rise_constraint* $line]} {
        set values [lindex $lines [incr index]]
        if {![regexp {values\("([-0-9.]+)"\)} $values -> value]} { error "no scalar value after $line" }
        set damaged [format %.5f [expr {$value + 0.050}]]
        lset lines $index [string map [list $value $damaged] $values]
        puts "damage_views: setup of link2_data\[5\] to lclk2, rising, $value to $damaged ns"
        incr shifted
    }
}
if {$shifted != 1} { error "found $shifted setup arcs of link2_data\[5\] to lclk2 in $model_in, not one" }
write_lines $model_out $lines

# ----------------------------------------------------------------------------
#  LEF
# ----------------------------------------------------------------------------

set lines [lines_of $lef_in]
set size  [lsearch -inline -regexp $lines {^\s*SIZE }]
lassign [regexp -all -inline {[0-9.]+} $size] width height
set inside ""
set moved  0
set result {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> inside]} {
        lappend result $line
        continue
    }
    if {$inside eq "lclk1" && [regexp {^(\s*)RECT } $line -> indent]} {
        set x [expr {$width / 2.0}]
        lappend result [format "%sRECT  %.2f %.2f %.2f %.2f ;" $indent $x [expr {$height - 0.72}] [expr {$x + 0.2}] $height]
        incr moved
        continue
    }
    if {$inside eq "lclk1" && [regexp {^(\s*)LAYER } $line -> indent]} {
        lappend result "${indent}LAYER Metal2 ;"
        continue
    }
    if {[regexp {^  END (\S+)$} $line]} { set inside "" }
    lappend result $line
}
if {$moved != 1} { error "found $moved shapes of lclk1 in $lef_in, not one" }
puts "damage_views: lclk1 moved to the north edge"
write_lines $lef_out $result
