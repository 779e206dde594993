# Before the top's global route

# Let every global route of the stage end with overflow. The stage's own
# incremental route after power recovery takes no arguments from the flow,
# and would stop the first pass on the overflow that the floorplan still
# leaves (runs/top_routing.rst).
rename global_route flow_global_route
proc global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}
