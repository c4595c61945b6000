# Routed Vt ECO

# Mend the last setup, hold and slew misses on the routed database by
# swapping cells between the RVT and LVT flavors alone. The flavors of a cell
# differ only in their implant layers, so every pin and wire stays where it
# is and the extracted parasitics still hold. Sourced by route_eco.tcl once
# the routed wires are extracted and timed.
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_margin $::env(VT_ECO_HOLD_MARGIN)
set setup_room $::env(VT_ECO_SETUP_ROOM)
lassign [netlist_snapshot] cells_before nets_before
set swapped 0

# Swap one cell to the other flavor
proc swap_flavor {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name]} {
    return 0
  }
  set master [[ord::get_db] findMaster [string range $name 0 end-1]$to]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# List the pins over their slew limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Speed up the drivers of pins over their slew limit
foreach round {1 2 3} {
  set pins [slew_violators]
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    error "Vt ECO: slew violations counted but none read from the report"
  }
  if {[llength $pins] == 0} {
    break
  }
  set round_swaps 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "" || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      incr round_swaps [swap_flavor [$driver getInst] R L]
    }
  }
  puts "Vt ECO: slew round $round, [llength $pins] pins over, $round_swaps drivers swapped to LVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}

# Collect the cell outputs along the worst path to each endpoint under a margin
# Timing again deletes the paths, so their pins are taken first.
proc path_outputs {delay margin} {
  set outputs {}
  set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_property $point pin} pin] || $pin eq ""} {
        continue
      }
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} {
        continue
      }
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      # Leave the clock tree and its gates alone
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"
          || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend outputs $pin $iterm
    }
  }
  return [list [llength $paths] $outputs]
}

# Speed up every RVT cell along the paths short of the setup margin
# The resizer's own repair is not used: it takes the routed database's
# guides for global routes and stops in the router's callbacks.
foreach round {1 2 3 4} {
  lassign [path_outputs max $setup_margin] endpoints outputs
  if {$endpoints == 0} {
    break
  }
  set round_swaps 0
  foreach {pin iterm} $outputs {
    incr round_swaps [swap_flavor [$iterm getInst] R L]
  }
  puts "Vt ECO: setup round $round, $endpoints endpoints under $setup_margin ps, $round_swaps cells swapped to LVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
report_worst_slack -max

# Slow the hold misses down
# Along each failing path, an LVT cell whose output keeps VT_ECO_SETUP_ROOM
# of setup slack goes back to RVT.
foreach round {1 2 3} {
  lassign [path_outputs min $hold_margin] endpoints outputs
  if {$endpoints == 0} {
    break
  }
  set round_swaps 0
  foreach {pin iterm} $outputs {
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup > $setup_room} {
      incr round_swaps [swap_flavor [$iterm getInst] L R]
    }
  }
  puts "Vt ECO: hold round $round, $endpoints endpoints under $hold_margin ps, $round_swaps cells swapped to RVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
report_worst_slack -min

# Choose hold delay buffers for the misses that no swap mends
# Each input still under VT_ECO_HOLD_MARGIN whose setup slack keeps
# VT_ECO_SETUP_ROOM gets HOLD_DELAY_CELL buffers ahead of it, one for every
# HOLD_DELAY_STEP ps short of VT_ECO_HOLD_BUFFER_MARGIN (three at most). They
# are placed and routed in route_eco_vt_apply.tcl, on the database as read.
# The endpoints are read first and timed after, since timing again deletes
# the paths.
set hold_buffers {}
if {$::env(VT_ECO_HOLD_BUFFERS)} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
  set endpoints [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]
  foreach endpoint $endpoints {
    lassign $endpoint name hold
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}
        || ![string is double -strict $setup] || $setup <= $setup_room} {
      puts "Vt ECO: hold miss at $name ([format %.2f $hold] ps) left, setup slack $setup ps"
      continue
    }
    set count [expr {min(3, max(1, int(ceil(($::env(VT_ECO_HOLD_BUFFER_MARGIN) - $hold) / double($::env(HOLD_DELAY_STEP))))))}]
    lappend hold_buffers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
    puts [format "Vt ECO: hold miss at %s (%.2f ps, setup %.1f ps) gets %d buffers" $name $hold $setup $count]
  }
}
set file [open $::env(RESULTS_DIR)/5_2_route_hold_buffers.txt w]
foreach item $hold_buffers {
  puts $file $item
}
close $file

# Check that only flavors changed
lassign [netlist_snapshot] cells_after nets_after
if {$nets_after ne $nets_before} {
  error "Vt ECO: the nets changed"
}
set changed 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    error "Vt ECO: new cell $name"
  }
  set old [dict get $cells_before $name]
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    error "Vt ECO: cell $name moved"
  }
  if {[lindex $old 0] ne [lindex $cell 0]} {
    if {[string range [lindex $old 0] 0 end-1] ne [string range [lindex $cell 0] 0 end-1]} {
      error "Vt ECO: cell $name changed from [lindex $old 0] to [lindex $cell 0]"
    }
    incr changed
  }
}
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "Vt ECO: cells were removed"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_after $name] 0]} {
        error "Vt ECO: clock cell $name changed flavor"
      }
    }
  }
}
puts "Vt ECO: $changed cells changed flavor, no cell or wire moved, no clock cell changed"

# Print the before-and-after table
set after [eco_figures $::env(REPORTS_DIR)/5_route_drc.rpt]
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
}
set table [format "%-32s %12s %12s\n" "Vt ECO" Before After]
foreach {key label form} $rows {
  append table [format "%-32s %12s %12s\n" $label \
    [format $form [dict get $before $key]] [format $form [dict get $after $key]]]
}
puts -nonewline $table
set report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
puts -nonewline $report $table
close $report

# Write the swaps, and apply them and the hold buffers to the database as
# read in a session of its own, where the fill step reads it
set file [open $::env(RESULTS_DIR)/5_2_route_vt_swaps.txt w]
dict for {name cell} $cells_after {
  if {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    puts $file [list $name [lindex $cell 0]]
  }
}
close $file
# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net that the ECO did not touch. Each later attempt routes the nets of
# the pins so named again, three attempts at most; if all fail, the swaps
# alone are applied and the hold buffers are left out, which the log says.
set reroute_file $::env(RESULTS_DIR)/5_2_route_eco_reroute.txt
file delete $reroute_file
set reroute {}
set applied 0
for {set attempt 1} {$attempt <= 3 && !$applied} {incr attempt} {
  set apply_log $::env(LOG_DIR)/5_2_route_eco_apply_$attempt.log
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    $::env(FLOW_SCRIPTS)/route_eco_vt_apply.tcl > $apply_log 2>@1}]
  set file [open $apply_log]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {!$failed} {
    set applied 1
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    puts "Vt ECO: attempt $attempt failed without a pin to route again"
    break
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    lappend reroute [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
  }
  set reroute [lsort -unique $reroute]
  set file [open $reroute_file w]
  foreach item $reroute {
    puts $file $item
  }
  close $file
  puts "Vt ECO: attempt $attempt stopped on [llength $reroute] pins without access; their nets are routed again"
}
if {!$applied} {
  puts "Vt ECO: the hold buffers could not be routed; the swaps alone are applied"
  set ::env(VT_ECO_SWAPS_ONLY) 1
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco_vt_apply.tcl >@ stdout 2>@ stderr
}
step_done "Vt swaps and write"
