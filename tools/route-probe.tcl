# Router driver: global route of the placed design, to judge the floorplan
set_thread_count $::env(THREADS)

source flow/setup.tcl
source flow/route_probe.tcl
