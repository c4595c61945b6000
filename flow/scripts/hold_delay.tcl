# Hold delay on register inputs

# Put buffers ahead of each register data or scan input whose hold slack is
# under GRT_HOLD_DELAY_MARGIN and whose setup slack is over
# GRT_HOLD_DELAY_SETUP_FLOOR, one for every HOLD_DELAY_STEP ps short of the
# margin (three at most), before the flow's hold repair. The flow's repair
# mends one endpoint a pass and updates the global routes in between; at a
# 20 ps margin it added about one buffer a pass on nearly 9,000 endpoints,
# most of them scan hops, and had not ended after hours.
#
# insert_buffer reroutes the changed nets on every call (0.6 s each here), so
# the buffers go in as database edits, and the last one through
# insert_buffer, whose route update then routes them all. This is done once:
# after a full parasitic estimate the estimator tracks database edits, and
# the next resizer command would stop on them (EST-0104).
set margin $::env(GRT_HOLD_DELAY_MARGIN)
set setup_floor $::env(GRT_HOLD_DELAY_SETUP_FLOOR)
set step $::env(HOLD_DELAY_STEP)
set cell $::env(HOLD_DELAY_CELL)
set master [[ord::get_db] findMaster $cell]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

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

set inputs [hold_delay_inputs $margin $setup_floor]
if {[llength $inputs] > 0} {
  set worst [tcl::mathfunc::min {*}[lmap input $inputs {lindex $input 1}]]
  puts "Hold delay: [llength $inputs] inputs under $margin ps, worst $worst ps"

  # Chain the buffers ahead of each input, beside its register
  set added 0
  set last [expr {[llength $inputs] - 1}]
  foreach input $inputs {
    lassign $input pin hold
    set count [expr {min(3, max(1, int(ceil(($margin - $hold) / double($step)))))}]
    if {[incr last -1] < 0} {
      incr count -1
    }
    set iterm [sta::sta_to_db_pin $pin]
    for {set k 0} {$k < $count} {incr k} {
      set name hold_delay_$added
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      set net [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $iterm connect $delayed
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }

  # Insert the last buffer through the resizer, which routes them all
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set name hold_delay_$added
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  incr added
  estimate_parasitics -global_routing
  set left [llength [hold_delay_inputs $margin $setup_floor]]
  puts "Hold delay: $added buffers added, $left inputs still under $margin ps with setup room"
}
