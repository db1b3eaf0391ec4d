# Router driver: trim stage (the routed clock tree evened out on sign-off's parasitics, its pads
# routed incrementally)
set_thread_count $::env(THREADS)
set out $::env(FLOW_OUT)

source flow/setup.tcl
# The same end checks as the route stage (see route.tcl for the allowed messages). A pad joins a
# net whose parasitics come from the extracted SPEF, and the timer then estimates that net's wire
# (STA-3192) until the round's routing is extracted again, which the trim does before it reads any
# figure.
check_run -allow {STA-1556 STA-3451 DRT-9890 STA-3192} {placement power_grid routed route_violations antennas clocked timed}
read_modes

# A round of the trim is a trial, which end_trial -undo takes back with its wires and parasitics
proc trim_round_open {} {
    begin_trial
}
proc trim_round_close {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
source flow/trim.tcl

write_db $out/trim.odb
write_def $out/trim.def
write_verilog $out/rubellite_tpe.v

# Timing on the router's own extraction, as at the end of the route stage
source flow/route_timing.tcl
