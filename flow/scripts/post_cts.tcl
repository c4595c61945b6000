# Clock tree timing

# Tell whether a net is reached from the core clock pin through buffers alone.
proc ungated_clock {net} {
  set pin_net [[[ord::get_db_block] findBTerm clk] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $pin_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Clock each SRAM from a leaf buffer of its own
# The buffer hangs on the net that feeds the nearest leaf of the register
# tree, so the macro is clocked at the depth of the ungated registers beside
# it. Only leaves that clock flops directly and no clock gate lies behind are
# taken. Hung on the leaf itself, the macros' clock wires (up to 48 um) slowed
# the leaf's register clocks to 115 ps of slew at TT.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      if {[ungated_clock $net]} {
        lappend leaves [[$net getFirstOutput] getInst]
      }
      break
    }
  }
}
set sram_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq {}} {
    error "no register tree leaf for the clock of [$inst getName]"
  }
  set feed_net [[$nearest findITerm A] getNet]
  set name clk_leaf_sram_[incr sram_leaves]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $feed_net
  set sram_net [odb::dbNet_create $block clknet_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on %s from %s, %.1f um away" [$inst getName] $name [$feed_net getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Size the leaf buffers to their loads
# A leaf's load is known only once its flops are legal and the SRAM clock
# pins hang on it: at global route one BUFx4f drove 73.7 fF with a 303 ps
# slew (runs/clock_tree.rst).
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_leaf_sizes.tcl

# Read the constraints again now that the tree is built
# The port budgets then count from the mean clock arrival, and the repair
# follows them. The flow's own repair after the tree is skipped for this.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Skip hold from the free test controls
# Both are constants in every sign-off mode, and the flow leaves them free
# only so that the shift paths are timed. Their own hold check against the
# built tree asked for 1.4 ns of delay on every scan enable pin.
set_false_path -hold -from [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup on the worst twentieth of the failing endpoints
# The clock gates now see their own early arrival, so the enable paths lose
# the depth of the gated branch. A full repair of the placement's misses took
# too long in the first pass, and the rest is left to the routed ECO stage.
repair_timing_helper -setup -repair_tns 5
report_worst_slack -max

# Repair hold at both corners, with the delay cells
# Most misses are scan hops between neighbouring flops on differently gated
# branches, one or two buffers each. With buffers alone the repair stopped at
# its buffer limit (RSZ-0060, 28,746 buffers, 28,715 endpoints). A hold fix
# may not cost setup: with setup violations allowed, the clean rebuild's
# 8,051 hold buffers took setup from -51 to -291 ps.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Legalize with room to move
# The hold buffers of the LLR inputs crowd the strip between the channel
# macros and the north edge, and 88 of them found no site within the
# default 27 um (DPL-0036).
detailed_placement -max_displacement {100 60}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Tie the supply pins of the cells added here
global_connect
