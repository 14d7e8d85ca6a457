# ============================================================================
#  scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Netlist walks
# ----------------------------------------------------------------------------

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 121 "no clock port found behind [[$iterm getInst] getName]"
}

# The input pin that feeds an output port, ahead of any output buffer, or
# the port itself
proc port_sink {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

# A register whose output feeds only another register's data pin may be a
# synchronizer's first stage, which must not end a chain.
proc feeds_register_only {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
                  && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Runs north along the west half of a group and back south along the east half
proc loop_order {insts} {
    set placed {}
    foreach inst $insts { lappend placed [list $inst {*}[centre $inst]] }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $west $east] { lappend order [lindex $entry 0] }
    return $order
}

# ----------------------------------------------------------------------------
#  Registers by domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

set chain_sets {}
set core [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} \
    [dict get $domains core_clk]]
set size [expr {([llength $core] + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    dict set chain_sets $chain [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
foreach link {0 1 2 3} {
    dict set chain_sets [expr {8 + $link}] [dict get $domains lclk$link]
}
dict set chain_sets 12 [dict get $domains reg_clk]

set counted 0
dict for {clock insts} $domains { incr counted [llength $insts] }
if {$counted != [llength [concat {*}[dict values $chain_sets]]]} {
    utl::error FLW 123 "scan registers on clocks other than the six ports: [dict keys $domains]"
}

# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------

set enable [port_net scan_en]
dict for {chain insts} $chain_sets {
    set order [loop_order $insts]

    set last [llength $order]
    while {[incr last -1] > 0 && [feeds_register_only [lindex $order $last]]} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        foreach {pin net} [list SCD $previous SCE $enable] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        set previous [[$inst findITerm Q] getNet]
    }

    set sink [port_sink "scan_out\[$chain\]"]
    set tie_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[driver_of $tie_net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts [format "Scan: chain %2d  %-8s %5d registers" $chain \
        [clock_port [[lindex $order 0] findITerm CLK]] [llength $order]]
}


source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] spares.tcl]
