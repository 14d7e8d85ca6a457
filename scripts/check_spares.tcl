# ============================================================================
#  check_spares.tcl    Spare cell clusters: mix, ties, count and reach
# ============================================================================

# Runs alone on CHECK_ODB, or sourced by check_floorplan.tcl on the database
# that it has read. The figures below are the specification's (section 4.6,
# Spare cells): 140 clusters of the mix, and every standard cell within
# spare_reach um of a cluster's centre.

set spare_kinds {
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    mux2  sg13g2_mux2_1
    a21o  sg13g2_a21o_1
    buf   sg13g2_buf_1
    dff   sg13g2_sdfrbp_1
}
set spare_clusters 140
set spare_reach    110.0

set spares_alone [expr {[info commands verdict] eq ""}]
if {$spares_alone} {
    if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
        puts "check_spares: no database, not run"
        puts "check_spares: FAIL"
        exit 1
    }
    read_db $::env(CHECK_ODB)
    set ::failures 0
    proc verdict {name ok detail} {
        puts [format "%-12s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
        if {!$ok} { incr ::failures }
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Clusters and their cells
# ----------------------------------------------------------------------------

# A spare is named spare_<cluster>_<kind>; tie cells are <cluster>_tieN.
set clusters {}
set ties {}
set others {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_.+)_(tie[0-9]+)$} $name -> cluster kind]} {
        dict set ties $name $inst
    } elseif {[regexp {^(spare_.+)_([a-z0-9]+)$} $name -> cluster kind] && [dict exists $spare_kinds $kind]} {
        dict set clusters $cluster $kind $inst
    } elseif {[string match spare_* $name]} {
        lappend others $name
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]
              && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        lappend logic $inst
    }
}
verdict spares [expr {[llength $others] == 0}] \
    [expr {[llength $others] ? "cells named as spares outside the mix: [lrange $others 0 4]" : "every spare_ cell is of the mix or a tie"}]

# Each cluster holds every kind of the mix, in its cell
set totals {}
set incomplete {}
dict for {cluster kinds} $clusters {
    foreach {kind cell} $spare_kinds {
        if {![dict exists $kinds $kind] || [[[dict get $kinds $kind] getMaster] getName] ne $cell} {
            lappend incomplete "$cluster $kind"
            continue
        }
        dict incr totals $cell
    }
}
set count 0
foreach {cell number} $totals { incr count $number }
verdict spares [expr {[llength $incomplete] == 0}] \
    [expr {[llength $incomplete] ? "missing or wrong cells: [lrange $incomplete 0 4]" : "each cluster holds the full mix"}]
verdict spares [expr {[dict size $clusters] == $spare_clusters}] \
    "[dict size $clusters] clusters (specification $spare_clusters), $count spare cells:[join [lmap {cell number} $totals {format " %d %s" $number $cell}] ,]"

# ----------------------------------------------------------------------------
#  Ties, outputs and dont_touch
# ----------------------------------------------------------------------------

# Every input is driven by a tie cell of the cluster, no output is connected,
# the gates and ties are dont_touch and the flip-flop is not.
set faults {}
dict for {cluster kinds} $clusters {
    dict for {kind inst} $kinds {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { lappend faults "[$inst getName]/$pin drives [$net getName]" }
                continue
            }
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
            }
            if {$driver eq "" || ![dict exists $ties [$driver getName]]
                || [[$driver getMaster] getName] ne "sg13g2_tielo"
                || ![string match ${cluster}_tie* [$driver getName]]} {
                lappend faults "[$inst getName]/$pin is not tied low in its cluster"
            }
        }
        set touch [$inst isDoNotTouch]
        if {$kind eq "dff" ? $touch : !$touch} {
            lappend faults "[$inst getName] dont_touch is [expr {$touch ? "set" : "unset"}]"
        }
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
}
# Supply pins on VDD and VSS: a dont_touch cell added after the power grid
# is left off them by global_connect unless joined when it is made.
set supplies 0
set unpowered {}
foreach inst [concat [join [lmap kinds [dict values $clusters] { dict values $kinds }]] [dict values $ties]] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supplies
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict spares [expr {$supplies > 0 && [llength $unpowered] == 0}] \
    [expr {[llength $unpowered] ? "[llength $unpowered] of $supplies supply pins off VDD and VSS: [lrange $unpowered 0 3]" : "all $supplies supply pins on VDD and VSS"}]

dict for {name tie} $ties {
    if {![$tie isDoNotTouch]} { lappend faults "$name is not dont_touch" }
    set loads [expr {[llength [[[$tie findITerm L_LO] getNet] getITerms]] - 1}]
    if {$loads > 8} { lappend faults "$name drives $loads inputs, over the fanout limit of 8" }
}
verdict spares [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 4]" : "inputs tied low, outputs free, dont_touch on gates and ties only, [dict size $ties] tie cells"}]

# ----------------------------------------------------------------------------
#  Reach
# ----------------------------------------------------------------------------

# Straight-line distance from each standard cell's centre to the nearest
# cluster centre, the mean of its cells' centres.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set points {}
dict for {cluster kinds} $clusters {
    set xs {}
    set ys {}
    dict for {kind inst} $kinds {
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    lappend points [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set worst 0.0
set worst_cell ""
if {[llength $points] > 0} {
    foreach inst $logic {
        lassign [centre_of $inst] x y
        set nearest ""
        foreach {px py} $points {
            set d [expr {hypot($x - $px, $y - $py)}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
}
set worst [expr {$worst / $dbu}]
verdict spares [expr {[llength $points] > 0 && $worst <= $spare_reach}] \
    [format "worst distance from one of %d cells to a cluster %.1f um (%s), limit %.0f um" \
        [llength $logic] $worst $worst_cell $spare_reach]

if {$spares_alone} {
    if {$::failures} {
        puts "check_spares: $::failures failed"
        exit 1
    }
    puts "check_spares: all passed"
}
