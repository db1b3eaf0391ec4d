// Router: walks the sensor items in order against the movers in order and sends slots down the lanes.
// A sensor's track position comes from the segment table on the way into a two-item skid buffer. The window keeps
// the predicted positions of up to eight movers as a shift register, so the head mover and the one after it are
// always at hand: in one cycle we can close the head and still match the sensor to the next mover. An item that
// needs a second close, or a mover whose prediction has not come back yet, waits in the skid buffer.

module tpe_router (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  // items from the stream input
  input  logic            item_valid,
  input  logic [1:0]      item_kind,
  input  logic [8:0]      item_index,
  input  logic [63:0]     item_data,
  input  logic            item_fault,
  input  logic            item_write_noise,
  input  logic [1:0]      item_write_macro,
  output logic            item_ready,
  output logic            sensor_held,

  // registers
  input  logic [7:0]      mover_count,
  input  logic [3:0]      segment_count,
  input  logic [7:0][8:0] segment_first,
  input  logic [7:0][15:0] segment_base,

  // frame control
  input  logic            frame_start,

  // predicted positions from the Kalman lane, window credit back to the scheduler
  input  logic            pred_valid,
  input  logic [31:0]     pred_position,
  input  logic            pred_excluded,
  output logic            window_pop,

  // slot to the lanes
  output logic            slot_measure,
  output logic            slot_write,
  output logic            slot_write_noise,
  output logic [1:0]      slot_write_macro,
  output logic            slot_close,
  output logic            slot_walk_end,
  output logic [8:0]      slot_address,
  output logic [15:0]     slot_sin,
  output logic [15:0]     slot_cos,
  output logic [6:0]      slot_mover,
  output logic [10:0]     slot_offset,
  output logic [31:0]     slot_prediction,
  output logic [63:0]     slot_write_data
);

  localparam logic [1:0] KIND_SENSOR = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam int WINDOW = 8;

  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  index;
    logic [63:0] data;
    logic        fault;
    logic        write_noise;
    logic [1:0]  write_macro;
  } item_t;

  // Segment lookup: the last segment in use whose first sensor is at most the sensor, else segment 0
  logic [2:0]  segment;
  logic [15:0] position;
  item_t       incoming;

  always_comb begin
    segment = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (4'(k) < segment_count && segment_first[k] <= item_index) begin
        segment = 3'(k);
      end
    end
  end

  assign position = segment_base[segment] + {7'd0, item_index};

  always_comb begin
    incoming.kind        = item_kind;
    incoming.index       = item_index;
    incoming.data        = item_data;
    incoming.fault       = item_fault;
    incoming.write_noise = item_write_noise;
    incoming.write_macro = item_write_macro;
    if (item_kind == KIND_SENSOR) begin
      incoming.data[47:32] = position;
    end
  end

  // Skid buffer
  item_t main_q;
  item_t spare_q;
  logic  main_valid_q;
  logic  spare_valid_q;
  logic  take;

  assign item_ready  = !spare_valid_q;
  assign sensor_held = (main_valid_q && main_q.kind == KIND_SENSOR) || (spare_valid_q && spare_q.kind == KIND_SENSOR);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (main_valid_q && !take) begin
      spare_valid_q <= spare_valid_q | item_valid;
    end else begin
      main_valid_q  <= spare_valid_q | item_valid;
      spare_valid_q <= 1'b0;
    end
  end

  // The spare loads when the main item stays and the spare is free, the main item whenever it does not stay
  logic spare_load;
  logic main_load;
  logic spare_clk;
  logic main_clk;

  assign spare_load = main_valid_q && !take && !spare_valid_q;
  assign main_load  = !(main_valid_q && !take);

  tpe_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= incoming;
  end

  tpe_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q : incoming;
  end

  // Window of predicted positions, head mover at entry 0
  logic [WINDOW-1:0][31:0] window_position_q;
  logic [WINDOW-1:0]       window_excluded_q;
  logic [3:0]              window_count_q;
  logic [7:0]              head_q;
  logic [3:0]              push_index;

  assign push_index = window_count_q - {3'd0, window_pop};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_count_q <= '0;
      head_q         <= '0;
    end else if (frame_start) begin
      window_count_q <= '0;
      head_q         <= '0;
    end else begin
      window_count_q <= window_count_q + {3'd0, pred_valid} - {3'd0, window_pop};
      head_q         <= head_q + {7'd0, window_pop};
    end
  end

  // An entry loads on a push to it or, below the last entry, on a pop; one gate per entry, and the if inside picks the
  // push over the pop
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_window
    logic push;
    logic entry_clk;

    assign push = pred_valid && push_index == 4'(entry);

    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push || (window_pop && entry < WINDOW - 1)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push) begin
        window_position_q[entry] <= pred_position;
        window_excluded_q[entry] <= pred_excluded;
      end else begin
        window_position_q[entry] <= window_position_q[(entry + 1) % WINDOW];
        window_excluded_q[entry] <= window_excluded_q[(entry + 1) % WINDOW];
      end
    end
  end

  // Offsets of the sensor from the first two movers, in whole pitches
  logic [15:0] sensor_position;
  logic [15:0] pitch0;
  logic [15:0] pitch1;
  logic        zero0;
  logic        zero1;
  logic        behind0;
  logic        behind1;
  logic        near0;
  logic        near1;

  assign sensor_position = main_q.data[47:32];
  assign pitch0 = window_position_q[0][31:16] - sensor_position;
  assign pitch1 = window_position_q[1][31:16] - sensor_position;
  assign zero0  = window_position_q[0][15:0] == 16'd0;
  assign zero1  = window_position_q[1][15:0] == 16'd0;

  // o <= -2^17 behind the sensor, -2^17 < o < 2^17 near it
  assign behind0 = ($signed(pitch0) < -16'sd2) || (pitch0 == 16'hFFFE && zero0);
  assign behind1 = ($signed(pitch1) < -16'sd2) || (pitch1 == 16'hFFFE && zero1);
  assign near0   = ($signed(pitch0) >= -16'sd2) && ($signed(pitch0) <= 16'sd1) && !(pitch0 == 16'hFFFE && zero0);
  assign near1   = ($signed(pitch1) >= -16'sd2) && ($signed(pitch1) <= 16'sd1) && !(pitch1 == 16'hFFFE && zero1);

  // Decision
  logic       remain0;
  logic       remain1;
  logic       have0;
  logic       have1;
  logic       sensor;
  logic       close_head;
  logic       use_next;
  logic       near;
  logic [8:0] head_next;

  assign head_next = {1'b0, head_q} + 9'd1;
  assign remain0   = {1'b0, head_q} < {1'b0, mover_count};
  assign remain1   = head_next < {1'b0, mover_count};
  assign have0     = window_count_q != 4'd0;
  assign have1     = window_count_q > 4'd1;
  assign sensor    = main_q.kind == KIND_SENSOR;

  // A walk-end item closes every mover left, one a cycle; a sensor closes the head when it is excluded or behind
  assign close_head = main_valid_q && main_q.kind != KIND_WRITE && remain0 && have0
                    && (!sensor || window_excluded_q[0] || behind0);
  assign use_next   = close_head && remain1;

  always_comb begin
    if (!main_valid_q) begin
      take = 1'b0;
    end else if (main_q.kind == KIND_WRITE || !remain0) begin
      take = 1'b1;
    end else if (!close_head) begin
      take = sensor && have0;
    end else begin
      take = !remain1 || (sensor && have1 && !window_excluded_q[1] && !behind1);
    end
  end

  assign near = close_head ? use_next && near1 : near0;

  assign window_pop       = close_head;
  assign slot_close       = close_head;
  assign slot_measure     = take && sensor && !main_q.fault && remain0 && near;
  assign slot_write       = take && main_q.kind == KIND_WRITE;
  assign slot_walk_end    = take && !sensor && main_q.kind != KIND_WRITE;
  assign slot_write_noise = main_q.write_noise;
  assign slot_write_macro = main_q.write_macro;
  assign slot_address     = main_q.index;
  assign slot_sin         = main_q.data[15:0];
  assign slot_cos         = main_q.data[31:16];
  assign slot_write_data  = main_q.data;
  assign slot_mover       = use_next ? head_next[6:0] : head_q[6:0];
  assign slot_prediction  = use_next ? window_position_q[1] : window_position_q[0];
  assign slot_offset      = {(use_next ? pitch1[1:0] : pitch0[1:0]) + 2'd2, slot_prediction[15:7]};

  window_never_overflows: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    pred_valid |-> (window_count_q < 4'(WINDOW)) || window_pop);

  window_empty_at_start: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    frame_start |-> !pred_valid && !(main_valid_q && main_q.kind != KIND_WRITE));

endmodule
