# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 922 "[$inst getName] has no clock port behind it"
  }
  dict lappend domains $clock [list $inst {*}[center [$inst getBBox]]]
}

set chains_by_clock {}
foreach chain $::env(SCAN_CHAINS) clock $::env(SCAN_CLOCKS) {
  set pin_x [lindex [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] 0]
  dict lappend chains_by_clock $clock [list $chain $pin_x]
}

dict for {clock flops} $domains {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 923 "[llength $flops] scan flops on $clock have no chain"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A clock's flops are split west to east among its chains, in the order of
# their scan_in pins. Each chain then runs up and down an even number of
# vertical strips about 20 um wide, so that it starts and ends on the side
# of its scan_in pin.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

dict for {clock chains} $chains_by_clock {
  set chains [lsort -real -index 1 $chains]
  set flops  [lsort -integer -index 1 [dict get $domains $clock]]
  set share  [expr {int(ceil([llength $flops] / double([llength $chains])))}]

  foreach entry $chains {
    lassign $entry chain pin_x
    set part  [lrange $flops 0 [expr {$share - 1}]]
    set flops [lrange $flops $share end]

    set xs [lmap flop $part {lindex $flop 1}]
    set left  [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set strips [expr {2 * max(1, round(($right - $left) / (40.0 * $units)))}]
    set strip_width [expr {max(1.0, ($right - $left + 1) / double($strips))}]
    set from_west [expr {abs($pin_x - $left) <= abs($pin_x - $right)}]

    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set strip [expr {int(($x - $left) / $strip_width)}]
      if {!$from_west} {
        set strip [expr {$strips - 1 - $strip}]
      }
      set height [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $height $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # A chain must not end on a synchroniser's first stage
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [string match *stage_one* [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set tail_gate [$block findInst "scan_out_gate_$chain"]
    set tail_pin  [$tail_gate findITerm A]
    set tail_net  [$tail_pin getNet]
    $tail_pin disconnect
    odb::dbNet_destroy $tail_net
    $tail_pin connect $previous

    puts $report "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 924 "scan chain $chain on $clock: [llength $order] flops"
  }
}

close $report

# Supplies of the cells that placement added
global_connect
