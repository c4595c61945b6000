# Placement gate

# Stop on an unconstrained endpoint, a port without a delay or a clock problem
set report $::env(REPORTS_DIR)/canary_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set found [read $stream]
close $stream
if {[regexp {Warning: There (is|are) [0-9]+} $found]} {
  puts $found
  error "the constraints leave paths unchecked, see $report"
}
puts "Placement gate: check_setup is clean"

# Stop on a macro that is turned, loose, outside the core or on another macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro [$inst getName] is placed [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Placement gate: [llength $macros] macros upright, fixed and apart"

# Stop on a supply pin that is not on its supply net
# Connect the buffers that timing-driven placement added first. The rails
# reach the cells only once they sit on rows, so the grid itself is checked
# after detailed placement.
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 10} {
        puts "Placement gate: [$inst getName]/[[$term getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are not on their supply nets"
}
puts "Placement gate: every supply pin is on its supply net"

# Take any density caps (partial placement blockages) off before legalization
# They guide global placement only: the detailed placer takes a partial
# blockage as a hard one (DPL-0034 on 3,098 cells in the pin channel trial,
# runs/detailed_route.rst).
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released > 0} {
  puts "Placement gate: $released density caps taken off after global placement"
}
