module ucid_top (core_clk,
    s_desc_tvalid,
    s_desc_tready);
 input core_clk;
 input s_desc_tvalid;
 output s_desc_tready;

 wire _000_;
 wire _001_;
 wire _002_;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
 INVx2_ASAP7_75t_SL _003_ (.A(s_desc_tvalid),
    .Y(_000_));
 NAND2xp5_ASAP7_75t_SL _004_ (.A(_000_),
    .B(_002_),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_R \u_in.ready$_DFF_P_  (.CLK(core_clk),
    .QN(_002_),
    .D(_001_));
 BUFx2_ASAP7_75t_SL _005_ (.A(_002_),
    .Y(s_desc_tready));
endmodule
