// ============================================================================
// sdu_reduce.sv  Record header, fail totals and pattern summaries
// ============================================================================

module sdu_reduce (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            arm,
  input  logic            clear,

  // Strobe at stage 2
  input  logic            taken,
  input  logic            underrun,
  input  logic            last,
  input  logic [14:0]     pattern,
  input  logic [8:0]      word,

  // Slice reductions at stage 4
  input  logic [3:0][5:0] fail_popcount,
  input  logic [3:0][4:0] first_fail,
  input  logic [3:0]      any_fail,

  // Records
  output logic            fail_record,
  output logic [31:0]     header,
  output logic            summary_request,
  output logic [31:0]     summary_header,
  output logic [2:0][31:0] summary_word,

  // Totals
  output logic [31:0]     fail_shifts,
  output logic [31:0]     fail_bits
);

  // ==========================================================================
  // Stage flags and held strobe information
  // ==========================================================================
  logic        taken_d3;
  logic        taken_d4;
  logic        taken_d5;
  logic        taken_d6;
  logic        underrun_d3;
  logic        underrun_d4;
  logic        underrun_d5;
  logic        underrun_d6;
  logic [14:0] pattern_d4;
  logic [8:0]  word_d4;
  logic        last_d4;
  logic        last_d6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_d3    <= 1'b0;
      taken_d4    <= 1'b0;
      taken_d5    <= 1'b0;
      taken_d6    <= 1'b0;
      underrun_d3 <= 1'b0;
      underrun_d4 <= 1'b0;
      underrun_d5 <= 1'b0;
      underrun_d6 <= 1'b0;
      pattern_d4  <= 15'd0;
      word_d4     <= 9'd0;
      last_d4     <= 1'b0;
    end else begin
      taken_d3    <= taken;
      taken_d4    <= taken_d3;
      taken_d5    <= taken_d4;
      taken_d6    <= taken_d5;
      underrun_d3 <= underrun;
      underrun_d4 <= underrun_d3;
      underrun_d5 <= underrun_d4;
      underrun_d6 <= underrun_d5;
      if (taken_d3) begin
        pattern_d4 <= pattern;
        word_d4    <= word;
        last_d4    <= last;
      end
    end
  end

  // ==========================================================================
  // Stage 5: slice reductions at the centre
  // ==========================================================================
  logic [3:0][5:0] popcount_d5;
  logic [3:0][4:0] first_d5;
  logic [3:0]      any_d5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popcount_d5 <= '0;
      first_d5    <= '0;
      any_d5      <= 4'd0;
    end else begin
      popcount_d5 <= fail_popcount;
      first_d5    <= first_fail;
      any_d5      <= any_fail;
    end
  end

  assign fail_record = taken_d5 & |any_d5;

  // ==========================================================================
  // Stage 6: total popcount, first failing chain, header
  // ==========================================================================
  logic [7:0] total_next;
  logic [6:0] first_next;
  logic [7:0] total_d6;
  logic       any_d6;

  assign total_next = 8'(popcount_d5[0]) + 8'(popcount_d5[1]) + 8'(popcount_d5[2]) + 8'(popcount_d5[3]);

  always_comb begin
    first_next = 7'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (any_d5[slice]) begin
        first_next = {2'(slice), first_d5[slice]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_d6 <= 8'd0;
      any_d6   <= 1'b0;
      header   <= 32'd0;
      last_d6  <= 1'b0;
    end else if (taken_d5) begin
      total_d6 <= total_next;
      any_d6   <= |any_d5;
      header   <= {1'b0, pattern_d4, word_d4, first_next};
      last_d6  <= last_d4;
    end
  end

  // ==========================================================================
  // Stage 7: pattern accumulators and summary
  // ==========================================================================
  logic        pattern_any;
  logic [9:0]  pattern_shifts;
  logic [16:0] pattern_bits;
  logic [9:0]  pattern_underruns;
  logic [15:0] pattern_first;
  logic [9:0]  shifts_next;
  logic [16:0] bits_next;
  logic [9:0]  underruns_next;
  logic [15:0] first_shift_next;
  logic        accumulate;

  assign accumulate       = taken_d6;
  assign shifts_next      = pattern_shifts + 10'(any_d6);
  assign bits_next        = pattern_bits + 17'(total_d6);
  assign underruns_next   = pattern_underruns + 10'(underrun_d6);
  assign first_shift_next = pattern_any ? pattern_first : header[15:0];
  assign summary_request  = taken_d6 & last_d6 & (pattern_any | any_d6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_any       <= 1'b0;
      pattern_shifts    <= 10'd0;
      pattern_bits      <= 17'd0;
      pattern_underruns <= 10'd0;
      pattern_first     <= 16'd0;
    end else if (arm || (accumulate && last_d6)) begin
      pattern_any       <= 1'b0;
      pattern_shifts    <= 10'd0;
      pattern_bits      <= 17'd0;
      pattern_underruns <= 10'd0;
      pattern_first     <= 16'd0;
    end else if (accumulate) begin
      pattern_any       <= pattern_any | any_d6;
      pattern_shifts    <= shifts_next;
      pattern_bits      <= bits_next;
      pattern_underruns <= underruns_next;
      pattern_first     <= first_shift_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_header <= 32'd0;
      summary_word   <= '0;
    end else if (summary_request) begin
      summary_header  <= {1'b1, header[30:16], first_shift_next};
      summary_word[0] <= 32'(shifts_next);
      summary_word[1] <= 32'(bits_next);
      summary_word[2] <= 32'(underruns_next);
    end
  end

  // ==========================================================================
  // Totals
  // ==========================================================================
  logic [15:0] fail_shifts_low;
  logic [15:0] fail_shifts_high;
  logic        fail_shifts_ones;
  logic        fail_shifts_clk;
  logic        fail_shifts_full;

  assign fail_shifts_full = fail_shifts_ones && fail_shifts_high == 16'hFFFF;

  sdu_clock_gate u_gate_shifts (
    .clk     (clk),
    .enable  ((taken_d6 & any_d6) | clear),
    .scan_en (scan_en),
    .gclk    (fail_shifts_clk)
  );

  always_ff @(posedge fail_shifts_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_shifts_low  <= 16'd0;
      fail_shifts_high <= 16'd0;
      fail_shifts_ones <= 1'b0;
    end else if (clear) begin
      fail_shifts_low  <= 16'd0;
      fail_shifts_high <= 16'd0;
      fail_shifts_ones <= 1'b0;
    end else if (!fail_shifts_full) begin
      fail_shifts_low  <= fail_shifts_low + 16'd1;
      fail_shifts_ones <= fail_shifts_low == 16'hFFFE;
      if (fail_shifts_ones) begin
        fail_shifts_high <= fail_shifts_high + 16'd1;
      end
    end
  end

  assign fail_shifts = {fail_shifts_high, fail_shifts_low};

  // The bit total adds into its low half first and carries into the high
  // half one cycle later, which keeps the wide carry out of one cycle.
  logic [15:0] bits_low;
  logic [15:0] bits_high;
  logic        bits_carry;
  logic        bits_saturated;
  logic [16:0] low_sum;
  logic        bits_clk;

  assign low_sum = {1'b0, bits_low} + 17'(total_d6);

  sdu_clock_gate u_gate_bits (
    .clk     (clk),
    .enable  ((taken_d6 & any_d6) | bits_carry | clear),
    .scan_en (scan_en),
    .gclk    (bits_clk)
  );

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_low       <= 16'd0;
      bits_high      <= 16'd0;
      bits_carry     <= 1'b0;
      bits_saturated <= 1'b0;
    end else if (clear) begin
      bits_low       <= 16'd0;
      bits_high      <= 16'd0;
      bits_carry     <= 1'b0;
      bits_saturated <= 1'b0;
    end else begin
      bits_carry <= 1'b0;
      if (taken_d6 && any_d6) begin
        bits_low   <= low_sum[15:0];
        bits_carry <= low_sum[16];
      end
      if (bits_carry) begin
        if (bits_high == 16'hFFFF) begin
          bits_saturated <= 1'b1;
        end else begin
          bits_high <= bits_high + 16'd1;
        end
      end
    end
  end

  assign fail_bits = bits_saturated ? 32'hFFFF_FFFF : {bits_high + 16'(bits_carry), bits_low};

endmodule
