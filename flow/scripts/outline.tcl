# Block outline

# Derive a 4:1 die from the synthesized area at the starting utilization,
# inside an even margin for the pins and the power grid
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)

# Solve (aspect h - 2 m)(h - 2 m) = core area for the die height h
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the height up to whole rows of the 1.08 um grid
set height [expr {1.08 * ceil($height / 1.08)}]
set width [expr {$aspect * $height}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
puts [format "Outline: derived die %.2f x %.2f um" $width $height]

# Keep a fixed outline, and warn when the synthesis no longer gives it
if {[env_var_exists_and_non_empty DIE_AREA]} {
  lassign $::env(DIE_AREA) x0 y0 x1 y1
  if {abs(($x1 - $x0) - $width) > 0.01 || abs(($y1 - $y0) - $height) > 0.01} {
    puts [format "WARNING: the fixed die %.2f x %.2f um differs from the derived one" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
} else {
  set ::env(DIE_AREA) [list 0 0 $width $height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
}
