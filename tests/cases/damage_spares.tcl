# ============================================================================
#  damage_spares.tcl    Placed block with one spare cluster removed
# ============================================================================

# The spare check must refuse this copy: the cluster in the middle of the
# logic grid loses all its cells and tie cells, so the count falls short and
# the cells around it are beyond the reach.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set cluster {}
foreach inst [$block getInsts] {
    if {[string match spare_logic_c2_r08_* [$inst getName]]} { lappend cluster $inst }
}
set nets {}
foreach inst $cluster {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 0
            dict set nets [$net getName] $net
        }
    }
}
foreach inst $cluster { odb::dbInst_destroy $inst }
foreach net [dict values $nets] {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
set removed [llength $cluster]
if {$removed == 0} {
    utl::error FLW 171 "no cluster spare_logic_c2_r08 to remove"
}
puts "damage_spares: $removed cells of spare_logic_c2_r08 removed"
write_db $::env(DAMAGED_ODB)
