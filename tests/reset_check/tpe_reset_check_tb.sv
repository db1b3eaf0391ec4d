// Four-state reset check: from an unknown start, no control output may be unknown once reset has taken effect

`timescale 1ns/1ps

module tpe_reset_check_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        frame_strobe = 1'b0;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;

  rubellite_tpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .frame_strobe  (frame_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #4.1665 clk = ~clk;

  int errors = 0;
  int checked = 0;

  // Control outputs are sampled just before each rising edge
  task automatic check_controls(input string when);
    checked++;
    if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
      errors++;
      $display("unknown control output %s: s_axis_tready=%b m_axis_tvalid=%b", when, s_axis_tready, m_axis_tvalid);
    end
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser})) begin
      errors++;
      $display("unknown beat control %s: tlast=%b tuser=%b", when, m_axis_tlast, m_axis_tuser);
    end
  endtask

  initial begin
    // Reset takes effect on the second edge with rst_n low
    repeat (2) @(posedge clk);
    repeat (20) begin
      @(negedge clk);
      check_controls("in reset");
    end

    // Release, then a quiet stream and a strobe with no movers loaded
    rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      check_controls("after release");
    end
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
    repeat (1200) begin
      @(negedge clk);
      check_controls("after a strobe");
    end

    // The strobe's frame has no samples, so it starts by the walk timeout and ends with its status beat
    if (errors == 0 && checked > 1000) begin
      $display("RESET CHECK PASS: %0d cycles, every control output known", checked);
    end else begin
      $display("RESET CHECK FAIL: %0d unknown of %0d cycles", errors, checked);
    end
    $finish;
  end

endmodule
