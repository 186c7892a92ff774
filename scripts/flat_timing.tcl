# ============================================================================
# flat_timing.tcl : top and engines timed flat in sta
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need {path what} {
  if {![file isfile $path]} {
    stop "$what $path is missing"
  }
}

set top            [setting TOP mctf_top]
set mode           [setting MODE func]
set corner         [setting CORNER slow]
set top_netlist    [setting TOP_NETLIST]
set top_spef       [setting TOP_SPEF]
set engine_netlist [setting ENGINE_NETLIST]
set engine_spef    [setting ENGINE_SPEF]
set sdc            [setting SDC constraints/${top}_${mode}.sdc]
set out            [setting OUT build/checks/flat-timing]
set trial          [expr {[setting NO_PARASITICS 0] eq "1"}]

if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not $corner"
}
need $top_netlist "top netlist"
need $sdc "constraints"
if {!$trial} {
  need $top_spef "top parasitics"
}
file mkdir $out
set name ${mode}_${corner}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ASAP7's Liberty has timing groups from output ports, one warning each
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${stamp}.lib*]
    if {[llength $files] != 1} {
      stop "no single Liberty file for $family $vt $process in $library_dir"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAMs have a typical view only
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach macro $macros {
  need $library_dir/$macro.lib "Liberty view"
  read_liberty $library_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

if {$engine_netlist ne ""} {
  need $engine_netlist "engine netlist"
  read_verilog $engine_netlist
}
read_verilog $top_netlist
if {![link_design $top]} {
  stop "$top does not link"
}

set engines [get_cells -quiet -filter "ref_name == mctf_engine" *]
if {[llength $engines] && $engine_netlist eq ""} {
  stop "$top holds [llength $engines] engines and ENGINE_NETLIST is not set"
}
if {[llength $engines] && !$trial} {
  need $engine_spef "engine parasitics"
}

if {!$trial} {
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures the mean clock arrival on the propagated tree. Its
# set_load on the top's ports comes after the SPEF, so the top's SPEF is read
# again after it: OpenSTA times a later load wrongly until then. That second
# read drops the nets stitched across each engine's boundary, so the engines'
# SPEFs are read again too. Without that, 4,010 boundary drivers were left
# partially annotated.
set ::clock_tree_built 1
read_sdc $sdc

# Functional mode holds scan_en at 0, as sign-off's functional mode does
if {$mode eq "func"} {
  read_sdc constraints/mctf_func_mode.sdc
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which leaves every gated register untimed in shift. test_mode is
# therefore left free there, so those registers are timed in both states.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
if {!$trial} {
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
  }
}

# The top's constraints leave the SRAMs to the engine's, which double their
# derate for the typical-only view. The same derates are set here.
foreach macro $macros {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late  1.10 -cell_check $cells
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

set listed n/a
set partial n/a
set unannotated n/a
if {!$trial} {
  set annotation $out/$name.annotation
  report_parasitic_annotation -report_unannotated > $annotation
  set stream [open $annotation]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "no annotation counts in $annotation"
  }

  # A driver without a load has no wire to annotate (clock tree load cells, tie
  # cells and unused inputs). Every other unannotated driver counts, and so does
  # a name that can't be found again.
  set unannotated 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    set driver_name [string trim $line]
    if {$section ne "unannotated" || $driver_name eq ""} {
      continue
    }
    if {[llength [get_pins -quiet $driver_name]]} {
      set net [get_nets -quiet -of_objects [get_pins $driver_name]]
      set others 1
    } elseif {[llength [get_ports -quiet $driver_name]]} {
      set net [get_nets -quiet $driver_name]
      set others 0
    } else {
      incr unannotated
      continue
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $others} {
      incr unannotated
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set_cmd_units -time ps
set checks [expr {$corner eq "slow" ? "setup hold" : "hold"}]
set paths $out/$name.paths
close [open $paths w]
set summary [open $out/$name.summary w]
set failed 0

puts $summary [format "%-26s %s" mode $mode]
puts $summary [format "%-26s %s" corner $corner]
puts $summary [format "%-26s %s" top $top]
puts $summary [format "%-26s %d" engines [llength $engines]]
puts $summary [format "%-26s %s" parasitics [expr {$trial ? "none" : "spef"}]]
puts $summary [format "%-26s %s" unannotated_drivers $listed]
puts $summary [format "%-26s %s" unannotated_loaded $unannotated]
puts $summary [format "%-26s %s" partially_annotated $partial]

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e12} {
    stop "no $check check is timed in $mode at $corner"
  }
  puts $summary [format "%-26s %.1f" ${check}_worst_slack_ps $worst]
  puts $summary [format "%-26s %.1f" ${check}_tns_ps $tns]
  puts $summary [format "%-26s %d" ${check}_failing_endpoints $failing]
  if {$worst < 0 || $failing > 0} {
    incr failed
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
}

# A trial without parasitics or with unannotated nets is never a pass
if {$trial || $unannotated > 0 || $partial > 0} {
  incr failed
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $summary [format "%-26s %s" verdict $verdict]
close $summary

puts "FLAT $verdict: $mode $corner, summary in $out/$name.summary"
exit [expr {$failed ? 1 : 0}]
