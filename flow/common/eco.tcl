# ============================================================================
# eco.tcl : repair on extracted parasitics, routing of changed nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set start  [clock seconds]
set result $::env(RESULTS_DIR)/5_route.odb
if {[file normalize $result] eq [file normalize $::env(ECO_SOURCE)]} {
  utl::error FLW 988 "ECO_SOURCE is this stage's own result, run it as a flow variant"
}
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : ""}]
if {![string is integer -strict $rounds] || $rounds < 1} {
  utl::error FLW 987 "ECO_ROUNDS must be a whole number of at least 1, not '$rounds'"
}
set budget [expr {[info exists ::env(ECO_BUDGET_MINUTES)] ? $::env(ECO_BUDGET_MINUTES) : ""}]
if {![string is integer -strict $budget] || $budget < 1} {
  utl::error FLW 986 "ECO_BUDGET_MINUTES must be a whole number of at least 1, not '$budget'"
}
set ::eco_deadline [expr {$start + 60 * $::env(ECO_BUDGET_MINUTES)}]

# Level settings with the engine's values as defaults
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set route_script [eco_setting ECO_ROUTE_SCRIPT [file join [file dirname [info script]] eco_route.tcl]]
set repair_hook  [eco_setting ECO_POST_REPAIR_TCL ""]
file delete -force $result {*}[glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_round*]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Extraction puts every wire in order and splits its segments at junctions.
# A routed database is therefore extracted in a session of its own, so that
# the wires of held nets stay exactly as the router wrote them.
proc read_extracted {odb spef} {
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {when} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  set tns   [total_negative_slack -max]
  utl::info FLW 990 [format "%s: setup %.2f, hold %.2f, setup tns %.2f, %d slew and %d capacitance violations" \
    $when $setup $hold $tns $slew $cap]
  return [list $setup $hold $slew $cap $tns]
}

proc is_clean {state} {
  lassign $state setup hold slew cap
  return [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0}]
}

# A result is worse when a slack below zero fell by more than 0.01 ps or
# when it has more slew or capacitance violations
proc is_worse {state than} {
  lassign $state setup hold slew cap
  lassign $than  setup_than hold_than slew_than cap_than
  return [expr {$setup < min($setup_than, 0) - 0.01 || $hold < min($hold_than, 0) - 0.01
                || $slew > $slew_than || $cap > $cap_than}]
}

# A round gains when a negative slack rose by 0.5 ps, the setup tns by 1 ps,
# or a slew or capacitance violation is gone
proc has_gained {state than} {
  lassign $state setup hold slew cap tns
  lassign $than  setup_than hold_than slew_than cap_than tns_than
  return [expr {($setup_than < 0 && $setup > $setup_than + 0.5) || $tns > $tns_than + 1.0
                || ($hold_than < 0 && $hold > $hold_than + 0.5) || $slew < $slew_than || $cap < $cap_than}]
}

read_extracted $::env(ECO_SOURCE) $::env(RESULTS_DIR)/5_0_eco_input.spef

set ::clock_tree_built 1
read_sdc $::env(MCTF_SDC)
set_propagated_clock [all_clocks]

set input_state [report_state "routed database"]
report_check_types -max_slew -max_capacitance -violators

# The stage stands in the build chain, so a database without a violation
# passes through unchanged
if {[is_clean $input_state]} {
  file copy $::env(ECO_SOURCE) $result
  utl::info FLW 989 "nothing to repair, 5_route.odb is a copy of $::env(ECO_SOURCE)"
  exit
}

# ----------------------------------------------------------------------------
# Procedures of each round
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The repair estimates every net on a cell that it resizes or tries to
# resize, even when only a load of a long routed net changed its size or Vt,
# and that estimate reads far better than the wires. Nets that kept their
# pins keep their wires too, so their extracted parasitics are read again
# after each repair.
proc restore_extracted {spef} {
  set changed {}
  dict for {name pins} $::pins_before {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      dict set changed $name 1
    }
  }

  set list $::env(OBJECTS_DIR)/eco_changed_pins.txt
  set part $::env(OBJECTS_DIR)/eco_restored.spef
  set stream [open $list w]
  puts $stream [join [dict keys $changed] \n]
  close $stream
  exec awk -v list=$list {
    BEGIN { while ((getline name < list) > 0) changed[name] = 1 }
    /^\*NAME_MAP/ { section = "map" }
    /^\*D_NET/    { section = "net"; keep = !($2 in dropped) }
    section == "map" && /^\*[0-9]+ / {
      name = $2
      gsub(/\\/, "", name)
      if (name in changed) dropped[$1] = 1
    }
    section != "net" || keep { print }
  } $spef > $part
  foreach corner $::env(CORNERS) {
    read_spef -name $corner $part
  }
  utl::info FLW 979 "extracted parasitics read again for all but [dict size $changed] nets that changed their pins"
}

