# Routed Vt ECO swaps

# Apply the flavor swaps that route_eco_vt.tcl chose to the detailed route's
# database as it was read. The extraction reorders each net's wire and drops
# the router's patches, so the extracted database is not the one written.
read_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_2_route_vt_swaps.txt]
set swaps 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Vt ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "Vt ECO: $swaps swaps applied to the detailed route's database"
