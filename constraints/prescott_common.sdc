# ============================================================================
#  prescott_common.sdc    Derates, environment, crossings and resets
# ============================================================================

set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
#  Derates and environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# The kit allows 2.5 ns of slew, which let placement leave long nets on
# single-strength gates (2.15 ns on one read issue net, 0.54 ns of setup).
# A limit of 1 ns makes placement buffer them.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
#  Link crossings
# ----------------------------------------------------------------------------

foreach link {0 1 2 3} {
    # Write pointer (Gray), ended and overflow flags enter the core through
    # two-flop synchronizers. The bound keeps the bits of the pointer within
    # one core period of each other.
    set_max_delay -ignore_clock_latency 8.333 -from [get_clocks lclk$link] -to [get_clocks core_clk]

    # Hold is meaningless between asynchronous clocks on a synchronizer input.
    set_false_path -hold -from [get_clocks lclk$link] -to [get_clocks core_clk]

    # The Gray read pointer returns to the link through two-flop synchronizers,
    # bounded like the write pointer.
    set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks lclk$link]

    # Hold is meaningless between asynchronous clocks on a synchronizer input.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lclk$link]
}

# ----------------------------------------------------------------------------
#  Register port crossings
# ----------------------------------------------------------------------------

# The request level is synchronized into the core. Address, write data and
# direction are held while the request is up and are read only after the
# synchronized request, so one core period bounds their skew.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Hold is meaningless on synchronized and held data between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge level is synchronized into the register port, and the read
# data is held until the acknowledge falls, so it is taken only when stable.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Hold is meaningless on synchronized and held data between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------

set resets [get_ports "core_rst_n reg_rst_n link*_rst_n"]

# Resets are asserted asynchronously and released through reset synchronizers
# in every domain that they reach, so their inputs get the crossing bound.
set_max_delay -ignore_clock_latency 8.333 -from $resets

# The release is resynchronized, so the raw input has no hold requirement.
set_false_path -hold -from $resets
