# ============================================================================
# engine_clock.tcl : engine clock branch balanced against the registers
# ============================================================================

# The engines' clock pins get a branch from the clock port of their own:
# a root buffer at the centre of the pins, one buffer for each engine
# column and one beside each pin. Each engine is then delayed until its
# registers, at the view's insertion delay, meet the mean arrival at the
# top's registers. Where the branch alone is later than that, the register
# tree is delayed at its root instead.

set block         [ord::get_db_block]
set clock_port    [$block findBTerm clk]
set port_net      [$clock_port getNet]

proc engine_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ENGINE_CLOCK_BUFFER)] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # A net named like an instance reads in SPEF as that instance's pin
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A run of buffers from one point to another, no more than the buffer
# spacing apart, the last one at the far end
proc engine_clock_run {name x0 y0 x1 y1 input_net} {
  set length  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages  [expr {max(1, int(ceil($length / $::env(ENGINE_CLOCK_SPACING))))}]
  set net     $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set net [engine_clock_buffer $name$suffix $x $y $net]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Engine clock pins
# ----------------------------------------------------------------------------

set pin_x {}
set pin_y {}
set engine_pins {}
foreach entry $::detached_engine_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  dict set engine_pins [$inst getName] [list $x $y]
  lappend pin_x $x
  lappend pin_y $y
}

set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]

# ----------------------------------------------------------------------------
# Branch
# ----------------------------------------------------------------------------

# A column buffer that would stand on the keep-out goes below it
set keepout_box [[lindex [$block getObstructions] 0] getBBox]
set keepout_left   [expr {[$keepout_box xMin] / 1000.0 - 5}]
set keepout_right  [expr {[$keepout_box xMax] / 1000.0 + 5}]
set keepout_bottom [expr {[$keepout_box yMin] / 1000.0 - 5}]
set keepout_top    [expr {[$keepout_box yMax] / 1000.0 + 5}]

set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set trunk_net [engine_clock_run engine_clock_root $port_x $port_y $centre_x $centre_y $port_net]

foreach column [lsort -real -unique $pin_x] {
  set column_y $centre_y
  if {$column > $keepout_left && $column < $keepout_right
      && $column_y > $keepout_bottom && $column_y < $keepout_top} {
    set column_y $keepout_bottom
  }
  set column_index [lsearch -real -sorted [lsort -real -unique $pin_x] $column]
  set column_net [engine_clock_run engine_clock_column_$column_index $centre_x $centre_y $column $column_y $trunk_net]

  dict for {engine location} $engine_pins {
    lassign $location x y
    if {$x != $column} {
      continue
    }
    set leaf_y [expr {$y < $centre_y ? $y + $::env(ENGINE_CLOCK_LEAF_OFFSET) : $y - $::env(ENGINE_CLOCK_LEAF_OFFSET)}]
    set leaf_net [engine_clock_run ${engine}_clock_leaf $column $column_y $x $leaf_y $column_net]
    [[$block findInst $engine] findITerm clk] connect $leaf_net
  }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The engine view gives its earliest and latest register arrival as clock
# tree paths. The engines' port registers stand near the middle of the two.
set engine_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *mctf_engine_slow.lib]
set view_file [open $engine_view]
set view_text [read $view_file]
close $view_file
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $view_text -> value]} {
    utl::error FLW 954 "no ${kind}_clock_tree_path in $engine_view"
  }
  lappend insertion $value
}
set engine_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc engine_pin_arrival {engine} {
  return [get_property [get_pins $engine/clk] arrival_max_rise]
}

set register_arrival [mean_clock_arrival clk slow]
set latest_engine 0.0
dict for {engine location} $engine_pins {
  set latest_engine [expr {max($latest_engine, [engine_pin_arrival $engine])}]
}
utl::info FLW 955 [format "register mean %.1f ps, engine insertion %.1f ps, latest engine pin %.1f ps" \
  $register_arrival $engine_insertion $latest_engine]

# The register tree hangs from the trunk too, so that the trunk is common
# to both and its variation cancels on the paths between them. A run of
# buffers takes the clock from the trunk's end back to the tree's first
# buffer, and more are added there while the engines are still late.
set register_iterms {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match engine_clock_* [[$iterm getInst] getName]]} {
    lappend register_iterms $iterm
  }
}
lassign [[lindex $register_iterms 0] getAvgXY] found root_x root_y
set root_x [expr {$root_x / 1000.0}]
set root_y [expr {$root_y / 1000.0}]
set register_net [engine_clock_run register_clock_root $centre_x $centre_y $root_x $root_y $trunk_net]
foreach iterm $register_iterms {
  $iterm disconnect
  $iterm connect $register_net
}
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]

set stage 0
while {$register_arrival - $engine_insertion < $latest_engine - $::env(ENGINE_CLOCK_STEP) / 2 && $stage < 20} {
  set loads {}
  foreach iterm [[[lindex $register_iterms 0] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $::env(ENGINE_CLOCK_BUFFER) -load_pins $loads -location [list $root_x $root_y] \
    -buffer_name register_clock_delay_$stage -net_name register_clock_delay_net_$stage
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival clk slow]
  incr stage
}
utl::info FLW 956 [format "register tree moved onto the trunk and delayed by %d buffers, mean %.1f ps" $stage $register_arrival]

# Each engine delayed beside its pin
set target [expr {$register_arrival - $engine_insertion}]
dict for {engine location} $engine_pins {
  lassign $location x y
  set stage 0
  while {[engine_pin_arrival $engine] < $target - $::env(ENGINE_CLOCK_STEP) / 2 && $stage < 20} {
    insert_buffer -buffer_cell $::env(ENGINE_CLOCK_BUFFER) -load_pins [get_pins $engine/clk] \
      -location [list $x $y] -buffer_name ${engine}_clock_delay_$stage -net_name ${engine}_clock_delay_net_$stage
    estimate_parasitics -placement
    incr stage
  }
  utl::info FLW 957 [format "%s clock pin at %.1f ps after %d delay buffers, target %.1f ps" \
    $engine [engine_pin_arrival $engine] $stage $target]
}
