// ============================================================================
// sdu.sv  Scan diagnostic unit top level
// ============================================================================

module sdu #(
  parameter int LOCATOR_CHANNELS = 16
) (
  // Core clock
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] chain_resp,
  input  logic         chain_shift,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_ready,
  output logic         status_log_full,
  output logic         status_store_ready,
  output logic         status_fail,

  // APB
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CHANNELS   = LOCATOR_CHANNELS / 4;
  localparam int PASSES     = (32 + CHANNELS - 1) / CHANNELS;
  localparam int PASS_WIDTH = PASSES > 4 ? $clog2(PASSES) : 2;

  // The chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Test controls from the TAP
  // ==========================================================================
  logic        scan_mode;
  logic        mbist_mode;
  logic        mbist_start;
  logic [12:0] mbist_select;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic clk_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;
  logic log_reset_n;
  logic log_clk_rst_n;
  logic log_pclk_rst_n;

  // Either clock's reset, and MBIST mode, empty the log on both sides
  assign log_reset_n = rst_n & preset_n & ~mbist_mode;

  sdu_reset_sync u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (clk_rst_n)
  );

  sdu_reset_sync u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (preset_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  sdu_reset_sync u_reset_tck (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .scan_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  sdu_reset_sync u_reset_log_clk (
    .clk       (clk),
    .rst_in_n  (log_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (log_clk_rst_n)
  );

  sdu_reset_sync u_reset_log_pclk (
    .clk       (pclk),
    .rst_in_n  (log_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (log_pclk_rst_n)
  );

  // ==========================================================================
  // MBIST controllers
  // ==========================================================================
  logic        mbist_mode_clk;
  logic        mbist_start_clk;
  logic        mbist_mode_pclk;
  logic        a_done;
  logic        a_done_pclk;
  logic        a_busy;
  logic        a_bist_en;
  logic        a_block;
  logic [12:0] a_selected;
  logic [12:0] a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic        a_data;
  logic        a_clear;
  logic [12:0] a_fail;
  logic        b_done;
  logic        b_busy;
  logic        b_bist_en;
  logic        b_block;
  logic [4:0]  b_selected;
  logic [4:0]  b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic        b_data;
  logic        b_clear;
  logic [4:0]  b_fail;

  sdu_sync #(.WIDTH(2)) u_sync_mbist_clk (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     ({mbist_mode, mbist_start}),
    .q     ({mbist_mode_clk, mbist_start_clk})
  );

  sdu_sync #(.WIDTH(2)) u_sync_mbist_pclk (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({mbist_mode, a_done}),
    .q     ({mbist_mode_pclk, a_done_pclk})
  );

  sdu_mbist #(
    .MACROS (13)
  ) u_mbist_a (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .mode       (mbist_mode_clk),
    .start      (mbist_start_clk),
    .select     (mbist_select),
    .bist_en    (a_bist_en),
    .func_block (a_block),
    .busy       (a_busy),
    .done       (a_done),
    .selected   (a_selected),
    .men        (a_men),
    .wen        (a_wen),
    .ren        (a_ren),
    .addr       (a_addr),
    .data       (a_data),
    .clear      (a_clear)
  );

  sdu_mbist #(
    .MACROS       (5),
    .FOLLOW_START (1'b1)
  ) u_mbist_b (
    .clk        (pclk),
    .rst_n      (apb_rst_n),
    .mode       (mbist_mode_pclk),
    .start      (a_done_pclk),
    .select     (a_selected[12:8]),
    .bist_en    (b_bist_en),
    .func_block (b_block),
    .busy       (b_busy),
    .done       (b_done),
    .selected   (b_selected),
    .men        (b_men),
    .wen        (b_wen),
    .ren        (b_ren),
    .addr       (b_addr),
    .data       (b_data),
    .clear      (b_clear)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================
  sdu_tap u_tap (
    .tck          (tck),
    .rst_n        (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_mode    (scan_mode),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .mbist_select (mbist_select),
    .a_done       (a_done),
    .a_busy       (a_busy),
    .a_fail       (a_fail),
    .b_done       (b_done),
    .b_busy       (b_busy),
    .b_fail       (b_fail)
  );

  // ==========================================================================
  // Registers and bridge
  // ==========================================================================
  logic                  enable;
  logic                  arm;
  logic                  clear;
  logic [8:0]            pattern_length;
  logic [14:0]           start_pattern;
  logic [15:0]           test_patterns;
  logic                  loc_enable;
  logic                  loc_clear;
  logic [PASS_WIDTH-1:0] loc_pass;
  logic [11:0]           loc_index;
  logic [9:0]            read_addr;
  logic [3:0][31:0]      slice_data;
  logic                  request;
  logic [9:0]            request_addr;
  logic                  request_write;
  logic [15:0]           request_wdata;
  logic                  acknowledge;
  logic                  bridge_up;
  logic [31:0]           response_data;
  logic                  response_error;

  // ==========================================================================
  // Store control
  // ==========================================================================
  logic            shift_pin;
  logic [1:0]      store_read;
  logic [1:0]      store_write;
  logic [1:0][8:0] store_addr;
  logic            expected_capture;
  logic            mask_capture;
  logic            taken;
  logic            compare;
  logic            underrun;
  logic            half;
  logic            last;
  logic [14:0]     pattern;
  logic [8:0]      word;
  logic [31:0]     shift_count;
  logic [31:0]     underrun_count;
  logic [31:0]     dropped_count;
  logic [31:0]     read_position;
  logic [31:0]     load_position;

  sdu_store_ctrl u_store_ctrl (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .chain_shift        (chain_shift),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .status_store_ready (status_store_ready),
    .enable             (enable),
    .arm                (arm),
    .clear              (clear),
    .mbist_block        (a_block),
    .pattern_length     (pattern_length),
    .start_pattern      (start_pattern),
    .test_patterns      (test_patterns),
    .shift_pin          (shift_pin),
    .store_read         (store_read),
    .store_write        (store_write),
    .store_addr         (store_addr),
    .expected_capture   (expected_capture),
    .mask_capture       (mask_capture),
    .taken              (taken),
    .compare            (compare),
    .underrun           (underrun),
    .half               (half),
    .last               (last),
    .pattern            (pattern),
    .word               (word),
    .shift_count        (shift_count),
    .underrun_count     (underrun_count),
    .dropped_count      (dropped_count),
    .read_position      (read_position),
    .load_position      (load_position)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  logic [3:0][5:0]  fail_popcount;
  logic [3:0][4:0]  first_fail;
  logic [3:0]       any_fail;
  logic             push;
  logic             push_summary;
  logic [1:0]       push_index;
  logic             pop;
  logic [1:0]       pop_index;
  logic [8:0]       log_addr;
  logic [2:0][31:0] summary_word;
  logic             log_b_men;
  logic [4:0]       log_b_ren;
  logic [8:0]       log_b_addr;
  logic [4:0][31:0] log_b_dout;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0] slice_fail;

    sdu_slice #(
      .SLICE            (slice),
      .LOCATOR_CHANNELS (LOCATOR_CHANNELS),
      .PASS_WIDTH       (PASS_WIDTH)
    ) u_slice (
      .clk              (clk),
      .pclk             (pclk),
      .rst_n            (clk_rst_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .chain_resp       (chain_resp[32*slice +: 32]),
      .load_data        (load_data[32*slice +: 32]),
      .shift_pin        (shift_pin),
      .taken            (taken),
      .compare          (compare),
      .half             (half),
      .store_read       (store_read),
      .store_write      (store_write),
      .store_addr       (store_addr),
      .expected_capture (expected_capture),
      .mask_capture     (mask_capture),
      .clear            (clear),
      .fail_popcount    (fail_popcount[slice]),
      .first_fail       (first_fail[slice]),
      .any_fail         (any_fail[slice]),
      .push             (push),
      .push_summary     (push_summary),
      .push_index       (push_index),
      .summary_word     (slice < 3 ? summary_word[slice % 3] : 32'd0),
      .pop              (pop),
      .pop_index        (pop_index),
      .log_addr         (log_addr),
      .log_b_men        (log_b_men),
      .log_b_ren        (log_b_ren[slice]),
      .log_b_addr       (log_b_addr),
      .log_b_dout       (log_b_dout[slice]),
      .log_b_bist_en    (b_bist_en),
      .log_b_bist_men   (b_men[slice]),
      .log_b_bist_wen   (b_wen),
      .log_b_bist_ren   (b_ren),
      .log_b_bist_addr  (b_addr),
      .log_b_bist_data  (b_data),
      .bist_en          (a_bist_en),
      .bist_men         ({a_men[8+slice], a_men[4+slice], a_men[slice]}),
      .bist_wen         (a_wen),
      .bist_ren         (a_ren),
      .bist_addr        (a_addr),
      .bist_data        (a_data),
      .bist_clear       (a_clear),
      .bist_fail        (slice_fail),
      .loc_enable       (loc_enable),
      .loc_clear        (loc_clear),
      .loc_pass         (loc_pass),
      .loc_index        (loc_index),
      .read_addr        (read_addr),
      .read_data        (slice_data[slice])
    );

    assign a_fail[slice]   = slice_fail[0];
    assign a_fail[4+slice] = slice_fail[1];
    assign a_fail[8+slice] = slice_fail[2];
  end

  // ==========================================================================
  // Reduction and capture
  // ==========================================================================
  logic        fail_record;
  logic [31:0] header;
  logic        summary_request;
  logic [31:0] summary_header;
  logic [31:0] fail_shifts;
  logic [31:0] fail_bits;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray;
  logic        write_side_alive;
  logic        read_side_alive;
  logic        log_up;
  logic [31:0] lost_count;

  sdu_reduce u_reduce (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .arm             (arm),
    .clear           (clear),
    .taken           (taken),
    .underrun        (underrun),
    .last            (last),
    .pattern         (pattern),
    .word            (word),
    .fail_popcount   (fail_popcount),
    .first_fail      (first_fail),
    .any_fail        (any_fail),
    .fail_record     (fail_record),
    .header          (header),
    .summary_request (summary_request),
    .summary_header  (summary_header),
    .summary_word    (summary_word),
    .fail_shifts     (fail_shifts),
    .fail_bits       (fail_bits)
  );

  sdu_capture u_capture (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (clk_rst_n),
    .log_rst_n       (log_clk_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .armed           (enable),
    .mbist_block     (a_block),
    .clear           (clear),
    .fail_record     (fail_record),
    .header          (header),
    .summary_request (summary_request),
    .summary_header  (summary_header),
    .push            (push),
    .push_summary    (push_summary),
    .push_index      (push_index),
    .pop             (pop),
    .pop_index       (pop_index),
    .log_addr        (log_addr),
    .status_fail     (status_fail),
    .status_log_full (status_log_full),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .log_alive       (write_side_alive),
    .read_side_alive (read_side_alive),
    .log_up          (log_up),
    .lost_count      (lost_count),
    .log_b_men       (log_b_men),
    .log_b_ren       (log_b_ren[4]),
    .log_b_addr      (log_b_addr),
    .log_b_dout      (log_b_dout[4]),
    .log_b_bist_en   (b_bist_en),
    .log_b_bist_men  (b_men[4]),
    .log_b_bist_wen  (b_wen),
    .log_b_bist_ren  (b_ren),
    .log_b_bist_addr (b_addr),
    .log_b_bist_data (b_data),
    .bist_en         (a_bist_en),
    .bist_men        (a_men[12]),
    .bist_wen        (a_wen),
    .bist_ren        (a_ren),
    .bist_addr       (a_addr),
    .bist_data       (a_data),
    .bist_clear      (a_clear),
    .bist_fail       (a_fail[12])
  );

  sdu_regs #(
    .PASS_WIDTH (PASS_WIDTH)
  ) u_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .request            (request),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .bridge_up          (bridge_up),
    .response_data      (response_data),
    .response_error     (response_error),
    .enable             (enable),
    .arm                (arm),
    .clear              (clear),
    .pattern_length     (pattern_length),
    .start_pattern      (start_pattern),
    .test_patterns      (test_patterns),
    .loc_enable         (loc_enable),
    .loc_clear          (loc_clear),
    .loc_pass           (loc_pass),
    .loc_index          (loc_index),
    .read_addr          (read_addr),
    .taken              (taken),
    .mbist_block        (a_block),
    .status_log_full    (status_log_full),
    .status_store_ready (status_store_ready),
    .log_up             (log_up),
    .mbist_a_done       (a_done),
    .mbist_a_fail       (|a_fail),
    .mbist_b_done       (b_done),
    .mbist_b_fail       (b_fail),
    .shift_count        (shift_count),
    .fail_shifts        (fail_shifts),
    .fail_bits          (fail_bits),
    .underrun_count     (underrun_count),
    .lost_count         (lost_count),
    .dropped_count      (dropped_count),
    .read_position      (read_position),
    .load_position      (load_position),
    .slice_data         (slice_data)
  );

  sdu_apb u_apb (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .log_rst_n        (log_pclk_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .bridge_up        (bridge_up),
    .response_data    (response_data),
    .response_error   (response_error),
    .write_gray       (write_gray),
    .read_gray        (read_gray),
    .write_side_alive (write_side_alive),
    .log_alive        (read_side_alive),
    .mbist_block      (b_block),
    .log_b_men        (log_b_men),
    .log_b_ren        (log_b_ren),
    .log_b_addr       (log_b_addr),
    .log_b_dout       (log_b_dout),
    .bist_men         (b_men),
    .bist_ren         (b_ren),
    .bist_data        (b_data),
    .bist_clear       (b_clear),
    .bist_fail        (b_fail)
  );

endmodule
