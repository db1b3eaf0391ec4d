# Scan shift mode: scan_clk from the tester at 25 MHz

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode bypasses the reset synchronizer so that the tester controls reset directly.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan data inputs and opens every clock gate during shift.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# Every port against the tester clock
set tester_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast frame_strobe
    m_axis_tready scan_en test_mode scan_in[*]}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 8.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 8.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# Reset
# In test mode rst_n drives the register clears directly. The tester changes it only while the shift
# clock is stopped, so its paths start at the pin (input delay 0) and are bounded instead of timed
# to scan_clk.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# With the clock stopped around a reset change there is no hold relation to check.
set_false_path -hold -from [get_ports rst_n]
