# ============================================================================
# eco_route.tcl : ECO routing of changed nets around held wires
# ============================================================================

# Routing on the loaded database would route every net again. The changed
# nets are therefore routed in a session of their own, read from DEF, in
# which every other net is special with its wires as fixed shapes, and
# their wires are then copied back into this database by net name.
foreach name {ECO_ROUTE_ATTEMPTS ECO_DRT_ITERATIONS} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![string is integer -strict $value] || $value < 1} {
    utl::error FLW 986 "$name must be a whole number of at least 1, not '$value'"
  }
}

set block     [ord::get_db_block]
set route_dir $::env(OBJECTS_DIR)/eco_route/round_$round
file delete -force $route_dir
file mkdir $route_dir

proc step_time {since} {
  return [format "%.1f min" [expr {([clock seconds] - $since) / 60.0}]]
}

proc routed_pins {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------

proc write_names {path names} {
  set stream [open $path w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
}

proc release_net {net} {
  set name [$net getName]
  if {[dict exists $::changed_nets $name]} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::changed_nets $name $net
  return 1
}

proc release_nets {path} {
  set count 0
  if {[file exists $path]} {
    set stream [open $path]
    while {[gets $stream name] >= 0} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 961 "routing session names an unknown net $name"
      }
      incr count [release_net $net]
    }
    close $stream
  }
  return $count
}

# The session routes the changed nets and every net with low wires over a
# cleared cell, which is a changed cell or one whose pin had no access
# point (DRT-1231) in an earlier attempt. A held net on such a pin, or one
# in a violation left at the end, joins the changed set and the session is
# run again, up to ECO_ROUTE_ATTEMPTS times.
set ::env(ECO_ROUTE_DIR) $route_dir
set cleared {}
foreach inst $moved_insts {
  dict set cleared [$inst getName] 1
}
#
# Every attempt but the last stops the detailed router after
# ECO_DRT_ITERATIONS iterations: held wires cannot be ripped up, so the
# violations against them level off after the first few iterations, and
# the held nets in them are better routed again in the next attempt. The
# sessions of a round share what is left of the stage's time budget
# (ECO_BUDGET_MINUTES); a session still running at its end is stopped.
set repaired [dict size $changed_nets]
set blocking 0
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  if {$attempt < $::env(ECO_ROUTE_ATTEMPTS)} {
    set ::env(ECO_DRT_END_ITER) $::env(ECO_DRT_ITERATIONS)
  } else {
    set ::env(ECO_DRT_END_ITER) $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set left [expr {$::eco_deadline - [clock seconds]}]
  if {$left < 60} {
    utl::error FLW 976 "round $round, attempt $attempt: the stage's budget of $::env(ECO_BUDGET_MINUTES) minutes is spent"
  }
  set step [clock seconds]
  write_names $route_dir/changed_nets.txt [dict keys $changed_nets]
  write_names $route_dir/cleared_cells.txt [dict keys $cleared]
  file delete -force $route_dir/released_nets.txt $route_dir/release_next.txt
  write_def $route_dir/patched.def
  utl::info FLW 962 "round $round, attempt $attempt: [dict size $changed_nets] changed nets handed to the routing session in [step_time $step]"

  set step [clock seconds]
  set log $route_dir/attempt_$attempt.log
  utl::info FLW 974 [format "round %d, attempt %d: detailed routing up to %d iterations, %.1f min of budget left" \
    $round $attempt $::env(ECO_DRT_END_ITER) [expr {$left / 60.0}]]
  set failed [catch {
    exec timeout --kill-after=60 $left \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) -log $log \
      [file join [file dirname [info script]] eco_scratch.tcl] >@ stdout 2>@ stderr
  } message]
  if {$failed && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] in {124 137}} {
    utl::error FLW 977 "round $round, attempt $attempt: routing session stopped at the end of the stage's budget of $::env(ECO_BUDGET_MINUTES) minutes"
  }
  set crossing [release_nets $route_dir/released_nets.txt]
  utl::info FLW 963 "round $round, attempt $attempt: routing session ended in [step_time $step], $crossing nets over cleared cells routed too"
  if {!$failed} {
    break
  }

  set stopping [release_nets $route_dir/release_next.txt]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "routing session names an unknown cell $inst_name"
    }
    dict set cleared $inst_name 1
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      incr stopping [release_net $net]
    }
  }
  if {$stopping == 0 && [llength $pins] == 0} {
    utl::error FLW 964 "routing session failed: $message"
  }
  incr blocking $stopping
  utl::warn FLW 996 "round $round, attempt $attempt: [expr {[llength $pins] / 3}] pins without access point, $stopping held nets that stopped detailed routing are routed again"
}
if {$failed} {
  utl::error FLW 966 "detailed routing stopped after $::env(ECO_ROUTE_ATTEMPTS) attempts"
}

# ----------------------------------------------------------------------------
# Wires back into this database
# ----------------------------------------------------------------------------

# The routed DEF is read as a second chip of this database, because wires
# can be appended only within one database. Appending drops a wire that
# names pins of the other block, so the length of each copy is compared.
set step [clock seconds]
set scratch_chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech] eco_scratch]
read_def -chip eco_scratch $route_dir/routed.def
set scratch_block [$scratch_chip getBlock]
set copied 0
dict for {name net} $changed_nets {
  set routed [$scratch_block findNet $name]
  if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
    if {[routed_pins $net] > 1} {
      utl::error FLW 967 "changed net $name came back without wires"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append [$routed getWire]
  if {[$wire length] != [[$routed getWire] length]} {
    utl::error FLW 968 "wires of net $name were not copied"
  }
  incr copied
}
odb::dbChip_destroy $scratch_chip
write_names $route_dir/changed_nets.txt [dict keys $changed_nets]
utl::info FLW 969 "round $round: wires of $copied nets copied back in [step_time $step]"

set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    incr held
  }
}
utl::info FLW 973 [format "round %d: %d nets rerouted (%d changed by the repair, %d over cleared cells, %d that stopped the router), %d nets held" \
  $round [dict size $changed_nets] $repaired [expr {[dict size $changed_nets] - $repaired - $blocking}] $blocking $held]

# ----------------------------------------------------------------------------
# Fill and check
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 970 "design has unrouted nets"
}
# Rerouted nets can break an antenna rule again, and the stage has no
# diode repair, so a violation stops it
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log] > 0} {
  utl::error FLW 975 "antenna violations after ECO routing, see $::env(REPORTS_DIR)/5_eco_antennas.log"
}

# The round's result takes its name only once every held net is shown
# unchanged against the round's input
set unchecked [file rootname $round_result]_unchecked.odb
write_db $unchecked
set step [clock seconds]
set ::env(ECO_CHECK_BEFORE)  $round_source
set ::env(ECO_CHECK_AFTER)   $unchecked
set ::env(ECO_CHECK_CHANGED) $route_dir/changed_nets.txt
set ::env(ECO_CHECK_CELLS)   $route_dir/changed_cells.txt
write_names $::env(ECO_CHECK_CELLS) [lmap inst $changed_insts {$inst getName}]
if {[catch {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    [file join [file dirname [info script]] eco_check.tcl] >@ stdout 2>@ stderr
} message]} {
  utl::error FLW 971 "round $round: held-net check failed: $message"
}
file rename -force $unchecked $round_result
utl::info FLW 972 "round $round: held-net check passed in [step_time $step]"

# ----------------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------------

read_extracted $round_result $result_spef
