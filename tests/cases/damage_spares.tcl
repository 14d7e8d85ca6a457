# ============================================================================
#  damage_spares.tcl    Placed block with a spare cluster removed and a spare unpowered
# ============================================================================

# The spare check must refuse this copy: the cluster in the middle of the
# logic grid loses all its cells and tie cells, so the count falls short and
# the cells around it are beyond the reach, and one spare of another cluster
# is off its supply net.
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

# A spare of another cluster also loses its VDD pin.
set other [$block findInst spare_logic_c0_r00_nand2]
if {$other eq "NULL"} {
    utl::error FLW 172 "no spare spare_logic_c0_r00_nand2 to take off VDD"
}
$other setDoNotTouch 0
[$other findITerm VDD] disconnect
$other setDoNotTouch 1
puts "damage_spares: spare_logic_c0_r00_nand2/VDD taken off VDD"
write_db $::env(DAMAGED_ODB)
