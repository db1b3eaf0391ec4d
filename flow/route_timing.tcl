# Timing of the routed design on extracted parasitics, in both modes at both corners

set out $::env(FLOW_OUT)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rubellite_tpe.spef
set metrics [open $out/metrics.txt a]
foreach scene {slow fast shift_slow shift_fast} {
    puts $metrics [format "routed setup_wns_ns %s %.3f" $scene [worst_slack -max -scene $scene]]
    puts $metrics [format "routed setup_tns_ns %s %.3f" $scene [total_negative_slack -max -scene $scene]]
    puts $metrics [format "routed hold_wns_ns %s %.3f" $scene [worst_slack -min -scene $scene]]
    report_checks -path_delay max -scene $scene -group_path_count 5 -digits 3 > $out/setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 3 > $out/hold_$scene.txt
}
close $metrics
