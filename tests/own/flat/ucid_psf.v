module ucid_psf (core_clk,
    din,
    dout);
 input core_clk;
 input din;
 output dout;

 wire _000_;
 wire _001_;
 wire _002_;

 DFFHQNx1_ASAP7_75t_R \row_metric[0]$_DFF_P_  (.CLK(core_clk),
    .QN(_000_),
    .D(din));
 INVx1_ASAP7_75t_R _003_ (.A(_000_),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_R \row_metric[1]$_DFF_P_  (.CLK(core_clk),
    .QN(_002_),
    .D(_001_));
 INVx1_ASAP7_75t_R _004_ (.A(_002_),
    .Y(dout));
endmodule
