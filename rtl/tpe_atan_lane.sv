// Arctangent lane: a CORDIC in vectoring mode at two iterations a stage, then linearity correction and unwrap.
// Stage 0 folds the sample into the right half plane and stages 1 to 8 run the sixteen iterations. The map read
// leaves from stage 5, so the sensor's four linearity words sit in the capture registers while stage 8 holds the
// phase. Each channel picks its two candidate bins next to its macros, and the spine interpolates between them and
// unwraps the corrected phase around the predicted position. Only the macros that can hold the final bin or the
// next one are read. Map writes ride the same stages and use the macro port at stage 5, so stream order decides
// whether a sample sees the old or the new word.

module tpe_atan_lane (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // slot from the router
  input  logic             slot_measure,
  input  logic             slot_write,
  input  logic             slot_write_noise,
  input  logic [1:0]       slot_write_macro,
  input  logic             slot_close,
  input  logic             slot_walk_end,
  input  logic [8:0]       slot_address,
  input  logic [15:0]      slot_sin,
  input  logic [15:0]      slot_cos,
  input  logic [6:0]       slot_mover,
  input  logic [10:0]      slot_offset,
  input  logic [31:0]      slot_prediction,
  input  logic [63:0]      slot_write_data,

  // register
  input  logic [15:0]      amp_threshold,

  // map port requests, linearity read data
  output logic             map_read,
  output logic [3:0]       lin_read,
  output logic [3:0]       lin_write,
  output logic             noise_write,
  output logic [1:0]       noise_write_macro,
  output logic [1:0]       noise_macro,
  output logic [8:0]       map_address,
  output logic [63:0]      map_write_data,
  input  logic [3:0][63:0] lin_read_data,

  // noise bin selection, aligned with the linearity capture
  output logic             select_valid,
  output logic [2:0]       select_bin,
  output logic [7:0]       select_fraction,

  // lane output
  output logic             weak_sample,
  output logic             lane_measure,
  output logic             lane_close,
  output logic             lane_walk_end,
  output logic [6:0]       lane_mover,
  output logic [31:0]      lane_z
);

  localparam int STAGES = 9;
  localparam int MAP_STAGE = 5;
  localparam int LAST = 11;

  // round(2^20 * atan(2^-i) / (2 * pi))
  localparam logic [19:0] ANGLE [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  // Payload: prediction, offset u[17:7] and mover for a sample, the word for a map write
  localparam int PREDICTION = 0;
  localparam int OFFSET = 32;
  localparam int MOVER = 43;

  function automatic logic [59:0] rotate(input logic [59:0] vector, input int step);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [19:0]        z;
    x = vector[59:40];
    y = vector[39:20];
    z = vector[19:0];
    if (!y[19]) begin
      rotate = {x + (y >>> step), y - (x >>> step), z + ANGLE[step]};
    end else begin
      rotate = {x - (y >>> step), y + (x >>> step), z - ANGLE[step]};
    end
  endfunction

  // Stage controls
  logic [STAGES-1:0]  measure_q;
  logic [MAP_STAGE:0] write_q;
  logic [LAST:0]      close_q;
  logic [LAST:0]      walk_end_q;

  // Stage data, one gated bank per stage
  logic [59:0]        vector_q [STAGES];
  logic [63:0]        payload_q [MAP_STAGE+1];
  logic [49:0]        sample_q [MAP_STAGE+1:STAGES-1];
  logic [8:0]         address_q [MAP_STAGE+1];
  logic [2:0]         write_kind_q [MAP_STAGE+1];
  logic [STAGES-1:0]  stage_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      measure_q  <= '0;
      write_q    <= '0;
      close_q    <= '0;
      walk_end_q <= '0;
    end else begin
      measure_q  <= {measure_q[STAGES-2:0], slot_measure};
      write_q    <= {write_q[MAP_STAGE-1:0], slot_write};
      close_q    <= {close_q[LAST-1:0], slot_close};
      walk_end_q <= {walk_end_q[LAST-1:0], slot_walk_end};
    end
  end

  // Stage 0 folds into the right half plane
  logic signed [19:0] cos_wide;
  logic signed [19:0] sin_wide;
  logic [59:0]        folded;

  assign cos_wide = {{2{slot_cos[15]}}, slot_cos, 2'b00};
  assign sin_wide = {{2{slot_sin[15]}}, slot_sin, 2'b00};
  assign folded = slot_cos[15] ? {-cos_wide, -sin_wide, 20'h80000} : {cos_wide, sin_wide, 20'h00000};

  assign stage_enable[0] = slot_measure | slot_write;

  // Stages 1 to 8 run two iterations each
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic        stage_clk;
    logic [59:0] vector;

    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (stage == 0) begin : g_fold
      always_ff @(posedge stage_clk) begin
        vector <= folded;
      end
    end else begin : g_rotate
      always_ff @(posedge stage_clk) begin
        vector <= rotate(rotate(vector_q[stage-1], 2 * stage - 2), 2 * stage - 1);
      end
    end

    assign vector_q[stage] = vector;

    if (stage <= MAP_STAGE) begin : g_item
      logic [63:0] payload;
      logic [8:0]  address;
      logic [2:0]  write_kind;

      if (stage == 0) begin : g_load
        always_ff @(posedge stage_clk) begin
          payload    <= slot_write ? slot_write_data : {14'd0, slot_mover, slot_offset, slot_prediction};
          address    <= slot_address;
          write_kind <= {slot_write_noise, slot_write_macro};
        end
      end else begin : g_shift
        assign stage_enable[stage] = measure_q[stage-1] | write_q[stage-1];

        always_ff @(posedge stage_clk) begin
          payload    <= payload_q[stage-1];
          address    <= address_q[stage-1];
          write_kind <= write_kind_q[stage-1];
        end
      end

      assign payload_q[stage]    = payload;
      assign address_q[stage]    = address;
      assign write_kind_q[stage] = write_kind;
    end else begin : g_sample
      logic [49:0] sample;

      assign stage_enable[stage] = measure_q[stage-1];

      if (stage == MAP_STAGE + 1) begin : g_load
        always_ff @(posedge stage_clk) begin
          sample <= payload_q[stage-1][49:0];
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          sample <= sample_q[stage-1];
        end
      end

      assign sample_q[stage] = sample;
    end
  end

  // Map port at stage 5
  assign map_read          = measure_q[MAP_STAGE];
  assign noise_write       = write_q[MAP_STAGE] & write_kind_q[MAP_STAGE][2];
  assign noise_write_macro = write_kind_q[MAP_STAGE][1:0];
  assign noise_macro       = payload_q[MAP_STAGE][OFFSET+10:OFFSET+9];
  assign map_address       = address_q[MAP_STAGE];
  assign map_write_data    = payload_q[MAP_STAGE];

  for (genvar macro = 0; macro < 4; macro++) begin : g_lin_write
    assign lin_write[macro] = write_q[MAP_STAGE] & !write_kind_q[MAP_STAGE][2]
                            & (write_kind_q[MAP_STAGE][1:0] == 2'(macro));
  end

  // The six iterations after stage 5 turn the phase by at most 320, the sum of their angles. A sample
  // within 320 of a bin edge reads the macros of both bins that it may end in.
  localparam logic [15:0] LATE_TURN = 16'd320;

  logic [19:0] early_phase;
  logic [3:0]  bin_first;
  logic [3:0]  bin_last;
  logic [3:0]  bin_after;

  assign early_phase = vector_q[MAP_STAGE][19:0];
  assign bin_first   = early_phase[19:16] - 4'(early_phase[15:0] < LATE_TURN);
  assign bin_last    = early_phase[19:16] + 4'(early_phase[15:0] > 16'hffff - LATE_TURN);
  assign bin_after   = bin_last + 4'd1;

  for (genvar macro = 0; macro < 4; macro++) begin : g_lin_read
    assign lin_read[macro] = map_read & (bin_first[3:2] == 2'(macro) || bin_last[3:2] == 2'(macro)
                                         || bin_after[3:2] == 2'(macro));
  end

  // Phase, amplitude and the bins around the phase
  logic [49:0]        sample_last;
  logic [15:0]        phase;
  logic [15:0]        amplitude;
  logic [3:0]         bin;
  logic [2:0]         bin_next;
  logic [1:0][15:0]   candidate_low;
  logic [1:0][15:0]   candidate_high;
  logic [15:0]        corr_low;
  logic [15:0]        corr_high;
  logic               amplitude_low;

  assign sample_last  = sample_q[STAGES-1];
  assign phase        = vector_q[STAGES-1][19:4];
  assign amplitude    = vector_q[STAGES-1][59:44];
  assign bin          = phase[15:12];
  assign bin_next     = bin[2:0] + 3'd1;
  assign amplitude_low = amplitude < amp_threshold;

  // Channel selection next to the macros: L0/L1 carry bins 0 to 7, L2/L3 bins 8 to 15
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [7:0][15:0] channel_bins;

    assign channel_bins = {lin_read_data[2 * channel + 1], lin_read_data[2 * channel]};
    assign candidate_low[channel]  = channel_bins[bin[2:0]];
    assign candidate_high[channel] = channel_bins[bin_next];
  end

  assign corr_low  = bin[3] ? candidate_low[1] : candidate_low[0];
  assign corr_high = (bin[3] ^ (bin[2:0] == 3'd7)) ? candidate_high[1] : candidate_high[0];

  assign select_valid    = measure_q[STAGES-1];
  assign select_bin      = sample_last[OFFSET+10:OFFSET+8];
  assign select_fraction = sample_last[OFFSET+7:OFFSET];

  // Stages 9 to 11: interpolation and unwrap
  logic               measure9_q;
  logic [15:0]        low9_q;
  logic [15:0]        high9_q;
  logic [15:0]        phase9_q;
  logic [6:0]         mover9_q;
  logic [31:0]        prediction9_q;

  logic               measure10_q;
  logic signed [16:0] slope10_q;
  logic [15:0]        low10_q;
  logic [15:0]        phase10_q;
  logic [6:0]         mover10_q;
  logic [31:0]        prediction10_q;

  logic               measure11_q;
  logic [15:0]        step11_q;
  logic [15:0]        base11_q;
  logic [6:0]         mover11_q;
  logic [31:0]        prediction11_q;

  logic signed [28:0] product;
  logic [15:0]        unwrap;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      measure9_q  <= 1'b0;
      measure10_q <= 1'b0;
      measure11_q <= 1'b0;
      weak_sample <= 1'b0;
    end else begin
      measure9_q  <= measure_q[STAGES-1] & !amplitude_low;
      measure10_q <= measure9_q;
      measure11_q <= measure10_q;
      weak_sample <= measure_q[STAGES-1] & amplitude_low;
    end
  end

  // Stages 9 to 11 load only with a sample in the stage before
  logic stage9_clk;
  logic stage10_clk;
  logic stage11_clk;

  tpe_clock_gate u_gate9 (
    .clk       (clk),
    .enable    (measure_q[STAGES-1]),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  tpe_clock_gate u_gate10 (
    .clk       (clk),
    .enable    (measure9_q),
    .scan_en   (scan_en),
    .gated_clk (stage10_clk)
  );

  tpe_clock_gate u_gate11 (
    .clk       (clk),
    .enable    (measure10_q),
    .scan_en   (scan_en),
    .gated_clk (stage11_clk)
  );

  always_ff @(posedge stage9_clk) begin
    low9_q        <= corr_low;
    high9_q       <= corr_high;
    phase9_q      <= phase;
    mover9_q      <= sample_last[MOVER+6:MOVER];
    prediction9_q <= sample_last[PREDICTION+31:PREDICTION];
  end

  always_ff @(posedge stage10_clk) begin
    slope10_q      <= $signed({high9_q[15], high9_q}) - $signed({low9_q[15], low9_q});
    low10_q        <= low9_q;
    phase10_q      <= phase9_q;
    mover10_q      <= mover9_q;
    prediction10_q <= prediction9_q;
  end

  assign product = slope10_q * $signed({1'b0, phase10_q[11:0]});

  always_ff @(posedge stage11_clk) begin
    step11_q       <= 16'(product >>> 12);
    base11_q       <= phase10_q + low10_q - prediction10_q[15:0];
    mover11_q      <= mover10_q;
    prediction11_q <= prediction10_q;
  end

  assign unwrap = base11_q + step11_q;

  assign lane_measure  = measure11_q;
  assign lane_close    = close_q[LAST];
  assign lane_walk_end = walk_end_q[LAST];
  assign lane_mover    = mover11_q;
  assign lane_z        = prediction11_q + {{16{unwrap[15]}}, unwrap};

  // the macros of both candidate bins were read three cycles before the selection
  logic [3:0] bin_high;

  assign bin_high = bin + 4'd1;

  lin_bins_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    select_valid |-> (($past(lin_read, 3) >> bin[3:2]) & 4'd1) != 4'd0
                     && (($past(lin_read, 3) >> bin_high[3:2]) & 4'd1) != 4'd0);

endmodule
