# Scan chain stitching

# Stitch sixteen chains by location: fifteen over the core flops, one over the
# APB flops. Each core chain takes one horizontal band of the block, runs east
# along its upper half and back west along its lower half, so both of its ends
# lie near the scan pins on the west edge. The scan flop has only QN, so the
# data inverts at every stage.
#
# Along each half band the chain visits windows of SCAN_GROUP_WINDOW um, and
# within a window it takes the flops of one clock gate after another. Hops
# between flops behind different clock gates are the shift paths that need
# hold delay once the tree is built (the first full pass took 27,395 hold
# cells with the flops ordered by position alone). On the retimed placement a
# 20 um window cut such hops from 19,600 to 4,021, for about 40 mm more scan
# wire (runs/first_full_pass.rst).
set block [ord::get_db_block]
set core_chains 15
set window [expr {round($::env(SCAN_GROUP_WINDOW) * [$block getDbUnitsPerMicron])}]

# Follow a net back to the port that drives it, through buffers, inverters and clock gates.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# List the ports and flops that reach a net through a few levels of logic.
proc fanin_sources {net depth} {
  set sources {}
  if {$net eq "NULL"} {
    return $sources
  }
  foreach bterm [$net getBTerms] {
    lappend sources [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match SDF* [[$driver getMaster] getName]]} {
      lappend sources [list flop [$driver getName]]
    } elseif {$depth > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend sources {*}[fanin_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $sources
}

# Find the clock gate behind a clock net, through buffers and inverters, or
# "free" for a net that the clock pin drives through buffers alone.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return free
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

# Sort the scan flops by clock domain
set flops {clk {} pclk {}}
set domain_of {}
set ::gate_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [driving_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
  dict set domain_of [$inst getName] $domain
  dict set ::gate_of $inst [clock_gate_of [[$inst findITerm CLK] getNet]]
}
puts "Scan stitch: [llength [lsort -unique [dict values $::gate_of]]] clock branches (clock gates and the free clock)"

# Mark the first stage of each synchronizer, which a chain must not end on:
# its D comes from an asynchronous reset or from a flop of the other clock.
set first_stages {}
foreach domain {clk pclk} {
  foreach inst [dict get $flops $domain] {
    foreach source [fanin_sources [[$inst findITerm D] getNet] 3] {
      lassign $source kind name
      if {$kind eq "port" && $name in {rst_n presetn}} {
        dict set first_stages [$inst getName] 1
      } elseif {$kind eq "flop" && [dict get $domain_of $name] ne $domain} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}
puts "Scan stitch: [llength [dict get $flops clk]] core flops, [llength [dict get $flops pclk]] APB flops, [dict size $first_stages] synchronizer first stages"

# Order flops along x, east for direction 1 and west for -1, window by window.
# Within a window the flops of each clock gate follow one another, and the
# gates come in alternating order, so that a window often starts on the gate
# that the window before ended on.
proc window_order {placed direction window} {
  set windows {}
  foreach item $placed {
    dict lappend windows [expr {[lindex $item 1] / $window}] $item
  }
  set keys [lsort -integer [dict keys $windows]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set reverse 0
  foreach key $keys {
    set by_gate {}
    foreach item [dict get $windows $key] {
      dict lappend by_gate [dict get $::gate_of [lindex $item 0]] $item
    }
    set gates [lsort [dict keys $by_gate]]
    if {$reverse} {
      set gates [lreverse $gates]
    }
    set reverse [expr {!$reverse}]
    foreach gate $gates {
      set items [lsort -integer -index 1 [lsort -index 3 [dict get $by_gate $gate]]]
      if {$direction < 0} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Order flops east along the upper half of a band and back west along the lower half.
proc band_order {insts window} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y [$inst getName]]
  }
  set placed [lsort -integer -index 2 [lsort -index 3 $placed]]
  set half [expr {[llength $placed] / 2}]
  set lower [lrange $placed 0 [expr {$half - 1}]]
  set upper [lrange $placed $half end]
  return [concat [window_order $upper 1 $window] [window_order $lower -1 $window]]
}

# Connect a chain from its scan input port to its scan output port.
proc stitch {index order first_stages} {
  set block [ord::get_db_block]

  # End on a flop that is not a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {[dict exists $first_stages [[lindex $order $last] getName]]} {
    incr last -1
  }
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  lappend order $tail

  # Feed the head from the scan input
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output_pin [$inst findITerm QN]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output_pin connect $net
    }
  }

  # Drive the scan output from the tail, dropping the constant it had
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  return $order
}

# Split the core flops into horizontal bands, one chain each
set core [lsort -integer -index 1 [lmap inst [dict get $flops clk] {
  list $inst [lindex [$inst getLocation] 1] [$inst getName]
}]]
set count [llength $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set next [expr {($chain + 1) * $count / $core_chains}]
  set band [lmap item [lrange $core $first [expr {$next - 1}]] {lindex $item 0}]
  lappend chains [stitch $chain [band_order $band $window] $first_stages]
}

# Give the APB flops the last chain
lappend chains [stitch $core_chains [band_order [dict get $flops pclk] $window] $first_stages]

# Write the chain order for the shift simulation
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# generated by flow/scripts/scan_stitch.tcl: chain, position, flop (scan_in feeds position 0, every stage inverts)"
set index 0
foreach order $chains {
  set position 0
  foreach inst $order {
    puts $report "$index $position [$inst getName]"
    incr position
  }
  set hops 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[dict get $::gate_of [lindex $order $i]] ne [dict get $::gate_of [lindex $order [expr {$i - 1}]]]} {
      incr hops
    }
  }
  puts "Scan stitch: chain $index has [llength $order] flops, $hops hops between clock branches, ends on [[lindex $order end] getName]"
  incr index
}
close $report
