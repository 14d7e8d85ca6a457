# ============================================================================
#  clock_report.tcl    Clock insertion, skew and SRAM clock offsets
# ============================================================================

set check clock_report
source [file dirname [info script]]/timing_corner.tcl

set clocks          {core_clk lclk0 lclk1 lclk2 lclk3 reg_clk}
set insertion_limit 2.7
set skew_limits     {core_clk 0.6}
set offset_limits   {0.2 0.5}
set failures        0

# Latency counts from the clock port, so the driving cell that the SDC puts
# at the port is left out.
proc latency {pin port edge} {
    set arrival [get_property $pin arrival_${edge}_rise]
    set origin  [get_property [sta::get_port_pin [get_ports $port]] arrival_${edge}_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $origin]} {
        refuse clock_report "no clock arrival at [get_full_name $pin]"
    }
    return [expr {$arrival - $origin}]
}

proc is_flip_flop {pin} {
    return [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# ----------------------------------------------------------------------------
#  Flip-flops
# ----------------------------------------------------------------------------

puts ""
puts [format "%-9s %6s %9s %9s %9s %9s  %s" clock flops "early min" "late min" "late max" skew result]
set arrivals {}
foreach clock $clocks {
    set late  {}
    set early {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![is_flip_flop $pin]} continue
        set value [latency $pin $clock max]
        lappend late $value
        lappend early [latency $pin $clock min]
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] $value
    }
    if {[llength $late] == 0} { refuse $check "no flip-flop on $clock" }

    set late  [lsort -real $late]
    set early [lsort -real $early]
    set skew  [expr {[lindex $late end] - [lindex $late 0]}]
    set misses {}
    if {[lindex $late end] > $insertion_limit} { lappend misses "insertion over $insertion_limit" }
    if {[dict exists $skew_limits $clock] && $skew > [dict get $skew_limits $clock]} {
        lappend misses "skew over [dict get $skew_limits $clock]"
    }
    incr failures [llength $misses]
    puts [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $late] [lindex $early 0] \
        [lindex $late 0] [lindex $late end] $skew [expr {[llength $misses] ? "FAIL, [join $misses {, }]" : "pass"}]]
}

# ----------------------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------------------

# The offset of an SRAM clock pin is the mean late latency of the flip-flops
# that drive the port's inputs or capture its outputs, minus the pin's own.
# It is kept apart from skew.
proc mean {values} {
    if {[llength $values] == 0} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc shown {value} {
    if {$value eq ""} { return - }
    return [format %.3f $value]
}

puts ""
puts [format "%-24s %-6s %-8s %7s  %5s %7s  %5s %7s  %7s  %s" SRAM pin clock latency feed mean capture mean ahead result]
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set name [get_full_name $sram]
    foreach side {A B} {
        set clock_pin [get_pins $name/${side}_CLK]
        set clock [get_full_name [get_property $clock_pin clocks]]
        if {$clock eq ""} { refuse $check "no clock at $name/${side}_CLK" }
        set own [latency $clock_pin $clock max]

        set inputs {}
        foreach group {ADDR DIN BM MEN WEN REN} { lappend inputs $name/${side}_$group* }
        set feeding {}
        foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $arrivals $cell]} { lappend feeding [dict get $arrivals $cell] }
        }
        set capturing {}
        set outputs [get_pins -quiet $name/${side}_DOUT*]
        if {[llength $outputs]} {
            foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $arrivals $cell]} { lappend capturing [dict get $arrivals $cell] }
            }
        }

        set flops [concat $feeding $capturing]
        if {[llength $flops] == 0} { refuse $check "no flip-flop feeds or captures $name/${side}_CLK" }
        set ahead [expr {[mean $flops] - $own}]
        set ok [expr {$ahead >= [lindex $offset_limits 0] && $ahead <= [lindex $offset_limits 1]}]
        if {!$ok} { incr failures }
        puts [format "%-24s %-6s %-8s %7.3f  %5d %7s  %5d %7s  %7.3f  %s" $name ${side}_CLK $clock $own \
            [llength $feeding] [shown [mean $feeding]] [llength $capturing] [shown [mean $capturing]] $ahead \
            [expr {$ok ? "pass" : "FAIL, not [join $offset_limits { to }] ns ahead"}]]
    }
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts ""
puts "clock_report: insertion is the late latency from the clock port, skew the spread of late latencies over flip-flops"
puts "clock_report: ahead is the SRAM pin's lead on the mean of its flip-flops, judged at [join $offset_limits { to }] ns"
puts "clock_report: skew not judged on [join [lmap clock $clocks { expr {[dict exists $skew_limits $clock] ? [continue] : $clock} }] {, }]"
if {$failures} {
    puts "clock_report: FAIL, $failures targets missed at the $corner corner"
    exit 1
}
puts "clock_report: PASS at the $corner corner"
