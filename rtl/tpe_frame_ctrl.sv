// Frame control: strobes, the frame sequence at the head of the stream input, and the frame's status fields.
// A strobe becomes pending, and its frame starts at the first sample beat once no frame is in progress. The walk
// state decides for every sample beat at the head whether it is walked, dropped or held. The gap counter ends a walk
// or a dropping after 512 cycles with no sample beat in the stream and no sensor waiting in the router, and the wait
// counter starts a pending frame empty 512 cycles after the later of its strobe, the previous frame's end and the
// last sample beat at the head. A walk-end item follows the walk's last sensor down the lanes. The walk counts as
// done when that item leaves the lanes, so the fault and weak-sample counts are complete by then and the status
// fields hold until the status beat moves.

module tpe_frame_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        frame_strobe,

  // head beat of the stream input
  input  logic        head_valid,
  input  logic        head_config,
  input  logic        head_last,
  input  logic [1:0]  head_fault,
  input  logic        head_high,
  input  logic        stream_sample,
  input  logic        sensor_held,
  input  logic        router_ready,
  output logic        walk_item,
  output logic        drop_beat,
  output logic        end_item,
  output logic [7:0]  walk_index,

  // state seen by configuration
  output logic        walk_open,
  output logic        frame_active,
  output logic        item_free,

  // events
  input  logic [1:0]  config_errors,
  input  logic        state_busy,
  input  logic        weak_sample,
  input  logic        lane_walk_end,
  input  logic        frame_drained,

  // frame signals
  output logic        frame_start,
  output logic [3:0]  frame_coasts,
  output logic        walk_done,
  output logic        frame_fault,
  output logic [63:0] status_front
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WALK = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  // Strobe edge. Both registers reset high, so a pin that is already high when reset ends makes no strobe.
  logic strobe_q;
  logic strobe_prev_q;
  logic strobe_edge;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe_q      <= 1'b1;
      strobe_prev_q <= 1'b1;
    end else begin
      strobe_q      <= frame_strobe;
      strobe_prev_q <= strobe_q;
    end
  end

  assign strobe_edge = strobe_q && !strobe_prev_q;

  // Walk state and timeouts
  logic [1:0] state_q;
  logic [7:0] index_q;
  logic       end_pending_q;
  logic [8:0] gap_q;
  logic [8:0] wait_q;
  logic       pending_q;
  logic       active_q;
  logic       sample_head;
  logic       timeout;
  logic       wait_over;
  logic       start_sample;
  logic       start_empty;
  logic       beat_done;
  logic       last_beat;
  logic       strobe_taken;

  assign sample_head  = head_valid && !head_config;
  assign timeout      = gap_q == 9'd511 && !stream_sample && !sensor_held;
  assign wait_over    = wait_q == 9'd511 && !sample_head;
  // A mover-state beat still on its way to the Kalman lane holds the start for a cycle
  assign start_sample = state_q == IDLE && sample_head && pending_q && !active_q && !state_busy;
  assign start_empty  = state_q != WALK && wait_over && pending_q && !active_q && !state_busy;
  assign frame_start  = start_sample || start_empty;

  assign item_free  = router_ready && !end_pending_q;
  assign walk_item  = state_q == WALK && sample_head && item_free;
  assign beat_done  = walk_item && head_high;
  assign last_beat  = index_q == 8'd255;
  assign drop_beat  = sample_head && (state_q == DROP || (state_q == IDLE && !pending_q));
  assign end_item   = end_pending_q && router_ready;

  assign walk_index   = index_q;
  assign walk_open    = state_q == WALK;
  assign frame_active = active_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
    end else if (start_sample) begin
      state_q <= WALK;
    end else if (beat_done) begin
      state_q <= (last_beat && !head_last) ? DROP : (last_beat || head_last) ? IDLE : WALK;
    end else if (drop_beat) begin
      state_q <= head_last ? IDLE : DROP;
    end else if (timeout) begin
      state_q <= IDLE;
    end
  end

  // The walk index loads at a start and at each walked sensor
  logic index_clk;

  tpe_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (start_sample || beat_done),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge reset_n) begin
    if (!reset_n) begin
      index_q <= '0;
    end else if (start_sample) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_pending_q <= 1'b0;
    end else if (start_empty || (beat_done && (last_beat || head_last)) || (state_q == WALK && timeout)) begin
      end_pending_q <= 1'b1;
    end else if (end_item) begin
      end_pending_q <= 1'b0;
    end
  end

  // Gap counter: cycles without a sample beat on offer at s_axis or held in the stream input, and without a sensor
  // waiting in the router, held at 511. It ends a walk or a dropping, and neither a strobe nor a frame's end
  // restarts it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gap_q <= '0;
    end else if (stream_sample || sensor_held) begin
      gap_q <= '0;
    end else if (gap_q != 9'd511) begin
      gap_q <= gap_q + 9'd1;
    end
  end

  // Wait counter: cycles since the later of the strobe, the previous frame's end and the last sample beat at the
  // head, held at 511. It starts a pending frame empty.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wait_q <= '0;
    end else if (sample_head || frame_drained || frame_start || (strobe_taken && !active_q)) begin
      wait_q <= '0;
    end else if (wait_q != 9'd511) begin
      wait_q <= wait_q + 9'd1;
    end
  end

  // Pending strobe, dropped strobes, frame in progress
  logic       overrun_pending_q;
  logic [3:0] coasts_pending_q;
  logic [3:0] dropped_q;

  assign strobe_taken = strobe_edge && (!pending_q || frame_start);

  // These registers change only on a strobe edge or a frame start, and share one gate
  logic strobe_clk;

  tpe_clock_gate u_strobe_gate (
    .clk       (clk),
    .enable    (strobe_edge || frame_start),
    .scan_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_q         <= 1'b0;
      overrun_pending_q <= 1'b0;
      coasts_pending_q  <= '0;
      dropped_q         <= '0;
    end else if (strobe_taken) begin
      pending_q         <= 1'b1;
      overrun_pending_q <= active_q || frame_start;
      coasts_pending_q  <= dropped_q;
      dropped_q         <= '0;
    end else begin
      pending_q <= pending_q && !frame_start;
      if (strobe_edge && dropped_q != 4'd15) begin
        dropped_q <= dropped_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active_q <= 1'b0;
    end else if (frame_start) begin
      active_q <= 1'b1;
    end else if (frame_drained) begin
      active_q <= 1'b0;
    end
  end

  assign frame_coasts = coasts_pending_q;

  // Walk done once the walk-end item has left the lanes
  logic walk_done_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_done_q <= 1'b0;
    end else if (frame_start) begin
      walk_done_q <= 1'b0;
    end else if (lane_walk_end) begin
      walk_done_q <= 1'b1;
    end
  end

  assign walk_done = walk_done_q;

  // Counters, all saturating at 255
  logic [7:0] fault_count_q;
  logic [7:0] weak_count_q;
  logic [7:0] outside_count_q;
  logic [7:0] error_count_q;
  logic [8:0] fault_sum;
  logic [8:0] error_sum;

  assign fault_sum = {1'b0, fault_count_q} + {8'd0, head_fault[0]} + {8'd0, head_fault[1]};
  assign error_sum = {1'b0, error_count_q} + {7'd0, config_errors};

  // Each count that loads under a condition sits behind a gate of its own
  logic fault_clk;
  logic weak_clk;
  logic outside_clk;

  tpe_clock_gate u_fault_gate (
    .clk       (clk),
    .enable    (frame_start || beat_done),
    .scan_en   (scan_en),
    .gated_clk (fault_clk)
  );

  always_ff @(posedge fault_clk or negedge reset_n) begin
    if (!reset_n) begin
      fault_count_q <= '0;
    end else if (frame_start) begin
      fault_count_q <= '0;
    end else begin
      fault_count_q <= fault_sum[8] ? 8'd255 : fault_sum[7:0];
    end
  end

  tpe_clock_gate u_weak_gate (
    .clk       (clk),
    .enable    (frame_start || (weak_sample && weak_count_q != 8'd255)),
    .scan_en   (scan_en),
    .gated_clk (weak_clk)
  );

  always_ff @(posedge weak_clk or negedge reset_n) begin
    if (!reset_n) begin
      weak_count_q <= '0;
    end else if (frame_start) begin
      weak_count_q <= '0;
    end else begin
      weak_count_q <= weak_count_q + 8'd1;
    end
  end

  // Dropped beats and configuration errors count from one frame start to the next
  tpe_clock_gate u_outside_gate (
    .clk       (clk),
    .enable    (frame_start || (drop_beat && outside_count_q != 8'd255)),
    .scan_en   (scan_en),
    .gated_clk (outside_clk)
  );

  always_ff @(posedge outside_clk or negedge reset_n) begin
    if (!reset_n) begin
      outside_count_q <= '0;
    end else if (frame_start) begin
      outside_count_q <= '0;
    end else begin
      outside_count_q <= outside_count_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_count_q <= '0;
    end else if (frame_start) begin
      error_count_q <= {6'd0, config_errors};
    end else begin
      error_count_q <= error_sum[8] ? 8'd255 : error_sum[7:0];
    end
  end

  // Status fields of the frame
  logic [7:0] frame_count_q;
  logic [7:0] number_q;
  logic [3:0] coasts_q;
  logic       short_q;
  logic       long_q;
  logic       timeout_q;
  logic       overrun_q;
  logic [7:0] outside_q;
  logic [7:0] errors_q;
  logic       status_clk;

  // The frame's status fields load only at a frame start
  tpe_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (frame_start),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count_q <= '0;
      number_q      <= '0;
      coasts_q      <= '0;
      overrun_q     <= 1'b0;
      outside_q     <= '0;
      errors_q      <= '0;
    end else begin
      frame_count_q <= frame_count_q + 8'd1;
      number_q      <= frame_count_q;
      coasts_q      <= coasts_pending_q;
      overrun_q     <= overrun_pending_q;
      outside_q     <= outside_count_q;
      errors_q      <= error_count_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      short_q   <= 1'b0;
      long_q    <= 1'b0;
      timeout_q <= 1'b0;
    end else if (frame_start) begin
      short_q   <= start_empty;
      long_q    <= 1'b0;
      timeout_q <= start_empty;
    end else if (beat_done && last_beat) begin
      long_q <= !head_last;
    end else if (beat_done && head_last) begin
      short_q <= 1'b1;
    end else if (state_q == WALK && timeout) begin
      short_q   <= 1'b1;
      timeout_q <= 1'b1;
    end
  end

  assign frame_fault = fault_count_q != 8'd0;

  assign status_front = {8'd0, errors_q, outside_q, overrun_q, timeout_q, long_q, short_q, coasts_q,
                         weak_count_q, 8'd0, fault_count_q, number_q};

  drained_only_after_walk: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    frame_drained |-> active_q && walk_done_q);

  walk_end_only_when_pending: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    lane_walk_end |-> active_q && state_q != WALK && !end_pending_q);

endmodule
