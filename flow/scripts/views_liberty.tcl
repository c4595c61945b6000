# Block timing model of one corner

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_RESULTS)/6_final.odb

# Read this corner alone. With several corners in one session the fast model
# would get the slow clock-to-output.
source [file dirname [info script]]/views_kit.tcl
read_kit $corner

read_spef $::env(VIEWS_RESULTS)/6_final.spef

# Read the function mode without its driving cells and output loads. The
# model would count the clock port's driver and the loads into every arc, and
# the parent adds its own. The writer sets the loads aside, but reading the
# mode already times the block, and the reduced parasitics keep them.
set constraints $out/work/canary_ldpc.func.nodrive.sdc
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
set file [open $constraints w]
foreach line [split $text \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_load}} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Write the model
set lib $out/canary_ldpc_$corner.lib
write_timing_model -library_name canary_ldpc_$corner -cell_name canary_ldpc $lib

# Give the model the die area, mark it as an estimate, and turn the supply
# pins into pg_pin groups as in the kit's cells. The writer lists VDD and VSS
# as inputs, which a parent would see as unconstrained ports.
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.4f [expr {[$die dx] * [$die dy] / double($unit) / $unit}]]
set note "Estimate: the SRAM macros have typical-only Liberty, read at every corner"
set file [open $lib]
set text [read $file]
close $file
set edits [regsub {comment\s*: "";} $text "comment : \"$note\";" text]
incr edits [regsub {\n(\s*)area : [0-9.]+\s*\n} $text "\n\\1area : $area;\n" text]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $lib"
}
incr edits [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$edits != 5} {
  error "unexpected layout of $lib: $edits of 5 edits made"
}

# Time the outputs without derates
# The writer keeps only the latest clock-to-output and uses it for min paths
# too. Time the earliest one as well, under the writer's conditions. Clock
# reconvergence pessimism removal is off, so that the worst hold slack of an
# output is its earliest arrival.
unset_timing_derate
set sta_crpr_enabled 0

# Silence the common period warning, which each search repeats for clk and pclk
suppress_message STA 1010

proc clock_to_output {port transition side} {
  set ends [find_timing_paths -path_delay $side -${transition}_to $port -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    error "[get_full_name $port] is reached from input [get_full_name $start], which has no arc in the model"
  }
  set clock [get_property $end startpoint_clock]
  set edge [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time rise]]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list [get_full_name [get_property $clock sources]] [expr {$arrival - $edge}]]
}

set timed 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    dict set earliest $name $transition [clock_to_output $port $transition min]
    dict set latest $name $transition [clock_to_output $port $transition max]
  }
  if {[dict get $earliest $name rise] ne "" || [dict get $earliest $name fall] ne ""} {
    incr timed
  }
}

# Add the earliest clock-to-output arcs
# Each output gets a second clock arc with the written delays moved earlier,
# so that at the output's own load it is no later than the earliest arrival.
# OpenSTA takes the later arc for max paths and the earlier one for min paths.
# The second arc carries an SDF condition, because OpenSTA maps a timing group
# onto an earlier one with the same pins, type and conditions, and would give
# it the latest delays.
proc table_value {index values load} {
  set last [expr {[llength $values] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set table {(\n\s*%s\(\w+\) \{\n(?:\s*index_1\("([^"]*)"\);\n)?\s*values\(")([^"]*)}
set lines {}
set group {}
set pin ""
set capacitance ""
set arcs 0
set shifts {}
foreach line [split $text \n] {
  if {$group eq ""} {
    lappend lines $line
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
      set capacitance ""
    }
    regexp {^\s*capacitance : ([0-9.]+);$} $line -> capacitance
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
    }
    continue
  }
  lappend group $line
  if {$line ne "$indent\}"} {
    continue
  }
  lappend lines {*}[lrange $group 1 end]
  set body [join $group \n]
  set group {}
  if {![regexp {\n\s*timing_type : (\w+);} $body -> type] || $type ni {rising_edge falling_edge}} {
    continue
  }
  if {$type ne "rising_edge" || ![regexp {\n\s*related_pin : "([^"]+)";} $body -> related]
      || $capacitance eq "" || ![dict exists $earliest $pin]} {
    error "unexpected clock arc of $pin in $lib"
  }
  set copy [regsub {(\n(\s*)timing_type : rising_edge;)} $body "\\1\n\\2sdf_cond : \"1'b1\";"]
  foreach transition {rise fall} kind {cell_rise cell_fall} {
    set early [dict get $earliest $pin $transition]
    set late [dict get $latest $pin $transition]
    if {[lindex $early 0] ne $related || [lindex $late 0] ne $related} {
      error "$pin $transition is not timed from $related alone"
    }
    if {![regexp [format $table $kind] $body -> - index values]} {
      error "unexpected $kind table of $pin in $lib"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split $values ,]

    # Check the session against the written latest delay
    set written [table_value $index $values $capacitance]
    if {abs($written - [lindex $late 1]) > 0.5} {
      error "$pin $transition: latest clock-to-output is $written ps in the model but [lindex $late 1] ps here"
    }

    # Move the delays earlier, rounding down
    set shift [expr {max(0.0, $written - [lindex $early 1])}]
    lappend shifts $shift
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {floor(($value - $shift) * 1e5) / 1e5}]]
    }
    regsub [format $table $kind] $copy "\\1[join $moved ,]" copy
  }
  lappend lines {*}[split $copy \n]
  incr arcs
}
if {$group ne "" || $arcs != $timed} {
  error "unexpected layout of $lib: $timed outputs have clocked paths, $arcs have clock arcs"
}
set text [join $lines \n]

set file [open $lib w]
puts -nonewline $file $text
close $file
puts "Model $corner written, area $area um2, supplies at $voltage V and 0 V"
puts [format "Earliest clock-to-output of %d outputs written, %.1f to %.1f ps before the latest" \
  $arcs [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
