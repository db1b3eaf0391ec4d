// Two-stage reset synchronizer, bypassed in test mode

module tpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // Both stages sample rst_n with no asynchronous clear, so assertion and release both land just after an edge
  // and a macro input register never sees reset inside its hold window.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // A mux cell rather than gates, so the asynchronous clears never see a glitch from the select
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
