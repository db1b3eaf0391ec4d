// Stream output: a 14-entry estimate buffer behind the m_axis output register, 16 beats with the status beat.
// The scheduler reserves an entry for each final or emit, so estimates never find the buffer full. Estimates come
// in mover order, so the buffer leaves out the mover number and a count puts it back at the output. Once every
// mover's estimate has entered, the status beat is built from frame control's fields, the queue's drop count and
// the valid count, and takes the output register when the buffer has drained.
module tpe_stream_out (
  input  logic        clk,
  // reset_n also disables the overflow assertion
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // register
  input  logic [7:0]  mover_count,

  // frame control
  input  logic        frame_start,
  input  logic        walk_done,
  input  logic        frame_fault,
  // bits 63:56 and 23:16 are zero here and filled below
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] status_front,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        frame_drained,

  // queue
  input  logic [7:0]  drop_count,

  // estimates from the Kalman lane
  input  logic        estimate_valid,
  // checked against the mover order only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  estimate_mover,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] estimate_position,
  input  logic [23:0] estimate_velocity,
  input  logic        estimate_flag,

  // output credit return
  output logic        estimate_taken,

  // estimate stream
  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 14;

  // buffer of position, velocity and valid flag; one clock gate for each entry
  logic [15:0][56:0]      buffer;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             buffer_count;
  logic                   buffer_empty;

  logic        push;
  logic        pop;
  logic        output_free;
  logic        load_status;
  logic [56:0] estimate_entry;
  logic [63:0] status_beat;

  assign estimate_entry = {estimate_position, estimate_velocity, estimate_flag};
  assign push = estimate_valid;
  assign buffer_empty = buffer_count == 4'd0;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign pop = output_free && !buffer_empty;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [56:0] entry_q;

    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= estimate_entry;
    end

    assign buffer[k] = entry_q;
  end

  // The pointers wrap at DEPTH, so the last slots of the 4-bit read index are never selected. They read zero
  // rather than an unknown, so that the read multiplexer has a defined value for every index.
  for (genvar k = DEPTH; k < 16; k++) begin : g_unused
    assign buffer[k] = '0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + 4'(push) - 4'(pop);
    end
  end

  // frame counts and the status beat
  logic [7:0] estimate_count;
  logic [7:0] valid_count;
  logic [6:0] output_mover;
  logic       status_done;

  assign status_beat = {valid_count, status_front[55:24], drop_count, status_front[15:0]};
  assign load_status = output_free && buffer_empty && walk_done && !status_done && estimate_count == mover_count;

  // status_done starts set so that no status beat leaves before the first frame
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_count <= '0;
      valid_count <= '0;
      output_mover <= '0;
      status_done <= 1'b1;
    end else if (frame_start) begin
      estimate_count <= '0;
      valid_count <= '0;
      output_mover <= '0;
      status_done <= 1'b0;
    end else begin
      estimate_count <= estimate_count + 8'(push);
      valid_count <= valid_count + 8'(push && estimate_flag);
      output_mover <= output_mover + 7'(pop);
      if (load_status) begin
        status_done <= 1'b1;
      end
    end
  end

  // Output register. The estimate-valid bit and the fault flag sit in their own registers so that a metal-only
  // change can gate one with the other next to the east outputs.
  logic        valid_flag_q;
  logic        fault_flag_q;
  logic [63:1] data_q;
  logic        status_q;
  logic        tvalid_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tvalid_q <= 1'b0;
      status_q <= 1'b0;
      valid_flag_q <= 1'b0;
      fault_flag_q <= 1'b0;
      data_q <= '0;
    end else if (output_free) begin
      tvalid_q <= pop || load_status;
      status_q <= load_status;
      fault_flag_q <= frame_fault;
      if (pop) begin
        {data_q[63:8], valid_flag_q} <= buffer[read_pointer];
        data_q[7:1] <= output_mover;
      end else if (load_status) begin
        {data_q, valid_flag_q} <= status_beat;
      end
    end
  end

  assign m_axis_tdata = {data_q, valid_flag_q};
  assign m_axis_tuser = {status_q, fault_flag_q};
  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast = status_q;

  // moves, one cycle later
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_taken <= 1'b0;
      frame_drained <= 1'b0;
    end else begin
      estimate_taken <= tvalid_q && m_axis_tready && !status_q;
      frame_drained <= tvalid_q && m_axis_tready && status_q;
    end
  end

  // the scheduler's credits keep the buffer from overflowing
  buffer_never_overflows: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(push && !pop && buffer_count == 4'(DEPTH)));

  estimates_in_order: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    push |-> estimate_mover == estimate_count[6:0]);

endmodule
