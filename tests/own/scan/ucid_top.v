module ucid_top (core_clk,
    apb_clk,
    core_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input apb_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R \u_a.state[0]$_DFF_P_  (.CLK(core_clk),
    .QN(_000_),
    .D(_000_),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R _007_ (.A(_000_),
    .Y(_001_));
 SDFHx1_ASAP7_75t_L \u_a.state[1]$_DFF_P_  (.CLK(core_clk),
    .QN(_002_),
    .D(_001_),
    .SE(scan_en),
    .SI(_001_));
 ICGx1_ASAP7_75t_R \u_b.u_gate.u_icg  (.ENA(core_rst_n),
    .GCLK(gated_clk),
    .SE(test_mode),
    .CLK(apb_clk));
 SDFHx1_ASAP7_75t_R \u_b.count[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(_003_),
    .D(_003_),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_b.count[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(_004_),
    .D(_006_),
    .SE(1'b0),
    .SI(_003_));
 INVx1_ASAP7_75t_SL _008_ (.A(_004_),
    .Y(_005_));
 SDFHx1_ASAP7_75t_R \u_b.count[2]$_DFF_P_  (.CLK(gated_clk),
    .QN(_006_),
    .D(_004_),
    .SE(scan_en),
    .SI(_005_));
 assign scan_out[0] = _002_;
 assign scan_out[1] = _006_;
endmodule
