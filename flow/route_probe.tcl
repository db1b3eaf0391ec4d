# Global route of the placed design: congestion by region and timing on routed estimates

set out $::env(FLOW_OUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/reserves.tcl

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $out/setup_paths.txt
set metrics [open $out/metrics.txt w]
puts $metrics [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]]
puts $metrics [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]]
puts $metrics [format "hold_wns_ns %.3f" [worst_slack -min -corner fast]]
close $metrics
