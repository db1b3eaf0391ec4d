// Mover-state macro (256x32, two-port) with its input and read-capture registers

module tpe_sram_state (
  input  logic        clk,
  // reset_n clears the macro enables synchronously and the capture flag asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_q;
  logic        write_q;
  logic [7:0]  read_address_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        capture_q;
  logic        capture_clk;
  logic [31:0] macro_data;

  // Macro inputs: no reset on these registers, and the enables clear synchronously to keep reset out of the
  // macro's hold window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= read;
      write_q <= write;
    end
  end

  // The macro ignores address and data while its enables are low, so the read address loads only on a read and the
  // write address and data only on a write, each bank behind its own gate
  logic read_clk;
  logic write_clk;

  tpe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  tpe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q),
    .A_WEN       (1'b0),
    .A_REN       (read_q),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_q),
    .B_WEN       (write_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read capture at the pins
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

  // the two ports have no conflict handling
  no_read_write_collision: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(read_q && write_q && read_address_q == write_address_q));

endmodule
