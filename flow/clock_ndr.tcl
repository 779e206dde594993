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

# Give the planned trunk's long nets a rule of twice the spacing of every
# layer (CLOCK_TRUNK_RULE_NETS), so that no neighbour couples onto them.
# They are a few dozen nets, against the thousand that the tree builder's
# rule had covered. The rule keeps the default width: at twice the width,
# detailed route of the first top on the closed slice stalled at 58
# violations, 54 of them the kit's rectangle-only rule at the trunk's
# wide M4 and M5 wires.
if {[info exists ::env(CLOCK_TRUNK_RULE_NETS)]} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2
    set rule [$block findNonDefaultRule clock_trunk]
  }
  set ruled 0
  foreach net [$block getNets] {
    foreach pattern $::env(CLOCK_TRUNK_RULE_NETS) {
      if {[string match $pattern [$net getName]]} {
        $net setNonDefaultRule $rule
        incr ruled
        break
      }
    }
  }
  if {$ruled == 0} {
    utl::error FLW 1031 "No net matches the trunk rule's patterns $::env(CLOCK_TRUNK_RULE_NETS)."
  }
  puts "Clock trunk nets with rule clock_trunk: $ruled"
}
