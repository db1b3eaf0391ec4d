// Rubellite-TPE top: Kalman track position estimator

module rubellite_tpe #(
  parameter int COV_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int C = COV_WIDTH;

  // Scan chains are stitched in the layout flow, which connects scan_in there
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset
  logic reset_n;

  tpe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Stream input, frame control, configuration
  logic             head_valid;
  logic             head_config;
  logic             head_header;
  logic             head_last;
  logic [1:0]       head_fault;
  logic             head_high;
  logic [63:0]      head_data;
  logic             stream_sample;
  logic             sensor_held;
  logic             walk_item;
  logic             drop_beat;
  logic             config_pop;
  logic             map_item;
  logic             end_item;
  logic [7:0]       walk_index;
  logic             map_write_noise;
  logic [1:0]       map_write_macro;
  logic [8:0]       map_address;
  logic             item_valid;
  logic [1:0]       item_kind;
  logic [8:0]       item_index;
  logic [63:0]      item_data;
  logic             item_fault;
  logic             item_write_noise;
  logic [1:0]       item_write_macro;
  logic             item_ready;
  logic             walk_open;
  logic             frame_active;
  logic             item_free;
  logic [1:0]       config_errors;
  logic             weak_sample;
  logic             walk_end;
  logic             frame_drained;
  logic             frame_start;
  logic [3:0]       frame_coasts;
  logic             walk_done;
  logic             frame_fault;
  logic [63:0]      status_front;

  logic [7:0]       mover_count;
  logic [3:0]       segment_count;
  logic [7:0][8:0]  segment_first;
  logic [7:0][15:0] segment_base;
  logic [19:0]      q11;
  logic [19:0]      q12;
  logic [19:0]      q22;
  logic [19:0]      p11_ceiling;
  logic [19:0]      p22_ceiling;
  logic [19:0]      p12_limit;
  logic [19:0]      valid_ceiling;
  logic [15:0]      amp_threshold;
  logic             cfg_state_valid;
  logic [6:0]       cfg_state_mover;
  logic             cfg_state_beat;
  logic [63:0]      cfg_state_data;

  tpe_stream_in u_stream_in (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .head_valid       (head_valid),
    .head_config      (head_config),
    .head_header      (head_header),
    .head_last        (head_last),
    .head_fault       (head_fault),
    .head_high        (head_high),
    .head_data        (head_data),
    .stream_sample    (stream_sample),
    .walk_item        (walk_item),
    .drop_beat        (drop_beat),
    .config_pop       (config_pop),
    .map_item         (map_item),
    .end_item         (end_item),
    .walk_index       (walk_index),
    .map_write_noise  (map_write_noise),
    .map_write_macro  (map_write_macro),
    .map_address      (map_address),
    .item_valid       (item_valid),
    .item_kind        (item_kind),
    .item_index       (item_index),
    .item_data        (item_data),
    .item_fault       (item_fault),
    .item_write_noise (item_write_noise),
    .item_write_macro (item_write_macro)
  );

  tpe_frame_ctrl u_frame_ctrl (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .frame_strobe  (frame_strobe),
    .head_valid    (head_valid),
    .head_config   (head_config),
    .head_last     (head_last),
    .head_fault    (head_fault),
    .head_high     (head_high),
    .stream_sample (stream_sample),
    .sensor_held   (sensor_held),
    .router_ready  (item_ready),
    .walk_item     (walk_item),
    .drop_beat     (drop_beat),
    .end_item      (end_item),
    .walk_index    (walk_index),
    .walk_open     (walk_open),
    .frame_active  (frame_active),
    .item_free     (item_free),
    .config_errors (config_errors),
    .state_busy    (cfg_state_valid),
    .weak_sample   (weak_sample),
    .lane_walk_end (walk_end),
    .frame_drained (frame_drained),
    .frame_start   (frame_start),
    .frame_coasts  (frame_coasts),
    .walk_done     (walk_done),
    .frame_fault   (frame_fault),
    .status_front  (status_front)
  );

  tpe_config u_config (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_header     (head_header),
    .head_data       (head_data),
    .walk_open       (walk_open),
    .frame_active    (frame_active),
    .item_free       (item_free),
    .config_pop      (config_pop),
    .map_item        (map_item),
    .map_write_noise (map_write_noise),
    .map_write_macro (map_write_macro),
    .map_address     (map_address),
    .config_errors   (config_errors),
    .mover_count     (mover_count),
    .segment_count   (segment_count),
    .segment_first   (segment_first),
    .segment_base    (segment_base),
    .q11             (q11),
    .q12             (q12),
    .q22             (q22),
    .p11_ceiling     (p11_ceiling),
    .p22_ceiling     (p22_ceiling),
    .p12_limit       (p12_limit),
    .valid_ceiling   (valid_ceiling),
    .amp_threshold   (amp_threshold),
    .cfg_state_valid (cfg_state_valid),
    .cfg_state_mover (cfg_state_mover),
    .cfg_state_beat  (cfg_state_beat),
    .cfg_state_data  (cfg_state_data)
  );

  // Router and lanes
  logic             pred_valid;
  logic [31:0]      pred_position;
  logic             pred_excluded;
  logic             window_pop;
  logic             slot_measure;
  logic             slot_write;
  logic             slot_write_noise;
  logic [1:0]       slot_write_macro;
  logic             slot_close;
  logic             slot_walk_end;
  logic [8:0]       slot_address;
  logic [15:0]      slot_sin;
  logic [15:0]      slot_cos;
  logic [6:0]       slot_mover;
  logic [10:0]      slot_offset;
  logic [31:0]      slot_prediction;
  logic [63:0]      slot_write_data;

  tpe_router u_router (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .item_valid       (item_valid),
    .item_kind        (item_kind),
    .item_index       (item_index),
    .item_data        (item_data),
    .item_fault       (item_fault),
    .item_write_noise (item_write_noise),
    .item_write_macro (item_write_macro),
    .item_ready       (item_ready),
    .sensor_held      (sensor_held),
    .mover_count      (mover_count),
    .segment_count    (segment_count),
    .segment_first    (segment_first),
    .segment_base     (segment_base),
    .frame_start      (frame_start),
    .pred_valid       (pred_valid),
    .pred_position    (pred_position),
    .pred_excluded    (pred_excluded),
    .window_pop       (window_pop),
    .slot_measure     (slot_measure),
    .slot_write       (slot_write),
    .slot_write_noise (slot_write_noise),
    .slot_write_macro (slot_write_macro),
    .slot_close       (slot_close),
    .slot_walk_end    (slot_walk_end),
    .slot_address     (slot_address),
    .slot_sin         (slot_sin),
    .slot_cos         (slot_cos),
    .slot_mover       (slot_mover),
    .slot_offset      (slot_offset),
    .slot_prediction  (slot_prediction),
    .slot_write_data  (slot_write_data)
  );

  logic             map_read;
  logic [3:0]       lin_read;
  logic [3:0]       lin_write;
  logic             noise_write;
  logic [1:0]       noise_write_macro;
  logic [1:0]       noise_macro;
  logic [8:0]       lane_address;
  logic [63:0]      lane_write_data;
  logic [3:0][63:0] lin_read_data;
  logic [3:0]       noise_read;
  logic [3:0]       noise_write_enable;
  logic [3:0][63:0] noise_read_data;
  logic             select_valid;
  logic [2:0]       select_bin;
  logic [7:0]       select_fraction;
  logic             lane_measure;
  logic             lane_close;
  logic             lane_walk_end;
  logic [6:0]       lane_mover;
  logic [31:0]      lane_z;

  tpe_atan_lane u_atan_lane (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .slot_measure      (slot_measure),
    .slot_write        (slot_write),
    .slot_write_noise  (slot_write_noise),
    .slot_write_macro  (slot_write_macro),
    .slot_close        (slot_close),
    .slot_walk_end     (slot_walk_end),
    .slot_address      (slot_address),
    .slot_sin          (slot_sin),
    .slot_cos          (slot_cos),
    .slot_mover        (slot_mover),
    .slot_offset       (slot_offset),
    .slot_prediction   (slot_prediction),
    .slot_write_data   (slot_write_data),
    .amp_threshold     (amp_threshold),
    .map_read          (map_read),
    .lin_read          (lin_read),
    .lin_write         (lin_write),
    .noise_write       (noise_write),
    .noise_write_macro (noise_write_macro),
    .noise_macro       (noise_macro),
    .map_address       (lane_address),
    .map_write_data    (lane_write_data),
    .lin_read_data     (lin_read_data),
    .select_valid      (select_valid),
    .select_bin        (select_bin),
    .select_fraction   (select_fraction),
    .weak_sample       (weak_sample),
    .lane_measure      (lane_measure),
    .lane_close        (lane_close),
    .lane_walk_end     (lane_walk_end),
    .lane_mover        (lane_mover),
    .lane_z            (lane_z)
  );

  logic             meas_valid;
  logic [6:0]       meas_mover;
  logic [31:0]      meas_z;
  logic [C-1:0]     meas_r;
  logic             meas_close;

  tpe_noise_unit #(
    .COV_WIDTH (C)
  ) u_noise_unit (
    .clk                (clk),
    .reset_n            (reset_n),
    .map_read           (map_read),
    .noise_write        (noise_write),
    .noise_write_macro  (noise_write_macro),
    .noise_macro        (noise_macro),
    .noise_read         (noise_read),
    .noise_write_enable (noise_write_enable),
    .noise_read_data    (noise_read_data),
    .select_valid       (select_valid),
    .select_bin         (select_bin),
    .select_fraction    (select_fraction),
    .lane_measure       (lane_measure),
    .lane_close         (lane_close),
    .lane_walk_end      (lane_walk_end),
    .lane_mover         (lane_mover),
    .lane_z             (lane_z),
    .scan_en            (scan_en),
    .meas_valid         (meas_valid),
    .meas_mover         (meas_mover),
    .meas_z             (meas_z),
    .meas_r             (meas_r),
    .meas_close         (meas_close),
    .walk_end           (walk_end)
  );

  // Linearity maps, west wall
  tpe_sram_map u_lin_0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (lin_read[0]),
    .write      (lin_write[0]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (lin_read_data[0])
  );

  tpe_sram_map u_lin_1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (lin_read[1]),
    .write      (lin_write[1]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (lin_read_data[1])
  );

  tpe_sram_map u_lin_2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (lin_read[2]),
    .write      (lin_write[2]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (lin_read_data[2])
  );

  tpe_sram_map u_lin_3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (lin_read[3]),
    .write      (lin_write[3]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (lin_read_data[3])
  );

  // Noise maps, east wall
  tpe_sram_map u_noise_0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (noise_read[0]),
    .write      (noise_write_enable[0]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (noise_read_data[0])
  );

  tpe_sram_map u_noise_1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (noise_read[1]),
    .write      (noise_write_enable[1]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (noise_read_data[1])
  );

  tpe_sram_map u_noise_2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (noise_read[2]),
    .write      (noise_write_enable[2]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (noise_read_data[2])
  );

  tpe_sram_map u_noise_3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read       (noise_read[3]),
    .write      (noise_write_enable[3]),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (noise_read_data[3])
  );

  // Scheduler, queue, Kalman lane, stream output
  logic               issue_valid;
  logic [6:0]         issue_mover;
  logic [1:0]         issue_slot;
  logic               issue_pass;
  logic               issue_route;
  logic               issue_update;
  logic               issue_estimate;
  logic               issue_pass_last;
  logic [7:0]         closing_count;
  logic [127:0][2:0]  queue_counts;
  logic [7:0]         drop_count;
  logic               estimate_taken;
  logic               estimate_valid;
  logic [6:0]         estimate_mover;
  logic [31:0]        estimate_position;
  logic [23:0]        estimate_velocity;
  logic               estimate_flag;

  logic               state_read;
  logic [7:0]         state_read_address;
  logic [3:0]         state_write;
  logic [7:0]         state_write_address;
  logic [3:0][31:0]   state_write_data;
  logic [3:0][31:0]   state_read_data;

  logic               queue_write;
  logic [8:0]         queue_write_address;
  logic [31:0]        queue_z_write_data;
  logic [31:0]        queue_r_write_data;
  logic               queue_read;
  logic [8:0]         queue_read_address;
  logic [31:0]        queue_z_read_data;
  logic [31:0]        queue_r_read_data;

  tpe_scheduler u_scheduler (
    .clk             (clk),
    .reset_n         (reset_n),
    .mover_count     (mover_count),
    .frame_start     (frame_start),
    .frame_coasts    (frame_coasts),
    .walk_done       (walk_done),
    .window_pop      (window_pop),
    .closing_count   (closing_count),
    .queue_counts    (queue_counts),
    .estimate_taken  (estimate_taken),
    .issue_valid     (issue_valid),
    .issue_mover     (issue_mover),
    .issue_slot      (issue_slot),
    .issue_pass      (issue_pass),
    .issue_route     (issue_route),
    .issue_update    (issue_update),
    .issue_estimate  (issue_estimate),
    .issue_pass_last (issue_pass_last)
  );

  tpe_meas_queue #(
    .COV_WIDTH (C)
  ) u_meas_queue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .meas_valid          (meas_valid),
    .meas_mover          (meas_mover),
    .meas_z              (meas_z),
    .meas_r              (meas_r),
    .meas_close          (meas_close),
    .issue_valid         (issue_valid),
    .issue_mover         (issue_mover),
    .issue_slot          (issue_slot),
    .issue_update        (issue_update),
    .closing_count       (closing_count),
    .queue_counts        (queue_counts),
    .drop_count          (drop_count),
    .queue_write         (queue_write),
    .queue_write_address (queue_write_address),
    .queue_z_write_data  (queue_z_write_data),
    .queue_r_write_data  (queue_r_write_data),
    .queue_read          (queue_read),
    .queue_read_address  (queue_read_address)
  );

  tpe_kalman_lane #(
    .COV_WIDTH (C)
  ) u_kalman_lane (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .q11                 (q11),
    .q12                 (q12),
    .q22                 (q22),
    .p11_ceiling         (p11_ceiling),
    .p22_ceiling         (p22_ceiling),
    .p12_limit           (p12_limit),
    .valid_ceiling       (valid_ceiling),
    .cfg_state_valid     (cfg_state_valid),
    .cfg_state_mover     (cfg_state_mover),
    .cfg_state_beat      (cfg_state_beat),
    .cfg_state_data      (cfg_state_data),
    .issue_valid         (issue_valid),
    .issue_mover         (issue_mover),
    .issue_pass          (issue_pass),
    .issue_route         (issue_route),
    .issue_update        (issue_update),
    .issue_estimate      (issue_estimate),
    .issue_pass_last     (issue_pass_last),
    .queue_z_read_data   (queue_z_read_data),
    .queue_r_read_data   (queue_r_read_data),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data),
    .pred_valid          (pred_valid),
    .pred_position       (pred_position),
    .pred_excluded       (pred_excluded),
    .estimate_valid      (estimate_valid),
    .estimate_mover      (estimate_mover),
    .estimate_position   (estimate_position),
    .estimate_velocity   (estimate_velocity),
    .estimate_flag       (estimate_flag)
  );

  tpe_stream_out u_stream_out (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .mover_count       (mover_count),
    .frame_start       (frame_start),
    .walk_done         (walk_done),
    .frame_fault       (frame_fault),
    .status_front      (status_front),
    .frame_drained     (frame_drained),
    .drop_count        (drop_count),
    .estimate_valid    (estimate_valid),
    .estimate_mover    (estimate_mover),
    .estimate_position (estimate_position),
    .estimate_velocity (estimate_velocity),
    .estimate_flag     (estimate_flag),
    .estimate_taken    (estimate_taken),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

  // State macros: S0 and S1 west, S2 and S3 east
  tpe_sram_state u_state_0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data[0]),
    .write         (state_write[0]),
    .write_address (state_write_address),
    .write_data    (state_write_data[0])
  );

  tpe_sram_state u_state_1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data[1]),
    .write         (state_write[1]),
    .write_address (state_write_address),
    .write_data    (state_write_data[1])
  );

  tpe_sram_state u_state_2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data[2]),
    .write         (state_write[2]),
    .write_address (state_write_address),
    .write_data    (state_write_data[2])
  );

  tpe_sram_state u_state_3 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data[3]),
    .write         (state_write[3]),
    .write_address (state_write_address),
    .write_data    (state_write_data[3])
  );

  // Queue macros: Q0 (z) west, Q1 (R) east
  tpe_sram_queue u_queue_0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_z_read_data),
    .write         (queue_write),
    .write_address (queue_write_address),
    .write_data    (queue_z_write_data)
  );

  tpe_sram_queue u_queue_1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read          (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_r_read_data),
    .write         (queue_write),
    .write_address (queue_write_address),
    .write_data    (queue_r_write_data)
  );

endmodule
