// Stream input: a two-beat skid buffer behind s_axis_tready, and the item port into the router.
// Frame control and configuration look at the head beat and say what becomes of it. A walked sample beat leaves
// as two sensor items, low sensor first, and a map payload beat as one write item, one item a cycle.

module tpe_stream_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // sample and configuration stream
  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // head beat
  output logic        head_valid,
  output logic        head_config,
  output logic        head_header,
  output logic        head_last,
  output logic [1:0]  head_fault,
  output logic        head_high,
  output logic [63:0] head_data,
  output logic        stream_sample,

  // what becomes of the head beat
  input  logic        walk_item,
  input  logic        drop_beat,
  input  logic        config_pop,
  input  logic        map_item,
  input  logic        end_item,
  input  logic [7:0]  walk_index,
  input  logic        map_write_noise,
  input  logic [1:0]  map_write_macro,
  input  logic [8:0]  map_address,

  // item to the router
  output logic        item_valid,
  output logic [1:0]  item_kind,
  output logic [8:0]  item_index,
  output logic [63:0] item_data,
  output logic        item_fault,
  output logic        item_write_noise,
  output logic [1:0]  item_write_macro
);

  localparam logic [1:0] KIND_SENSOR   = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_WALK_END = 2'd2;

  // Skid buffer, head at entry 0
  logic [67:0] entry0_q;
  logic [67:0] entry1_q;
  logic        valid0_q;
  logic        valid1_q;
  logic        valid0_next;
  logic        valid1_next;
  logic        push;
  logic        pop;
  logic        ready_q;
  logic [67:0] incoming;

  assign incoming = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign push = s_axis_tvalid && ready_q;
  assign pop  = (walk_item && head_high) || drop_beat || config_pop;

  always_comb begin
    valid0_next = valid0_q;
    valid1_next = valid1_q;
    if (pop) begin
      valid0_next = valid1_q || push;
      valid1_next = valid1_q && push;
    end else if (push) begin
      valid0_next = 1'b1;
      valid1_next = valid0_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= valid0_next;
      valid1_q <= valid1_next;
    end
  end

  // Each entry loads only when a beat moves into it
  logic entry0_load;
  logic entry1_load;
  logic entry0_clk;
  logic entry1_clk;

  assign entry0_load = pop || (push && !valid0_q);
  assign entry1_load = !pop && push && valid0_q;

  tpe_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry0_load),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  tpe_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry1_load),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= valid1_q ? entry1_q : incoming;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= incoming;
  end

  // Ready register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !valid1_next;
    end
  end

  assign s_axis_tready = ready_q;

  // Head beat
  logic high_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      high_q <= 1'b0;
    end else if (pop) begin
      high_q <= 1'b0;
    end else if (walk_item) begin
      high_q <= 1'b1;
    end
  end

  assign head_valid  = valid0_q;
  assign head_data   = entry0_q[63:0];
  assign head_config = entry0_q[64];
  assign head_header = entry0_q[65];
  assign head_fault  = entry0_q[66:65];
  assign head_last   = entry0_q[67];
  assign head_high   = high_q;

  // A sample beat is in the stream while one is on offer at s_axis or held in either entry; a walked beat leaves
  // its entry when its high sensor is taken
  assign stream_sample = (s_axis_tvalid && !s_axis_tuser[0]) || (valid0_q && !entry0_q[64]) ||
                         (valid1_q && !entry1_q[64]);

  // Item
  assign item_valid       = walk_item || map_item || end_item;
  assign item_write_noise = map_write_noise;
  assign item_write_macro = map_write_macro;

  always_comb begin
    if (map_item) begin
      item_kind  = KIND_WRITE;
      item_index = map_address;
      item_data  = head_data;
      item_fault = 1'b0;
    end else begin
      item_kind  = walk_item ? KIND_SENSOR : KIND_WALK_END;
      item_index = {walk_index, high_q};
      item_data  = {32'd0, high_q ? head_data[63:32] : head_data[31:0]};
      item_fault = high_q ? head_fault[1] : head_fault[0];
    end
  end

  one_item_a_cycle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0({walk_item, map_item, end_item}));

  pop_needs_head: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) pop |-> valid0_q);

endmodule
