# Clock leaf sizes

# Give every leaf buffer of the tree by position the smallest cell that drives
# its load at the slow corner within the limits below (fF), with the
# parasitics that the caller has estimated. The two smallest cells stop
# about a fifth short of their reach, since extracted leaf nets came out
# that much heavier than the estimate, and a BUFx4f at 28 fF gave 74 ps of
# clock slew at TT.
set block [ord::get_db_block]
set leaf_sizes {{20 BUFx4f} {30 BUFx6f} {48 BUFx8} {72 BUFx12f} {96 BUFx16f} {1e9 BUFx24}}
set resized 0
foreach inst [$block getInsts] {
  if {![string match clk_leaf_* [$inst getName]]} {
    continue
  }
  set net [get_nets [[[$inst findITerm Y] getNet] getName]]
  set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
  foreach size $leaf_sizes {
    lassign $size limit cell
    if {$load <= $limit} {
      break
    }
  }
  regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] flavor
  set master [[ord::get_db] findMaster $cell$flavor]
  if {$master ne [$inst getMaster]} {
    $inst swapMaster $master
    incr resized
  }
}
puts "Clock tree: $resized leaf buffers sized to their loads"

# Size the clock gates to their loads
# A gate over CLOCK_GATE_LARGE_LOAD fF gets CLOCK_GATE_LARGE_CELL. ICGx5
# copies driving 32 flops gave up to 77 ps of clock slew at TT once
# extracted. The larger gate's clock pin takes 5.7 fF against 2.1 fF, which
# slows its cluster, so only the heaviest gates get it.
set small_gate [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set large_gate [[ord::get_db] findMaster $::env(CLOCK_GATE_LARGE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $small_gate && [$inst getMaster] ne $large_gate} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set load [expr {[[get_nets [$gated getName]] capacitance [sta::find_scene slow] max] * 1e15}]
  set master [expr {$load > $::env(CLOCK_GATE_LARGE_LOAD) ? $large_gate : $small_gate}]
  if {$master ne [$inst getMaster]} {
    $inst swapMaster $master
    incr resized
  }
}
puts "Clock tree: $resized clock gates sized to their loads"
