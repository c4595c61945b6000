# Pin channel density
#
# Cap the cell density in front of each 64x256 macro's pin edge and in the
# mouth where its channel opens into the band, with partial placement
# blockages. The pin nets of a macro pair leave through that mouth. In run B
# the detailed route's markers gathered there (posterior bank 0: 10,712 of
# 10,846 after five iterations), over cells at 40 to 60% density.
#
# MACRO_CHANNEL_DENSITY: the cap in percent (no blockages when unset or empty)
# MACRO_CHANNEL_STRIP: how far in front of the pin edge the cap reaches (um)
# MACRO_CHANNEL_MOUTH: how far into the band the mouth reaches (um)
#
# Trial only, not part of the flow: capping the channels and mouths of every
# pair at 30% lengthened the wires by 13% and raised the global route's
# overflow from 254 to 436 (runs/detailed_route.rst). The detailed placer
# takes a partial blockage as a hard one (DPL-0034 on 3,098 cells), so the
# flow's place_checks.tcl takes the caps off after global placement.

proc cap_channel_density {} {
  if {![info exists ::env(MACRO_CHANNEL_DENSITY)] || $::env(MACRO_CHANNEL_DENSITY) eq ""} {
    return
  }
  set density $::env(MACRO_CHANNEL_DENSITY)
  set strip $::env(MACRO_CHANNEL_STRIP)
  set mouth $::env(MACRO_CHANNEL_MOUTH)
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $unit}]
    set right [expr {[$box xMax] / $unit}]
    set bottom [expr {[$box yMin] / $unit}]
    set top [expr {[$box yMax] / $unit}]

    # The pins lie on the west edge, or on the east edge when mirrored in y
    if {[$inst getOrient] in {R0 MX}} {
      set edge $left
      set front [expr {$left - $strip}]
    } else {
      set edge $right
      set front [expr {$right + $strip}]
    }

    # The mouth opens south of a north-row macro and north of a south-row one
    if {($bottom + $top) / 2.0 > $middle} {
      set mouth_bottom [expr {$bottom - $mouth}]
      set mouth_top $bottom
    } else {
      set mouth_bottom $top
      set mouth_top [expr {$top + $mouth}]
    }
    set x0 [expr {min($edge, $front)}]
    set x1 [expr {max($edge, $front)}]
    create_blockage -region [list $x0 $bottom $x1 $top] -max_density $density
    create_blockage -region [list [expr {$edge - $strip}] $mouth_bottom [expr {$edge + $strip}] $mouth_top] \
      -max_density $density
    incr count 2
  }
  puts "Pin channel density: $count blockages at $density%"
}
