# ============================================================================
#  rtl_ports.tcl    Ports of the RTL top module
# ============================================================================

# Returns {direction name msb lsb} for each port in the ANSI header of module
# prescott, with msb and lsb empty for a single bit.
proc rtl_ports {file} {
    set input [open $file]
    set text  [read $input]
    close $input
    if {![regexp {module\s+prescott\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);} $text -> header]} {
        error "no header of module prescott in $file"
    }

    set ports {}
    foreach {all direction msb lsb name} [regexp -all -inline \
            {(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $header] {
        lappend ports [list $direction $name $msb $lsb]
    }
    if {![llength $ports]} { error "no ports in the header of module prescott in $file" }
    return $ports
}

# Returns {direction name} for every bit, with bus bits named as in the
# netlist (link0_data[3]).
proc rtl_port_bits {file} {
    set bits {}
    foreach port [rtl_ports $file] {
        lassign $port direction name msb lsb
        if {$msb eq ""} {
            lappend bits [list $direction $name]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits [list $direction "$name\[$bit\]"]
        }
    }
    return $bits
}
