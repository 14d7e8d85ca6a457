# ============================================================================
#  timing_corner.tcl    One corner of a clocked database for the checks
# ============================================================================

proc refuse {check message} {
    puts "$check: $message, not run"
    puts "$check: FAIL"
    exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set odb    [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : ""}]
set spef   [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ----------------------------------------------------------------------------
#  Views of the corner
# ----------------------------------------------------------------------------

# The cells' Liberty is the flow's copy, which the flow and sign-off read,
# and the SRAM's is the kit's.
set views [dict create \
    slow [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $views $corner]} { refuse $check "CORNER must be slow or fast, not '$corner'" }
if {![file exists $odb]} { refuse $check "no database '$odb'" }
if {$spef ne "" && ![file exists $spef]} { refuse $check "no SPEF '$spef'" }

foreach view [dict get $views $corner] {
    if {![file exists $view]} { refuse $check "no Liberty $view" }
    read_liberty $view
}
read_db $odb
puts "$check: $odb at the $corner corner"

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

# A built tree leaves the port a root buffer or two, since the kit's fanout
# limit of 8 binds the tree as well
set block [ord::get_db_block]
foreach port {core_clk lclk0 lclk1 lclk2 lclk3 reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { refuse $check "no clock port $port" }
    set sinks [llength [[$bterm getNet] getITerms]]
    if {$sinks > 8} { refuse $check "$port drives $sinks pins directly, so the database has no clock tree" }
}

# ----------------------------------------------------------------------------
#  Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC that the flow saved with the database holds the port budgets
# against this tree. Sign-off holds scan_en and test_mode at 0 in the
# functional mode, and the flow leaves them free, so they are set here.
set sdc [file rootname $odb].sdc
if {![file exists $sdc]} { refuse $check "no SDC $sdc beside the database" }
read_sdc $sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "$check: constraints from $sdc, scan_en and test_mode at 0"

# Sign-off times each corner with the extracted capacitance scaled by the
# corner's factor, and the flow's final report writes a copy of its
# extraction at that factor for each corner (final_timing.tcl). The checks
# read that copy: on the nominal extraction the slow tree of run signoff9
# read 0.094 ns early, and the report passed targets that sign-off's
# extraction missed (record signoff9, section 4).
if {$spef eq ""} {
    set copy [file rootname $odb]_$corner.spef
    if {[file exists $copy]} {
        set spef $copy
    } elseif {[file exists [file rootname $odb].spef]} {
        refuse $check "[file rootname $odb].spef has no copy at the $corner corner's capacitance, $copy"
    }
}
if {$spef ne ""} {
    read_spef $spef
    puts "$check: parasitics read from $spef"
} else {
    if {![info exists ::env(FLOW_HOME)]} { refuse $check "FLOW_HOME is not set, so no wire RC for the estimate" }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "$check: parasitics estimated from placement"
}
