# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry signals too; the grid takes at most about 20% of their tracks. The kit allows
# M6 and M7 widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um only (LEF58_WIDTHTABLE), so the
# straps are of the widest, 0.544 um, and their pitch sets the share. The M6 pair (2 x 0.544 um
# and 0.096 um between) takes 18.5 of the 169 tracks in a 10.8 um pitch (11%); the M7 pair takes
# 18.5 of the 100 tracks in a 6.4 um pitch (18.5%). In run full_2 the static drop built up over
# the bank region, across the M6 and M7 mesh between the feed points rather than in the vias
# down to the macros: the macros and the cells beside them sank alike. This mesh has about 1.9
# times the M6 and 1.7 times the M7 metal of the full_2 grid (runs/closure_1.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 via arrays break the kit's V6 spacing, so cuts are spread by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The core M5 straps run across every macro, and the macro grid drops vias from them to the
# macro's M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 0.54 1.08 0.54} \
  -cells {fakeram7_128x64 fakeram_256x128}
add_pdn_connect -grid macros -layers {M4 M5}
