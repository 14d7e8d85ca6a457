# ============================================================================
#  eco_common.tcl    Procedures shared by the ECO rounds on the routed database
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

# ----------------------------------------------------------------------------
#  Sign-off parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction of the round's input at both corners. A net whose
# pins change loses its wires in the timer; reading the extraction again
# gives every net its extracted wires back, and a pin that the extraction
# does not hold is then timed at its driver's output.
proc read_parasitics {} {
    foreach corner {slow fast} {
        set spef [lindex [glob -nocomplain $::env(ECO_SPEF)/*$corner*.spef] 0]
        if {$spef eq ""} {
            utl::error FLW 141 "no $corner parasitics in $::env(ECO_SPEF)"
        }
        read_spef -corner $corner $spef
    }
}

# The next stronger cell of a cell's kind, or ""
proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set candidate [[ord::get_db] findMaster ${base}_$next]
        if {$candidate ne "NULL"} { return $candidate }
    }
    return ""
}

# ----------------------------------------------------------------------------
#  SRAM clock leads
# ----------------------------------------------------------------------------

# Each SRAM clock pin must lead the mean of its flip-flops by 0.2 to 0.5 ns
# at both corners (own clock report). Its own buffer, one of lead_cells,
# sets the lead.
set ::lead_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Each SRAM clock pin with its own buffer of lead_cells: {instance pin port
# iterm buffer registers}, the registers being the clock pins of the
# flip-flops that the pin must lead
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        regexp {([0-9])\.u_sram$} [$inst getName] -> link
        foreach {pin port patterns} [list \
            A_CLK lclk$link {A_ADDR* A_DIN* A_MEN A_WEN} \
            B_CLK core_clk  {B_ADDR* B_MEN B_REN B_DOUT*}] {
            set iterm [$inst findITerm $pin]
            set hang [[driver_of [$iterm getNet]] getInst]
            if {[lsearch -exact $::lead_cells [[$hang getMaster] getName]] < 0} continue
            lappend pins [list $inst $pin $port $iterm $hang [register_clocks $inst $patterns]]
        }
    }
    return $pins
}

# Margin of both leads inside the window, each lead less its own cut
proc lead_margin {iterm registers cut} {
    lassign [sram_leads $iterm $registers] late early
    set late  [expr {$late - [lindex $cut 0]}]
    set early [expr {$early - [lindex $cut 1]}]
    return [list [expr {min($late - 0.2, 0.5 - $late, $early - 0.2, 0.5 - $early)}] $late $early]
}

# The best cell for the hang buffer on its present feed: {cell margin late
# early}. The buffer is left with the last cell tried.
proc best_cell {hang iterm registers cells {cut {0 0}}} {
    set best ""
    foreach cell $cells {
        $hang swapMaster [[ord::get_db] findMaster $cell]
        lassign [lead_margin $iterm $registers $cut] margin late early
        if {$best eq "" || $margin > [lindex $best 1]} {
            set best [list $cell $margin $late $early]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
#  Placement and routing of the changes
# ----------------------------------------------------------------------------

# Location and cell of every instance, before a round's edits
proc cell_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}

# Legalizes the new and resized cells, routes the nets on them and the nets
# in rewired again, fills and writes the database. The fillers are removed
# and the incremental global route is started by the caller. Unchanged
# cells are locked, so that only new and resized cells move.
proc route_changes {before rewired} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on new, resized or moved cells lose their wires and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $rewired] { dict set touched [$net getName] $net }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [dict size $touched] nets routed again"

    global_route -end_incremental

    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 40 -verbose 1]
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
