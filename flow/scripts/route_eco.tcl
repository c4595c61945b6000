# Routed ECO

# Pass the detailed route's database through when the stage is off
if {$::env(ROUTE_ECO) eq "0"} {
  file copy -force $::env(RESULTS_DIR)/5_2_route_before_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  puts "Routed ECO: off (ROUTE_ECO = 0), the detailed route's database passed through"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl

# Print the time of each step and the session's peak memory
set step_start [clock seconds]
proc step_done {name} {
  global step_start
  set status [open /proc/self/status]
  if {![regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak]} {
    error "Routed ECO: no peak memory in /proc/self/status"
  }
  close $status
  set now [clock seconds]
  puts [format "Routed ECO step: %-32s %6.1f min, peak %5.1f GB" $name \
    [expr {($now - $step_start) / 60.0}] [expr {$peak / 1048576.0}]]
  set step_start $now
}

# Count the markers in a detailed route report
proc drc_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Extract the routed wires and annotate both corners
# The kit has one set of extraction rules, so both corners read the same
# parasitics. The extractor leaves its totals in the working folder.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Collect the figures of the before-and-after table
# The fanout count crashes in a session that has not reported the fanout
# checks yet, so the worst of each check is reported first.
proc eco_figures {drc_report} {
  report_check_types -max_slew -max_capacitance -max_fanout
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
    setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_slow [expr {[sta::worst_slack_scene $slow min] * 1e12}] \
    hold_fast [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    router [drc_markers $drc_report]]
}

# Note each cell's master and place, and each net's pins
proc netlist_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return [list $cells $nets]
}

# Read the detailed route's database
load_design 5_2_route_before_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
step_done "read the routed database"

# Swap threshold voltages alone where ROUTE_ECO is vt
# This needs no global route set up, and keeps the clock nets' rules.
if {$::env(ROUTE_ECO) eq "vt"} {
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X
  extract_routed $::env(RESULTS_DIR)/5_2_route_eco_before.spef
  set before [eco_figures $::env(REPORTS_DIR)/5_route_drc.rpt]
  report_worst_slack -max
  report_worst_slack -min
  step_done "extract and time"
  source $::env(FLOW_SCRIPTS)/route_eco_vt.tcl
  exit
}

# Set up global routing as the flow's global route stage does
# This also takes any non-default rule off the clock nets, which would stop
# the repair with ODB-0445.
source $::env(FLOW_SCRIPTS)/route_prepare.tcl

# Keep the flow's excluded cells out of the repair
# Each flow stage sets the list in its own script, so a session of its own
# must set it too.
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_routed $::env(RESULTS_DIR)/5_2_route_eco_before.spef
set before [eco_figures $::env(REPORTS_DIR)/5_route_drc.rpt]
report_worst_slack -max
report_worst_slack -min
step_done "extract and time"


# Estimate the nets that the repair changes from their Steiner trees
# Every other net keeps its extracted parasitics. The global routes that the
# routed database holds do not reach every pin, so a repair that works on
# them stops (RSZ-0074 on a new buffer's tree, GRT-0703 on merging the nets
# of a removed buffer), and the changed nets are routed globally after it.
lassign [netlist_snapshot] cells_before nets_before
est::set_parasitics_src placement

# Repair slew, capacitance and fanout
repair_design_helper
step_done "repair slew, capacitance, fanout"

# Repair setup on the worst tenth of the failing endpoints
repair_timing_helper -setup -repair_tns 10
step_done "repair setup"

# Repair hold at both corners, with the delay cells
# The flow bars the HB delay cells along with the other xp67 cells. Setup
# must not get worse for a hold fix.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
step_done "repair hold"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "legalize"

# Unroute every net whose pins were added, removed, resized or moved
# The detailed router keeps the wires it is given, so a net whose pins moved
# must lose them to be routed again.
lassign [netlist_snapshot] cells_after nets_after
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set changed_cells 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
puts "Routed ECO: $changed_cells cells added, resized or moved, [dict size $changed] nets to route again"

# Route a set of nets again, globally, and leave guides on those nets alone
# The routed database keeps every net's global-route guides beside its wires.
# The detailed router assigns tracks to every net that has guides and lays
# those wires over the ones that the net already has, so in the first trial
# of this stage its first iteration counted 2.4 million violations. A net
# whose wires stand and that has no guides is left as it is, so every net
# outside the set loses its guides and keeps its wires.
global_connect
set res_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  set res_aware -resistance_aware
}
proc route_again {names} {
  global block res_aware rerouted
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
    dict set rerouted $name 1
  }
  global_route {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/5_2_route_eco_congestion.rpt -verbose
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  set kept 0
  foreach name [dict keys $rerouted] {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "Routed ECO: net $name has no global route"
    }
    incr kept
  }
  puts "Routed ECO: guides on $kept nets to route, taken off $cleared nets that keep their wires"
}
set rerouted {}
route_again [dict keys $changed]
step_done "global route"

# Route the changed nets in detail
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. Route every net of that pin's cell again, from
# its global route, five times at most.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $message]
  set names {}
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        lappend names [$net getName]
      }
    }
  }
  if {$round >= 5 || [llength $names] == 0} {
    error "Routed ECO: detailed route stopped in round $round: $message"
  }
  puts "Routed ECO: detailed route stopped on a pin without access; [llength $names] nets routed again for round [expr {$round + 1}]"
  route_again [lsort -unique $names]
}
if {![design_is_routed]} {
  error "Routed ECO: nets left unrouted"
}
step_done "detailed route"

# Check antennas on the new wires
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log

# Time the repaired wires
extract_routed $::env(RESULTS_DIR)/5_2_route_eco_after.spef
set after [eco_figures $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt]
step_done "extract and time again"

# Print the before-and-after table
set rows {
  setup_wns       "Setup WNS at SS (ps)"                %.1f
  setup_tns       "Setup TNS at SS (ps)"                %.0f
  setup_endpoints "Failing setup endpoints"             %d
  hold_slow       "Hold WNS at SS (ps)"                 %.1f
  hold_fast       "Hold WNS at FF (ps)"                 %.1f
  hold_endpoints  "Failing hold endpoints"              %d
  slew            "Slew violations"                     %d
  capacitance     "Capacitance violations"              %d
  fanout          "Fanout violations"                   %d
  router          "Detailed route violations"           %d
}
set table [format "%-32s %12s %12s\n" "Routed ECO" Before After]
foreach {key label form} $rows {
  append table [format "%-32s %12s %12s\n" $label \
    [format $form [dict get $before $key]] [format $form [dict get $after $key]]]
}
puts -nonewline $table
set report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
puts -nonewline $report $table
close $report

# Write the repaired database where the fill step reads it
write_db $::env(RESULTS_DIR)/5_2_route.odb
step_done "write"
