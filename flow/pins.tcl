# ============================================================================
#  pins.tcl    Block pins by side and capture fences
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins sit on every sixth track, 2.52 um apart on the west and east edges
# (Metal3) and 2.88 um apart on the north and south edges (Metal2).
set side_pitch 2.52
set end_pitch  2.88

# Places names in order from a first track coordinate along one edge
proc place_row {names edge first step} {
    upvar die_width die_width die_height die_height
    set position $first
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

proc on_grid {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

proc box_of {block name} {
    return [[$block findInst $name] getBBox]
}

# ----------------------------------------------------------------------------
#  West: links
# ----------------------------------------------------------------------------

# Each link's group is centred on its SRAM pair's channel, north to south
# data[15:8], frame, lclk, pause, data[7:0], so that lclkN is the middle pin.
foreach link {0 1 2 3} {
    set upper [box_of $block u_ram_channels$link.u_sram]
    set lower [box_of $block u_ram_time$link.u_sram]
    set middle [expr {([$upper yMin] + [$lower yMax]) / 2.0 / $dbu}]

    set group {}
    for {set bit 15} {$bit >= 8} {incr bit -1} { lappend group "link${link}_data\[$bit\]" }
    lappend group link${link}_frame lclk$link link${link}_pause
    for {set bit 7} {$bit >= 0} {incr bit -1} { lappend group "link${link}_data\[$bit\]" }

    set first [on_grid [expr {$middle + 9 * $side_pitch}] 0.42]
    place_row $group west $first -$side_pitch
}

# ----------------------------------------------------------------------------
#  North: clocks and resets
# ----------------------------------------------------------------------------

# Link resets lie over the receiver strip, core_clk and core_rst_n at the
# west side of the logic region where the core clock trunk starts, and the
# register port's clock and reset at the east end.
set column [box_of $block u_ram_channels0.u_sram]
set strip_middle [on_grid [expr {([$core xMin] + [$column xMin]) / 2.0 / $dbu}] 0.48]
place_row {link0_rst_n link1_rst_n link2_rst_n link3_rst_n} north \
    [expr {$strip_middle - 1.5 * $end_pitch}] $end_pitch

set logic_west [on_grid [expr {[$column xMax] / double($dbu) + 40}] 0.48]
place_row {core_rst_n core_clk} north $logic_west $end_pitch

set east_end [on_grid [expr {[$core xMax] / double($dbu) - 20}] 0.48]
place_row {reg_rst_n reg_clk} north [expr {$east_end - $end_pitch}] $end_pitch

# ----------------------------------------------------------------------------
#  East: register port and match stream
# ----------------------------------------------------------------------------

set register_pins {}
foreach {bus width} {cfg_addr 12 cfg_wdata 32 cfg_rdata 32} {
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend register_pins "$bus\[$bit\]" }
}
lappend register_pins cfg_write cfg_req cfg_ack
set first [on_grid [expr {0.75 * $die_height + [llength $register_pins] / 2 * $side_pitch}] 0.42]
place_row $register_pins east $first -$side_pitch

set match_pins {match_valid match_ready}
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend match_pins "match_data\[$bit\]" }
set first [on_grid [expr {0.25 * $die_height + [llength $match_pins] / 2 * $side_pitch}] 0.42]
place_row $match_pins east $first -$side_pitch

# ----------------------------------------------------------------------------
#  South: scan
# ----------------------------------------------------------------------------

# Link chains start under the receiver strip, core chains under the logic
# region and the register port's chain at the east end.
set scan_pins {}
foreach chain {8 9 10 11} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_row $scan_pins south [expr {$strip_middle - 3.5 * $end_pitch}] $end_pitch

set scan_pins {scan_en test_mode}
foreach chain {0 1 2 3 4 5 6 7} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set core_span [expr {[$core xMax] / double($dbu) - $logic_west}]
place_row $scan_pins south $logic_west [on_grid [expr {$core_span / 20}] 0.48]

place_row {scan_in[12] scan_out[12]} south [expr {$east_end - $end_pitch}] $end_pitch

# ----------------------------------------------------------------------------
#  Capture fences
# ----------------------------------------------------------------------------

# Each link's 17 capture flip-flops are fenced beside their pins, so that the
# lanes and lclk reach them over matched short wires.
set fence_width  [expr {round(40 * $dbu)}]
set fence_height [expr {round(60 * $dbu)}]
foreach link {0 1 2 3} {
    set captures {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string match "u_receiver$link.capture_data*" [$inst getName]]
            || [string match "u_receiver$link.capture_frame*" [$inst getName]]} {
            lappend captures $inst
        }
    }
    if {[llength $captures] != 17} {
        utl::error FLW 111 "link $link has [llength $captures] capture flip-flops, not 17"
    }

    set pin [[$block findBTerm lclk$link] getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set region [odb::dbRegion_create $block capture$link]
    odb::dbBox_create $region [$core xMin] [expr {$middle - $fence_height / 2}] \
        [expr {[$core xMin] + $fence_width}] [expr {$middle + $fence_height / 2}]
    $region setRegionType EXCLUSIVE
    foreach inst $captures {
        $region addInst $inst
    }
}
