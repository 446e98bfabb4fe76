module tcon_top ();
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_overdrive.u_table_red.g_512x32.u_macro  (
  );
  sg13g2_buf_1 \u_core.u_overdrive.halo_buffer  (
  );
endmodule
