// ============================================================================
// reset_x_tb.sv  Four-state check of the outputs at and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [127:0] chain_resp = '0;
  logic         chain_shift = 1'b0;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          load_ready;
  wire          status_log_full;
  wire          status_store_ready;
  wire          status_fail;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tdo;
  wire [15:0]   scan_out;

  int           errors = 0;
  int           checks = 0;
  real          clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $fatal(1, "no +period_ns= with the clk period");
    end
    $display("clk period %0.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #10.0 pclk = ~pclk;
  always #25.0 tck = ~tck;

  sdu dut (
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

  // ---------------------------------------------------------------- checks
  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        $display("RESET X: %s bit %0d is unknown at %0t", name, bit_index, $time);
        return;
      end
    end
  endtask

  task automatic check_clk_outputs();
    expect_known("load_ready", {31'd0, load_ready}, 1);
    expect_known("status_log_full", {31'd0, status_log_full}, 1);
    expect_known("status_store_ready", {31'd0, status_store_ready}, 1);
    expect_known("status_fail", {31'd0, status_fail}, 1);
  endtask

  task automatic check_pclk_outputs();
    expect_known("apb_pready", {31'd0, apb_pready}, 1);
    expect_known("apb_pslverr", {31'd0, apb_pslverr}, 1);
    expect_known("apb_prdata", apb_prdata, 32);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      errors++;
      $display("RESET X: APB write to %h ended with an error", address);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  // The resets are held for their minimum lengths with the clocks running;
  // the port registers must then be known, during and after reset
  initial begin
    repeat (4) @(posedge tck);
    preset_n = 1'b1;
    rst_n = 1'b1;
    #1;
    trst_n = 1'b1;

    @(negedge clk);
    if (load_ready !== 1'b0 || status_log_full !== 1'b1) begin
      errors++;
      $display("RESET X: after reset load_ready is %b and status_log_full %b", load_ready, status_log_full);
    end

    repeat (200) begin
      @(negedge clk);
      check_clk_outputs();
    end
    repeat (40) begin
      @(negedge pclk);
      check_pclk_outputs();
    end
    repeat (10) begin
      @(posedge tck);
      expect_known("tdo", {31'd0, tdo}, 1);
    end

    // Arm the unit, then assert rst_n between clk edges. The port registers
    // must hold their values until the next rising edge of clk.
    apb_write(12'h004, 32'h1);
    repeat (20) @(negedge clk);
    if (load_ready !== 1'b1 || status_log_full !== 1'b0) begin
      errors++;
      $display("RESET X: armed unit shows load_ready %b and status_log_full %b", load_ready, status_log_full);
    end
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1'b0;
    #(0.4 * clk_period);
    checks++;
    if (load_ready !== 1'b1 || status_log_full !== 1'b0) begin
      errors++;
      $display("RESET X: rst_n changed load_ready or status_log_full between clk edges at %0t", $time);
    end
    @(posedge clk);
    #0.5;
    checks++;
    if (load_ready !== 1'b0 || status_log_full !== 1'b1) begin
      errors++;
      $display("RESET X: the clk edge after rst_n left load_ready %b and status_log_full %b", load_ready, status_log_full);
    end
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;

    if (errors == 0) begin
      $display("RESET X PASS: %0d checks", checks);
    end else begin
      $display("RESET X FAIL: %0d of %0d checks", errors, checks);
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
