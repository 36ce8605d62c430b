module ucid_top (core_clk,
    s_llr_tvalid,
    m_res_tvalid);
 input core_clk;
 input s_llr_tvalid;
 output m_res_tvalid;

 wire _000_;
 wire _001_;

 BUFx2_ASAP7_75t_R _002_ (.A(s_llr_tvalid),
    .Y(_000_));
 ucid_psf \u_polar.u_psf  (.core_clk(core_clk),
    .din(_000_),
    .dout(_001_));
 BUFx2_ASAP7_75t_R _003_ (.A(_001_),
    .Y(m_res_tvalid));
endmodule
