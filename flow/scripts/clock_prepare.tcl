# Clock tree preparation

source $::env(FLOW_SCRIPTS)/clock_wires.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Free the SRAM clock pins
# The tree builder would give the macros a tree of their own that reaches them
# well before their registers. post_cts.tcl hangs them on the register tree.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins freed"

# Split widely spread clock gates by region
# Each lane group's FIFO gate clocks 1,856 flops spread over about 390 um, and
# the tree below such a gate set the insertion delay of the whole clock and
# the early arrival at its enable. For every gate of more than 128 flops, each
# copy keeps the gate's inputs and clocks the flops of one region of
# CLOCK_GATE_REGION um by half the core height, from the middle of its flops.
# A smaller gate is split the same way when its flops spread over more than
# CLOCK_GATE_SPREAD um in x: group 0's slot-1 writeback gate had 36 flops over
# 228 um, and the tree ran a 160 um leaf wire to them, with 230 ps of clock
# slew at TT (runs/routed_first_pass.rst).
set unit [$block getDbUnitsPerMicron]
set region [expr {round($::env(CLOCK_GATE_REGION) * $unit)}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spread_limit [expr {round($::env(CLOCK_GATE_SPREAD) * $unit)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions {}
  set xs {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      dict lappend regions [list [expr {$x / $region}] [expr {$y >= $middle}]] $iterm
    }
  }
  if {[dict size $regions] < 2} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {[llength [$gated_net getITerms]] <= 128 && $spread <= $spread_limit} {
    continue
  }

  # Keep the first region on the gate itself, and give each other one a copy
  set index 0
  foreach key [dict keys $regions] {
    set sinks [dict get $regions $key]
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_region$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates, $copies copies added by region"

# Buffer the enables, which now reach every region of their gate
# The flow applies its dont-use list only after this hook, and without it
# the repair strings delay cells along the enables.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# Size the clock gates up
# Synthesis maps every gate to ICGx1, which then drives the root wire of its
# own tree and took 190 ps there. The resizer may not touch clock gates, so
# they are sized here and legalized with the tree.
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
    incr gates
  }
}
puts "Clock tree: $gates clock gates sized to $::env(CLOCK_GATE_CELL)"

# Build the trunk along the band, or leave the whole tree to the tree builder
if {$::env(CLOCK_TAPS) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
}
