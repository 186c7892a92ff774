# ============================================================================
# pdn.tcl : engine power grid, rails to M6 pins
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

# The M6 straps are the engine's supply pins. The top drops onto them from
# its M7 straps, so they run to the die edge.
define_pdn_grid -name engine -voltage_domains CORE -pins M6

add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_boundary

add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro pick them up and join the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.00

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
