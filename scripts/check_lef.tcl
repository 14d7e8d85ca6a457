# ============================================================================
#  check_lef.tcl    Pins, sides and layers of the LEF abstract
# ============================================================================

set lef $::env(VIEW_LEF)
set rtl rtl/prescott.v

set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer   TopMetal1
set supplies       {VDD POWER VSS GROUND}

# Sides of the specification's pin table, east split into its two halves
set sides {
    west       {lclk? link?_data* link?_frame link?_pause}
    north      {core_clk core_rst_n link?_rst_n reg_clk reg_rst_n}
    east-north {cfg_*}
    east-south {match_*}
    south      {scan_en test_mode scan_in* scan_out*}
}

proc refuse {message} {
    puts "check_lef: $message, not run"
    puts "check_lef: FAIL"
    exit 1
}

foreach file [list $lef $rtl] {
    if {![file exists $file]} { refuse "no file $file" }
}
source [file dirname [info script]]/rtl_ports.tcl

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------

set pins        {}
set obstruction {}
set width       ""
set section     ""
set name        ""
set layer       ""
set input [open $lef]
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            lassign $words - width - height
        }
        PIN {
            set section pin
            set name    [lindex $words 1]
            dict set pins $name {direction "" use "" gate 0 diffusion 0 shapes {}}
        }
        OBS {
            set section obstruction
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $name} { set section "" }
            if {$section eq "obstruction" && [llength $words] == 1} { set section "" }
        }
        DIRECTION - USE {
            if {$section eq "pin"} {
                dict set pins $name [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        ANTENNAGATEAREA {
            dict set pins $name gate [lindex $words 1]
        }
        ANTENNADIFFAREA {
            dict set pins $name diffusion [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set box [list $layer {*}[lrange $words 1 4]]
            if {$section eq "pin"} {
                dict set pins $name shapes [linsert [dict get $pins $name shapes] end $box]
            } elseif {$section eq "obstruction"} {
                lappend obstruction $box
            }
        }
    }
}
close $input
if {$width eq ""} { refuse "$lef gives no SIZE" }
if {![dict size $pins]} { refuse "$lef has no pin" }

set failures {}
proc fail {message} { lappend ::failures $message }

# ----------------------------------------------------------------------------
#  Pins against the RTL
# ----------------------------------------------------------------------------

set expected {}
foreach bit [rtl_port_bits $rtl] {
    lassign $bit direction port
    dict set expected $port $direction
}
foreach port [dict keys $expected] {
    if {![dict exists $pins $port]} {
        fail "$port is a port of the RTL and has no pin"
    } elseif {[string tolower [dict get $pins $port direction]] ne [dict get $expected $port]} {
        fail "$port is [dict get $pins $port direction] in the LEF and [dict get $expected $port] in the RTL"
    }
}
foreach port [dict keys $pins] {
    if {![dict exists $expected $port] && ![dict exists $supplies $port]} { fail "$port has a pin and is no port of the RTL" }
}

# ----------------------------------------------------------------------------
#  Sides
# ----------------------------------------------------------------------------

proc edge_of {shapes width height} {
    set edges {}
    foreach box $shapes {
        lassign $box layer x1 y1 x2 y2
        if {$x1 <= 0}       { dict set edges west 1 }
        if {$x2 >= $width}  { dict set edges east 1 }
        if {$y1 <= 0}       { dict set edges south 1 }
        if {$y2 >= $height} { dict set edges north 1 }
    }
    return [dict keys $edges]
}

proc centre {shapes} {
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

set found {}
set places {}
dict for {port direction} $expected {
    if {![dict exists $pins $port]} continue
    set side ""
    dict for {name patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $port]} { set side $name } }
    }
    if {$side eq ""} {
        fail "$port has no side in the specification's pin table"
        continue
    }
    set shapes [dict get $pins $port shapes]
    if {![llength $shapes]} {
        fail "$port has no shape"
        continue
    }
    foreach box $shapes {
        if {[lindex $box 0] ni $signal_layers} { fail "$port has a shape on [lindex $box 0]" }
    }
    set edges [edge_of $shapes $width $height]
    lassign [centre $shapes] x y
    dict set places $port [list $x $y]
    set edge [lindex [split $side -] 0]
    if {$edges ne [list $edge]} {
        fail "$port lies on the [expr {[llength $edges] ? [join $edges { and }] : {inside}}] edge, not $edge"
        continue
    }
    if {$side eq "east-north" && $y < $height / 2.0} { fail "$port lies on the south half of the east edge" }
    if {$side eq "east-south" && $y > $height / 2.0} { fail "$port lies on the north half of the east edge" }
    dict lappend found $side $port
}

