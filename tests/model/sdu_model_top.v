// ============================================================================
// sdu_model_top.v  Wrapper that times the block from its views
// ============================================================================

module sdu_model_top (
  input          clk,
  input          rst_n,
  input  [127:0] chain_resp,
  input          chain_shift,
  input          load_valid,
  input  [127:0] load_data,
  output         load_ready,
  output         status_log_full,
  output         status_store_ready,
  output         status_fail,
  input          pclk,
  input          preset_n,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  sdu u_sdu (
    .clk                (clk),
    .rst_n              (rst_n),
    .chain_resp         (chain_resp),
    .chain_shift        (chain_shift),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .load_ready         (load_ready),
    .status_log_full    (status_log_full),
    .status_store_ready (status_store_ready),
    .status_fail        (status_fail),
    .pclk               (pclk),
    .preset_n           (preset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
