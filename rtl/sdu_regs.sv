// ============================================================================
// sdu_regs.sv  Core-clock registers and the core side of the bridge
// ============================================================================

module sdu_regs #(
  parameter int PASS_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Bridge, held request from the APB clock
  input  logic                  request,
  input  logic [9:0]            request_addr,
  input  logic                  request_write,
  input  logic [15:0]           request_wdata,
  output logic                  acknowledge,
  output logic                  bridge_up,
  output logic [31:0]           response_data,
  output logic                  response_error,

  // Control
  output logic                  enable,
  output logic                  arm,
  output logic                  clear,
  output logic [8:0]            pattern_length,
  output logic [14:0]           start_pattern,
  output logic [15:0]           test_patterns,
  output logic                  loc_enable,
  output logic                  loc_clear,
  output logic [PASS_WIDTH-1:0] loc_pass,
  output logic [11:0]           loc_index,
  output logic [9:0]            read_addr,

  // Status
  input  logic                  taken,
  input  logic                  mbist_block,
  input  logic                  status_log_full,
  input  logic                  status_store_ready,
  input  logic                  log_up,
  input  logic                  mbist_a_done,
  input  logic                  mbist_a_fail,
  input  logic                  mbist_b_done,
  input  logic [4:0]            mbist_b_fail,

  // Counters and positions
  input  logic [31:0]           shift_count,
  input  logic [31:0]           fail_shifts,
  input  logic [31:0]           fail_bits,
  input  logic [31:0]           underrun_count,
  input  logic [31:0]           lost_count,
  input  logic [31:0]           dropped_count,
  input  logic [31:0]           read_position,
  input  logic [31:0]           load_position,

  // Slice readout
  input  logic [3:0][31:0]      slice_data
);

  import sdu_pkg::*;

  // ==========================================================================
  // Bridge synchronization
  // ==========================================================================
  logic request_sync;
  logic b_done_sync;
  logic [4:0] b_fail_sync;

  sdu_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sdu_sync #(.WIDTH(6)) u_sync_mbist (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mbist_b_done, mbist_b_fail}),
    .q     ({b_done_sync, b_fail_sync})
  );

  // ==========================================================================
  // Access sequencing
  // ==========================================================================
  logic        busy;
  logic [1:0]  step;
  logic        write_step;
  logic [9:0]  op_addr;
  logic        op_write;
  logic [15:0] op_wdata;
  logic        start_op;

  // A request that is still high when the reset ends belongs to an aborted
  // access, so the bridge waits for it to fall before it serves one.
  assign start_op   = bridge_up & request_sync & ~busy & ~acknowledge;
  assign write_step = busy & (step == 2'd0) & op_write;
  assign read_addr  = op_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_up   <= 1'b0;
      busy        <= 1'b0;
      step        <= 2'd0;
      acknowledge <= 1'b0;
      op_addr     <= 10'd0;
      op_write    <= 1'b0;
      op_wdata    <= 16'd0;
    end else begin
      if (!request_sync) begin
        bridge_up <= 1'b1;
      end
      if (start_op) begin
        busy     <= 1'b1;
        step     <= 2'd0;
        op_addr  <= request_addr;
        op_write <= request_write;
        op_wdata <= request_wdata;
      end else if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          busy        <= 1'b0;
          acknowledge <= 1'b1;
        end
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================
  logic write_ctrl;
  logic write_length;
  logic write_start;
  logic write_patterns;
  logic write_loc;
  logic write_locked;
  logic write_error;

  // Writes to read-only and unmapped words are refused on the APB side

  assign write_ctrl     = write_step && op_addr == WORD_CTRL;
  assign write_length   = write_step && op_addr == WORD_PATTERN_LENGTH;
  assign write_start    = write_step && op_addr == WORD_START_PATTERN;
  assign write_patterns = write_step && op_addr == WORD_TEST_PATTERNS;
  assign write_loc      = write_step && op_addr == WORD_LOC_CTRL;
  assign write_locked   = (write_length | write_start | write_patterns) & enable;
  assign write_error    = write_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      arm            <= 1'b0;
      clear          <= 1'b0;
      pattern_length <= 9'h1FF;
      start_pattern  <= 15'd0;
      test_patterns  <= 16'd0;
      loc_enable     <= 1'b0;
      loc_clear      <= 1'b0;
      loc_pass       <= '0;
    end else begin
      arm       <= 1'b0;
      clear     <= 1'b0;
      loc_clear <= 1'b0;
      if (mbist_block) begin
        enable <= 1'b0;
      end else if (write_ctrl) begin
        enable <= op_wdata[0];
        arm    <= op_wdata[0] & ~enable;
      end
      if (write_ctrl) begin
        clear <= op_wdata[1];
      end
      if (write_length && !enable) begin
        pattern_length <= op_wdata[8:0];
      end
      if (write_start && !enable) begin
        start_pattern <= op_wdata[14:0];
      end
      if (write_patterns && !enable) begin
        test_patterns <= op_wdata[15:0];
      end
      if (write_loc) begin
        loc_enable <= op_wdata[0];
        loc_clear  <= op_wdata[0] & ~loc_enable;
        loc_pass   <= op_wdata[4 +: PASS_WIDTH];
      end
    end
  end

  // ==========================================================================
  // Locator strobe index
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_index <= 12'd0;
    end else if (loc_clear) begin
      loc_index <= 12'd0;
    end else if (taken && loc_enable && loc_index != 12'hFFF) begin
      loc_index <= loc_index + 12'd1;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  logic [31:0] status_word;
  logic [31:0] local_data;
  logic [31:0] local_q;
  logic [31:0] slice_q;
  logic        error_q;

  assign status_word = {21'd0, mbist_a_fail | (|b_fail_sync), b_done_sync, mbist_a_done, 3'd0, ~log_up, mbist_block, status_store_ready, status_log_full, enable};

  always_comb begin
    case (op_addr)
      WORD_CTRL:            local_data = {31'd0, enable};
      WORD_PATTERN_LENGTH:  local_data = {23'd0, pattern_length};
      WORD_START_PATTERN:   local_data = {17'd0, start_pattern};
      WORD_TEST_PATTERNS:   local_data = {16'd0, test_patterns};
      WORD_STATUS:          local_data = status_word;
      WORD_SHIFT_COUNT:     local_data = shift_count;
      WORD_FAIL_SHIFTS:     local_data = fail_shifts;
      WORD_FAIL_BITS:       local_data = fail_bits;
      WORD_UNDERRUNS:       local_data = underrun_count;
      WORD_LOST_RECORDS:    local_data = lost_count;
      WORD_DROPPED_STROBES: local_data = dropped_count;
      WORD_READ_POSITION:   local_data = read_position;
      WORD_LOAD_POSITION:   local_data = load_position;
      WORD_LOC_CTRL:        local_data = 32'(loc_enable) | (32'(loc_pass) << 4);
      default:              local_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_q <= 32'd0;
      slice_q <= 32'd0;
      error_q <= 1'b0;
    end else begin
      local_q <= local_data;
      slice_q <= slice_data[0] | slice_data[1] | slice_data[2] | slice_data[3];
      if (busy && step == 2'd0) begin
        error_q <= write_error;
      end
    end
  end

  // The response is held data for the APB clock, which may still sample it
  // after rst_n has asserted here. It has no reset, so a reset cannot change
  // it under an acknowledge that is already crossing.
  always_ff @(posedge clk) begin
    if (busy && step == 2'd3) begin
      response_error <= error_q;
      response_data  <= (error_q | op_write) ? 32'd0 : (op_addr[9:7] == 3'd0 ? local_q : slice_q);
    end
  end

endmodule
