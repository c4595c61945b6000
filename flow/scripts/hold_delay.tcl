# Hold delay on register inputs

# Put a buffer ahead of each register data or scan input whose hold slack is
# under GRT_HOLD_DELAY_MARGIN and whose setup slack is over
# GRT_HOLD_DELAY_SETUP_FLOOR, in rounds, before the flow's hold repair. The
# flow's repair mends one endpoint a pass and updates the global routes in
# between; at a 20 ps margin it added about one buffer a pass on nearly 9,000
# endpoints, most of them scan hops, and had not ended after hours.
set margin $::env(GRT_HOLD_DELAY_MARGIN)
set setup_floor $::env(GRT_HOLD_DELAY_SETUP_FLOOR)
set cell $::env(HOLD_DELAY_CELL)
set unit [[ord::get_db_block] getDbUnitsPerMicron]

# Collect the inputs that need delay and have room for it
proc hold_delay_inputs {margin setup_floor} {
  set inputs {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {D SI}} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }
    if {$hold < $margin && $setup > $setup_floor} {
      lappend inputs [list $pin $hold]
    }
  }
  return $inputs
}

set added 0
foreach round {1 2 3} {
  set inputs [hold_delay_inputs $margin $setup_floor]
  if {[llength $inputs] == 0} {
    break
  }
  set worst [tcl::mathfunc::min {*}[lmap input $inputs {lindex $input 1}]]
  puts "Hold delay round $round: [llength $inputs] inputs under $margin ps, worst $worst ps"

  # Insert one buffer beside each register
  foreach input $inputs {
    set pin [lindex $input 0]
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$register getLocation] x y
    set name hold_delay_${round}_$added
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    incr added
  }
  estimate_parasitics -global_routing
}
set left [llength [hold_delay_inputs $margin $setup_floor]]
puts "Hold delay: $added buffers added, $left inputs still under $margin ps with setup room"
