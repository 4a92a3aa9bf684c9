// ============================================================================
// sdu_apb.sv  APB slave, bridge request side and log readout
// ============================================================================

module sdu_apb (
  input  logic            pclk,
  input  logic            rst_n,
  input  logic            log_rst_n,

  // APB pins
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  // Bridge to the core clock
  output logic            request,
  output logic [9:0]      request_addr,
  output logic            request_write,
  output logic [15:0]     request_wdata,
  input  logic            acknowledge,
  input  logic            bridge_up,
  input  logic [31:0]     response_data,
  input  logic            response_error,

  // Log pointer crossing
  input  logic [9:0]      write_gray,
  output logic [9:0]      read_gray,
  input  logic            write_side_alive,
  output logic            log_alive,
  input  logic            mbist_block,

  // Log readout ports (lanes 0 to 3, header 4)
  output logic            log_b_men,
  output logic [4:0]      log_b_ren,
  output logic [8:0]      log_b_addr,
  input  logic [4:0][31:0] log_b_dout,

  // MBIST compare of the readout ports
  input  logic [4:0]      bist_men,
  input  logic            bist_ren,
  input  logic            bist_data,
  input  logic            bist_clear,
  output logic [4:0]      bist_fail
);

  import sdu_pkg::*;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [15:0] pwdata_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
      paddr_q   <= 10'd0;
      pwdata_q  <= 16'd0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
      paddr_q   <= apb_paddr[11:2];
      pwdata_q  <= apb_pwdata[15:0];
    end
  end

  // ==========================================================================
  // Crossings into the APB clock
  // ==========================================================================
  logic       acknowledge_sync;
  logic       bridge_up_sync;
  logic [9:0] write_gray_sync;
  logic       write_side_sync;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] record_count;
  logic       log_ready;

  sdu_sync #(.WIDTH(2)) u_sync_bridge (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({acknowledge, bridge_up}),
    .q     ({acknowledge_sync, bridge_up_sync})
  );

  sdu_sync #(.WIDTH(11)) u_sync_log (
    .clk   (pclk),
    .rst_n (log_rst_n),
    .d     ({write_side_alive, write_gray}),
    .q     ({write_side_sync, write_gray_sync})
  );

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_gray
    assign write_pointer[bit_index] = ^write_gray_sync[9:bit_index];
  end

  assign record_count = write_pointer - read_pointer;
  assign log_ready    = log_alive & write_side_sync & ~mbist_block;

  // ==========================================================================
  // Decode of the access phase
  // ==========================================================================
  logic [9:0] word;
  logic       access;
  logic       is_id;
  logic       is_log_status;
  logic       is_log_data;
  logic       is_log_pop;
  logic       is_core_rw;
  logic       is_core_ro;
  logic       is_core;
  logic       decode_error;
  logic       log_error;
  logic [2:0] lane;

  assign word          = paddr_q[11:2];
  assign access        = psel_q & penable_q;
  assign is_id         = word == WORD_ID;
  assign is_log_status = word == WORD_LOG_STATUS;
  assign is_log_data   = word >= WORD_LOG_HEADER && word <= WORD_LOG_VECTOR3;
  assign is_log_pop    = word == WORD_LOG_POP;
  assign is_core_rw    = word == WORD_CTRL || word == WORD_PATTERN_LENGTH || word == WORD_START_PATTERN
                      || word == WORD_TEST_PATTERNS || word == WORD_LOC_CTRL;
  assign is_core_ro    = (word >= WORD_STATUS && word <= WORD_LOAD_POSITION)
                      || word[9:5] == WORD_FAIL_COUNT[9:5] || word[9:7] == WORD_LOC_RESULT[9:7];
  assign is_core       = is_core_rw | is_core_ro;
  assign lane          = word == WORD_LOG_HEADER ? 3'd4 : 3'(word - WORD_LOG_VECTOR0);
  assign log_error     = ~log_ready | (record_count == 10'd0);

  always_comb begin
    if (is_id || is_log_status) begin
      decode_error = pwrite_q;
    end else if (is_log_data) begin
      decode_error = pwrite_q | log_error;
    end else if (is_log_pop) begin
      decode_error = ~pwrite_q | log_error;
    end else if (is_core) begin
      decode_error = pwrite_q & is_core_ro;
    end else begin
      decode_error = 1'b1;
    end
  end

  // ==========================================================================
  // Access state machine
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    COOL,
    BRIDGE_WAIT_IDLE,
    BRIDGE_WAIT,
    LOG_WAIT,
    LOG_DATA
  } state_t;

  state_t      state;
  logic [1:0]  warm;
  logic        respond_now;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        pop_now;
  logic [2:0]  lane_q;
  logic [7:0][31:0] lane_words;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      warm          <= 2'd0;
      request       <= 1'b0;
      request_addr  <= 10'd0;
      request_write <= 1'b0;
      request_wdata <= 16'd0;
      log_b_men     <= 1'b0;
      log_b_ren     <= 5'd0;
      log_b_addr    <= 9'd0;
      lane_q        <= 3'd0;
    end else begin
      if (warm != 2'd3) begin
        warm <= warm + 2'd1;
      end
      log_b_men <= 1'b0;
      log_b_ren <= 5'd0;
      case (state)
        IDLE: begin
          if (access) begin
            if (decode_error) begin
              state <= RESPOND;
            end else if (is_core) begin
              if (warm != 2'd3) begin
                state <= IDLE;
              end else if (!bridge_up_sync) begin
                state <= RESPOND;
              end else if (!acknowledge_sync) begin
                request       <= 1'b1;
                request_addr  <= word;
                request_write <= pwrite_q;
                request_wdata <= pwdata_q;
                state         <= BRIDGE_WAIT;
              end else begin
                state <= BRIDGE_WAIT_IDLE;
              end
            end else if (is_log_data) begin
              log_b_men         <= 1'b1;
              log_b_ren[lane]   <= 1'b1;
              log_b_addr        <= read_pointer[8:0];
              lane_q            <= lane;
              state             <= LOG_WAIT;
            end else begin
              state <= RESPOND;
            end
          end
        end
        BRIDGE_WAIT_IDLE: begin
          if (!bridge_up_sync) begin
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            request       <= 1'b1;
            request_addr  <= word;
            request_write <= pwrite_q;
            request_wdata <= pwdata_q;
            state         <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (!bridge_up_sync || acknowledge_sync) begin
            request <= 1'b0;
            state   <= RESPOND;
          end
        end
        LOG_WAIT: begin
          state <= LOG_DATA;
        end
        LOG_DATA: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= COOL;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Lanes 5 to 7 do not exist and read as zero
  assign lane_words = {96'd0, log_b_dout};

  // ==========================================================================
  // Response
  // ==========================================================================
  always_comb begin
    respond_now   = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    pop_now       = 1'b0;
    case (state)
      IDLE: begin
        if (access) begin
          if (decode_error) begin
            respond_now   = 1'b1;
            respond_error = 1'b1;
          end else if (is_core) begin
            respond_now   = warm == 2'd3 && !bridge_up_sync;
            respond_error = 1'b1;
          end else if (is_id) begin
            respond_now  = 1'b1;
            respond_data = ID_VALUE;
          end else if (is_log_status) begin
            respond_now  = 1'b1;
            respond_data = {15'd0, ~log_ready, 6'd0, record_count};
          end else if (is_log_pop) begin
            respond_now = 1'b1;
            pop_now     = 1'b1;
          end
        end
      end
      BRIDGE_WAIT_IDLE: begin
        respond_now   = ~bridge_up_sync;
        respond_error = 1'b1;
      end
      BRIDGE_WAIT: begin
        respond_now   = ~bridge_up_sync | acknowledge_sync;
        respond_error = ~bridge_up_sync | response_error;
        respond_data  = bridge_up_sync & ~response_error ? response_data : 32'd0;
      end
      LOG_DATA: begin
        respond_now  = 1'b1;
        respond_data = lane_words[lane_q];
      end
      default: begin
        respond_now = 1'b0;
      end
    endcase
  end

  // Port output registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= respond_now;
      apb_pslverr <= respond_now & respond_error;
      apb_prdata  <= respond_now & ~respond_error ? respond_data : 32'd0;
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================
  always_ff @(posedge pclk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_alive    <= 1'b0;
      read_pointer <= 10'd0;
      read_gray    <= 10'd0;
    end else begin
      log_alive <= 1'b1;
      if (pop_now) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
      end
    end
  end

  // ==========================================================================
  // MBIST compare of the readout ports
  // ==========================================================================
  logic [4:0] bist_read_d1;
  logic       bist_data_d1;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_d1 <= 5'd0;
      bist_data_d1 <= 1'b0;
      bist_fail    <= 5'd0;
    end else begin
      bist_read_d1 <= bist_men & {5{bist_ren}};
      bist_data_d1 <= bist_data;
      if (bist_clear) begin
        bist_fail <= 5'd0;
      end else begin
        for (int macro = 0; macro < 5; macro++) begin
          if (bist_read_d1[macro]) begin
            bist_fail[macro] <= bist_fail[macro] | (bist_data_d1 ? ~&log_b_dout[macro] : |log_b_dout[macro]);
          end
        end
      end
    end
  end

endmodule
