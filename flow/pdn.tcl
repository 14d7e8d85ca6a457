# ============================================================================
#  pdn.tcl    Core and SRAM power grid
# ============================================================================

# ----------------------------------------------------------------------------
#  Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# Metal1 rails meet the TopMetal1 straps through via stacks, which pdngen
# refuses within about 1 um of a Metal5 strap (PDN-0179 with 2 um straps over
# or beside a rail). The Metal5 straps are therefore 1.6 um wide and centred
# between two rails, 14 rows apart, so that each edge clears a rail by 1.09 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.6  -pitch 52.92 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6  -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------

# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over its
# full height. Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
