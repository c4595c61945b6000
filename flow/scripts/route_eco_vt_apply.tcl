# Routed Vt ECO swaps and hold buffers

# Apply the flavor swaps and the hold delay buffers that route_eco_vt.tcl
# chose to the detailed route's database as it was read. The extraction
# reorders each net's wire and drops the router's patches, so the extracted
# database is not the one written.
read_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_2_route_vt_swaps.txt]
set swaps 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Vt ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "Vt ECO: $swaps swaps applied to the detailed route's database"

# Hold delay buffers
# Each chosen input gets its buffers beside its cell, legalized with every
# other cell locked in place. The input's old net and the new nets lose
# their wires and are routed again, globally and then in detail; the
# detailed router keeps every other net's wires.
set file [open $::env(RESULTS_DIR)/5_2_route_hold_buffers.txt]
set hold_buffers [lmap line [split [read $file] \n] {expr {$line eq "" ? [continue] : $line}}]
close $file
if {[info exists ::env(VT_ECO_SWAPS_ONLY)] && $::env(VT_ECO_SWAPS_ONLY)} {
  puts "Vt ECO: swaps only, the [llength $hold_buffers] hold buffers left out"
  set hold_buffers {}
}
if {[llength $hold_buffers] > 0} {
  set_thread_count $::env(NUM_CORES)
  source [expr {[info exists ::env(FASTROUTE_TCL)] ? $::env(FASTROUTE_TCL) : "$::env(PLATFORM_DIR)/fastroute.tcl"}]
  source $::env(FLOW_SCRIPTS)/route_prepare.tcl
  global_route -start_incremental
  set master [[ord::get_db] findMaster $::env(HOLD_DELAY_CELL)]
  set added {}
  set touched {}
  foreach item $hold_buffers {
    lassign $item inst_name pin_name count
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "Vt ECO: no pin $pin_name on $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    for {set k 0} {$k < $count} {incr k} {
      set name eco_hold_[llength $added]
      set buffer [odb::dbInst_create $block $master $name]
      set net [$iterm getNet]
      set delayed [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $iterm connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      dict set touched [$net getName] 1
      dict set touched [$delayed getName] 1
    }
  }
  # Two free sites on each side keep the new buffers from abutting a cell:
  # abutted, the router found no access point on neighbouring scan enable
  # pins (DRT-1231) in the first trial on run 9's route.
  set_placement_padding -instances [lmap buffer $added {$buffer getName}] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # Nets of pins on which an earlier attempt's router found no access point
  # (DRT-1231, listed by route_eco_vt.tcl) lose their wires too, and are
  # connected again so that the global router routes them.
  set reroute_file $::env(RESULTS_DIR)/5_2_route_eco_reroute.txt
  if {[file exists $reroute_file]} {
    set file [open $reroute_file]
    foreach line [split [read $file] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "Vt ECO: no pin $pin_name on $inst_name to route again"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      puts "Vt ECO: net [$net getName] of $inst_name/$pin_name routed again"
    }
    close $file
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Vt ECO: [llength $added] hold buffers placed, [dict size $touched] nets to route again"
  global_route -end_incremental -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
      DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $flag $::env($variable)
    }
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "Vt ECO: nets left unrouted after the hold buffers' route"
  }
  set report [open $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "Vt ECO: hold buffers routed, $markers detailed route markers left"
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
