# ============================================================================
#  damage_scan.tcl    Stitched block with three broken scan chains
# ============================================================================

# The scan shift check must fail chains 3, 5 and 12 of this copy and pass
# the rest. The first register of chain 5 loses its scan data input, and
# the first register of chain 3 its scan enable, which the chain walk cannot
# see. Chain 12 is moved to end on the first stage of the acknowledge
# synchronizer, which still shifts.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Through the input buffers to the first scan data pin
proc first_register {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[is_buffer $inst] && [$iterm isInputSignal]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    error "no register on scan_in\[$chain\]"
}

[[first_register 5] findITerm SCD] disconnect
[[first_register 3] findITerm SCE] disconnect

# ----------------------------------------------------------------------------
#  Synchronizer at the end of chain 12
# ----------------------------------------------------------------------------

set stage ""
foreach inst [$block getInsts] {
    if {[string match u_port.u_acknowledge_sync.stage1* [string map {\\ ""} [$inst getName]]]} { set stage $inst }
}
if {$stage eq ""} { error "no first stage of the acknowledge synchronizer" }

# Take the stage out of its place in the chain
set before [[$stage findITerm SCD] getNet]
set after ""
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set after $iterm }
}
if {$after eq ""} { error "the stage is already the last of its chain" }
$after disconnect
$after connect $before

# and put it between the last register and scan_out[12], ahead of any
# output buffer
set port [$block findBTerm "scan_out\[12\]"]
set sink $port
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set sink [[$iterm getInst] findITerm A] }
}
set last [$sink getNet]
$sink disconnect
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $last
$sink connect [[$stage findITerm Q] getNet]

write_db $::env(DAMAGED_ODB)
