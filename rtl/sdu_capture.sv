// ============================================================================
// sdu_capture.sv  Capture FIFO, log write arbiter and log-full flag
// ============================================================================

module sdu_capture (
  input  logic             clk,
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             log_rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  // Unit state
  input  logic             armed,
  input  logic             mbist_block,
  input  logic             clear,

  // Records
  input  logic             fail_record,
  input  logic [31:0]      header,
  input  logic             summary_request,
  input  logic [31:0]      summary_header,

  // Slice lanes
  output logic             push,
  output logic             push_summary,
  output logic [1:0]       push_index,
  output logic             pop,
  output logic [1:0]       pop_index,
  output logic [8:0]       log_addr,

  // Pins
  output logic             status_fail,
  output logic             status_log_full,

  // Log pointer crossing
  output logic [9:0]       write_gray,
  input  logic [9:0]       read_gray,
  output logic             log_alive,
  input  logic             read_side_alive,
  output logic             log_up,
  output logic [31:0]      lost_count,

  // Header log macro, readout port
  input  logic             log_b_men,
  input  logic             log_b_ren,
  input  logic [8:0]       log_b_addr,
  output logic [31:0]      log_b_dout,
  input  logic             log_b_bist_en,
  input  logic             log_b_bist_men,
  input  logic             log_b_bist_wen,
  input  logic             log_b_bist_ren,
  input  logic [8:0]       log_b_bist_addr,
  input  logic             log_b_bist_data,

  // MBIST of the header macro port A
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic             bist_fail
);

  import sdu_pkg::*;

  // ==========================================================================
  // Log pointers and space
  // ==========================================================================
  logic [9:0] write_pointer;
  logic [9:0] written_pointer;
  logic [9:0] read_gray_sync;
  logic [9:0] read_pointer;
  logic [9:0] used;
  logic       read_side_sync;

  sdu_sync #(.WIDTH(10)) u_sync_read (
    .clk   (clk),
    .rst_n (log_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  sdu_sync u_sync_alive (
    .clk   (clk),
    .rst_n (log_rst_n),
    .d     (read_side_alive),
    .q     (read_side_sync)
  );

  logic [9:0] read_binary;

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_gray
    assign read_binary[bit_index] = ^read_gray_sync[9:bit_index];
  end

  // One more register behind the synchronizer keeps the Gray decode out of
  // the space check. The read pointer only lags, so the space is never overstated.
  always_ff @(posedge clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      read_pointer <= 10'd0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  assign used   = write_pointer - read_pointer;
  assign log_up = log_alive & read_side_sync;

  // ==========================================================================
  // FIFO control and arbiter
  // ==========================================================================
  logic [2:0]  count;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        room;
  logic        accept_fail;
  logic        accept_summary;
  logic        push_now;
  logic        pop_now;
  logic        pop_d1;
  logic [10:0] reserved;

  assign reserved       = 11'(used) + 11'(count);
  assign room           = log_up && count < 3'(FIFO_DEPTH) && reserved < 11'(LOG_DEPTH);
  assign accept_fail    = fail_record & room;
  assign accept_summary = summary_request & room;
  assign push_now       = accept_fail | accept_summary;
  assign pop_now        = count != 3'd0;

  always_ff @(posedge clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_alive       <= 1'b0;
      count           <= 3'd0;
      head            <= 2'd0;
      tail            <= 2'd0;
      push            <= 1'b0;
      push_summary    <= 1'b0;
      push_index      <= 2'd0;
      pop             <= 1'b0;
      pop_index       <= 2'd0;
      log_addr        <= 9'd0;
      pop_d1          <= 1'b0;
      write_pointer   <= 10'd0;
      written_pointer <= 10'd0;
      write_gray      <= 10'd0;
    end else begin
      log_alive    <= 1'b1;
      count        <= count + 3'(push_now) - 3'(pop_now);
      push         <= push_now;
      push_summary <= accept_summary;
      push_index   <= tail;
      pop          <= pop_now;
      pop_index    <= head;
      log_addr     <= write_pointer[8:0];
      pop_d1       <= pop;
      if (push_now) begin
        tail <= tail + 2'd1;
      end
      if (pop_now) begin
        head          <= head + 2'd1;
        write_pointer <= write_pointer + 10'd1;
      end

      // The pointer is published after the macro write has taken place
      if (pop_d1) begin
        written_pointer <= written_pointer + 10'd1;
        write_gray      <= (written_pointer + 10'd1) ^ ((written_pointer + 10'd1) >> 1);
      end
    end
  end

  // ==========================================================================
  // Lost records
  // ==========================================================================
  logic lost_now;

  assign lost_now = (fail_record | summary_request) & ~room;

  logic [15:0] lost_count_low;
  logic [15:0] lost_count_high;
  logic        lost_count_ones;
  logic        lost_count_clk;
  logic        lost_count_full;

  assign lost_count_full = lost_count_ones && lost_count_high == 16'hFFFF;

  sdu_clock_gate u_gate_lost (
    .clk     (clk),
    .enable  (lost_now | clear),
    .scan_en (scan_en),
    .gclk    (lost_count_clk)
  );

  always_ff @(posedge lost_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count_low  <= 16'd0;
      lost_count_high <= 16'd0;
      lost_count_ones <= 1'b0;
    end else if (clear) begin
      lost_count_low  <= 16'd0;
      lost_count_high <= 16'd0;
      lost_count_ones <= 1'b0;
    end else if (!lost_count_full) begin
      lost_count_low  <= lost_count_low + 16'd1;
      lost_count_ones <= lost_count_low == 16'hFFFE;
      if (lost_count_ones) begin
        lost_count_high <= lost_count_high + 16'd1;
      end
    end
  end

  assign lost_count = {lost_count_high, lost_count_low};

  // ==========================================================================
  // Port output registers
  // ==========================================================================
  logic [9:0] used_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= 10'd0;
    end else begin
      used_q <= used;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fail     <= 1'b0;
      status_log_full <= 1'b1;
    end else begin
      status_fail     <= push & ~push_summary;
      status_log_full <= ~armed | mbist_block | ~log_up | (used_q >= 10'(LOG_DEPTH - LOG_FULL_THRESHOLD));
    end
  end

  // ==========================================================================
  // Header lane
  // ==========================================================================
  logic [31:0] lane [4];
  logic [31:0] log_data_q;
  logic        log_write_q;
  logic [8:0]  log_addr_q;
  logic        log_data_clk;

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
        entry_data <= push_summary ? summary_header : header;
      end
    end

    assign lane[entry] = entry_data;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_q <= 1'b0;
      log_addr_q  <= 9'd0;
    end else begin
      log_write_q <= pop;
      log_addr_q  <= log_addr;
    end
  end

  // ==========================================================================
  // Header log macro and its MBIST collar
  // ==========================================================================
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_read_d1;
  logic        bist_read_d2;
  logic        bist_data_d1;
  logic        bist_data_d2;
  logic [31:0] log_a_dout;
  logic [31:0] log_a_word;
  logic        log_a_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_men_q   <= 1'b0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_addr_q  <= 9'd0;
      bist_data_q  <= 1'b0;
      bist_read_d1 <= 1'b0;
      bist_read_d2 <= 1'b0;
      bist_data_d1 <= 1'b0;
      bist_data_d2 <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_men_q   <= bist_men;
      bist_wen_q   <= bist_wen;
      bist_ren_q   <= bist_ren;
      bist_addr_q  <= bist_addr;
      bist_data_q  <= bist_data;
      bist_read_d1 <= bist_men_q & bist_ren_q;
      bist_read_d2 <= bist_read_d1;
      bist_data_d1 <= bist_data_q;
      bist_data_d2 <= bist_data_d1;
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
    .a_bist_men     (bist_men_q),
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

  sdu_clock_gate u_gate_log_a (
    .clk     (clk),
    .enable  (bist_read_d1),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_read_d2) begin
      bist_fail <= bist_fail | (bist_data_d2 ? ~&log_a_word : |log_a_word);
    end
  end

endmodule
