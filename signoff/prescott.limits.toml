# ============================================================================
#  prescott.limits.toml    Prescott-CSE sign-off limits from the specification
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is the ceiling.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["lclk0", "lclk1", "lclk2", "lclk3"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ----------------------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------------------

# Link lanes, valid 1.75 ns either side of the forwarded clock's edge at the pin
[[timing.port]]
name     = ["link*_data*", "link*_frame"]
modes    = ["func"]
input_ns = [1.75, 8.25]
against  = "pin"

[[timing.port]]
name      = ["link*_pause"]
modes     = ["func"]
output_ns = [0.0, 4.2]
against   = "pin"

[[timing.port]]
name      = ["match_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Tester budget, a quarter of the clock period each way
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
#  Goals
# ----------------------------------------------------------------------------

# Merge rate over a window in which every buffer holds records
[[goal]]
figure = "bench_merge_mrecords_per_s"
min    = 120.0

# Outline at RTL freeze: 1618 x 2427 um (west edge 1.5 times the north edge),
# from 53% starting utilization of cells after scan and the eight SRAMs;
# the bound is that die area rounded up to 1,000 um2
[[goal]]
figure = "die_area_um2"
max    = 3927000
