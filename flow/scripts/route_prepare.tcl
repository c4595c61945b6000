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

# Let every incremental route end with overflow too
# The main route may end with overflow (GLOBAL_ROUTE_ARGS), but the flow's
# incremental route after power recovery, and the repair's own, stop on any
# overflow (GRT-0116) and lose the stage.
if {[info commands global_route_checked] eq ""} {
  rename global_route global_route_checked
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_checked {*}$args
  }
}
