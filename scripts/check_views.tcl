# ============================================================================
#  check_views.tcl    Timing model of one corner against the routed block
# ============================================================================

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set model     $::env(VIEW_LIB)
set sdc       $::env(VIEW_SDC)
set flat      $::env(FLAT_TABLE)
set work      $::env(CHECK_WORK)
set rtl       rtl/prescott.v
set least     0.010
set fraction  0.02

proc refuse {message} {
    puts "check_views: $message, not run"
    puts "check_views: FAIL"
    exit 1
}

foreach file [list $model $sdc $flat $rtl] {
    if {![file exists $file]} { refuse "no file $file" }
}
source [file dirname [info script]]/rtl_ports.tcl
source [file dirname [info script]]/port_timing.tcl

# ----------------------------------------------------------------------------
#  Wrapper around the model
# ----------------------------------------------------------------------------

# The wrapper has the RTL's ports and one instance of the model, so a port
# that the model lacks stops the link.
file mkdir $work
set wrapper $work/wrapper_${mode}_$corner.v
set ports   [rtl_ports $rtl]
set file    [open $wrapper w]
puts $file "module prescott_wrapper ([join [lmap port $ports { lindex $port 1 }] {, }]);"
foreach port $ports {
    lassign $port direction name msb lsb
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  prescott u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
puts $file "endmodule"
close $file

if {[catch {
    read_liberty $model
    read_verilog $wrapper
    link_design prescott_wrapper
} message]} { refuse "the model does not link: $message" }
set cell [get_lib_cells -of_objects [get_cells u_block]]
if {$cell in {"" NULL} || [get_full_name $cell] ne "prescott_${mode}_$corner/prescott"} {
    refuse "the wrapper's instance is not the cell prescott of library prescott_${mode}_$corner"
}
puts "check_views: $model linked as [get_full_name $cell]"

# Clocks and port loads of the mode are the lines of its SDC that name ports
# only.
set input [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $input]] \n]
close $input
foreach line $lines {
    if {[regexp {^\s*(create_clock|set_propagated_clock|set_load)\s} $line]} { eval $line }
}
if {![llength [all_clocks]]} { refuse "$sdc creates no clock" }

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

set table $work/model_${mode}_$corner.txt
write_port_timing $table "the model $model"

proc read_table {file heading} {
    set figures {}
    set input [open $file]
    gets $input first
    if {[string first $heading $first] < 0} { refuse "$file is not a table of $heading: $first" }
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5} { refuse "$file has a line of [llength $line] fields: $line" }
        dict set figures [lrange $line 0 3] [lindex $line 4]
    }
    close $input
    return $figures
}
set measured [read_table $flat "mode $mode, corner $corner"]
set modelled [read_table $table "the model $model"]
if {![dict size $measured]} { refuse "$flat holds no figure" }

# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------

# Every figure of the routed block must be in the model and the other way
# round, within 2% or 10 ps, whichever is larger.
set failures {}
set worst  {}
set counts {}
foreach key [lsort -unique [concat [dict keys $measured] [dict keys $modelled]]] {
    lassign $key kind port clock transition
    if {![dict exists $modelled $key]} {
        lappend failures "$kind $port $clock $transition: in the routed block, missing from the model"
        continue
    }
    if {![dict exists $measured $key]} {
        lappend failures "$kind $port $clock $transition: in the model, missing from the routed block"
        continue
    }
    set block_value [dict get $measured $key]
    set model_value [dict get $modelled $key]
    set difference  [expr {$model_value - $block_value}]
    set allowed     [expr {max($least, $fraction * abs($block_value))}]
    if {abs($difference) > $allowed} {
        lappend failures [format "%s %s %s %s: model %.4f, routed block %.4f, %+.4f ns against %.4f" \
            $kind $port $clock $transition $model_value $block_value $difference $allowed]
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $clock $transition]
    }
    dict incr counts $kind
}

puts ""
puts [format "%-7s %7s %11s  %s" figure count "worst (ns)" "at"]
foreach kind {setup hold output} {
    if {![dict exists $worst $kind]} {
        puts [format "%-7s %7d %11s" $kind 0 ..]
        continue
    }
    lassign [dict get $worst $kind] difference port clock transition
    puts [format "%-7s %7d %+11.4f  %s %s %s" $kind [dict get $counts $kind] $difference $port $clock $transition]
}
puts ""
foreach kind {setup hold output} {
    if {![dict exists $counts $kind]} { lappend failures "no $kind figure to compare" }
}
foreach failure $failures { puts "check_views: $mode $corner: $failure" }

if {[llength $failures]} {
    puts "check_views: FAIL, $mode $corner, [llength $failures] findings against the routed block"
    exit 1
}
puts "check_views: PASS, $mode $corner, [tcl::mathop::+ {*}[dict values $counts]] figures within 2% or 10 ps"
