// Measurement queue: four slots per mover at {mover, slot}, z in Q0 and R in Q1.
// A running count picks the next slot and a fifth measurement is dropped and counted. Closes raise the closing
// count and record the closed mover's count, and the scheduler reads only slots of closed movers, so a slot is
// never read and written in one cycle.
module tpe_meas_queue #(
  parameter int COV_WIDTH = 16
) (
  input  logic                  clk,
  // reset_n also disables the order assertion
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  scan_en,

  // frame control
  input  logic                  frame_start,

  // measurements and closes
  input  logic                  meas_valid,
  input  logic [6:0]            meas_mover,
  input  logic [31:0]           meas_z,
  input  logic [COV_WIDTH-1:0]  meas_r,
  input  logic                  meas_close,

  // read requests from the issue
  input  logic                  issue_valid,
  input  logic [6:0]            issue_mover,
  input  logic [1:0]            issue_slot,
  input  logic                  issue_update,

  // counts; a mover's count is valid once it is closed
  output logic [7:0]            closing_count,
  output logic [127:0][2:0]     queue_counts,
  output logic [7:0]            drop_count,

  // queue macros, write port
  output logic                  queue_write,
  output logic [8:0]            queue_write_address,
  output logic [31:0]           queue_z_write_data,
  output logic [31:0]           queue_r_write_data,

  // queue macros, read port
  output logic                  queue_read,
  output logic [8:0]            queue_read_address
);

  // Measurements arrive in mover order, each mover's before its close, so one running count serves the mover
  // being filled. A close stores that count for the scheduler, which reads only the counts of closed movers.
  logic [2:0] running_count;
  logic [2:0] base;
  logic       full;

  // a close in the same cycle ends the lower mover, so the measurement is the first of the next one
  assign base = meas_close ? 3'd0 : running_count;
  assign full = base[2];

  // write port
  assign queue_write = meas_valid && !full;
  assign queue_write_address = {meas_mover, base[1:0]};
  assign queue_z_write_data = meas_z;
  assign queue_r_write_data = 32'(meas_r);

  // read port
  assign queue_read = issue_valid && issue_update;
  assign queue_read_address = {issue_mover, issue_slot};

  // counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_count <= '0;
    end else if (!frame_start) begin
      if (meas_valid) begin
        running_count <= base + 3'(!full);
      end else if (meas_close) begin
        running_count <= '0;
      end
    end
  end

  // The closing and drop counts load behind gates on their own load conditions
  logic closing_load;
  logic drop_load;
  logic closing_clk;
  logic drop_clk;

  assign closing_load = frame_start || meas_close;
  assign drop_load    = frame_start || (meas_valid && full && drop_count != 8'hff);

  tpe_clock_gate u_closing_gate (
    .clk       (clk),
    .enable    (closing_load),
    .scan_en   (scan_en),
    .gated_clk (closing_clk)
  );

  always_ff @(posedge closing_clk or negedge reset_n) begin
    if (!reset_n) begin
      closing_count <= '0;
    end else if (frame_start) begin
      closing_count <= '0;
    end else begin
      closing_count <= closing_count + 8'd1;
    end
  end

  tpe_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_load),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (frame_start) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // A close records the count of mover closing_count; one gate per group of 16 movers opens on a close in its group
  localparam int GROUP = 16;

  for (genvar group = 0; group < 128 / GROUP; group++) begin : g_counts
    logic                  counts_clk;
    logic [GROUP-1:0][2:0] counts;

    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (meas_close && closing_count[6:4] == 3'(group)),
      .scan_en   (scan_en),
      .gated_clk (counts_clk)
    );

    always_ff @(posedge counts_clk) begin
      counts[closing_count[3:0]] <= running_count;
    end

    assign queue_counts[GROUP * group +: GROUP] = counts;
  end

  measurements_in_order: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    meas_valid |-> meas_mover == closing_count[6:0] + 7'(meas_close));

endmodule
