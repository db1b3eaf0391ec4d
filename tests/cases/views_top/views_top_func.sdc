# Functional mode at the top: core_clk at 120 MHz straight into the block

# The block's port budgets count from the mean clock arrival at its registers, so the
# neighbours' registers are a virtual clock that arrives then. The early and late arrival
# (block_clock_early, block_clock_late, in ns) come from the block's sign-off at the corner
# being timed and must be set before this file is read.
foreach name {block_clock_early block_clock_late} {
    if {![info exists ::$name]} {
        error "$name is not set"
    }
}

# core_clk
create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# Neighbours' registers
create_clock -name core_clk_io -period 8.333
set_clock_uncertainty -setup 0.25 [get_clocks core_clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk_io]
set_clock_latency -source -early $::block_clock_early [get_clocks core_clk_io]
set_clock_latency -source -late $::block_clock_late [get_clocks core_clk_io]

# Sign-off counts the budgets from the clock's arrival at the block's reference register (the one
# nearest the mean arrival) and reads that register's late arrival in a setup check and its early
# arrival in a hold check. At an input that is what core_clk_io gives, since a launch takes the late
# latency in a setup check. At an output the virtual clock captures, and a capture takes the early
# latency in a setup check, so the outputs' virtual clock has the two the other way round.
create_clock -name core_clk_out -period 8.333
set_clock_uncertainty -setup 0.25 [get_clocks core_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk_out]
set_clock_latency -source -early $::block_clock_late [get_clocks core_clk_out]
set_clock_latency -source -late $::block_clock_early [get_clocks core_clk_out]

# The block's on-chip variation as its sign-off applies it. The models' delay arcs (clock to
# output) come without it and their timing checks with it, so the top derates the block's delay
# arcs and not its checks.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]

# Test controls held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sample stream, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay -clock core_clk_io -max 3.3 $stream_inputs
set_input_delay -clock core_clk_io -min 0.0 $stream_inputs
set_output_delay -clock core_clk_out -max 3.3 [get_ports s_axis_tready]
set_output_delay -clock core_clk_out -min 0.0 [get_ports s_axis_tready]

# Frame strobe, north edge
set_input_delay -clock core_clk_io -max 4.6 [get_ports frame_strobe]
set_input_delay -clock core_clk_io -min 0.0 [get_ports frame_strobe]

# Estimate stream, east edge
set estimate_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock core_clk_out -max 4.2 $estimate_outputs
set_output_delay -clock core_clk_out -min 0.0 $estimate_outputs
set_input_delay -clock core_clk_io -max 4.2 [get_ports m_axis_tready]
set_input_delay -clock core_clk_io -min 0.0 [get_ports m_axis_tready]

# Test and scan ports
set other_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock core_clk_io -max 2.0 $other_inputs
set_input_delay -clock core_clk_io -min 0.0 $other_inputs
set_output_delay -clock core_clk_out -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk_out -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous to core_clk and enters through the block's reset synchronizer. The block
# bounds its path to the synchronizer inside at its own sign-off, and the timing model cannot carry
# that bound (its arc counts the clock insertion that the bound leaves out), so the top leaves rst_n
# untimed.
set_false_path -from [get_ports rst_n]
