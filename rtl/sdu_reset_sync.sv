// ============================================================================
// sdu_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module sdu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic stage1;
  logic stage2;

  // Scan mode holds the reset inactive so the chains shift and capture freely
  assign reset_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | scan_mode;

endmodule
