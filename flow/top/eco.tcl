# ============================================================================
# eco.tcl : timing, slew and port repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set start [clock seconds]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Timing is judged on the routed wires. Nets that the repairs below create
# have no parasitics until the next extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers

# ----------------------------------------------------------------------------
# Engine clock delay
# ----------------------------------------------------------------------------

# The tree puts every engine's registers at the top registers' mean arrival.
# The read-data broadcast and the dispatch wires then reach the far engines
# late, while the engines' outputs reach their nearby spine registers early
# and miss hold. Each engine's clock is delayed in steps of one clock buffer
# while its input setup slack stays below its output setup slack, and while
# input hold and output setup keep a margin. Pins on a combinational arc
# through the engine (rst_n to row_ready) are left out, because the engine's
# clock does not move those paths.
set step_buffer $::env(ENGINE_CLOCK_BUFFER)
set step_delay  25
set margin      40
set max_steps   16

proc engine_slacks {engine} {
  set through {}
  foreach pin [get_pins -of_objects [get_cells $engine] -filter "direction == output"] {
    foreach edge [get_timing_edges -to $pin] {
      if {[$edge role] eq "combinational"} {
        lappend through [get_full_name [$edge from_pin]] [get_full_name $pin]
      }
    }
  }

  set input_setup  1e9
  set input_hold   1e9
  set output_setup 1e9
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_in.*|scan_out.*|scan_en|test_mode)$} $name]
        || [get_full_name $pin] in $through} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {[get_property $pin direction] eq "input"} {
      if {$setup ne "" && $setup < $input_setup} { set input_setup $setup }
      if {$hold ne ""  && $hold  < $input_hold}  { set input_hold $hold }
    } elseif {$setup ne "" && $setup < $output_setup} {
      set output_setup $setup
    }
  }
  return [list $input_setup $input_hold $output_setup]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set engine [$inst getName]
  set steps 0
  while {$steps < $max_steps} {
    lassign [engine_slacks $engine] input_setup input_hold output_setup
    if {$output_setup - $input_setup < 2 * $step_delay
        || $input_hold < $margin + $step_delay
        || $output_setup < $margin + $step_delay} {
      break
    }
    set clock_pin [get_pins $engine/clk]
    set clock_net [get_nets -of_objects $clock_pin]
    set driver    [[[sta::sta_to_db_net $clock_net] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $step_buffer -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${engine}_clock_skew_$steps -net_name ${engine}_clock_skew_${steps}_net
    incr steps
  }
  utl::info FLW 970 [format "%s: %d clock delay buffers, input setup %.1f ps, input hold %.1f ps, output setup %.1f ps" \
    $engine $steps $input_setup $input_hold $output_setup]
}

# ----------------------------------------------------------------------------
# Late register branches
# ----------------------------------------------------------------------------

# The south strip's registers hang from the spine's tree across the lower
# engine row, up to 135 ps after the mean, and they are the AXI port
# registers. The gates and leaf buffers of late branches move up the tree as
# after clock tree synthesis, now over the routed wires and with the reach
# of the crossing.
set ::env(GATED_CLOCK_REACH) 250
source [file join [file dirname [file normalize [info script]]] gated_clock_balance.tcl]

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A register left on a long tree net (a branch that the balance moved, or a
# leaf that the builder stretched) sees the net's slew. Such registers get a
# buffer of their own at their centre.
set slew_limit 55
set slow_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count 0
dict for {net pins} $slow_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [ord::dbu_to_microns [expr {round($x / [llength $pins])}]]
  set y [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]
  insert_buffer -buffer_cell $step_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew_buffer_$count -net_name clock_slew_${count}_net
  incr count
}
utl::info FLW 979 "$count clock nets with register pins over $slew_limit ps of slew buffered"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Outputs under case analysis get no port buffer in the flow, so the top's
# own scan outputs leave straight from their test_mode gate
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net   [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {\W+} [get_full_name $port] _ base
  set buffer  [odb::dbInst_create $block $port_buffer ${base}port_buffer]
  set out_net [odb::dbNet_create $block ${base}port_net]
  $bterm disconnect
  $bterm connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 971 "port buffer on [get_full_name $port]"
}

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# The crossing wires were held through placement repair. Their repeaters can
# now only stand at either end of the lower engine row, where the routed
# design leaves room.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

repair_design -slew_margin 10 -cap_margin 10
utl::info FLW 972 "slew repair done at [elapsed]"

if {[catch {repair_timing -setup -repair_tns 50 -skip_last_gasp} message]} {
  utl::warn FLW 973 "setup repair stopped: $message"
}
utl::info FLW 974 "setup repair done at [elapsed]"

if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
  utl::warn FLW 975 "hold repair stopped: $message"
}
utl::info FLW 976 "hold repair done at [elapsed]"

report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
