// Macro accesses and frame times of the workload run, for the power record. Runs beside the testbench as a
// second top and reads the design by hierarchical names; the bench itself is not changed.
//
// A linearity read counts as needed when its sample is not weak and the macro holds the bin or the next bin
// of the final phase. A noise read counts as needed when its sample is not weak. State and queue accesses come
// straight from issued operations and stored measurements, so each is counted as needed.

module power_monitor;

  localparam int MACROS = 14;

  string names [MACROS] = '{"u_lin_0", "u_lin_1", "u_lin_2", "u_lin_3", "u_noise_0", "u_noise_1", "u_noise_2",
                            "u_noise_3", "u_queue_0", "u_queue_1", "u_state_0", "u_state_1", "u_state_2",
                            "u_state_3"};

  // enables at the macro pins, port A then port B
  logic [MACROS-1:0] enable_a;
  logic [MACROS-1:0] enable_b;

  assign enable_a = {tpe_tb.dut.u_state_3.u_macro.A_MEN, tpe_tb.dut.u_state_2.u_macro.A_MEN,
                     tpe_tb.dut.u_state_1.u_macro.A_MEN, tpe_tb.dut.u_state_0.u_macro.A_MEN,
                     tpe_tb.dut.u_queue_1.u_macro.A_MEN, tpe_tb.dut.u_queue_0.u_macro.A_MEN,
                     tpe_tb.dut.u_noise_3.u_macro.A_MEN, tpe_tb.dut.u_noise_2.u_macro.A_MEN,
                     tpe_tb.dut.u_noise_1.u_macro.A_MEN, tpe_tb.dut.u_noise_0.u_macro.A_MEN,
                     tpe_tb.dut.u_lin_3.u_macro.A_MEN, tpe_tb.dut.u_lin_2.u_macro.A_MEN,
                     tpe_tb.dut.u_lin_1.u_macro.A_MEN, tpe_tb.dut.u_lin_0.u_macro.A_MEN};

  assign enable_b = {tpe_tb.dut.u_state_3.u_macro.B_MEN, tpe_tb.dut.u_state_2.u_macro.B_MEN,
                     tpe_tb.dut.u_state_1.u_macro.B_MEN, tpe_tb.dut.u_state_0.u_macro.B_MEN,
                     tpe_tb.dut.u_queue_1.u_macro.B_MEN, tpe_tb.dut.u_queue_0.u_macro.B_MEN,
                     8'd0};

  // bins of the final phase, at the lane's selection point
  logic [3:0] bin;
  logic [3:0] bin_next;
  logic       select;
  logic       weak_sample;

  assign bin      = tpe_tb.dut.u_atan_lane.bin;
  assign bin_next = bin + 4'd1;
  assign select   = tpe_tb.dut.u_atan_lane.select_valid;
  assign weak_sample     = tpe_tb.dut.u_atan_lane.amplitude_low;

  int  window_cycles = 0;
  int  enabled_a [MACROS];
  int  enabled_b [MACROS];
  int  needed [MACROS];
  bit  counting = 1'b0;
  bit  reported = 1'b0;
  int  frame = 0;

  initial begin
    for (int i = 0; i < MACROS; i++) begin
      enabled_a[i] = 0;
      enabled_b[i] = 0;
      needed[i] = 0;
    end
  end

  always @(posedge tpe_tb.clk) begin
    if (tpe_tb.frame_strobe) begin
      $display("MONITOR strobe %0d at %0.3f ns", frame, $realtime);
      frame++;
    end
    if (tpe_tb.dut.frame_start) $display("MONITOR frame_start at %0.3f ns", $realtime);
    if (tpe_tb.m_axis_tvalid && tpe_tb.m_axis_tready && tpe_tb.m_axis_tlast)
      $display("MONITOR output_last at %0.3f ns", $realtime);

    counting = tpe_tb.peak_start_ns >= 0.0 && $realtime >= tpe_tb.peak_start_ns && tpe_tb.peak_end_ns < 0.0;
    if (counting) begin
      window_cycles++;
      for (int i = 0; i < MACROS; i++) begin
        enabled_a[i] += int'(enable_a[i]);
        enabled_b[i] += int'(enable_b[i]);
      end
      if (select && !weak_sample) begin
        needed[bin[3:2]]++;
        if (bin_next[3:2] != bin[3:2]) needed[bin_next[3:2]]++;
        needed[4 + int'(tpe_tb.dut.u_atan_lane.sample_last[42:41])]++;
      end
    end
    if (!reported && tpe_tb.peak_end_ns >= 0.0) begin
      reported = 1'b1;
      $display("MONITOR window %0.3f to %0.3f ns, %0d cycles", tpe_tb.peak_start_ns, tpe_tb.peak_end_ns,
               window_cycles);
      for (int i = 0; i < MACROS; i++) begin
        $display("MONITOR macro %s port_a %0d port_b %0d needed %0d", names[i], enabled_a[i], enabled_b[i],
                 i < 8 ? needed[i] : enabled_a[i] + enabled_b[i]);
      end
    end
  end

endmodule
