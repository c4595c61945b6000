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

# Split the clock gates into compact leaf clusters
# A gate then drives its flops directly, so every gated branch is one
# level deep and the tree builder balances the gates as plain sinks. Each
# gate's flops are cut in halves along the longer side of their box until a
# part holds at most CLOCK_LEAF_FANOUT flops within CLOCK_LEAF_SPAN um.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set unit [$block getDbUnitsPerMicron]
set fanout $::env(CLOCK_LEAF_FANOUT)
set span [expr {round($::env(CLOCK_LEAF_SPAN) * $unit)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # Keep the first cluster on the gate itself, and give each other one a copy
  set index 0
  foreach cluster [split_sinks $sinks $fanout $span] {
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_leaf$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates, $copies leaf copies added"

# Copy the enable registers of widely shared gates beside their gates
# One fifo_enable flop drove the enables of every FIFO gate along the band,
# and after the leaf split that net reached about 1,500 gates over the whole
# die through ten buffers (1.08 ns). Where a register, alone or through one
# inverter, drives more than CLOCK_ENABLE_FANOUT gate enables, each cluster
# of those enables gets its own copy of the register (and inverter), with
# every input of the copy on the original's nets, so that the copy follows
# it in every mode.
proc copy_inst {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  return $copy
}
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict lappend enable_nets [$net getName] [$inst findITerm ENA]
    }
  }
}
set register_copies 0
set copies_of {}
dict for {net_name enables} $enable_nets {
  if {[llength $enables] <= $::env(CLOCK_ENABLE_FANOUT)} {
    continue
  }
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set stage [$driver getInst]
  set register {}
  set inverter {}
  if {[is_register $stage]} {
    set register $stage
  } elseif {[string match INV* [[$stage getMaster] getName]]} {
    set inner [[$stage findITerm A] getNet]
    if {$inner ne "NULL" && [$inner getFirstOutput] ne "NULL" && [is_register [[$inner getFirstOutput] getInst]]} {
      set register [[$inner getFirstOutput] getInst]
      set inverter $stage
    }
  }
  if {$register eq {}} {
    puts "Clock tree: enable $net_name of [llength $enables] gates has no register to copy"
    continue
  }
  set register_net [expr {$inverter eq {} ? $net : [[$inverter findITerm A] getNet]}]
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] eq $register_net && [$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  set sinks {}
  foreach iterm $enables {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set index 0
  set register_copy_list {}
  foreach cluster [split_sinks $sinks $::env(CLOCK_ENABLE_FANOUT) [expr {4 * $span}]] {
    incr index
    set name "[$register getName]_copy$index"
    set copy [copy_inst $register $name]
    lappend register_copy_list $copy
    set copy_net [odb::dbNet_create $block "${name}_q"]
    [$copy findITerm $output_pin] connect $copy_net
    set last $copy
    if {$inverter ne {}} {
      set inverter_copy [copy_inst $inverter "[$inverter getName]_copy$index"]
      [$inverter_copy findITerm A] disconnect
      [$inverter_copy findITerm A] connect $copy_net
      set copy_net [odb::dbNet_create $block "${name}_enable"]
      [$inverter_copy findITerm Y] connect $copy_net
      set last $inverter_copy
    }
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    foreach placed [concat [list $copy] [expr {$inverter eq {} ? {} : [list $inverter_copy]}]] {
      $placed setLocation $x $y
      $placed setPlacementStatus PLACED
    }
    incr register_copies
  }
  puts "Clock tree: [$register getName] copied $index times for the enables of [llength $enables] gates"
  dict set copies_of [$register getName] $register_copy_list
}
puts "Clock tree: $register_copies enable register copies"

# Stitch each register's copies into its scan chain, just ahead of it
# Each copy took the original's scan input. The chain now runs from the
# original's predecessor through the copies in order of x to the original.
# Every hop leaves its driver through a buffer of its own beside the driver,
# so that the long scan wire hangs on no functional net: tried without them,
# the hops loaded the copies' enable nets and setup at a FIFO gate's enable
# stayed 115 ps short after the tree stage's repair. The chain list of the
# scan stage is written again with the copies in place, as 4_scan_chains.txt.
proc scan_input {inst} {
  foreach name {SI SDI} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "Clock tree: [$inst getName] ([[$inst getMaster] getName]) has no scan input"
}
proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "Clock tree: [$inst getName] drives no net"
}
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}
# A buffer beside a driver's location, fed by its net, that drives a net of
# its own to one scan input
proc scan_hop {net near si name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_HOP_CELL)] $name]
  [$buffer findITerm A] connect $net
  set hop_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $hop_net
  $si disconnect
  $si connect $hop_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
}
set stitched 0
dict for {name register_copy_list} $copies_of {
  set register [$block findInst $name]
  set original_net [[scan_input $register] getNet]
  if {$original_net eq "NULL"} {
    error "Clock tree: $name has no scan input net"
  }
  set order [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $register_copy_list]
  if {abs([inst_x [lindex $order end]] - [inst_x $register]) < abs([inst_x [lindex $order 0]] - [inst_x $register])} {
    set order [lreverse $order]
  }
  set driver [[$original_net getFirstOutput] getInst]
  set previous_net $original_net
  set hop 0
  foreach copy $order {
    set si [scan_input $copy]
    if {[$si getNet] ne $original_net} {
      error "Clock tree: [$copy getName] does not share its original's scan input"
    }
    scan_hop $previous_net $driver $si "${name}_scan_hop[incr hop]"
    set driver $copy
    set previous_net [scan_output_net $copy]
  }
  scan_hop $previous_net $driver [scan_input $register] "${name}_scan_hop[incr hop]"
  dict set copies_of $name $order
  incr stitched [llength $order]
}
set chains_in [open $::env(RESULTS_DIR)/scan_chains.txt]
set chain_lines [split [read $chains_in] "\n"]
close $chains_in
set chains_out [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $chains_out "# generated by flow/scripts/clock_prepare.tcl from scan_chains.txt, with the enable register copies ahead of their originals: chain, position, flop (scan_in feeds position 0, every stage inverts)"
set listed 0
set shift {}
foreach line $chain_lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
    error "Clock tree: unread line in scan_chains.txt: $line"
  }
  set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
  if {[dict exists $copies_of $flop]} {
    foreach copy [dict get $copies_of $flop] {
      puts $chains_out "$chain [expr {$position + $offset}] [$copy getName]"
      incr offset
      incr listed
    }
    dict set shift $chain $offset
  }
  puts $chains_out "$chain [expr {$position + $offset}] $flop"
}
close $chains_out
if {$listed != $stitched} {
  error "Clock tree: $stitched copies stitched, but $listed placed in the chain list"
}
puts "Clock tree: $stitched enable register copies stitched into their originals' scan chains"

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

# Build the tree by position, or leave it to the tree builder
if {$::env(CLOCK_TREE_BUILD)} {
  source $::env(FLOW_SCRIPTS)/clock_tree.tcl
}
