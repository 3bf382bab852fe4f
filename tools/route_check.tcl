# Design-rule count of a level's finished route

# The router's own report stands as it was at the end of the detailed route.
# The ECOs that follow route again and can clear or add violations, so the
# finished database, fill included, is checked once more here.
set_thread_count $::env(OMP_NUM_THREADS)
read_db $::env(RESULTS)/5_route.odb
detailed_route -check_only -output_drc $::env(ROUTE_DRC_REPORT)