# Link groups run from link 0 at the north to link 3 at the south, each with
# its lclkN in the middle.
set previous ""
foreach link {0 1 2 3} {
    set heights {}
    foreach port [dict keys $places] {
        if {[regexp "^link${link}_(data|frame|pause)" $port]} { lappend heights [lindex [dict get $places $port] 1] }
    }
    if {![dict exists $places lclk$link] || [llength $heights] != 18} {
        fail "link $link has no complete pin group"
        continue
    }
    set clock [lindex [dict get $places lclk$link] 1]
    set above [llength [lmap height $heights { if {$height > $clock} { set height } else continue }]]
    set below [expr {[llength $heights] - $above}]
    if {abs($above - $below) > 2} { fail "lclk$link has $above pins of its group to the north and $below to the south" }
    set top    [tcl::mathfunc::max $clock {*}$heights]
    set bottom [tcl::mathfunc::min $clock {*}$heights]
    if {$previous ne "" && $top >= $previous} { fail "link $link's pins are not south of link [expr {$link - 1}]'s" }
    set previous $bottom
}

# reg_clk and reg_rst_n sit at the east end of the north edge
set others [lmap port [dict get $found north] {
    if {$port in {reg_clk reg_rst_n}} continue
    lindex [dict get $places $port] 0
}]
foreach port {reg_clk reg_rst_n} {
    if {[dict exists $places $port] && [lindex [dict get $places $port] 0] < [tcl::mathfunc::max {*}$others]} {
        fail "$port is not at the east end of the north edge"
    }
}

# ----------------------------------------------------------------------------
#  Antenna areas, supplies and obstructions
# ----------------------------------------------------------------------------

dict for {port direction} $expected {
    if {![dict exists $pins $port]} continue
    if {$direction eq "input" && [dict get $pins $port gate] <= 0} { fail "$port gives no ANTENNAGATEAREA" }
    if {$direction eq "output" && [dict get $pins $port diffusion] <= 0} { fail "$port gives no ANTENNADIFFAREA" }
}

dict for {supply use} $supplies {
    if {![dict exists $pins $supply]} {
        fail "no supply pin $supply"
        continue
    }
    if {[dict get $pins $supply use] ne $use} { fail "$supply has USE [dict get $pins $supply use], not $use" }
    set shapes [dict get $pins $supply shapes]
    if {![llength $shapes]} { fail "$supply has no shape" }
    foreach box $shapes {
        if {[lindex $box 0] ne $supply_layer} { fail "$supply has a shape on [lindex $box 0], not $supply_layer" }
    }
}

set covered {}
foreach box $obstruction {
    lassign $box layer x1 y1 x2 y2
    if {$layer ni $signal_layers} { fail "an obstruction lies on $layer" }
    if {$x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} { dict set covered $layer 1 }
}
foreach layer $signal_layers {
    if {![dict exists $covered $layer]} { fail "$layer is not obstructed over the whole outline" }
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts ""
puts [format "%-11s %5s" side pins]
foreach side [dict keys $sides] {
    puts [format "%-11s %5d" $side [expr {[dict exists $found $side] ? [llength [dict get $found $side]] : 0}]]
}
puts ""
foreach failure $failures { puts "check_lef: $failure" }
if {[llength $failures]} {
    puts "check_lef: FAIL, [llength $failures] findings in $lef"
    exit 1
}
puts "check_lef: PASS, [dict size $expected] pins on their sides, supplies on $supply_layer, obstructions on [join $signal_layers {, }]"
