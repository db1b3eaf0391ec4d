// Noise unit: variance lookup at the mover's offset, interpolation, and the measurement to the queue.
// The read is issued with the linearity read and only to the macro that holds the bin. Each channel picks the bin
// from its two macros, the spine interpolates R over three stages that run beside the linearity correction, and the
// measurement leaves together with the lane's unwrapped position and close flag.

module tpe_noise_unit #(
  parameter int COV_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // map port requests from the lane
  input  logic                 map_read,
  input  logic                 noise_write,
  input  logic [1:0]           noise_write_macro,
  input  logic [1:0]           noise_macro,
  output logic [3:0]           noise_read,
  output logic [3:0]           noise_write_enable,
  input  logic [3:0][63:0]     noise_read_data,

  // bin selection, aligned with the capture registers
  input  logic                 select_valid,
  input  logic [2:0]           select_bin,
  input  logic [7:0]           select_fraction,

  // lane output
  input  logic                 lane_measure,
  input  logic                 lane_close,
  input  logic                 lane_walk_end,
  input  logic [6:0]           lane_mover,
  input  logic [31:0]          lane_z,

  // measurements and closes to the queue
  output logic                 meas_valid,
  output logic [6:0]           meas_mover,
  output logic [31:0]          meas_z,
  output logic [COV_WIDTH-1:0] meas_r,
  output logic                 meas_close,
  output logic                 walk_end
);

  localparam int C = COV_WIDTH;
  localparam logic signed [C+1:0] R_MIN = 1;
  localparam logic signed [C+1:0] R_MAX = (C+2)'((1 << C) - 1);

  // Macro requests
  for (genvar macro = 0; macro < 4; macro++) begin : g_request
    assign noise_read[macro]         = map_read & (noise_macro == 2'(macro));
    assign noise_write_enable[macro] = noise_write & (noise_write_macro == 2'(macro));
  end

  // Channel selection next to the macros: N0/N1 carry bins 0 to 3, N2/N3 bins 4 to 7
  logic [1:0][31:0] channel_bin;
  logic [31:0]      bin_word;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [63:0] word;

    assign word = select_bin[1] ? noise_read_data[2 * channel + 1] : noise_read_data[2 * channel];
    assign channel_bin[channel] = select_bin[0] ? word[63:32] : word[31:0];
  end

  assign bin_word = select_bin[2] ? channel_bin[1] : channel_bin[0];

  // Interpolation
  logic                  valid9_q;
  logic [15:0]           variance9_q;
  logic signed [15:0]    slope9_q;
  logic [7:0]            fraction9_q;

  logic                  valid10_q;
  logic [15:0]           variance10_q;
  logic signed [23:0]    product10_q;

  logic                  valid11_q;
  logic [C-1:0]          variance11_q;

  logic [C+1:0]          variance_wide;
  logic signed [C+1:0]   sum;
  logic [C-1:0]          variance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid9_q  <= 1'b0;
      valid10_q <= 1'b0;
      valid11_q <= 1'b0;
    end else begin
      valid9_q  <= select_valid;
      valid10_q <= valid9_q;
      valid11_q <= valid10_q;
    end
  end

  // Each stage's bank loads behind a gate on the valid bit that precedes it
  logic stage9_clk;
  logic stage10_clk;
  logic stage11_clk;
  logic output_clk;

  tpe_clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    variance9_q <= bin_word[15:0];
    slope9_q    <= bin_word[31:16];
    fraction9_q <= select_fraction;
  end

  tpe_clock_gate u_stage10_gate (
    .clk       (clk),
    .enable    (valid9_q),
    .scan_en   (scan_en),
    .gated_clk (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    variance10_q <= variance9_q;
    product10_q  <= slope9_q * $signed({1'b0, fraction9_q});
  end

  assign variance_wide = (C+2)'(variance10_q) << (C - 16);
  assign sum = $signed(variance_wide) + (C+2)'(product10_q >>> (24 - C));

  always_comb begin
    if (sum < R_MIN) begin
      variance = C'(1);
    end else if (sum > R_MAX) begin
      variance = {C{1'b1}};
    end else begin
      variance = sum[C-1:0];
    end
  end

  tpe_clock_gate u_stage11_gate (
    .clk       (clk),
    .enable    (valid10_q),
    .scan_en   (scan_en),
    .gated_clk (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    variance11_q <= variance;
  end

  // Measurement output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meas_valid <= 1'b0;
      meas_close <= 1'b0;
      walk_end   <= 1'b0;
    end else begin
      meas_valid <= lane_measure;
      meas_close <= lane_close;
      walk_end   <= lane_walk_end;
    end
  end

  tpe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (lane_measure),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    meas_mover <= lane_mover;
    meas_z     <= lane_z;
    meas_r     <= variance11_q;
  end

  lane_in_step: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) lane_measure |-> valid11_q);

endmodule
