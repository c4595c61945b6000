# Global route preparation

# Take the tree's non-default rules off the clock nets
# With overflow left after its iterations, the router drops the rule of one
# clock net and starts all its iterations again (GRT-0273). On this block it
# did so after every round of 30, and the stage ran for over 80 minutes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: non-default rules taken off $cleared nets"

# Lower the layer adjustment for global route only
# At the platform's 0.25 the clock-tree database of run B kept 192 of
# overflow at the macros' pin edges after 15 iterations; a trial at 0.10 ended
# with none after 12. The placer keeps the platform's figure, which the
# floorplan stage stores.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
