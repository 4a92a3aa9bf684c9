// ============================================================================
// sdu_store_ctrl.sv  Store load port, read prefetch and write addressing
// ============================================================================

module sdu_store_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Pins
  input  logic            chain_shift,
  input  logic            load_valid,
  output logic            load_ready,
  output logic            status_store_ready,

  // Control
  input  logic            enable,
  input  logic            arm,
  input  logic            clear,
  input  logic            mbist_block,
  input  logic [8:0]      pattern_length,
  input  logic [14:0]     start_pattern,
  input  logic [15:0]     test_patterns,

  // Slices
  output logic            shift_pin,
  output logic [1:0]      store_read,
  output logic [1:0]      store_write,
  output logic [1:0][8:0] store_addr,
  output logic            expected_capture,
  output logic            mask_capture,

  // Strobe at stage 2
  output logic            taken,
  output logic            compare,
  output logic            underrun,
  output logic            half,
  output logic            last,
  output logic [14:0]     pattern,
  output logic [8:0]      word,

  // Counters and positions
  output logic [31:0]     shift_count,
  output logic [31:0]     underrun_count,
  output logic [31:0]     dropped_count,
  output logic [31:0]     read_position,
  output logic [31:0]     load_position
);

  localparam int DISTANCE_WIDTH = 20;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic shift_previous;
  logic load_valid_pin;
  logic ready_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pin      <= 1'b0;
      shift_previous <= 1'b0;
      load_valid_pin <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      shift_pin      <= chain_shift;
      shift_previous <= shift_pin;
      load_valid_pin <= load_valid;
      ready_previous <= load_ready;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  logic [14:0]               read_pattern;
  logic [8:0]                read_word;
  logic                      read_valid;
  logic                      read_issued;
  logic [14:0]               load_pattern;
  logic [8:0]                load_word;
  logic                      load_mask;
  logic [15:0]               loaded_patterns;
  logic                      front_half;
  logic [8:0]                front_word;
  logic                      write_pending;
  logic [DISTANCE_WIDTH-1:0] distance;
  logic                      loaded_current;
  logic                      loaded_next;
  logic                      behind;

  // ==========================================================================
  // Strobe decision
  // ==========================================================================
  logic       armed;
  logic       take;
  logic       drop;
  logic       compare_now;
  logic       underrun_now;
  logic       last_word;
  logic [8:0] next_word;
  logic       next_half;

  assign armed        = enable & ~arm & ~mbist_block;
  assign take         = shift_pin & ~shift_previous & armed;
  assign drop         = shift_pin & ~take;
  assign compare_now  = take & read_valid;
  assign underrun_now = take & ~read_valid;
  assign last_word    = read_word == pattern_length;
  assign next_word    = last_word ? 9'd0 : read_word + 9'd1;
  assign next_half    = last_word ? ~read_pattern[0] : read_pattern[0];

  // ==========================================================================
  // Port decisions: the read takes the port before the write
  // ==========================================================================
  logic       read_now;
  logic       read_half;
  logic [8:0] read_addr;
  logic       transfer;
  logic       mask_transfer;
  logic       candidate;
  logic       discard_now;
  logic       write_now;
  logic       advance_front;
  logic       write_pending_next;

  logic       read_if_taken;
  logic       read_if_held;
  logic       conflict_if_taken;
  logic       conflict_if_held;

  // Both outcomes of the strobe are prepared from registers, so the strobe
  // itself only selects between them late in the cycle.
  assign read_if_taken     = armed & loaded_next;
  assign read_if_held      = armed & loaded_current & ~(read_valid | read_issued);
  assign conflict_if_taken = read_if_taken & (next_half == front_half);
  assign conflict_if_held  = read_if_held & (read_pattern[0] == front_half);

  assign read_now      = take ? read_if_taken : read_if_held;
  assign read_half     = take ? next_half : read_pattern[0];
  assign read_addr     = take ? next_word : read_word;

  assign transfer      = load_valid_pin & ready_previous;
  assign mask_transfer = transfer & load_mask;
  assign candidate     = write_pending | mask_transfer;
  assign discard_now   = candidate & behind;
  assign write_now     = candidate & ~behind & armed & ~(take ? conflict_if_taken : conflict_if_held);
  assign advance_front = write_now | discard_now;
  assign write_pending_next = candidate & ~advance_front;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      store_read[h]  = read_now & (read_half == 1'(h));
      store_write[h] = write_now & (front_half == 1'(h));
      store_addr[h]  = store_read[h] ? read_addr : front_word;
    end
  end

  assign expected_capture = transfer & ~load_mask;
  assign mask_capture     = mask_transfer;

  // ==========================================================================
  // Distance from the read position to the written front
  // ==========================================================================
  // The three candidate distances and their flags come from registers alone,
  // and the late port decisions only select among them.
  logic [DISTANCE_WIDTH-1:0] distance_up;
  logic [DISTANCE_WIDTH-1:0] distance_down;
  logic [DISTANCE_WIDTH-1:0] distance_next;
  logic [2:0][2:0]           candidate_flags;
  logic [2:0]                flags_next;

  assign distance_up   = distance + DISTANCE_WIDTH'(1);
  assign distance_down = distance - DISTANCE_WIDTH'(1);

  // Flags: 0 at least 1, 1 at least 2, 2 negative
  function automatic logic [2:0] distance_flags(input logic [DISTANCE_WIDTH-1:0] value);
    logic negative;
    negative = value[DISTANCE_WIDTH-1];
    return {negative,
            ~negative && value >= DISTANCE_WIDTH'(2),
            ~negative && value != '0};
  endfunction

  assign candidate_flags[0] = distance_flags(distance);
  assign candidate_flags[1] = distance_flags(distance_up);
  assign candidate_flags[2] = distance_flags(distance_down);

  always_comb begin
    case ({advance_front, take})
      2'b10: begin
        distance_next = distance_up;
        flags_next    = candidate_flags[1];
      end
      2'b01: begin
        distance_next = distance_down;
        flags_next    = candidate_flags[2];
      end
      default: begin
        distance_next = distance;
        flags_next    = candidate_flags[0];
      end
    endcase
  end

  // ==========================================================================
  // Load flow control
  // ==========================================================================
  logic [14:0] pattern_difference;
  logic [1:0]  beats_in_flight;
  logic        load_at_end;
  logic        load_before_end;
  logic        allow_beat;
  logic        all_loaded;

  assign pattern_difference = load_pattern - read_pattern;
  assign beats_in_flight    = 2'(transfer) + 2'(load_ready);
  assign load_at_end        = load_word == pattern_length;
  assign load_before_end    = load_word + 9'd1 == pattern_length;

  // Beats left in the load pattern: 1 at the last mask, 2 at the last expected,
  // 3 at the mask before them. The next accepted beat must stay within one
  // pattern of the read pattern.
  always_comb begin
    if (pattern_difference == 15'd0 || pattern_difference[14]) begin
      allow_beat = 1'b1;
    end else if (pattern_difference == 15'd1) begin
      case (beats_in_flight)
        2'd0:    allow_beat = 1'b1;
        2'd1:    allow_beat = ~(load_at_end & load_mask);
        default: allow_beat = ~load_at_end & ~(load_before_end & load_mask);
      endcase
    end else begin
      allow_beat = 1'b0;
    end
  end

  assign all_loaded = test_patterns != 16'd0 && loaded_patterns >= test_patterns;

  // Words loaded beyond the read position, less a strobe taken now. A write
  // decided in this cycle counts one cycle later.
  logic ready_words;
  logic distance_at_least_5;
  logic distance_at_least_6;
  logic distance_at_least_7;

  assign distance_at_least_5 = ~distance[DISTANCE_WIDTH-1] && distance >= DISTANCE_WIDTH'(5);
  assign distance_at_least_6 = ~distance[DISTANCE_WIDTH-1] && distance >= DISTANCE_WIDTH'(6);
  assign distance_at_least_7 = ~distance[DISTANCE_WIDTH-1] && distance >= DISTANCE_WIDTH'(7);

  always_comb begin
    case ({take, write_pending})
      2'b00:   ready_words = distance_at_least_6;
      2'b01:   ready_words = distance_at_least_5;
      2'b10:   ready_words = distance_at_least_7;
      default: ready_words = distance_at_least_6;
    endcase
  end

  // ==========================================================================
  // Sequential state
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pattern    <= 15'd0;
      read_word       <= 9'd0;
      read_valid      <= 1'b0;
      read_issued     <= 1'b0;
      load_pattern    <= 15'd0;
      load_word       <= 9'd0;
      load_mask       <= 1'b0;
      loaded_patterns <= 16'd0;
      front_half      <= 1'b0;
      front_word      <= 9'd0;
      write_pending   <= 1'b0;
      distance        <= '0;
      loaded_current  <= 1'b0;
      loaded_next     <= 1'b0;
      behind          <= 1'b0;
    end else if (arm) begin
      read_pattern    <= start_pattern;
      read_word       <= 9'd0;
      read_valid      <= 1'b0;
      read_issued     <= 1'b0;
      load_pattern    <= start_pattern;
      load_word       <= 9'd0;
      load_mask       <= 1'b0;
      loaded_patterns <= 16'd0;
      front_half      <= start_pattern[0];
      front_word      <= 9'd0;
      write_pending   <= 1'b0;
      distance        <= '0;
      loaded_current  <= 1'b0;
      loaded_next     <= 1'b0;
      behind          <= 1'b0;
    end else begin
      // Read position
      if (take) begin
        read_word <= next_word;
        if (last_word) begin
          read_pattern <= read_pattern + 15'd1;
        end
      end
      read_valid  <= ~take & (read_valid | read_issued);
      read_issued <= read_now;

      // Load position
      if (transfer) begin
        load_mask <= ~load_mask;
        if (load_mask) begin
          if (load_at_end) begin
            load_word    <= 9'd0;
            load_pattern <= load_pattern + 15'd1;
            if (loaded_patterns != 16'hFFFF) begin
              loaded_patterns <= loaded_patterns + 16'd1;
            end
          end else begin
            load_word <= load_word + 9'd1;
          end
        end
      end

      // Written front
      if (advance_front) begin
        if (front_word == pattern_length) begin
          front_word <= 9'd0;
          front_half <= ~front_half;
        end else begin
          front_word <= front_word + 9'd1;
        end
      end
      write_pending  <= write_pending_next;
      distance       <= distance_next;
      loaded_current <= flags_next[0];
      loaded_next    <= flags_next[1];
      behind         <= flags_next[2];
    end
  end

  // ==========================================================================
  // Stage 2 of the strobe
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken    <= 1'b0;
      compare  <= 1'b0;
      underrun <= 1'b0;
      half     <= 1'b0;
      last     <= 1'b0;
      pattern  <= 15'd0;
      word     <= 9'd0;
    end else begin
      taken    <= take;
      compare  <= compare_now;
      underrun <= underrun_now;
      if (take) begin
        half    <= read_pattern[0];
        last    <= last_word;
        pattern <= read_pattern;
        word    <= read_word;
      end
    end
  end

  // ==========================================================================
  // Port output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready         <= 1'b0;
      status_store_ready <= 1'b0;
    end else begin
      load_ready         <= armed & allow_beat;
      status_store_ready <= armed & (ready_words | all_loaded);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Each count is split in two halves, and the high half steps in the cycle
  // after the low half reaches all ones, which keeps the carry short.
  logic [15:0] shift_count_low;
  logic [15:0] shift_count_high;
  logic        shift_count_ones;
  logic        shift_count_clk;
  logic        shift_count_full;

  assign shift_count_full = shift_count_ones && shift_count_high == 16'hFFFF;

  sdu_clock_gate u_gate_shift (
    .clk     (clk),
    .enable  (compare_now | clear),
    .scan_en (scan_en),
    .gclk    (shift_count_clk)
  );

  always_ff @(posedge shift_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count_low  <= 16'd0;
      shift_count_high <= 16'd0;
      shift_count_ones <= 1'b0;
    end else if (clear) begin
      shift_count_low  <= 16'd0;
      shift_count_high <= 16'd0;
      shift_count_ones <= 1'b0;
    end else if (!shift_count_full) begin
      shift_count_low  <= shift_count_low + 16'd1;
      shift_count_ones <= shift_count_low == 16'hFFFE;
      if (shift_count_ones) begin
        shift_count_high <= shift_count_high + 16'd1;
      end
    end
  end

  assign shift_count = {shift_count_high, shift_count_low};

  logic [15:0] underrun_count_low;
  logic [15:0] underrun_count_high;
  logic        underrun_count_ones;
  logic        underrun_count_clk;
  logic        underrun_count_full;

  assign underrun_count_full = underrun_count_ones && underrun_count_high == 16'hFFFF;

  sdu_clock_gate u_gate_underrun (
    .clk     (clk),
    .enable  (underrun_now | clear),
    .scan_en (scan_en),
    .gclk    (underrun_count_clk)
  );

  always_ff @(posedge underrun_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count_low  <= 16'd0;
      underrun_count_high <= 16'd0;
      underrun_count_ones <= 1'b0;
    end else if (clear) begin
      underrun_count_low  <= 16'd0;
      underrun_count_high <= 16'd0;
      underrun_count_ones <= 1'b0;
    end else if (!underrun_count_full) begin
      underrun_count_low  <= underrun_count_low + 16'd1;
      underrun_count_ones <= underrun_count_low == 16'hFFFE;
      if (underrun_count_ones) begin
        underrun_count_high <= underrun_count_high + 16'd1;
      end
    end
  end

  assign underrun_count = {underrun_count_high, underrun_count_low};

  logic [15:0] dropped_count_low;
  logic [15:0] dropped_count_high;
  logic        dropped_count_ones;
  logic        dropped_count_clk;
  logic        dropped_count_full;

  assign dropped_count_full = dropped_count_ones && dropped_count_high == 16'hFFFF;

  sdu_clock_gate u_gate_dropped (
    .clk     (clk),
    .enable  (drop | clear),
    .scan_en (scan_en),
    .gclk    (dropped_count_clk)
  );

  always_ff @(posedge dropped_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_low  <= 16'd0;
      dropped_count_high <= 16'd0;
      dropped_count_ones <= 1'b0;
    end else if (clear) begin
      dropped_count_low  <= 16'd0;
      dropped_count_high <= 16'd0;
      dropped_count_ones <= 1'b0;
    end else if (!dropped_count_full) begin
      dropped_count_low  <= dropped_count_low + 16'd1;
      dropped_count_ones <= dropped_count_low == 16'hFFFE;
      if (dropped_count_ones) begin
        dropped_count_high <= dropped_count_high + 16'd1;
      end
    end
  end

  assign dropped_count = {dropped_count_high, dropped_count_low};

  assign read_position = {1'b0, read_pattern, 7'd0, read_word};
  assign load_position = {load_mask, load_pattern, 7'd0, load_word};

endmodule
