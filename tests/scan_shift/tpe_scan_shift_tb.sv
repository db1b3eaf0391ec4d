// Scan shift check: random bits shifted through all eight chains must come out unchanged, each after its length

`timescale 1ns/1ps

module tpe_scan_shift_tb;

  localparam int CYCLES = 4000;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;

  rubellite_tpe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .frame_strobe  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Tester clock, 40 ns
  always #20 clk = ~clk;

  logic [7:0] sent     [CYCLES];
  logic [7:0] received [CYCLES];
  int         expected_length;
  int         failures = 0;

  initial begin
    logic [31:0] state = 32'h1234_5678;
    if (!$value$plusargs("length=%d", expected_length)) begin
      expected_length = 0;
    end

    // Drive at the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      received[cycle] = scan_out;
    end

    // The first known output is the zero that the first flip-flop took at the edge before driving began, so the
    // chain's delay from scan_in to scan_out is one cycle more, and its length one more again
    for (int chain = 0; chain < 8; chain++) begin
      int delay;
      int length;
      int errors;
      delay = -1;
      errors = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (!$isunknown(received[cycle][chain])) begin
          delay = cycle + 1;
          break;
        end
      end
      length = delay + 1;
      if (delay < 1 || delay > CYCLES - 500) begin
        $display("chain %0d: no shifted bit reached scan_out[%0d]", chain, chain);
        failures++;
        continue;
      end
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (received[cycle][chain] !== sent[cycle - delay][chain]) begin
          errors++;
        end
      end
      if (expected_length != 0 && length != expected_length) begin
        $display("chain %0d: length %0d, expected %0d", chain, length, expected_length);
        failures++;
      end
      if (errors != 0) begin
        $display("chain %0d: %0d of %0d shifted bits wrong", chain, errors, CYCLES - delay);
        failures++;
      end else begin
        $display("chain %0d: %0d flip-flops, %0d bits shifted through unchanged", chain, length, CYCLES - delay);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