# A cell swapped for another flavor of the same layout, such as another Vt,
# keeps its place and its wires
proc layout {master} {
  if {![info exists ::layouts($master)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::layouts($master) [lsort $shapes]
  }
  return $::layouts($master)
}

proc kept_in_place {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    return 0
  }
  lassign [dict get $::before $name] master x y orient
  set old [[ord::get_db] findMaster $master]
  return [expr {[layout $old] eq [layout [$inst getMaster]] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round repairs on the extraction of its input, routes the changed
# nets and extracts its result, which is the input of the next round. A
# round whose result is worse than its input ends the rounds and is dropped.
# A round without gain ends them too, because each round on the engine
# takes about 18 minutes, most of them in detailed routing.
set round_source $::env(ECO_SOURCE)
set round_spef   $::env(RESULTS_DIR)/5_0_eco_input.spef
set round_state  $input_state
set kept_round   0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign $round_state setup hold slew cap
  if {[clock seconds] > $::eco_deadline - 60} {
    utl::warn FLW 985 "round $round: the stage's budget of $::env(ECO_BUDGET_MINUTES) minutes is spent, rounds end with round $kept_round"
    break
  }
  utl::info FLW 980 "round $round of $rounds from $round_source at [elapsed]"

  # Cells and nets before the repair
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair on a routed design estimates each net that it changes from global
  # routes, and that estimate fails where two pins share a gcell (RSZ-0074).
  # The wires are therefore set aside during the repair, so that changed nets
  # are estimated from placement and every other net keeps its extracted
  # parasitics.
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $round_spef
  }

  # Each repair runs only when its own limit is missed. Slew repair keeps the
  # flow's margin, because the nets that it creates are timed on estimates
  # until they are routed. The case analysis of test_mode is lifted around
  # it, as in placement, so that the net to the clock gates is buffered.
  if {$slew > 0 || $cap > 0} {
    source [file join [file dirname [info script]] test_mode_free.tcl]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    source [file join [file dirname [info script]] test_mode_held.tcl]
    restore_extracted $round_spef
  }

  # Setup repair first changes only the structure of nets: it buffers,
  # splits loads and clones drivers, so that a long routed net is cut and
  # routed again. Sizing follows on the extracted parasitics of the nets
  # that kept their pins. Sized first, a load of the engine's net of 61
  # loads made its placement estimate replace the wires, and the repair
  # read +10 ps where the wires still gave -38 ps.
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -sequence unbuffer,buffer,split,clone
    restore_extracted $round_spef
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    restore_extracted $round_spef
  }

  # Hold repair ends 6 ps inside, not at the flow's HOLD_SLACK_MARGIN of 16 ps.
  # Of those, 9 ps cover the loss from the estimate after the tree to sign-off,
  # which this extraction does not have (it read sign-off's hold to 0.01 ps).
  # At 16 ps the repair inserted 134 buffers into an engine whose worst hold
  # was +9.9 ps. The 6 ps left are what a block loses when timed flat in the
  # top. Routed wires of the new buffers are mostly longer than estimated,
  # which adds to hold.
  set hold_margin [eco_setting ECO_HOLD_MARGIN 6]
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
    restore_extracted $round_spef
  }

  if {$repair_hook ne ""} {
    source $repair_hook
  }

  report_state "round $round after repair, new nets on estimates"
  utl::info FLW 993 "round $round repair done at [elapsed]"

  # Placement of new and resized cells. Every other cell is locked while
  # they are legalized, so that only these move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [kept_in_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(REGION_MEMBERS_TCL)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  set changed_insts {}
  set moved_insts   {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed_insts $inst
      if {![kept_in_place $inst]} {
        lappend moved_insts $inst
      }
    }
  }

  set changed_nets {}
  foreach inst $moved_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }

  # A pin swap or a removed buffer changes a net whose own cells did not change
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed_nets $name]
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set changed_nets $name $net
    }
  }

  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed_nets $name]} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
    }
  }
  utl::info FLW 994 [format "round %d: %d cells new, resized or moved, %d of them swapped in place with the same layout, %d nets to route again" \
    $round [llength $changed_insts] [expr {[llength $changed_insts] - [llength $moved_insts]}] [dict size $changed_nets]]
  if {[llength $changed_insts] == 0} {
    utl::warn FLW 981 "round $round: the repair changed no cell, rounds end"
    break
  }

  # Routing of the changed nets, held-net check and extraction of the result
  set round_result $::env(RESULTS_DIR)/5_4_eco_round$round.odb
  set result_spef  $::env(RESULTS_DIR)/5_4_eco_round$round.spef
  # A round whose changed nets could not be routed within the budget, or
  # whose result failed the held-net or antenna check, is dropped, and the
  # rounds end with the last round kept (none: the routed database).
  if {[catch {source $route_script} message]} {
    utl::warn FLW 978 "round $round dropped, rounds end with round $kept_round: $message"
    break
  }

  set state [report_state "round $round routed result"]
  if {[is_worse $state $round_state] && $kept_round > 0} {
    utl::warn FLW 982 "round $round: routed result is worse than its input, rounds end with round $kept_round"
    break
  }
  set gained [has_gained $state $round_state]
  set kept_round   $round
  set round_source $round_result
  set round_spef   $result_spef
  set round_state  $state
  if {[is_clean $state]} {
    break
  }
  if {!$gained} {
    utl::warn FLW 983 "round $round gained nothing on its input, rounds end"
    break
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

lassign $input_state setup hold
lassign $round_state routed_setup routed_hold
if {[is_worse $round_state $input_state]} {
  utl::error FLW 999 [format "routed result of round %d is worse than the routed database: setup %.2f against %.2f, hold %.2f against %.2f" \
    $kept_round $routed_setup $setup $routed_hold $hold]
}
if {$kept_round == 0} {
  utl::warn FLW 984 "no round was kept, the result is the routed database unchanged"
}
if {![is_clean $round_state]} {
  utl::warn FLW 998 "violations remain after round $kept_round"
}
file copy $round_source $result
utl::info FLW 997 [format "ECO done at %s with round %d: setup %.2f, hold %.2f, was %.2f and %.2f" \
  [elapsed] $kept_round $routed_setup $routed_hold $setup $hold]
