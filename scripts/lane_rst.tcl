# ============================================================================
#  lane_rst.tcl    Lane table of both corners as reStructuredText
# ============================================================================

set output  $::env(LANE_RST)
set odb     $::env(LANE_ODB)
set run     [expr {[info exists ::env(LANE_RUN)] ? $::env(LANE_RUN) : ""}]
set corners {slow fast}
set limit   0.4

proc refuse {message} {
    puts "lane_rst: $message, not written"
    puts "lane_rst: FAIL"
    exit 1
}

# A path as the committed table shows it: inside the checkout, whose build
# folder may be a link to elsewhere, or under the tools' installation
proc shown {path} {
    set places [list [file normalize [file join [pwd] build]] build]
    if {[file exists build] && [file type build] eq "link"} {
        lappend places [file normalize [file readlink build]] build
    }
    lappend places [file normalize [pwd]] .
    foreach variable {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($variable)]} {
            lappend places [file normalize $::env($variable)] "\$$variable"
        }
    }
    set path [file normalize $path]
    foreach {prefix name} $places {
        if {[string first $prefix/ $path] == 0} {
            return $name/[string range $path [string length $prefix/] end]
        }
    }
    return $path
}

# ----------------------------------------------------------------------------
#  Rows of each corner
# ----------------------------------------------------------------------------

# A file of rows that is missing or names no parasitics means that its corner
# did not run, so nothing is written.
set lanes {}
foreach corner $corners {
    set file $::env(LANE_ROWS_[string toupper $corner])
    if {![file exists $file]} { refuse "no rows of the $corner corner ($file)" }
    set input [open $file]
    gets $input heading
    if {![regexp {parasitics from (\S+),} $heading -> spef]} { refuse "$file names no SPEF: $heading" }
    if {![regexp {Liberty ([^,]+),} $heading -> liberty]} { refuse "$file names no Liberty: $heading" }
    dict set parasitics $corner $spef
    dict set libraries $corner $liberty
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line \t] link lane flop setup hold data clock difference
        foreach value [list $setup $hold $difference] {
            if {![string is double -strict $value]} { refuse "$file has a row that is not a number: $line" }
        }
        dict set lanes $lane link $link
        dict set lanes $lane $corner [list $setup $hold $difference]
    }
    close $input
}
if {[dict size $lanes] != 68} { refuse "[dict size $lanes] lanes, not the 17 of each of four links" }

# ----------------------------------------------------------------------------
#  Links
# ----------------------------------------------------------------------------

set misses {}
set links  {}
foreach link {0 1 2 3} {
    foreach corner $corners {
        set setups {}
        set holds  {}
        set differences {}
        dict for {lane figures} $lanes {
            if {[dict get $figures link] != $link} continue
            if {![dict exists $figures $corner]} { refuse "$lane has no row at the $corner corner" }
            lassign [dict get $figures $corner] setup hold difference
            lappend setups $setup
            lappend holds $hold
            lappend differences $difference
            if {$setup < 0 || $hold < 0} { lappend misses "$lane has negative slack at the $corner corner" }
        }
        set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
        if {$spread > $limit} { lappend misses "link $link spreads by [format %.3f $spread] ns at the $corner corner" }
        dict set links $link $corner [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] $spread]
    }
}

# ----------------------------------------------------------------------------
#  Document
# ----------------------------------------------------------------------------

proc rule {widths} { join [lmap width $widths { string repeat = $width }] "  " }
proc row {widths values} {
    set cells {}
    foreach width $widths value $values { lappend cells [format "%-${width}s" $value] }
    return [string trimright [join $cells "  "]]
}

set written "   Written by scripts/lane_rst.tcl (make lane-table)[expr {$run ne "" ? " for run $run" : ""}] from"

set text {}
lappend text ".." \
    "   [string repeat = 76]" \
    "    lane_table.rst    Slack and skew of every link lane" \
    "   [string repeat = 76]" \
    $written \
    "   [shown $odb]." \
    "   The lanes were timed by scripts/lane_table.tcl with these parasitics" \
    "   and cell libraries:"
foreach corner $corners {
    lappend text "   [shown [dict get $parasitics $corner]]" "   [shown [dict get $libraries $corner]]"
}
lappend text "" \
    "############" \
    "Lane table" \
    "############" \
    "" \
    "Each link has 16 data lanes and a frame lane, captured on its lclkN. Setup" \
    "and hold are the worst slack at a lane's capture flip-flop. Data-clk is the" \
    "late data delay from the lane's pin to the flip-flop minus the late clock" \
    "latency from the lclkN pin. The spread of a link is the range of data-clk" \
    "over its 17 lanes and may be $limit ns at most at each corner, with every slack" \
    "at zero or more (Prescott-CSE specification, section 6.2). Times are in ns." \
    "" \
    "1 Links" \
    "=======" \
    "" \
    "The table below gives the worst slack and the spread of each link." \
    ""
set widths {4 10 9 11 10 9 11 6}
lappend text [rule $widths] \
    [row $widths {Link "Setup slow" "Hold slow" "Spread slow" "Setup fast" "Hold fast" "Spread fast" Result}] \
    [rule $widths]
foreach link {0 1 2 3} {
    set values [list $link]
    set ok 1
    foreach corner $corners {
        lassign [dict get $links $link $corner] setup hold spread
        lappend values [format %+.3f $setup] [format %+.3f $hold] [format %.3f $spread]
        if {$setup < 0 || $hold < 0 || $spread > $limit} { set ok 0 }
    }
    lappend values [expr {$ok ? "pass" : "FAIL"}]
    lappend text [row $widths $values]
}
lappend text [rule $widths] "" \
    "2 Lanes" \
    "=======" \
    "" \
    "The table below gives every lane at both corners." \
    ""
set widths {14 10 9 13 10 9 13}
lappend text [rule $widths] \
    [row $widths {Lane "Setup slow" "Hold slow" "Data-clk slow" "Setup fast" "Hold fast" "Data-clk fast"}] \
    [rule $widths]
foreach link {0 1 2 3} {
    set names [lsort -dictionary [lmap {lane figures} $lanes {
        if {[dict get $figures link] != $link} continue
        set lane
    }]]
    foreach lane $names {
        set values [list $lane]
        foreach corner $corners {
            lassign [dict get $lanes $lane $corner] setup hold difference
            lappend values [format %+.3f $setup] [format %+.3f $hold] [format %+.3f $difference]
        }
        lappend text [row $widths $values]
    }
}
lappend text [rule $widths]

set file [open $output w]
puts $file [join $text \n]
close $file

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts "lane_rst: wrote $output"
foreach miss $misses { puts "lane_rst: $miss" }
if {[llength $misses]} {
    puts "lane_rst: FAIL, [llength $misses] misses"
    exit 1
}
puts "lane_rst: PASS, 68 lanes with slack of zero or more and every spread within $limit ns"
