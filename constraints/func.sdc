# Functional mode: core_clk at 120 MHz

# core_clk
create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are held low in functional operation, so the scan muxes select functional data
# and the clock gates follow their own enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is a separate mode with its own constraints.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Sample stream, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 3.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Frame strobe, north edge
set_input_delay {*}$outside -max 4.6 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0.0 [get_ports frame_strobe]

# Estimate stream, east edge
set estimate_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 4.2 $estimate_outputs
set_output_delay {*}$outside -min 0.0 $estimate_outputs
set_input_delay {*}$outside -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Test and scan ports
set other_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 2.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous to core_clk and enters through the two-stage reset synchronizer. Its paths
# start at the pin (input delay 0) and are bounded instead of timed to the clock.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any arrival time of rst_n, so a hold check from it has no meaning.
set_false_path -hold -from [get_ports rst_n]
