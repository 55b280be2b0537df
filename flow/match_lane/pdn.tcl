# ============================================================================
# pdn.tcl -- power grid of the lane, supply pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on the rows, M5 and M6 straps over everything. The M6
# straps are the lane's supply pins; the top lands its M7 vias on them.
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0    -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0    -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -pitch 5.4  -offset 0.3  -spacing 0.072
add_pdn_stripe -grid lane -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros carry their supply as M4 stripes across their full width; the
# lane's M5 straps cross them and drop vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -orient {R0 MY} -halo {0 0 0 0}

add_pdn_connect -grid sram -layers {M4 M5}
