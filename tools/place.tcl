# Router driver: place stage (global placement, scan chains, repair, legalization)
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

source flow/setup.tcl
source flow/scan.tcl
# The run fails on an illegal placement, a supply that is not joined, or a register or
# endpoint without timing. Its own clock checks take the slow corner (STA-1556), as wanted.
check_run -allow STA-1556 {placement power_grid clocked timed}
source flow/place.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/rubellite_tpe.v
