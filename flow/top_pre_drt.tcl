# Before the top's detailed route

# Route globally again, with overflow allowed, where the global route stage
# ended on congestion and kept no routes, so that detailed route has guides
if {![grt::have_routes]} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 0 -allow_congestion
}
