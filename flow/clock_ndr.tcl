# Clock net rules

# Take the tree's non-default rules off the clock nets. Global route on the
# congested top dropped them a few nets at a time, and each drop started
# its congestion iterations again.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock nets without a non-default rule now: $cleared"
