// Configuration: packet decode at the head of the stream input, the registers, and mover-state writes.
// A header opens a packet and every payload beat steps through its entries. Map payload leaves as a write item
// down the lanes. Register and mover-state payload is dropped as an error during a walk, held while the frame after
// the walk is still in progress, and carried out otherwise.

module tpe_config (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // head beat of the stream input
  input  logic             head_valid,
  input  logic             head_config,
  input  logic             head_header,
  input  logic [63:0]      head_data,
  input  logic             walk_open,
  input  logic             frame_active,
  input  logic             item_free,
  output logic             config_pop,
  output logic             map_item,
  output logic             map_write_noise,
  output logic [1:0]       map_write_macro,
  output logic [8:0]       map_address,
  output logic [1:0]       config_errors,

  // registers
  output logic [7:0]       mover_count,
  output logic [3:0]       segment_count,
  output logic [7:0][8:0]  segment_first,
  output logic [7:0][15:0] segment_base,
  output logic [19:0]      q11,
  output logic [19:0]      q12,
  output logic [19:0]      q22,
  output logic [19:0]      p11_ceiling,
  output logic [19:0]      p22_ceiling,
  output logic [19:0]      p12_limit,
  output logic [19:0]      valid_ceiling,
  output logic [15:0]      amp_threshold,

  // mover-state payload beats to the Kalman lane
  output logic             cfg_state_valid,
  output logic [6:0]       cfg_state_mover,
  output logic             cfg_state_beat,
  output logic [63:0]      cfg_state_data
);

  localparam logic [1:0] TABLE_REGISTERS = 2'd0;
  localparam logic [1:0] TABLE_LINEARITY = 2'd1;
  localparam logic [1:0] TABLE_NOISE     = 2'd2;
  localparam logic [1:0] TABLE_STATE     = 2'd3;

  // Open packet
  logic [1:0]  table_q;
  logic [10:0] entry_q;
  logic [9:0]  remaining_q;
  logic [1:0]  beat_q;

  logic        header;
  logic        payload;
  logic        open;
  logic        in_range;
  logic        last_beat;
  logic        host_table;
  logic        execute;
  logic        advance;
  logic        register_write;
  logic        state_write;

  assign header  = head_valid && head_config && head_header;
  assign payload = head_valid && head_config && !head_header;
  assign open    = remaining_q != 10'd0;

  always_comb begin
    case (table_q)
      TABLE_LINEARITY, TABLE_NOISE: in_range = entry_q < 11'd512;
      TABLE_STATE:                  in_range = entry_q < 11'd128;
      default:                      in_range = entry_q < 11'd10 || (entry_q >= 11'd16 && entry_q < 11'd24);
    endcase
  end

  always_comb begin
    case (table_q)
      TABLE_LINEARITY, TABLE_NOISE: last_beat = beat_q == 2'd3;
      TABLE_STATE:                  last_beat = beat_q[0];
      default:                      last_beat = 1'b1;
    endcase
  end

  // Registers and mover state belong to the host's side of the frame: they wait for the frame to end, except
  // during the walk, where waiting would hold up the walk's own samples behind them.
  assign host_table = table_q == TABLE_REGISTERS || table_q == TABLE_STATE;
  assign execute    = payload && open && in_range && !(host_table && walk_open);
  assign map_item   = execute && !host_table && item_free;
  assign advance    = payload && open && (!execute || (host_table ? !frame_active : item_free));
  assign config_pop = header || (payload && !open) || advance;

  assign register_write = advance && execute && table_q == TABLE_REGISTERS;
  assign state_write    = advance && execute && table_q == TABLE_STATE;

  assign map_write_noise = table_q == TABLE_NOISE;
  assign map_write_macro = beat_q;
  assign map_address     = entry_q[8:0];

  // The packet registers load on a header or a step, behind one gate
  logic packet_clk;

  tpe_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (header || advance),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_q     <= TABLE_REGISTERS;
      entry_q     <= '0;
      remaining_q <= '0;
      beat_q      <= '0;
    end else if (header) begin
      table_q     <= head_data[1:0];
      entry_q     <= {2'd0, head_data[24:16]};
      remaining_q <= head_data[3:2] == 2'd0 ? head_data[41:32] : 10'd0;
      beat_q      <= '0;
    end else if (advance && last_beat) begin
      entry_q     <= entry_q + 11'd1;
      remaining_q <= remaining_q - 10'd1;
      beat_q      <= '0;
    end else begin
      beat_q      <= beat_q + 2'd1;
    end
  end

  // Errors: a header that cuts an open packet and names no table counts twice
  logic mover_count_bad;
  logic cut_packet;
  logic bad_table;
  logic bad_payload;

  assign mover_count_bad = entry_q == 11'd0 && head_data[7:0] > 8'd128;
  assign cut_packet      = header && open;
  assign bad_table       = header && head_data[3:2] != 2'd0;
  assign bad_payload     = (payload && !open) || (advance && !execute) || (register_write && mover_count_bad);
  assign config_errors   = {1'b0, cut_packet} + {1'b0, bad_table} + {1'b0, bad_payload};

  // Registers
  logic [3:0] segment_value;

  assign segment_value = head_data[3:0] == 4'd0 ? 4'd1 : head_data[3:0] > 4'd8 ? 4'd8 : head_data[3:0];

  // One gated bank per register word, loaded when a register write names it; the segment entries 16 to 23 take the
  // words that no other case names
  logic       mover_count_load;
  logic       segment_count_load;
  logic [9:2] word_load;
  logic [7:0] segment_load;
  logic [9:2] word_clk;
  logic       mover_count_clk;
  logic [7:0] segment_clk;

  assign mover_count_load   = register_write && entry_q[4:0] == 5'd0 && !mover_count_bad;
  assign segment_count_load = register_write && entry_q[4:0] == 5'd1;

  for (genvar word = 2; word <= 9; word++) begin : g_word_load
    assign word_load[word] = register_write && entry_q[4:0] == 5'(word);
  end

  for (genvar segment = 0; segment < 8; segment++) begin : g_segment_load
    assign segment_load[segment] = register_write && entry_q[4:0] > 5'd9 && entry_q[2:0] == 3'(segment);
  end

  tpe_clock_gate u_mover_count_gate (
    .clk       (clk),
    .enable    (mover_count_load),
    .scan_en   (scan_en),
    .gated_clk (mover_count_clk)
  );

  always_ff @(posedge mover_count_clk or negedge reset_n) begin
    if (!reset_n) begin
      mover_count <= '0;
    end else begin
      mover_count <= head_data[7:0];
    end
  end

  // Four bits: too few to pay for a gate of their own
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_count <= 4'd1;
    end else if (segment_count_load) begin
      segment_count <= segment_value;
    end
  end

  // The words that reset to ones (5 to 8) also open their gates during reset: a reset that holds from the start
  // gives no falling edge, so the registers take their reset value at a clock edge
  localparam logic [9:2] ONES_AT_RESET = 8'b0111_1000;

  for (genvar word = 2; word <= 9; word++) begin : g_word_gate
    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load[word] || (ONES_AT_RESET[word] && !reset_n)),
      .scan_en   (scan_en),
      .gated_clk (word_clk[word])
    );
  end

  always_ff @(posedge word_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      q11 <= '0;
    end else begin
      q11 <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[3] or negedge reset_n) begin
    if (!reset_n) begin
      q12 <= '0;
    end else begin
      q12 <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      q22 <= '0;
    end else begin
      q22 <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      p11_ceiling <= '1;
    end else begin
      p11_ceiling <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[6] or negedge reset_n) begin
    if (!reset_n) begin
      p22_ceiling <= '1;
    end else begin
      p22_ceiling <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[7] or negedge reset_n) begin
    if (!reset_n) begin
      p12_limit <= '1;
    end else begin
      p12_limit <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[8] or negedge reset_n) begin
    if (!reset_n) begin
      valid_ceiling <= '1;
    end else begin
      valid_ceiling <= head_data[19:0];
    end
  end

  always_ff @(posedge word_clk[9] or negedge reset_n) begin
    if (!reset_n) begin
      amp_threshold <= '0;
    end else begin
      amp_threshold <= head_data[15:0];
    end
  end

  for (genvar segment = 0; segment < 8; segment++) begin : g_segment
    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (segment_load[segment]),
      .scan_en   (scan_en),
      .gated_clk (segment_clk[segment])
    );

    // The router adds the sensor to position - first, so we keep that difference
    always_ff @(posedge segment_clk[segment] or negedge reset_n) begin
      if (!reset_n) begin
        segment_first[segment] <= '0;
        segment_base[segment]  <= '0;
      end else begin
        segment_first[segment] <= head_data[8:0];
        segment_base[segment]  <= head_data[31:16] - {7'd0, head_data[8:0]};
      end
    end
  end

  // Mover-state beats
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_state_valid <= 1'b0;
    end else begin
      cfg_state_valid <= state_write;
    end
  end

  logic state_clk;

  tpe_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_write),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    cfg_state_mover <= entry_q[6:0];
    cfg_state_beat  <= beat_q[0];
    cfg_state_data  <= head_data;
  end

endmodule
