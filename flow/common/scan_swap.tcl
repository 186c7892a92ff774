# ============================================================================
# scan_swap.tcl : DFFHQN flops to SDFH scan flops, gated scan_out
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# scan_en is unread in the RTL, so its port may have no net yet
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable_net [port_net $block scan_en]
set test_mode_net   [port_net $block test_mode]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Registers named in SCAN_EXCLUDE (the TAP) stay outside scan. The SDFH scan
# input is left open here and connected when the chains are stitched.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set flop_vt $vt
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

utl::info FLW 913 "swapped $swapped flops to scan flops, $kept kept outside scan"

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------

# The RTL ties each scan_out low. Its tie cell is replaced by an AND with
# test_mode, so the port stays low in functional mode. The AND's other input
# is the chain's tail, connected when the chains are stitched.
set and_master [$db findMaster AND2x2_ASAP7_75t_$flop_vt]

foreach chain $::env(SCAN_CHAINS) {
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      set tie [$pin getInst]
      $pin disconnect
      set used 0
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set tail [odb::dbNet_create $block "scan_tail_$chain"]
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
}
