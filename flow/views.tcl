# Hand-off views of the ECO layout. Each corner's timing model is written in a session of its own;
# the slow session also writes the abstract, the netlist and the constraints of both modes.

set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)

# Timing model on the parasitics of this corner alone. The functional SDC comes without its input
# drivers, which the model would otherwise add to every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name rubellite_tpe_$corner $out/rubellite_tpe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out/rubellite_tpe.lef
    write_verilog $out/rubellite_tpe.v

    # Constraints as the block was signed off, one file a mode, with the tree built
    read_sdc -mode func $::env(VIEW_FUNC_SDC)
    write_sdc -mode func $out/rubellite_tpe_func.sdc
    set_mode shift
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    write_sdc -mode shift $out/rubellite_tpe_shift.sdc
}
