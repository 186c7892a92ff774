# ============================================================================
# pdn.tcl : top power grid, engine M6 pins to the M9 bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um grid, VDD and VSS alternating, aligned so that one
# site lies over the keep-out's centre. That site feeds the process monitor
# and is left out of the core supply.
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set die_width   [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height  [expr {[[$block getDieArea] yMax] / double($units)}]
set core_left   [expr {[[$block getCoreArea] xMin] / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set monitor_x   [expr {$die_width / 3.0}]
set monitor_y   [expr {$die_height / 2.0}]
set bump_pitch  50.0

# M8 and M9 run in VDD and VSS pairs, 1.6 um wide and 1 um apart, eight
# pairs to a bump pitch, one pair centred on each bump row and column. With
# four pairs the drop at the engines' pins was 7.0 mV against 12.6 mV, so the
# thin M9 (0.4 ohm a square) is spread over twice the straps (runs/13).
# pdngen puts the first strap's centre line at the offset from the core edge,
# VDD first.
set strap_width   1.6
set strap_spacing 1.0
set strap_pitch   [expr {$bump_pitch / 8}]
set strap_shift   [expr {($strap_width + $strap_spacing) / 2}]
set m9_offset [expr {fmod($monitor_x - $strap_shift - $core_left + 10 * $bump_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($monitor_y - $strap_shift - $core_bottom + 10 * $bump_pitch, $strap_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The top's own rows take the engine's rail and strap pattern. M7 straps
# cross every engine's M6 pins, and the M8 and M9 pairs carry the bumps'
# current down to them. Straps stop at the keep-out's routing obstructions
# below M8.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset \
  -starts_with POWER

# Vias above M6 get an explicit cut pitch, because pdngen's default arrays
# break the deck's cut spacing on V6 and on V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Engine grids
# ----------------------------------------------------------------------------

# Each engine's supply pins are its M6 straps, joined to the M7 straps above.
# The halo is 1.9 um above and below: the engine edges lie off the row grid,
# and with 2 um the first spine row's VSS rail stood 0.04 um outside the halo
# and got no via to M5 along the lower engine row (9.06% of VSS drop, runs/13).
define_pdn_grid -name engine -macro -cells mctf_engine -voltage_domains CORE \
  -halo {2.0 1.9 2.0 1.9}

add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.08 0.08}
