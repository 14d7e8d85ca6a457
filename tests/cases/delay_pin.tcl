# ============================================================================
#  delay_pin.tcl    Clocked block with two delay cells before one pin
# ============================================================================

# The clock and lane checks must refuse this copy. DELAY_INST names the
# instance by a glob and DELAY_PIN its input, for example an SRAM's B_CLK or
# a lane's capture D.
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set target ""
foreach inst [$block getInsts] {
    if {[string match $::env(DELAY_INST) [string map {\\ ""} [$inst getName]]]} { set target $inst; break }
}
if {$target eq ""} { error "no instance matches $::env(DELAY_INST)" }
set iterm [$target findITerm $::env(DELAY_PIN)]
lassign [$target getLocation] x y

set previous [$iterm getNet]
foreach stage {1 2} {
    set cell [odb::dbInst_create $block $master damage_delay$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block damage_delay_net$stage]
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $output
    set previous $output
}
$iterm disconnect
$iterm connect $previous
puts "delay_pin: two sg13g2_dlygate4sd3_1 before [$target getName]/$::env(DELAY_PIN)"

write_db $::env(DAMAGED_ODB)
