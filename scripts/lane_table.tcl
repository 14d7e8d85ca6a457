# ============================================================================
#  lane_table.tcl    Slack and skew of every link lane
# ============================================================================

set check lane_table
source [file dirname [info script]]/timing_corner.tcl

set spread_limit  0.4
set slack_misses  0
set spread_misses 0

proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        refuse lane_table "$property of [get_full_name $pin] reads '$value'"
    }
    return $value
}

proc port_figure {port property} {
    return [figure [sta::get_port_pin [get_ports $port]] $property]
}

# ----------------------------------------------------------------------------
#  Lanes
# ----------------------------------------------------------------------------

# Delays count from the pins, so the input delay and the driving cell at the
# port drop out. Data and clock are both taken late, at the same derate.
set rows {}
foreach link {0 1 2 3} {
    set lanes {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend lanes [list "link${link}_data\[$bit\]" "u_receiver$link.capture_data\\\[$bit\\\]*"]
    }
    lappend lanes [list "link${link}_frame" "u_receiver$link.capture_frame*"]

    set differences {}
    foreach lane $lanes {
        lassign $lane port pattern
        set endpoints [get_fanout -from [get_ports $port] -endpoints_only -flat]
        if {[llength $endpoints] != 1} { refuse $check "$port reaches [llength $endpoints] endpoints, not one" }
        set data_pin [lindex $endpoints 0]
        set cell [get_cells -of_objects $data_pin]
        set flop [string map {\\ ""} [get_full_name $cell]]
        if {![string match $pattern $flop]} { refuse $check "$port is captured by $flop" }
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]

        set data  [expr {max([figure $data_pin arrival_max_rise], [figure $data_pin arrival_max_fall])
                         - max([port_figure $port arrival_max_rise], [port_figure $port arrival_max_fall])}]
        set clock [expr {[figure $clock_pin arrival_max_rise] - [port_figure lclk$link arrival_max_rise]}]
        set setup [figure $data_pin slack_max]
        set hold  [figure $data_pin slack_min]
        set difference [expr {$data - $clock}]
        lappend differences $difference
        if {$setup < 0 || $hold < 0} { incr slack_misses }
        lappend rows [list $link $port $flop $setup $hold $data $clock $difference]
    }

    set differences [lsort -real $differences]
    dict set spreads $link [expr {[lindex $differences end] - [lindex $differences 0]}]
    if {[dict get $spreads $link] > $spread_limit} { incr spread_misses }
}

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------

set table [expr {[info exists ::env(LANE_TABLE)] ? $::env(LANE_TABLE) : "build/checks/lanes_$corner.txt"}]
file mkdir [file dirname $table]
set out [open $table w]
puts $out "# Written by scripts/lane_table.tcl from $odb at the $corner corner, times in ns"
puts $out [format "%-16s %-36s %8s %8s %8s %8s %8s" lane "capture flip-flop" setup hold data clock "data-clk"]
foreach row $rows {
    lassign $row link port flop setup hold data clock difference
    puts $out [format "%-16s %-36s %8.3f %8.3f %8.3f %8.3f %8.3f" $port $flop $setup $hold $data $clock $difference]
}
puts $out ""
puts $out [format "%-6s %8s %8s %8s %8s  %s" link "setup" "hold" "spread" "limit" result]
foreach link {0 1 2 3} {
    set setups {}
    set holds  {}
    foreach row $rows {
        if {[lindex $row 0] == $link} {
            lappend setups [lindex $row 3]
            lappend holds  [lindex $row 4]
        }
    }
    set setup  [tcl::mathfunc::min {*}$setups]
    set hold   [tcl::mathfunc::min {*}$holds]
    set spread [dict get $spreads $link]
    set ok [expr {$setup >= 0 && $hold >= 0 && $spread <= $spread_limit}]
    puts $out [format "link%-2d %8.3f %8.3f %8.3f %8.3f  %s" $link $setup $hold $spread $spread_limit \
        [expr {$ok ? "pass" : "FAIL"}]]
}
close $out

set text [open $table]
puts [read -nonewline $text]
close $text

# Rows for the committed lane table, one lane a line, tab-separated
if {[info exists ::env(LANE_ROWS)]} {
    set out [open $::env(LANE_ROWS) w]
    puts $out "# lane_table rows of $odb at the $corner corner, parasitics [expr {$spef eq "" ? "estimated" : "from $spef"}],\
        Liberty [join [dict get $views $corner] {, }], ns"
    puts $out [join {link lane flip-flop setup hold data clock data-clk} \t]
    foreach row $rows { puts $out [join $row \t] }
    close $out
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts ""
puts "lane_table: wrote $table"
puts "lane_table: setup and hold are the worst slack at the capture flip-flop's D pin, data-clk the late"
puts "lane_table: data delay from the lane pin minus the late clock latency from the lclk pin"
if {$slack_misses || $spread_misses} {
    puts "lane_table: FAIL at the $corner corner, $slack_misses lanes with negative slack, $spread_misses links over $spread_limit ns of spread"
    exit 1
}
puts "lane_table: PASS at the $corner corner"
