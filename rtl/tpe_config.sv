// Configuration: packet decode at the head of the stream input, the registers, and mover-state writes.
// A header opens a packet and every payload beat steps through its entries. Map payload leaves as a write item
// down the lanes. Register and mover-state payload is dropped as an error during a walk, held while the frame after
// the walk is still in progress, and carried out otherwise.

module tpe_config (
  input  logic             clk,
  input  logic             reset_n,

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

  always_ff @(posedge clk or negedge reset_n) begin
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
    end else if (advance) begin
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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mover_count   <= '0;
      segment_count <= 4'd1;
      q11           <= '0;
      q12           <= '0;
      q22           <= '0;
      p11_ceiling   <= '1;
      p22_ceiling   <= '1;
      p12_limit     <= '1;
      valid_ceiling <= '1;
      amp_threshold <= '0;
      segment_first <= '0;
      segment_base  <= '0;
    end else if (register_write) begin
      case (entry_q[4:0])
        5'd0: begin
          if (!mover_count_bad) begin
            mover_count <= head_data[7:0];
          end
        end
        5'd1: segment_count <= segment_value;
        5'd2: q11 <= head_data[19:0];
        5'd3: q12 <= head_data[19:0];
        5'd4: q22 <= head_data[19:0];
        5'd5: p11_ceiling <= head_data[19:0];
        5'd6: p22_ceiling <= head_data[19:0];
        5'd7: p12_limit <= head_data[19:0];
        5'd8: valid_ceiling <= head_data[19:0];
        5'd9: amp_threshold <= head_data[15:0];
        default: begin
          // The router adds the sensor to position - first, so we keep that difference
          segment_first[entry_q[2:0]] <= head_data[8:0];
          segment_base[entry_q[2:0]]  <= head_data[31:16] - {7'd0, head_data[8:0]};
        end
      endcase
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

  always_ff @(posedge clk) begin
    if (state_write) begin
      cfg_state_mover <= entry_q[6:0];
      cfg_state_beat  <= beat_q[0];
      cfg_state_data  <= head_data;
    end
  end

endmodule
