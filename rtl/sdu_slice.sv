// ============================================================================
// sdu_slice.sv  Slice of 32 chains: compare, counters, FIFO and log lanes
// ============================================================================

module sdu_slice #(
  parameter int SLICE            = 0,
  parameter int LOCATOR_CHANNELS = 32,
  parameter int PASS_WIDTH       = 2
) (
  input  logic                  clk,
  input  logic                  pclk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // Pins of this slice
  input  logic [31:0]           chain_resp,
  input  logic [31:0]           load_data,

  // Strobe
  input  logic                  shift_pin,
  input  logic                  taken,
  input  logic                  compare,
  input  logic                  half,

  // Store commands
  input  logic [1:0]            store_read,
  input  logic [1:0]            store_write,
  input  logic [1:0][8:0]       store_addr,
  input  logic                  expected_capture,
  input  logic                  mask_capture,

  // Reductions
  input  logic                  clear,
  output logic [5:0]            fail_popcount,
  output logic [4:0]            first_fail,
  output logic                  any_fail,

  // Capture FIFO lane and log write lane
  input  logic                  push,
  input  logic                  push_summary,
  input  logic [1:0]            push_index,
  input  logic [31:0]           summary_word,
  input  logic                  pop,
  input  logic [1:0]            pop_index,
  input  logic [8:0]            log_addr,

  // Log readout port
  input  logic                  log_b_men,
  input  logic                  log_b_ren,
  input  logic [8:0]            log_b_addr,
  output logic [31:0]           log_b_dout,
  input  logic                  log_b_bist_en,
  input  logic                  log_b_bist_men,
  input  logic                  log_b_bist_wen,
  input  logic                  log_b_bist_ren,
  input  logic [8:0]            log_b_bist_addr,
  input  logic                  log_b_bist_data,

  // MBIST of the A ports (store half 0, store half 1, log lane)
  input  logic                  bist_en,
  input  logic [2:0]            bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  output logic [2:0]            bist_fail,

  // Locator
  input  logic                  loc_enable,
  input  logic                  loc_clear,
  input  logic [PASS_WIDTH-1:0] loc_pass,
  input  logic [11:0]           loc_index,

  // Register readout
  input  logic [9:0]            read_addr,
  output logic [31:0]           read_data
);

  localparam int CHANNELS   = LOCATOR_CHANNELS / 4;
  localparam int LOC_WORDS  = 2 * CHANNELS;
  localparam int LOC_WIDTH  = $clog2(LOC_WORDS);
  localparam int LOC_FIRST  = 2 * CHANNELS * SLICE;

  // ==========================================================================
  // Pin and transport registers
  // ==========================================================================
  logic [31:0] chain_pin;
  logic [31:0] load_pin;
  logic [31:0] response;
  logic        response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pin <= 32'd0;
      load_pin  <= 32'd0;
    end else begin
      chain_pin <= chain_resp;
      load_pin  <= load_data;
    end
  end

  sdu_clock_gate u_gate_response (
    .clk     (clk),
    .enable  (shift_pin),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 32'd0;
    end else begin
      response <= chain_pin;
    end
  end

  // ==========================================================================
  // Store write data
  // ==========================================================================
  logic [31:0] expected_hold;
  logic [63:0] write_data;
  logic        expected_clk;
  logic        write_clk;

  sdu_clock_gate u_gate_expected (
    .clk     (clk),
    .enable  (expected_capture),
    .scan_en (scan_en),
    .gclk    (expected_clk)
  );

  sdu_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (mask_capture),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_hold <= 32'd0;
    end else begin
      expected_hold <= load_pin;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 64'd0;
    end else begin
      write_data <= {load_pin, expected_hold};
    end
  end

  // ==========================================================================
  // Store macro controls and MBIST collar copies
  // ==========================================================================
  logic [1:0]       store_men_q;
  logic [1:0]       store_wen_q;
  logic [1:0]       store_ren_q;
  logic [1:0][8:0]  store_addr_q;
  logic [1:0]       store_capture;

  logic             bist_en_q;
  logic [2:0]       bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [8:0]       bist_addr_q;
  logic             bist_data_q;
  logic [2:0]       bist_read_d1;
  logic [2:0]       bist_read_d2;
  logic             bist_data_d1;
  logic             bist_data_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_men_q   <= 2'b00;
      store_wen_q   <= 2'b00;
      store_ren_q   <= 2'b00;
      store_addr_q  <= '0;
      store_capture <= 2'b00;
      bist_en_q     <= 1'b0;
      bist_men_q    <= 3'b000;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= 9'd0;
      bist_data_q   <= 1'b0;
      bist_read_d1  <= 3'b000;
      bist_read_d2  <= 3'b000;
      bist_data_d1  <= 1'b0;
      bist_data_d2  <= 1'b0;
    end else begin
      store_men_q   <= store_read | store_write;
      store_wen_q   <= store_write;
      store_ren_q   <= store_read;
      store_addr_q  <= store_addr;
      store_capture <= store_ren_q;
      bist_en_q     <= bist_en;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_read_d1  <= bist_men_q & {3{bist_ren_q}};
      bist_read_d2  <= bist_read_d1;
      bist_data_d1  <= bist_data_q;
      bist_data_d2  <= bist_data_d1;
    end
  end

  // ==========================================================================
  // Store macros and read registers
  // ==========================================================================
  logic [1:0][63:0] store_dout;
  logic [1:0][63:0] read_word;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic read_clk;

    sdu_sram_sp512x64 u_store (
      .clk            (clk),
      .disable_access (scan_mode),
      .men            (store_men_q[h]),
      .wen            (store_wen_q[h]),
      .ren            (store_ren_q[h]),
      .addr           (store_addr_q[h]),
      .din            (write_data),
      .dout           (store_dout[h]),
      .bist_en        (bist_en_q),
      .bist_men       (bist_men_q[h]),
      .bist_wen       (bist_wen_q),
      .bist_ren       (bist_ren_q),
      .bist_addr      (bist_addr_q),
      .bist_din       ({64{bist_data_q}})
    );

    sdu_clock_gate u_gate_read (
      .clk     (clk),
      .enable  (store_capture[h] | bist_read_d1[h]),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word[h] <= 64'd0;
      end else begin
        read_word[h] <= store_dout[h];
      end
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  logic [63:0] current_word;
  logic [31:0] fail;
  logic        fail_clk;

  assign current_word = half ? read_word[1] : read_word[0];

  sdu_clock_gate u_gate_fail (
    .clk     (clk),
    .enable  (taken),
    .scan_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 32'd0;
    end else begin
      fail <= (response ^ current_word[31:0]) & ~current_word[63:32] & {32{compare}};
    end
  end

  // ==========================================================================
  // Slice reductions
  // ==========================================================================
  logic        taken_d3;
  logic        taken_d4;
  logic [5:0]  popcount_next;
  logic [4:0]  first_next;

  always_comb begin
    popcount_next = 6'd0;
    for (int chain = 0; chain < 32; chain++) begin
      popcount_next = popcount_next + 6'(fail[chain]);
    end
  end

  always_comb begin
    first_next = 5'd0;
    for (int chain = 31; chain >= 0; chain--) begin
      if (fail[chain]) begin
        first_next = 5'(chain);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_d3      <= 1'b0;
      taken_d4      <= 1'b0;
      fail_popcount <= 6'd0;
      first_fail    <= 5'd0;
      any_fail      <= 1'b0;
    end else begin
      taken_d3      <= taken;
      taken_d4      <= taken_d3;
      fail_popcount <= popcount_next;
      first_fail    <= first_next;
      any_fail      <= |fail;
    end
  end

  // ==========================================================================
  // Fail counters
  // ==========================================================================
  logic [7:0] fail_count [32];
  logic       count_clk;

  sdu_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (taken_d3 | clear),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  for (genvar chain = 0; chain < 32; chain++) begin : g_count
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_count[chain] <= 8'd0;
      end else if (clear) begin
        fail_count[chain] <= 8'd0;
      end else if (fail[chain] && fail_count[chain] != 8'hFF) begin
        fail_count[chain] <= fail_count[chain] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Capture FIFO lane
  // ==========================================================================
  logic [31:0] fail_hold;
  logic        hold_clk;
  logic [31:0] lane [4];

  sdu_clock_gate u_gate_hold (
    .clk     (clk),
    .enable  (taken_d4),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_hold <= 32'd0;
    end else begin
      fail_hold <= fail;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_lane
    logic        entry_clk;
    logic [31:0] entry_data;

    sdu_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (push && push_index == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= 32'd0;
      end else begin
        entry_data <= push_summary ? summary_word : fail_hold;
      end
    end

    assign lane[entry] = entry_data;
  end

  // ==========================================================================
  // Log write lane
  // ==========================================================================
  logic        log_write_q;
  logic [8:0]  log_addr_q;
  logic [31:0] log_data_q;
  logic        log_data_clk;
  logic [31:0] log_a_dout;
  logic [31:0] log_a_word;
  logic        log_a_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_q <= 1'b0;
      log_addr_q  <= 9'd0;
    end else begin
      log_write_q <= pop;
      log_addr_q  <= log_addr;
    end
  end

  sdu_clock_gate u_gate_log_data (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (log_data_clk)
  );

  always_ff @(posedge log_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_data_q <= 32'd0;
    end else begin
      log_data_q <= lane[pop_index];
    end
  end

  sdu_sram_tp512x32 u_log (
    .disable_access (scan_mode),
    .a_clk          (clk),
    .a_men          (log_write_q),
    .a_wen          (log_write_q),
    .a_ren          (1'b0),
    .a_addr         (log_addr_q),
    .a_din          (log_data_q),
    .a_dout         (log_a_dout),
    .a_bist_en      (bist_en_q),
    .a_bist_men     (bist_men_q[2]),
    .a_bist_wen     (bist_wen_q),
    .a_bist_ren     (bist_ren_q),
    .a_bist_addr    (bist_addr_q),
    .a_bist_din     ({32{bist_data_q}}),
    .b_clk          (pclk),
    .b_men          (log_b_men),
    .b_wen          (1'b0),
    .b_ren          (log_b_ren),
    .b_addr         (log_b_addr),
    .b_din          (32'd0),
    .b_dout         (log_b_dout),
    .b_bist_en      (log_b_bist_en),
    .b_bist_men     (log_b_bist_men),
    .b_bist_wen     (log_b_bist_wen),
    .b_bist_ren     (log_b_bist_ren),
    .b_bist_addr    (log_b_bist_addr),
    .b_bist_din     ({32{log_b_bist_data}})
  );

  // Port A read data is used by MBIST only
  sdu_clock_gate u_gate_log_a (
    .clk     (clk),
    .enable  (bist_read_d1[2]),
    .scan_en (scan_en),
    .gclk    (log_a_clk)
  );

  always_ff @(posedge log_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_a_word <= 32'd0;
    end else begin
      log_a_word <= log_a_dout;
    end
  end

  // ==========================================================================
  // MBIST compare
  // ==========================================================================
  logic [2:0] mismatch;

  assign mismatch[0] = bist_data_d2 ? ~&read_word[0] : |read_word[0];
  assign mismatch[1] = bist_data_d2 ? ~&read_word[1] : |read_word[1];
  assign mismatch[2] = bist_data_d2 ? ~&log_a_word   : |log_a_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 3'b000;
    end else if (bist_clear) begin
      bist_fail <= 3'b000;
    end else begin
      bist_fail <= bist_fail | (bist_read_d2 & mismatch);
    end
  end

  // ==========================================================================
  // Locator
  // ==========================================================================
  logic [LOC_WIDTH-1:0] loc_word;
  logic [31:0]          loc_data;

  sdu_locator #(
    .SLICE      (SLICE),
    .CHANNELS   (CHANNELS),
    .PASS_WIDTH (PASS_WIDTH)
  ) u_locator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .response  (response),
    .taken     (taken),
    .index     (loc_index),
    .enable    (loc_enable),
    .clear     (loc_clear),
    .pass      (loc_pass),
    .read_word (loc_word),
    .read_data (loc_data)
  );

  // ==========================================================================
  // Register readout
  // ==========================================================================
  logic [9:0]  read_addr_q;
  logic        count_hit;
  logic        loc_hit;
  logic [6:0]  loc_offset;
  logic [7:0]  loc_relative;
  logic [31:0] count_word;
  logic [2:0]  count_local;

  assign count_hit   = read_addr_q[9:3] == 7'(16 + SLICE);
  assign count_local = read_addr_q[2:0];
  assign loc_offset  = read_addr_q[6:0];
  assign loc_relative = 8'(loc_offset) - 8'(LOC_FIRST);
  assign loc_hit      = read_addr_q[9:7] == 3'b010 && loc_relative < 8'(LOC_WORDS);
  assign loc_word     = LOC_WIDTH'(loc_relative);

  always_comb begin
    count_word = 32'd0;
    for (int group = 0; group < 8; group++) begin
      if (count_local == 3'(group)) begin
        count_word = {fail_count[4*group+3], fail_count[4*group+2], fail_count[4*group+1], fail_count[4*group]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 10'd0;
      read_data   <= 32'd0;
    end else begin
      read_addr_q <= read_addr;
      read_data   <= count_hit ? count_word : loc_hit ? loc_data : 32'd0;
    end
  end

endmodule
