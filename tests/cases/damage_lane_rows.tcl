# ============================================================================
#  damage_lane_rows.tcl    Lane rows with one late lane on link 1
# ============================================================================

# The lane table generator must refuse these rows. link1_data[5] arrives
# 2.5 ns late at its flip-flop, so its setup slack turns negative and link 1
# spreads by more than 0.4 ns.
set input  [open $::env(LANE_ROWS)]
set output [open $::env(DAMAGED_ROWS) w]
set moved  0
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] eq "link1_data\[5\]"} {
        lassign $fields link lane flop setup hold data clock difference
        set line [join [list $link $lane $flop [expr {$setup - 2.5}] [expr {$hold + 2.5}] [expr {$data + 2.5}] \
                           $clock [expr {$difference + 2.5}]] \t]
        incr moved
    }
    puts $output $line
}
close $input
close $output
if {$moved != 1} { error "found $moved rows of link1_data\[5\] in $::env(LANE_ROWS), not one" }
puts "damage_lane_rows: link1_data\[5\] 2.5 ns late in $::env(DAMAGED_ROWS)"
