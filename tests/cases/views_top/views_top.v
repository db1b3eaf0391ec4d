// Chip-level stand-in: one Rubellite-TPE with every pin on a top port

module views_top (
    input         clk,
    input         rst_n,
    input         frame_strobe,
    input  [63:0] s_axis_tdata,
    input  [2:0]  s_axis_tuser,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    output        s_axis_tready,
    output [63:0] m_axis_tdata,
    output [1:0]  m_axis_tuser,
    output        m_axis_tvalid,
    output        m_axis_tlast,
    input         m_axis_tready,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    rubellite_tpe u_block (
        .clk           (clk),
        .rst_n         (rst_n),
        .frame_strobe  (frame_strobe),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
