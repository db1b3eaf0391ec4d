# Router driver: route stage (global route, antenna repair, decap, detailed route, fill cells)
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

source flow/setup.tcl
# The run fails on an illegal placement, a supply that is not joined, open or broken wiring,
# router violations or antenna violations. The SDC is read again with the
# tree built (STA-3451), and each mode has two scenes, of which the tool's own checks take the
# first (STA-1556). The router holds no density, current density or preferred-enclosure rule of
# the technology LEF (DRT-9890): density comes with the fill in the GDS and is checked by the
# kit's deck, and current density is read from the sign-off's drop analysis.
check_run -allow {STA-1556 STA-3451 DRT-9890} {placement power_grid routed route_violations antennas clocked timed}
read_modes
source flow/route.tcl

# The tree is evened out on the extracted wires, which reroutes its nets. Three quarters of the
# clock wire runs on Metal4 and Metal5, so the tree's long upper nets come out about 0.19 ns
# faster than the placement estimate had them, while the short branches behind the clock gates
# do not: gated registers were up to 270 ps late at the slow corner. A round is kept only if the
# total of failing slack stays as it was.
repair_clock_tree -max_skew 0.12 -judge_by total_slack -rounds 4 -more_rounds \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
source flow/route_repair.tcl
source flow/route_finish.tcl

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/rubellite_tpe.v

# Timing on extracted wires, which drops the router's patches, so it comes after the database
source flow/route_timing.tcl
