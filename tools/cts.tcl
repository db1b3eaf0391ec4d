# Router driver: cts stage (spare cells, clock tree, repair in both modes)
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

source flow/setup.tcl
# The run fails on an illegal placement, a supply that is not joined, or a register or endpoint
# without timing. The SDC is read again once the tree stands, which drops the ideal-clock
# constraints of the first read (STA-3451), and each mode has two scenes, of which the tool's own
# checks take the first (STA-1556).
check_run -allow {STA-1556 STA-3451} {placement power_grid clocked timed}
source flow/cts.tcl

write_db $out/cts.odb
write_def $out/cts.def
