# ============================================================================
# pdn.tcl -- power grid of the top, M8 and M9 mesh over the die
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and the M5 and M6 straps feed the rows of the strip, the band and
# the side columns; the lanes obstruct M1 to M6, so these stop at them.
# M7 straps run over the lanes, and the M8 and M9 mesh covers the die. The
# M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.3   -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4  -offset 1.2   -spacing 2.156
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 6.4  -offset 1.2   -spacing 1.6   -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 6.4  -offset 1.2   -spacing 1.6   -extend_to_boundary

# Above M6 the default via arrays break the cut spacing of 45 nm (V6, V7)
# and the V8 rules, so every cut pitch from M6 up is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------
# The lanes' supply pins are their M6 straps; the core grid's M7 straps
# cross them and drop vias. The halo keeps the top's M5 straps clear of the
# lanes' edge pins, and the ends of its M6 straps in the channels clear of
# the lanes' M6 obstruction, which a strap cut at the edge broke by 32 nm.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells {match_lane} \
  -orient {R0} -halo {0.54 0.54 0.54 0.54}

add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
