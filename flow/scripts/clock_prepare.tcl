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
# level deep and the tree builder balances the gates as plain sinks. A hop
# from one copy of a gate to another carries the skew between the copies.
# On run 9's final database (copies cut by position alone) 4,915 of 6,929
# scan inputs and 3,462 of 6,248 data inputs fed straight from a flop of
# another copy of the same gate had hold buffers, most of the latter in the
# lane FIFOs' shift stages, against 1,496 of 33,336 such inputs fed from
# the same copy. So a gate's flops are first strung into paths along their
# data inputs (a flop whose D comes, through buffers and inverters alone,
# from another flop of the same gate follows it), and each path is cut into
# pieces of at most CLOCK_LEAF_FANOUT flops within CLOCK_LEAF_SPAN um. The
# pieces are then cut in halves by count along the longer side of their box
# until a part holds at most CLOCK_LEAF_FANOUT flops within CLOCK_LEAF_SPAN
# um; a gate without such paths is split flop by flop, as before.
proc split_pieces {pieces limit span} {
  set count 0
  set xs {}
  set ys {}
  foreach piece $pieces {
    foreach sink [lindex $piece 0] {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
      incr count
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pieces] == 1 || ($count <= $limit && max($width, $height) <= $span)} {
    return [list [concat {*}[lmap piece $pieces {lindex $piece 0}]]]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pieces]
  set half 0
  set taken 0
  foreach piece $sorted {
    if {$half > 0 && $taken + [llength [lindex $piece 0]] > $count / 2} {
      break
    }
    incr taken [llength [lindex $piece 0]]
    incr half
  }
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] - 1}]
  }
  return [concat [split_pieces [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_pieces [lrange $sorted $half end] $limit $span]]
}

# The flop that drives a flop's D through buffers and inverters alone, or ""
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $source
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# String a gate's sinks into paths along their data inputs, and cut each
# path into pieces within the fanout and span. A piece is
# {sinks centre_x centre_y}.
proc gate_pieces {sinks limit span} {
  set sink_of {}
  foreach sink $sinks {
    dict set sink_of [[lindex $sink 0] getInst] $sink
  }
  set next {}
  set has_source {}
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    set source [data_source $inst]
    if {$source ne "" && $source ne $inst && [dict exists $sink_of $source]} {
      dict lappend next $source $inst
      dict set has_source $inst 1
    }
  }
  set paths {}
  set visited {}
  # Heads first, then whatever a loop leaves
  foreach pass {heads rest} {
    foreach sink $sinks {
      set inst [[lindex $sink 0] getInst]
      if {[dict exists $visited $inst] || ($pass eq "heads" && [dict exists $has_source $inst])} {
        continue
      }
      set path {}
      while {$inst ne ""} {
        dict set visited $inst 1
        lappend path [dict get $sink_of $inst]
        set follow ""
        if {[dict exists $next $inst]} {
          foreach candidate [dict get $next $inst] {
            if {![dict exists $visited $candidate]} {
              set follow $candidate
              break
            }
          }
        }
        set inst $follow
      }
      lappend paths $path
    }
  }
  set pieces {}
  foreach path $paths {
    set piece {}
    foreach sink $path {
      set trial [concat $piece [list $sink]]
      set xs [lmap item $trial {lindex $item 1}]
      set ys [lmap item $trial {lindex $item 2}]
      set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $piece] > 0 && ([llength $trial] > $limit || $extent > $span)} {
        lappend pieces $piece
        set piece [list $sink]
      } else {
        set piece $trial
      }
    }
    lappend pieces $piece
  }
  return [lmap piece $pieces {
    set sum_x 0
    set sum_y 0
    foreach sink $piece {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    list $piece [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]
  }]
}

