# Router driver: floorplan stage (netlist to floorplan with scan flops and power grid)
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

# The grid is checked by the flow at this stage; cells have no places yet.
check_run {}

source flow/setup.tcl
source flow/floorplan.tcl
source flow/scan.tcl
scan_swap
source flow/pdn.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
