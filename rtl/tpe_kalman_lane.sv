// Kalman lane: one coast, predict, update, final or emit operation a cycle, 14 cycles from issue to write-back.
// An operation reads the mover's state at issue, takes its sums in cycle 5, the reciprocal of S = P11 + R in
// cycles 6 to 9, the gains and products in cycles 10 and 11, and the clamps in cycle 12. In cycle 13 the new
// state goes to the state macros and, as the case may be, to the router window or the output buffer. Predicts
// share the update's registers and clamps. The lane also owns the buffer parity, the loaded flags and the
// host's mover-state writes.
module tpe_kalman_lane #(
  parameter int COV_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // registers, host format; fields below the top COV_WIDTH bits and unused word bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]           q11,
  input  logic [19:0]           q12,
  input  logic [19:0]           q22,
  input  logic [19:0]           p11_ceiling,
  input  logic [19:0]           p22_ceiling,
  input  logic [19:0]           p12_limit,
  input  logic [19:0]           valid_ceiling,

  // mover-state beats from configuration
  input  logic                  cfg_state_valid,
  input  logic [6:0]            cfg_state_mover,
  input  logic                  cfg_state_beat,
  input  logic [63:0]           cfg_state_data,

  /* verilator lint_on UNUSEDSIGNAL */

  // issue from the scheduler
  input  logic                  issue_valid,
  input  logic [6:0]            issue_mover,
  input  logic                  issue_pass,
  input  logic                  issue_route,
  input  logic                  issue_update,
  input  logic                  issue_estimate,
  input  logic                  issue_pass_last,

  // queue read data
  input  logic [31:0]           queue_z_read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           queue_r_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // state macros S0 to S3
  output logic                  state_read,
  output logic [7:0]            state_read_address,
  output logic [3:0]            state_write,
  output logic [7:0]            state_write_address,
  output logic [3:0][31:0]      state_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0]      state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // router window
  output logic                  pred_valid,
  output logic [31:0]           pred_position,
  output logic                  pred_excluded,

  // output buffer
  output logic                  estimate_valid,
  output logic [6:0]            estimate_mover,
  output logic [31:0]           estimate_position,
  output logic [23:0]           estimate_velocity,
  output logic                  estimate_flag
);

  localparam int C = COV_WIDTH;
  localparam int N = (C + 1) / 2;
  localparam int G = N + 3;
  localparam int SW = $clog2(C + 1);

  // register values in covariance units
  logic [C-1:0]        q11_c;
  logic signed [C-1:0] q12_c;
  logic [C-1:0]        q22_c;
  logic [C-1:0]        p11_max;
  logic [C-1:0]        p22_max;
  logic [C-2:0]        p12_max;
  logic [C-1:0]        lost_limit;

  assign q11_c = q11[19 -: C];
  assign q12_c = q12[19 -: C];
  assign q22_c = q22[19 -: C];
  assign p11_max = p11_ceiling[19 -: C];
  assign p22_max = p22_ceiling[19 -: C];
  assign lost_limit = valid_ceiling[19 -: C];

  // P12 is a C-bit signed field, so its clamp never exceeds 2^(C-1) - 1
  logic signed [C-1:0] p12_floor;

  assign p12_max = p12_limit[19] ? {(C-1){1'b1}} : p12_limit[18 -: (C-1)];
  assign p12_floor = -$signed({1'b0, p12_max});

  // Buffer parity. Updates, finals and emits work in the buffer that the frame's predicts write, which differs
  // from parity_q until the predict pass ends, because the first movers close while later ones still predict.
  logic parity_q;
  logic frame_parity_q;
  logic read_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parity_q <= 1'b0;
      frame_parity_q <= 1'b0;
    end else if (issue_valid) begin
      if (issue_pass_last) begin
        parity_q <= !parity_q;
      end
      if (issue_route) begin
        frame_parity_q <= !parity_q;
      end
    end
  end

  assign read_parity = issue_pass ? parity_q : frame_parity_q;

  // loaded flags, behind a gate that opens on a host's second state beat
  logic [127:0] loaded_q;
  logic         loaded_clk;

  tpe_clock_gate u_loaded_gate (
    .clk       (clk),
    .enable    (cfg_state_valid && cfg_state_beat),
    .scan_en   (scan_en),
    .gated_clk (loaded_clk)
  );

  always_ff @(posedge loaded_clk or negedge reset_n) begin
    if (!reset_n) begin
      loaded_q <= '0;
    end else begin
      loaded_q[cfg_state_mover] <= 1'b1;
    end
  end

  // operation pipeline, index = cycle of the loop
  logic [13:1]       valid;
  logic [13:1][6:0]  mover;
  logic [12:1]       pass;
  logic [13:1]       route;
  logic [12:1]       update;
  logic [13:1]       estimate;
  logic [12:1]       write_parity;
  logic [13:6]       loaded;
  logic [12:1]       stage_clk;

  assign valid[1] = issue_valid;
  assign mover[1] = issue_mover;
  assign pass[1] = issue_pass;
  assign route[1] = issue_route;
  assign update[1] = issue_update;
  assign estimate[1] = issue_estimate;
  assign write_parity[1] = read_parity ^ issue_pass;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid[13:2] <= '0;
    end else begin
      valid[13:2] <= valid[12:1];
    end
  end

  for (genvar k = 1; k <= 12; k++) begin : g_stage
    logic [6:0] mover_q;
    logic       route_q;
    logic       estimate_q;

    tpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      mover_q <= mover[k];
      route_q <= route[k];
      estimate_q <= estimate[k];
    end

    assign mover[k+1] = mover_q;
    assign route[k+1] = route_q;
    assign estimate[k+1] = estimate_q;

    // the write control ends at the cycle-12 registers
    if (k < 12) begin : g_write_control
      logic pass_q;
      logic update_q;
      logic write_parity_q;

      always_ff @(posedge stage_clk[k]) begin
        pass_q <= pass[k];
        update_q <= update[k];
        write_parity_q <= write_parity[k];
      end

      assign pass[k+1] = pass_q;
      assign update[k+1] = update_q;
      assign write_parity[k+1] = write_parity_q;
    end

    // loaded flag joins in cycle 5
    if (k == 5) begin : g_loaded_first
      logic loaded_q_stage;

      always_ff @(posedge stage_clk[k]) begin
        loaded_q_stage <= loaded_q[mover[k]];
      end

      assign loaded[k+1] = loaded_q_stage;
    end

    if (k > 5) begin : g_loaded_next
      logic loaded_q_stage;

      always_ff @(posedge stage_clk[k]) begin
        loaded_q_stage <= loaded[k];
      end

      assign loaded[k+1] = loaded_q_stage;
    end
  end

  // state read at issue
  assign state_read = issue_valid;
  assign state_read_address = {read_parity, issue_mover};

  // cycle 4: transport of the read data
  logic [31:0]        x4;
  logic [23:0]        v4;
  logic [C-1:0]       p11_4;
  logic signed [C-1:0] p12_4;
  logic [C-1:0]       p22_4;
  logic               lost4;
  logic [31:0]        z4;
  logic [C-1:0]       r4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        cov_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cov_read = {state_read_data[3], state_read_data[2]};

  always_ff @(posedge stage_clk[4]) begin
    x4 <= state_read_data[0];
    v4 <= state_read_data[1][23:0];
    p11_4 <= cov_read[C-1:0];
    p12_4 <= cov_read[2*C-1:C];
    p22_4 <= cov_read[3*C-1:2*C];
    lost4 <= cov_read[63];
    z4 <= queue_z_read_data;
    r4 <= queue_r_read_data[C-1:0];
  end

  // cycle 5: innovation, S and predict sums
  logic signed [31:0]  innovation_full;
  logic signed [17:0]  innovation;
  logic [31:0]         x_predicted;
  logic signed [C+2:0] sum11;
  logic signed [C+1:0] sum12;
  logic [C:0]          sum22;

  assign innovation_full = z4 - x4;
  assign x_predicted = x4 + {{8{v4[23]}}, v4};
  assign sum11 = $signed({3'b000, p11_4}) + $signed({p12_4[C-1], p12_4[C-1], p12_4, 1'b0})
               + $signed({3'b000, p22_4}) + $signed({3'b000, q11_c});
  assign sum12 = $signed({p12_4[C-1], p12_4[C-1], p12_4}) + $signed({2'b00, p22_4})
               + $signed({q12_c[C-1], q12_c[C-1], q12_c});
  assign sum22 = {1'b0, p22_4} + {1'b0, q22_c};

  always_comb begin
    if (innovation_full < -32'sd131072) begin
      innovation = -18'sd131072;
    end else if (innovation_full > 32'sd131071) begin
      innovation = 18'sd131071;
    end else begin
      innovation = innovation_full[17:0];
    end
  end

  // state carried from cycle 5 to cycle 12: predicted values for a predict, read values otherwise
  logic [12:5][31:0]        carry_x;
  logic [12:5][23:0]        carry_v;
  logic [12:5][C+2:0]       carry_p11;
  logic [12:5][C+1:0]       carry_p12;
  logic [12:5][C:0]         carry_p22;
  logic [12:5]              carry_lost;
  logic [11:5][17:0]        carry_y;

  assign carry_x[5] = pass[5] ? x_predicted : x4;
  assign carry_v[5] = v4;
  assign carry_p11[5] = pass[5] ? sum11 : {3'b000, p11_4};
  assign carry_p12[5] = pass[5] ? sum12 : {p12_4[C-1], p12_4[C-1], p12_4};
  assign carry_p22[5] = pass[5] ? sum22 : {1'b0, p22_4};
  assign carry_lost[5] = lost4;
  assign carry_y[5] = innovation;

  for (genvar k = 5; k <= 11; k++) begin : g_carry
    logic [31:0]  x_q;
    logic [23:0]  v_q;
    logic [C+2:0] p11_q;
    logic [C+1:0] p12_q;
    logic [C:0]   p22_q;
    logic         lost_q;

    always_ff @(posedge stage_clk[k]) begin
      x_q <= carry_x[k];
      v_q <= carry_v[k];
      p11_q <= carry_p11[k];
      p12_q <= carry_p12[k];
      p22_q <= carry_p22[k];
      lost_q <= carry_lost[k];
    end

    assign carry_x[k+1] = x_q;
    assign carry_v[k+1] = v_q;
    assign carry_p11[k+1] = p11_q;
    assign carry_p12[k+1] = p12_q;
    assign carry_p22[k+1] = p22_q;
    assign carry_lost[k+1] = lost_q;

    if (k <= 10) begin : g_y
      logic [17:0] y_q;

      always_ff @(posedge stage_clk[k]) begin
        y_q <= carry_y[k];
      end

      assign carry_y[k+1] = y_q;
    end
  end

  // S = P11 + R
  logic [C:0] s5;

  always_ff @(posedge stage_clk[5]) begin
    s5 <= {1'b0, p11_4} + {1'b0, r4};
  end

  // cycle 6: normalize S, P11 and P12
  logic [SW-1:0]         lead;
  logic [SW-1:0]         shift;
  logic signed [2*C:0]   p12_shifted;
  logic signed [C+2:0]   p12_normal;
  logic [C-1:0]          p11_6;
  logic signed [C-1:0]   p12_6;

  assign p11_6 = carry_p11[6][C-1:0];
  assign p12_6 = carry_p12[6][C-1:0];

  always_comb begin
    lead = '0;
    for (int b = 0; b <= C; b++) begin
      if (s5[b]) begin
        lead = SW'(b);
      end
    end
  end

  assign shift = SW'(C) - lead;
  assign p12_shifted = (2*C+1)'(p12_6) <<< shift;

  always_comb begin
    if (p12_shifted < -(2*C+1)'(2**(C+2))) begin
      p12_normal = {1'b1, {(C+2){1'b0}}};
    end else if (p12_shifted > (2*C+1)'(2**(C+2) - 1)) begin
      p12_normal = {1'b0, {(C+2){1'b1}}};
    end else begin
      p12_normal = p12_shifted[C+2:0];
    end
  end

  // M keeps its leading one implicit, as S is at least 1 in an update
  logic [C-1:0]         m6;
  logic [C:0]           p11n6;
  logic signed [C+2:0]  p12n6;

  always_ff @(posedge stage_clk[6]) begin
    m6 <= C'(s5 << shift);
    p11n6 <= {1'b0, p11_6} << shift;
    p12n6 <= p12_normal;
  end

  // cycle 7: seed of 1/m from the N bits below the leading one
  // The seed lies between 2^(G-1) and 2^G, so the table and its registers leave out the top bit.
  function automatic logic [G-2:0] seed(input int index);
    longint numerator;
    longint quotient;
    numerator = longint'(1) << (G + N + 2);
    quotient = numerator / ((longint'(1) << (N + 1)) + 2 * longint'(index) + 1);
    return (G-1)'((quotient + 1) >> 1);
  endfunction

  logic [G-2:0] seed_table [2**N];

  for (genvar k = 0; k < 2**N; k++) begin : g_seed
    assign seed_table[k] = seed(k);
  end

  logic [C-1:0]         m7;
  logic [G-2:0]         seed7;
  logic [G-1:0]         r0_7;
  logic [C:0]           p11n7;
  logic signed [C+2:0]  p12n7;

  always_ff @(posedge stage_clk[7]) begin
    m7 <= m6;
    seed7 <= seed_table[m6[C-1 -: N]];
    p11n7 <= p11n6;
    p12n7 <= p12n6;
  end

  assign r0_7 = {1'b1, seed7};

  // cycle 8: t = M r0
  // Products keep only the bits that their shift and range leave, so the rest go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [C+G:0]  product_t;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [C+2:0]  t_inverse8;
  logic [G-2:0]  seed8;
  logic [G-1:0]  r0_8;
  logic [C:0]    p11n8;
  logic signed [C+2:0] p12n8;

  assign product_t = {1'b1, m7} * r0_7;

  always_ff @(posedge stage_clk[8]) begin
    t_inverse8 <= ~product_t[C+G:G-2];
    seed8 <= seed7;
    p11n8 <= p11n7;
    p12n8 <= p12n7;
  end

  // cycle 9: r1 = r0 h with h = 2^(C+3) - t = ~t + 1, about 2^(C+2) / m and never above it
  // We add r0 into the product instead of forming h, to keep the increment out of cycle 8.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [G+C+2:0]  product_r;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [C+1:0]    r1_9;
  logic [C:0]      p11n9;
  logic signed [C+2:0] p12n9;

  assign r0_8 = {1'b1, seed8};
  assign product_r = r0_8 * t_inverse8 + (G+C+3)'(r0_8);

  always_ff @(posedge stage_clk[9]) begin
    r1_9 <= product_r[G+C+1:G];
    p11n9 <= p11n8;
    p12n9 <= p12n8;
  end

  // cycle 10: gains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*C+2:0]        product_k1;
  logic signed [2*C+5:0] product_k2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [C-1:0]          k1_10;
  logic signed [C+1:0]   k2_10;
  logic signed [C+3:0]   k2_wide;

  assign product_k1 = p11n9 * r1_9;
  assign product_k2 = p12n9 * $signed({1'b0, r1_9});
  assign k2_wide = product_k2[2*C+5:C+2];

  always_ff @(posedge stage_clk[10]) begin
    k1_10 <= product_k1[2*C+2] ? {C{1'b1}} : product_k1[2*C+1:C+2];
    if (k2_wide < -(C+4)'(2**(C+1))) begin
      k2_10 <= {1'b1, {(C+1){1'b0}}};
    end else if (k2_wide > (C+4)'(2**(C+1) - 1)) begin
      k2_10 <= {1'b0, {(C+1){1'b1}}};
    end else begin
      k2_10 <= k2_wide[C+1:0];
    end
  end

  // cycle 11: state and covariance products
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [C+18:0]  product_x;
  logic signed [C+19:0]  product_v;
  logic [2*C-1:0]        product_11;
  logic signed [2*C:0]   product_12;
  logic signed [2*C+1:0] product_22;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [C-1:0]          p11_11;
  logic signed [C-1:0]   p12_11;

  assign p11_11 = carry_p11[11][C-1:0];
  assign p12_11 = carry_p12[11][C-1:0];
  assign product_x = $signed({1'b0, k1_10}) * $signed(carry_y[11]);
  assign product_v = k2_10 * $signed(carry_y[11]);
  assign product_11 = k1_10 * p11_11;
  assign product_12 = $signed({1'b0, k1_10}) * p12_11;
  assign product_22 = k2_10 * p12_11;

  logic signed [17:0]  dx11;
  logic signed [19:0]  dv11;
  logic [C-1:0]        d11_11;
  logic signed [C-1:0] d12_11;
  logic signed [C+1:0] d22_11;

  always_ff @(posedge stage_clk[11]) begin
    dx11 <= product_x[C+17:C];
    dv11 <= product_v[C+19:C];
    d11_11 <= product_11[2*C-1:C];
    d12_11 <= product_12[2*C-1:C];
    d22_11 <= product_22[2*C+1:C];
  end

  // cycle 12: sums and clamps
  logic [31:0]         x_new;
  logic signed [24:0]  v_sum;
  logic signed [23:0]  v_new;
  logic signed [C+3:0] pre11;
  logic signed [C+3:0] pre12;
  logic signed [C+3:0] pre22;
  logic [C-1:0]        p11_new;
  logic signed [C-1:0] p12_new;
  logic [C-1:0]        p22_new;
  logic                lost_new;

  assign x_new = carry_x[12] + (update[12] ? {{14{dx11[17]}}, dx11} : 32'd0);
  assign v_sum = $signed({carry_v[12][23], carry_v[12]}) + (update[12] ? (25)'(dv11) : 25'sd0);

  always_comb begin
    if (v_sum < -25'sd8388608) begin
      v_new = -24'sd8388608;
    end else if (v_sum > 25'sd8388607) begin
      v_new = 24'sd8388607;
    end else begin
      v_new = v_sum[23:0];
    end
  end

  assign pre11 = (C+4)'($signed(carry_p11[12])) - (update[12] ? (C+4)'(d11_11) : '0);
  assign pre12 = (C+4)'($signed(carry_p12[12])) - (update[12] ? (C+4)'(d12_11) : '0);
  assign pre22 = $signed({3'b000, carry_p22[12]}) - (update[12] ? (C+4)'(d22_11) : '0);

  always_comb begin
    if (pre11 < 0) begin
      p11_new = '0;
    end else if (pre11 > $signed({4'b0000, p11_max})) begin
      p11_new = p11_max;
    end else begin
      p11_new = pre11[C-1:0];
    end

    if (~pre12 >= $signed({5'b00000, p12_max})) begin
      p12_new = p12_floor;
    end else if (pre12 > $signed({5'b00000, p12_max})) begin
      p12_new = $signed({1'b0, p12_max});
    end else begin
      p12_new = pre12[C-1:0];
    end

    if (pre22 < 0) begin
      p22_new = '0;
    end else if (pre22 > $signed({4'b0000, p22_max})) begin
      p22_new = p22_max;
    end else begin
      p22_new = pre22[C-1:0];
    end
  end

  // P11' > limit without waiting for the clamp, as clamp(a, 0, c) > limit exactly when a > limit and c > limit
  assign lost_new = carry_lost[12] || (pass[12] && $signed(carry_p11[12]) > $signed({3'b000, lost_limit})
                                       && p11_max > lost_limit);

  // The cycle-12 registers also take the host's state writes, so the write port comes straight from registers
  // and cycle 13 is left to the transport.
  logic [31:0]   x_out;
  logic [23:0]   v_out;
  logic [C-1:0]  p11_out;
  logic [C-1:0]  p12_out;
  logic [C-1:0]  p22_out;
  logic          lost_out;
  logic [7:0]    write_address_q;
  logic [3:0]    write_q;
  logic          write_clk;

  tpe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (valid[12] || cfg_state_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (valid[12]) begin
      x_out <= x_new;
      v_out <= v_new;
      p11_out <= p11_new;
      p12_out <= p12_new;
      p22_out <= p22_new;
      lost_out <= lost_new;
      write_address_q <= {write_parity[12], mover[12]};
    end else begin
      x_out <= cfg_state_data[31:0];
      v_out <= cfg_state_data[55:32];
      p11_out <= cfg_state_data[19 -: C];
      p12_out <= cfg_state_data[39 -: C];
      p22_out <= cfg_state_data[59 -: C];
      lost_out <= 1'b0;
      write_address_q <= {parity_q, cfg_state_mover};
    end
  end

  // a host beat writes S0 and S1 (position and velocity) or S2 and S3 (covariance, clearing the lost flag)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_q <= '0;
    end else if (valid[12]) begin
      write_q <= {4{pass[12] || update[12]}};
    end else if (cfg_state_valid) begin
      write_q <= cfg_state_beat ? 4'b1100 : 4'b0011;
    end else begin
      write_q <= '0;
    end
  end

  // cycle 13: write-back
  logic [63:0] cov_write;

  assign cov_write = 64'({lost_out, {(63-3*C){1'b0}}, p22_out, p12_out, p11_out});
  assign state_write = write_q;
  assign state_write_address = write_address_q;
  assign state_write_data[0] = x_out;
  assign state_write_data[1] = {8'd0, v_out};
  assign state_write_data[2] = cov_write[31:0];
  assign state_write_data[3] = cov_write[63:32];

  // router window; the router passes over the position of an excluded mover
  assign pred_valid = valid[13] && route[13];
  assign pred_position = x_out;
  assign pred_excluded = !loaded[13] || lost_out;

  // output buffer; a mover never loaded shows zero
  assign estimate_valid = valid[13] && estimate[13];
  assign estimate_mover = mover[13];
  assign estimate_position = loaded[13] ? x_out : 32'd0;
  assign estimate_velocity = loaded[13] ? v_out : 24'd0;
  assign estimate_flag = loaded[13] && !lost_out;

endmodule
