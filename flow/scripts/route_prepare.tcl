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
