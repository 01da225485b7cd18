// six-lane derivative: twelve sram macros, streams 0 to 23
module ogee_dfa6 (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire [4:0]  s_axis_tdest,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    ogee_dfa #(
        .NUM_LANES(6)
    ) u_core (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fabric_clk(fabric_clk),
        .fabric_rst_n(fabric_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tdest(s_axis_tdest),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
