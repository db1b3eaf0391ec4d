# Router driver: global route of the placed design, to judge the floorplan
set_thread_count $::env(THREADS)

# A probe: overflow is measured and recorded, not a reason to stop.
check_run {}

source flow/setup.tcl
source flow/route_probe.tcl
