// Scheduler: picks one Kalman-lane operation a cycle and registers it as the issue.
// Coast and predict passes go first, predicts only while the router window has room. Closed movers with more than
// one measurement enter a rotation of 16 entries that issues their non-final updates in slot order. Once the walk
// has ended, finals and emits follow in mover order, each with a reserved output-buffer entry. A mover issued in
// the last 13 cycles is still in the loop and is never picked.
module tpe_scheduler (
  input  logic              clk,
  // reset_n also disables the interlock assertion
  /* verilator lint_off SYNCASYNCNET */
  input  logic              reset_n,
  /* verilator lint_on SYNCASYNCNET */

  // register
  input  logic [7:0]        mover_count,

  // frame control
  input  logic              frame_start,
  input  logic [3:0]        frame_coasts,
  input  logic              walk_done,

  // router window
  input  logic              window_pop,

  // queue
  input  logic [7:0]        closing_count,
  input  logic [127:0][2:0] queue_counts,

  // output credit return
  input  logic              estimate_taken,

  // issue
  output logic              issue_valid,
  output logic [6:0]        issue_mover,
  output logic [1:0]        issue_slot,
  output logic              issue_pass,
  output logic              issue_route,
  output logic              issue_update,
  output logic              issue_estimate,
  output logic              issue_pass_last
);

  localparam int LOOP = 14;
  localparam int ENTRIES = 16;

  // movers issued in the last 12 cycles; the issue register is the 13th
  logic [LOOP-2:1]       history_valid;
  logic [LOOP-2:1][6:0]  history_mover;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_valid <= '0;
      history_mover <= '0;
    end else begin
      history_valid <= {history_valid[LOOP-3:1], issue_valid};
      history_mover <= {history_mover[LOOP-3:1], issue_mover};
    end
  end

  // pass, admission and final pointers
  logic       pass_active;
  logic [4:0] pass_left;
  logic [6:0] pass_mover;
  logic [3:0] window_credit;
  logic [7:0] admit_mover;
  logic [7:0] final_mover;
  logic [3:0] output_credit;

  logic [2:0] admit_count;
  logic [2:0] final_count;

  assign admit_count = queue_counts[admit_mover[6:0]];
  assign final_count = queue_counts[final_mover[6:0]];

  // Loop interlock for the pass and final pointers. An admitted mover needs none, because its predict left the
  // lane, reached the router and came back as a close, which takes longer than the loop.
  logic pass_busy;
  logic final_busy;

  always_comb begin
    pass_busy = issue_valid && issue_mover == pass_mover;
    final_busy = issue_valid && issue_mover == final_mover[6:0];
    for (int k = 1; k <= LOOP - 2; k++) begin
      pass_busy = pass_busy || (history_valid[k] && history_mover[k] == pass_mover);
      final_busy = final_busy || (history_valid[k] && history_mover[k] == final_mover[6:0]);
    end
  end

  // rotation entries
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][6:0]  entry_mover;
  logic [ENTRIES-1:0][1:0]  entry_slot;
  logic [ENTRIES-1:0][1:0]  entry_last;
  logic [ENTRIES-1:0][3:0]  entry_timer;

  logic [ENTRIES-1:0] entry_ready;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_ready[j] = entry_valid[j] && entry_timer[j] == 4'd0;
    end
  end

  // The lowest ready entry goes next. An entry that issued waits out the loop, so the others take their turns
  // and the entries rotate without a pointer.
  logic [3:0] rotation_pick;
  logic [3:0] free_pick;
  logic       entry_free;

  always_comb begin
    rotation_pick = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (entry_ready[j]) begin
        rotation_pick = 4'(j);
      end
    end
  end

  always_comb begin
    free_pick = '0;
    entry_free = 1'b0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (!entry_valid[j]) begin
        free_pick = 4'(j);
        entry_free = 1'b1;
      end
    end
  end

  // candidates, highest priority first
  logic pass_predict;
  logic pass_last;
  logic pass_go;
  logic rotation_go;
  logic final_go;
  logic admit_go;
  logic admit_entry;

  assign pass_predict = pass_left == 5'd1;
  assign pass_last = {1'b0, pass_mover} == mover_count - 8'd1;
  assign pass_go = pass_active && !pass_busy && (!pass_predict || window_credit != 4'd0);
  assign rotation_go = !pass_go && entry_ready != '0;

  // A final never overtakes its mover's updates: a ready entry goes first, and an entry that waits was issued
  // within the loop, which final_busy sees.
  assign final_go = !pass_go && !rotation_go && walk_done && final_mover < mover_count
                    && final_mover < admit_mover && !final_busy && output_credit != 4'd0;

  // admission runs beside the issue; a mover with two or more measurements takes an entry
  assign admit_entry = admit_count >= 3'd2;
  assign admit_go = admit_mover < closing_count && (!admit_entry || entry_free);

  // issue register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_mover <= '0;
      issue_slot <= '0;
      issue_pass <= 1'b0;
      issue_route <= 1'b0;
      issue_update <= 1'b0;
      issue_estimate <= 1'b0;
      issue_pass_last <= 1'b0;
    end else begin
      issue_valid <= pass_go || rotation_go || final_go;
      issue_pass <= pass_go;
      issue_route <= pass_go && pass_predict;
      issue_pass_last <= pass_go && pass_last;
      issue_update <= rotation_go || (final_go && final_count != 3'd0);
      issue_estimate <= final_go;
      if (pass_go) begin
        issue_mover <= pass_mover;
        issue_slot <= '0;
      end else if (rotation_go) begin
        issue_mover <= entry_mover[rotation_pick];
        issue_slot <= entry_slot[rotation_pick];
      end else begin
        issue_mover <= final_mover[6:0];
        issue_slot <= final_count[1:0] - 2'd1;
      end
    end
  end

  // passes and window credit; a frame ends with pass_mover at 0 and every window entry popped
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      pass_left <= '0;
      pass_mover <= '0;
      window_credit <= 4'd8;
    end else if (frame_start) begin
      pass_active <= mover_count != 8'd0;
      pass_left <= {1'b0, frame_coasts} + 5'd1;
    end else begin
      if (pass_go) begin
        pass_mover <= pass_last ? 7'd0 : pass_mover + 7'd1;
        if (pass_last) begin
          pass_left <= pass_left - 5'd1;
          pass_active <= !pass_predict;
        end
      end
      window_credit <= window_credit - 4'(pass_go && pass_predict) + 4'(window_pop);
    end
  end

  // admission and finals
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      admit_mover <= '0;
      final_mover <= '0;
    end else if (frame_start) begin
      admit_mover <= '0;
      final_mover <= '0;
    end else begin
      admit_mover <= admit_mover + 8'(admit_go);
      final_mover <= final_mover + 8'(final_go);
    end
  end

  // output credits: 15 estimates, the 16th entry stays free for the status beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_credit <= 4'd15;
    end else begin
      output_credit <= output_credit - 4'(final_go) + 4'(estimate_taken);
    end
  end

  // rotation; every entry has retired by the end of a frame, ahead of its last final
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (rotation_go && entry_slot[rotation_pick] == entry_last[rotation_pick]) begin
        entry_valid[rotation_pick] <= 1'b0;
      end
      if (admit_go && admit_entry) begin
        entry_valid[free_pick] <= 1'b1;
      end
    end
  end

  // An entry waits 13 cycles after each issue, so its next update reads the state that this one writes.
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_timer[j] != 4'd0) begin
        entry_timer[j] <= entry_timer[j] - 4'd1;
      end
    end
    if (rotation_go) begin
      entry_slot[rotation_pick] <= entry_slot[rotation_pick] + 2'd1;
      entry_timer[rotation_pick] <= 4'(LOOP - 1);
    end
    if (admit_go && admit_entry) begin
      entry_mover[free_pick] <= admit_mover[6:0];
      entry_slot[free_pick] <= 2'd0;
      entry_last[free_pick] <= admit_count[1:0] - 2'd2;
      entry_timer[free_pick] <= 4'd0;
    end
  end

  // a mover is issued again no sooner than 14 cycles after its last issue
  /* verilator lint_off TICKCOUNT */
  for (genvar k = 1; k < LOOP; k++) begin : g_interlock
    loop_interlock: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      issue_valid |-> !($past(issue_valid, k) && $past(issue_mover, k) == issue_mover));
  end
  /* verilator lint_on TICKCOUNT */

endmodule
