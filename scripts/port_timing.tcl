# ============================================================================
#  port_timing.tcl    Setup, hold and clock-to-output at every port
# ============================================================================

# The figures are those that a block timing model holds, counted from the
# clock pins: setup and hold of each input against each clock that captures
# it, for a rising and a falling input, and the late clock-to-output of each
# output. The same procedure measures the routed block and its model, so
# that the two tables compare line by line.
proc write_port_timing {file title} {
    # Inputs launch at time 0 from a virtual clock, which no exception
    # names, and each figure counts from the arrival at the port. The launch
    # clock shares no period with core_clk, which the timer reports for every
    # path, but the figures do not depend on the edges that it pairs.
    create_clock -name port_launch -period 40
    suppress_msg 1010
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
    }
    set_input_delay 0 -clock port_launch $inputs

    set figures {}
    foreach port $inputs {
        foreach transition {rise fall} {
            foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL"} continue
                set data    [[$end path] arrival]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set kind  setup
                    set value [expr {$data - $latency + [$end margin]}]
                } else {
                    set kind  hold
                    set value [expr {$latency - $data + [$end margin]}]
                }
                set key [list $kind [get_full_name $port] [get_name [$end target_clk]] $transition]
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }

    # Outputs carry no output delay, so their paths are unconstrained and
    # arrive relative to the launching edge.
    foreach port [all_outputs] {
        foreach transition {rise fall} {
            foreach end [find_timing_paths -${transition}_to $port -unconstrained -path_delay max \
                             -group_path_count 1000 -endpoint_path_count 100] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq "" || $clock eq "NULL"} continue
                set value [[$end path] arrival]
                set key [list output [get_full_name $port] [get_name $clock] $transition]
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }

    set table [open $file w]
    puts $table "# Port timing of $title, ns: kind, port, clock, input or output transition, value"
    foreach key [lsort [dict keys $figures]] {
        puts $table [format "%-6s %-16s %-10s %-4s %9.4f" {*}$key [expr {1e9 * [dict get $figures $key]}]]
    }
    close $table
    return [dict size $figures]
}