# Cut a list of {iterm x y} sinks in halves by position alone
proc split_sinks {sinks limit span} {
  return [split_pieces [lmap sink $sinks {list [list $sink] [lindex $sink 1] [lindex $sink 2]}] $limit $span]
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
set path_pieces 0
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
  set pieces [gate_pieces $sinks $fanout $span]
  foreach piece $pieces {
    if {[llength [lindex $piece 0]] > 1} {
      incr path_pieces
    }
  }

  # Keep the first cluster on the gate itself, and give each other one a copy
  set index 0
  foreach cluster [split_pieces $pieces $fanout $span] {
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
puts "Clock tree: [llength $gates] clock gates, $copies leaf copies added, $path_pieces data paths of two or more flops kept whole or cut in pieces"

# Order each chain's flops copy by copy
# The scan stage stitched each chain east along the upper half of its band
# and back west along the lower half, window by window, and within a window
# the flops of one clock gate after another. Once the gates are split, a hop
# between two copies of a gate carries as much skew as a hop between gates.
# So each half of a chain is ordered again: the clock branches (gate copies,
# and the free clock) by the mean x of their flops in that half, along the
# half's direction, and each branch's flops by x. The chain's last flop
# stays last, so that no chain ends on a synchronizer's first stage. Only
# scan inputs whose predecessor changes are connected again, to the new
# predecessor's output net (the first flop to the scan input's net); buffers
# left without a load are removed.
#
# Tree-stage trial on run 9's placement, with both changes: scan hops
# between clock branches 16,503 as stitched (5,966 once ordered; run 9's
# chains had 10,748 hops with its split), hold buffers of the tree stage's
# repair 2,586 (run 9: 3,096), and register inputs under 20 ps of hold slack
# with 150 ps of setup slack, which the hold delay step at global route
# buffers, 7,723 at placement parasitics (run 9: 12,108).
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return free
  }
  return [[$driver getInst] getName]
}
proc order_half {flops direction} {
  set members {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend members [clock_branch $inst] [list $inst [expr {$direction * $x}] [$inst getName]]
  }
  set branches {}
  dict for {branch items} $members {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 1]
    }
    lappend branches [list $branch [expr {double($sum) / [llength $items]}]]
  }
  set order {}
  foreach branch [lsort -real -index 1 [lsort -index 0 $branches]] {
    foreach item [lsort -integer -index 1 [lsort -index 2 [dict get $members [lindex $branch 0]]]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}
proc order_chain {flops} {
  set body [lrange $flops 0 end-1]
  set count [llength $flops]
  set upper [expr {$count - $count / 2}]
  return [concat [order_half [lrange $body 0 [expr {$upper - 1}]] 1] \
    [order_half [lrange $body $upper end] -1] [list [lindex $flops end]]]
}
proc output_net_of {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "Clock tree: [$inst getName] drives no scan net"
}
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set more {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend more $input
      }
    }
    set nets [lsort -unique $more]
  }
  return $removed
}
set chains_in [open $::env(RESULTS_DIR)/scan_chains.txt]
set stitched_lines [split [read $chains_in] "\n"]
close $chains_in
set chain_flops {}
foreach line $stitched_lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
    error "Clock tree: unread line in scan_chains.txt: $line"
  }
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    error "Clock tree: chain $chain flop $flop is not in the design"
  }
  if {[llength [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}]] != $position} {
    error "Clock tree: chain $chain position $position out of order in scan_chains.txt"
  }
  dict lappend chain_flops $chain $inst
}
set reconnected 0
set freed_nets {}
set chain_lines [list "# generated by flow/scripts/clock_prepare.tcl from scan_chains.txt, each half chain ordered clock branch by clock branch: chain, position, flop (scan_in feeds position 0, every stage inverts)"]
set hops_before 0
set hops_after 0
dict for {chain flops} $chain_flops {
  set order [order_chain $flops]
  if {[lsort $order] ne [lsort $flops]} {
    error "Clock tree: chain $chain lost or gained flops in its new order"
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_branch [lindex $flops $i]] ne [clock_branch [lindex $flops [expr {$i - 1}]]]} {
      incr hops_before
    }
    if {[clock_branch [lindex $order $i]] ne [clock_branch [lindex $order [expr {$i - 1}]]]} {
      incr hops_after
    }
  }
  set old_previous {}
  for {set i 1} {$i < [llength $flops]} {incr i} {
    dict set old_previous [lindex $flops $i] [lindex $flops [expr {$i - 1}]]
  }
  set scan_in_net [[[lindex $flops 0] findITerm SI] getNet]
  if {$scan_in_net eq "NULL"} {
    error "Clock tree: chain $chain has no scan input net"
  }
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    if {$i == 0} {
      if {$inst eq [lindex $flops 0]} {
        continue
      }
      set source_net $scan_in_net
    } else {
      set previous [lindex $order [expr {$i - 1}]]
      if {[dict exists $old_previous $inst] && [dict get $old_previous $inst] eq $previous} {
        continue
      }
      set source_net [output_net_of $previous]
    }
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $source_net
    if {$old_net ne "NULL"} {
      lappend freed_nets $old_net
    }
    incr reconnected
  }
  set position 0
  foreach inst $order {
    lappend chain_lines "$chain $position [$inst getName]"
    incr position
  }
}
set removed [remove_unloaded_buffers [lsort -unique $freed_nets]]
puts "Clock tree: scan hops between clock branches $hops_before before and $hops_after after ordering by copy; $reconnected scan inputs connected again, $removed unloaded buffers removed"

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
set chains_out [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $chains_out "# generated by flow/scripts/clock_prepare.tcl from scan_chains.txt, each half chain ordered clock branch by clock branch, with the enable register copies ahead of their originals: chain, position, flop (scan_in feeds position 0, every stage inverts)"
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
