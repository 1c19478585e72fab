# ============================================================================
# pdn.tcl - power grid from the cell rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# The dont-touch spare cells too (flow/supply_connect.tcl)
source $::env(PROJECT_ROOT)/flow/supply_connect.tcl
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Supply pins on M9, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.000

# Mesh of the widest straps the rules allow (2.0 um, 1.0 um apart), one pair
# every 6.2 um. Sign-off reads M8 and M9 at 0.4 ohm a square, as thin as M7,
# and with 1.6 um straps 25 um apart the drop from 50 um bumps was 5.4%.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.2 -offset 1.500
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.2 -offset 1.500

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing rules between M6 and M7
# (V6) and between M8 and M9 (V8)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their width, joined by M5
# straps over each macro
# No halo above the macros: with 1.0 um the core M5 straps began 0.5 um
# above the first row over each bank, so that row's rails had supply stacks
# only at the channels, up to 41 um apart, and run 10's worst VDD drop sat
# halfway between two of them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
