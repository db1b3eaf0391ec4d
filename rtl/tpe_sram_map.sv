// Linearity or noise map macro with its input and read-capture registers

module tpe_sram_map (
  input  logic        clk,
  // Clears the enables synchronously and the capture flag asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [63:0] data_q;
  logic        capture_q;
  logic        capture_clk;
  logic [63:0] macro_data;

  // Macro inputs: no reset on these registers, and the enables clear synchronously to keep reset out of the
  // macro's hold window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q  <= write;
      read_q   <= read;
    end
  end

  // The address loads on a read or a write and the data on a write, each bank behind its own gate
  logic address_clk;
  logic data_clk;

  tpe_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (read | write),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  tpe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read capture at the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= read_q;
    end
  end

  tpe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  one_request_at_a_time: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(read && write));

endmodule
