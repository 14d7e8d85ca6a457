# ============================================================================
#  scan_chains.tcl    Stitched netlist, chain lengths and chain rules
# ============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

write_verilog $::env(SCAN_NETLIST)
puts "scan_chains: wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"

# Chains 0 to 7 on core_clk, 8 to 11 on lclk0 to lclk3, 12 on reg_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lclk0 lclk1 lclk2 lclk3 reg_clk}

# ----------------------------------------------------------------------------
#  Netlist walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers and delay cells pass a signal on, an inverter also flips it
proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { return invert }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} { return buffer }
    return ""
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[passes_through $cell] ne ""} {
            set net [[lindex [$cell getITerms] 0] getNet]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            break
        }
    }
    return unknown
}

# The register that drives a register's data pin, through buffers and
# inverters, or an empty string
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[is_register $cell]} { return $cell }
        if {[passes_through $cell] eq ""} break
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# The pins that a register's output drives, through buffers, leaving out
# scan data pins
proc output_loads {inst} {
    set loads {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend loads $bterm }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set cell [$iterm getInst]
            if {[passes_through $cell] eq "buffer"} {
                lappend nets [[$cell findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# A synchronizer's first stage by its structure: its data comes straight
# from a register on another clock, and its output goes only to the data
# pin of one register on its own clock.
proc first_stage {inst} {
    set source [data_source $inst]
    if {$source eq "" || [clock_port $source] eq [clock_port $inst]} { return 0 }
    set loads [output_loads $inst]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    if {[catch {$load getMTerm} mterm] || [$mterm getName] ne "D"} { return 0 }
    return [expr {[clock_port [$load getInst]] eq [clock_port $inst]}]
}

# The scan registers and the port that a net reaches, through buffers and
# inverters, each with the inversion on the way
proc chain_loads {net out inverted} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out} { lappend loads [list port $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads [list $inst $inverted] }
        switch [passes_through $inst] {
            buffer { lappend loads {*}[chain_loads [[$inst findITerm X] getNet] $out $inverted] }
            invert { lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $out [expr {!$inverted}]] }
        }
    }
    return $loads
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------

# A spare flip-flop (spare_<cluster>_dff) has its clock tied low and joins
# no chain; it is counted apart. A spare whose clock is not tied counts as a
# scan register, so that a spare put to use must be stitched.
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set scan_registers 0
set spare_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] && [tied_clock $inst]} {
        incr spare_registers
    } else {
        incr scan_registers
    }
}

set limit        [llength [$block getInsts]]
set core_lengths {}
set failures     0
set stitched     0
set arguments    [open $::env(SCAN_ARGUMENTS) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set length   0
    set clocks   {}
    set last     ""
    set state    broken
    while {$length <= $limit} {
        set loads [chain_loads $net "scan_out\[$chain\]" $inverted]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] inst inverted
        if {$inst eq "port"} { set state complete; break }
        incr length
        dict incr clocks [clock_port $inst]
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    incr stitched $length
    if {[dict keys $clocks] eq "core_clk"} { lappend core_lengths $length }

    set expected [expr {$chain < [llength $chain_clocks] ? [lindex $chain_clocks $chain] : "none"}]
    set misses {}
    if {$state ne "complete"} { lappend misses "broken after $length registers" }
    if {[dict size $clocks] > 1} { lappend misses "clocks mixed" }
    if {[dict size $clocks] == 1 && [dict keys $clocks] ne $expected} { lappend misses "$expected expected" }
    set notes {}
    if {$last ne ""} {
        set source [data_source $last]
        if {[string match *stage1* [plain_name $last]] || [first_stage $last]} {
            lappend misses "ends on a synchronizer's first stage"
        } elseif {$source ne "" && [clock_port $source] ne [clock_port $last]} {
            lappend notes "the last register takes data from [clock_port $source] but is no synchronizer"
        }
    }
    if {[llength $misses]} { incr failures }

    puts [format "scan_chains: chain %2d  %-8s %5d registers %-12s last %-44s %s" $chain \
        [join [dict keys $clocks] ,] $length [expr {$inverted ? "inverted" : "not inverted"}] \
        [expr {$last eq "" ? "none" : [plain_name $last]}] \
        [expr {[llength $misses] ? "FAIL, [join $misses {, }]" : "pass"}]]

    foreach note $notes { puts "scan_chains: chain [format %2d $chain]  note: $note" }

    # A chain that forks or never reaches its port gets a length of -1,
    # which the testbench fails
    if {$state ne "complete"} { set length -1 }
    puts $arguments "+length$chain=$length"
    puts $arguments "+inverted$chain=$inverted"
}
puts $arguments "+chains=$chain"
close $arguments

# ----------------------------------------------------------------------------
#  Totals
# ----------------------------------------------------------------------------

if {$chain != [llength $chain_clocks]} {
    puts "scan_chains: $chain chains, [llength $chain_clocks] expected  FAIL"
    incr failures
}
if {[llength $core_lengths]} {
    puts "scan_chains: core_clk chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] registers, not judged against the plan of about 850 at most"
}
if {$stitched != $scan_registers} {
    puts "scan_chains: $stitched of $scan_registers scan registers are on a chain  FAIL"
    incr failures
} else {
    puts "scan_chains: all $scan_registers scan registers are on a chain"
}
puts "scan_chains: $spare_registers spare flip-flops with their clock tied, on no chain"

# Exit status 3 tells the caller that the netlist was written but the chains
# break a rule, so the shift is still simulated.
if {$chain == 0} {
    puts "scan_chains: no scan_in port in $::env(SCAN_ODB)"
    exit 1
}
exit [expr {$failures ? 3 : 0}]
