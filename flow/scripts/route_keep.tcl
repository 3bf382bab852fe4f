# Unfinished route
# When the router leaves unrouted nets, the stage stops without a database,
# and nothing after it can be judged. While the level's routing stands in
# the pending list (ROUTING_PENDING), the unfinished route is kept and the
# flow goes on to the GDS, so that every later check runs on it.
if {![design_is_routed]} {
  if {[info exists ::env(ROUTING_PENDING)] && $::env(ROUTING_PENDING) eq "1"} {
    utl::warn FLW 50 "route: unrouted nets are kept, because the routing of this level is pending"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit 0
  }
}
