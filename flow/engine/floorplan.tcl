# ============================================================================
# floorplan.tcl : engine SRAM columns and interface pins
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($units)}]
set core_right  [expr {[$core xMax] / double($units)}]
set core_top    [expr {[$core yMax] / double($units)}]
set die_right   [expr {[$die xMax] / double($units)}]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Each wrapper instance holds one macro, u_macro, found under the wrapper's name
proc find_sram {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one SRAM macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Columns are stacked from the far (north) end down towards the interface
# edge, with one row pair between macros. West macros are mirrored about Y and
# east ones kept R0, so that both pin edges face the datapath between them.
proc place_column {block wrappers left right_aligned top orientation} {
  set gap   0.54
  set units [$block getDbUnitsPerMicron]
  foreach wrapper $wrappers {
    set inst   [find_sram $block $wrapper]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    set x [expr {$right_aligned ? $left - $width : $left}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set top [expr {$y - $gap}]
  }
}

place_column $block {u_band_even u_patch_a u_vectors} $core_left 0 $core_top MY
place_column $block {u_band_odd u_patch_b u_cur_block u_ref_block} $core_right 1 $core_top R0

# ----------------------------------------------------------------------------
# Interface pins
# ----------------------------------------------------------------------------

# All pins sit on the south edge on every second M5 track, in groups ordered
# after the data flow: dispatch and fetch beside the vector SRAM, read data
# split between the two band columns around the clock, write beats beside the
# block SRAMs. Each engine scan chain enters and leaves on its own half.
set pin_layer  M5
set pin_pitch  0.096
set group_gap  0.48
set track_x0   0.012
set pin_length 0.24

proc bus_bits {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set pin_groups [list \
  [list {scan_in[0]} {scan_out[0]}] \
  [concat cfg_valid [bus_bits cfg_address 6 0] [bus_bits cfg_data 15 0] row_valid row_ready [bus_bits row_index 8 0]] \
  [list sts_block_done sts_idle mbist_start mbist_done mbist_fail] \
  [concat fetch_valid fetch_ready [bus_bits fetch_plane 1 0] [bus_bits fetch_line 12 0] [bus_bits fetch_column 9 0] [bus_bits fetch_beats 1 0]] \
  [concat rd_valid rd_last [bus_bits rd_data 127 0]] \
  [list clk rst_n] \
  [bus_bits rd_data 255 128] \
  [concat wr_valid wr_ready wr_last [bus_bits wr_plane 1 0] [bus_bits wr_line 12 0] [bus_bits wr_column 10 0] [bus_bits wr_strobe 15 0]] \
  [bus_bits wr_data 127 0] \
  [list {scan_in[1]} {scan_out[1]} scan_en test_mode] \
]

set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength $group]
}
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $group_gap}]
set x [expr {($die_right - $span) / 2.0}]

foreach group $pin_groups {
  foreach name $group {
    set track [expr {round(($x - $track_x0) / 0.048)}]
    set pin_x [expr {$track_x0 + $track * 0.048}]
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x 0] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$pin_x + $pin_pitch}]
  }
  set x [expr {$x + $group_gap}]
}

if {$pin_count != [llength [$block getBTerms]]} {
  utl::error FLW 902 "placed $pin_count of [llength [$block getBTerms]] engine pins"
}
