# Scan shift at the top: scan_clk from the tester at 25 MHz straight into the block

# The block's port budgets count from the mean clock arrival at its registers, so the
# tester's side is a virtual clock that arrives then. The early and late arrival
# (block_clock_early, block_clock_late, in ns) come from the block's sign-off at the corner
# being timed and must be set before this file is read.
foreach name {block_clock_early block_clock_late} {
    if {![info exists ::$name]} {
        error "$name is not set"
    }
}

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]

# Tester side
create_clock -name scan_clk_io -period 40.0
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_io]
set_clock_latency -source -early $::block_clock_early [get_clocks scan_clk_io]
set_clock_latency -source -late $::block_clock_late [get_clocks scan_clk_io]

# Sign-off counts the budgets from the clock's arrival at the block's reference register (the one
# nearest the mean arrival) and reads that register's late arrival in a setup check and its early
# arrival in a hold check. At an input that is what scan_clk_io gives, since a launch takes the late
# latency in a setup check. At an output the virtual clock captures, and a capture takes the early
# latency in a setup check, so the outputs' virtual clock has the two the other way round.
create_clock -name scan_clk_out -period 40.0
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_out]
set_clock_latency -source -early $::block_clock_late [get_clocks scan_clk_out]
set_clock_latency -source -late $::block_clock_early [get_clocks scan_clk_out]

# The block's on-chip variation as its sign-off applies it. The models' delay arcs (clock to
# output) come without it and their timing checks with it, so the top derates the block's delay
# arcs and not its checks.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]

# Test controls held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port against the tester clock
set tester_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast frame_strobe
    m_axis_tready scan_en test_mode scan_in[*]}]
set_input_delay -clock scan_clk_io -max 8.0 $tester_inputs
set_input_delay -clock scan_clk_io -min 0.0 $tester_inputs
set_output_delay -clock scan_clk_out -max 8.0 [all_outputs]
set_output_delay -clock scan_clk_out -min 0.0 [all_outputs]

# Reset
# rst_n reaches the register clears directly in test mode, and the tester changes it only while
# the clock is stopped. The block bounds its paths inside at its own sign-off, and the timing
# model cannot carry that bound, so the top leaves rst_n untimed.
set_false_path -from [get_ports rst_n]
