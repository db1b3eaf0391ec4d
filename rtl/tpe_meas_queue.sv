// Measurement queue: four slots per mover at {mover, slot}, z in Q0 and R in Q1.
// A count per mover picks the next slot and a fifth measurement is dropped and counted. Closes raise the closing
// count, and the scheduler reads only slots of closed movers, so a slot is never read and written in one cycle.
module tpe_meas_queue #(
  parameter int COV_WIDTH = 18
) (
  input  logic                  clk,
  input  logic                  reset_n,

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

  // counts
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

  logic [2:0] count;
  logic       full;

  assign count = queue_counts[meas_mover];
  assign full = count[2];

  // write port
  assign queue_write = meas_valid && !full;
  assign queue_write_address = {meas_mover, count[1:0]};
  assign queue_z_write_data = meas_z;
  assign queue_r_write_data = 32'(meas_r);

  // read port
  assign queue_read = issue_valid && issue_update;
  assign queue_read_address = {issue_mover, issue_slot};

  // counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_counts <= '0;
      closing_count <= '0;
      drop_count <= '0;
    end else if (frame_start) begin
      queue_counts <= '0;
      closing_count <= '0;
      drop_count <= '0;
    end else begin
      if (queue_write) begin
        queue_counts[meas_mover] <= count + 3'd1;
      end
      if (meas_close) begin
        closing_count <= closing_count + 8'd1;
      end
      if (meas_valid && full && drop_count != 8'hff) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

endmodule
