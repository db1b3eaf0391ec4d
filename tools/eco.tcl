# Router driver: metal-only ECO on the routed database, then its timing on extracted wires
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

source flow/setup.tcl
# The same end checks as the route stage (see route.tcl for the allowed messages)
check_run -allow {STA-1556 STA-3451 DRT-9890} {placement power_grid routed route_violations antennas clocked timed}
read_modes
source flow/eco.tcl

write_db $out/eco.odb
write_def $out/rubellite_tpe.def
write_verilog $out/rubellite_tpe.v
source flow/route_timing.tcl
