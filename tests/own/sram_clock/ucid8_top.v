module ucid8_top ();
 fakeram7_64x256 \u_buf.u_buf0.u_macro ();
 fakeram7_64x256 \u_buf.u_buf1.u_macro ();
 fakeram7_64x256 \u_polar.g_path[0].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[1].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[2].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[3].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[4].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[5].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[6].u_path.u_sram.u_macro ();
 fakeram7_64x256 \u_polar.g_path[7].u_path.u_sram.u_macro ();
endmodule
