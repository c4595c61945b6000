# Routed timing ECO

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

# Keep the routed database as it was before the ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Extract the routed wires
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "Routed ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold, on the extracted parasitics
lassign [netlist_snapshot] cells_before nets_before
global_route -start_incremental
repair_timing_helper -setup -repair_tns 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold -allow_setup_violations -max_buffer_percent 5
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose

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
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routed ECO: [dict size $changed] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets
# An ECO's detailed route can stop on a pin without an access point
# (DRT-1231), on a net that the ECO did not touch. Take the wires off every net
# of each cell that the message names, and route again, five times at most.
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route {*}$::all_args} message]} {
    break
  }
  set names [regexp -all -inline {[^\s(){}]+/[^\s/(){}.]+} $message]
  set cleared 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$round >= 5 || $cleared == 0} {
    error "Routed ECO: detailed route stopped in round $round: $message"
  }
  puts "Routed ECO: detailed route stopped ($message); $cleared nets unrouted, round [expr {$round + 1}]"
}
if {![design_is_routed]} {
  error "Routed ECO: nets left unrouted"
}

# Report the repaired timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "Routed ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
