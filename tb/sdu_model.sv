// ============================================================================
// sdu_model.sv  Reference model of the scan diagnostic unit
// ============================================================================

package sdu_model_pkg;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int CHAINS          = 128;
  localparam int SLICES          = 4;
  localparam int SLICE_CHAINS    = 32;
  localparam int STORE_WORDS     = 512;
  localparam int LOG_DEPTH       = 512;
  localparam int LOG_FULL_FREE   = 16;
  localparam int STORE_MARGIN    = 6;
  localparam int RECORD_LATENCY  = 7;
  localparam int LOC_NONE        = 4095;
  localparam int MAX_CHANNELS    = 64;

  // A mask beat counts for a strobe this many clk edges later or more
  localparam int LOAD_GAP_MIN    = 3;

  // A load that leads the read by this many patterns or more, modulo 2^15,
  // is behind it
  localparam int LEAD_BEHIND     = 16384;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDR_ID              = 12'h000;
  localparam bit [11:0] ADDR_CTRL            = 12'h004;
  localparam bit [11:0] ADDR_PATTERN_LENGTH  = 12'h008;
  localparam bit [11:0] ADDR_START_PATTERN   = 12'h00C;
  localparam bit [11:0] ADDR_TEST_PATTERNS   = 12'h010;
  localparam bit [11:0] ADDR_STATUS          = 12'h014;
  localparam bit [11:0] ADDR_SHIFT_COUNT     = 12'h018;
  localparam bit [11:0] ADDR_FAIL_SHIFTS     = 12'h01C;
  localparam bit [11:0] ADDR_FAIL_BITS       = 12'h020;
  localparam bit [11:0] ADDR_UNDERRUNS       = 12'h024;
  localparam bit [11:0] ADDR_LOST_RECORDS    = 12'h028;
  localparam bit [11:0] ADDR_DROPPED_STROBES = 12'h02C;
  localparam bit [11:0] ADDR_READ_POSITION   = 12'h030;
  localparam bit [11:0] ADDR_LOAD_POSITION   = 12'h034;
  localparam bit [11:0] ADDR_LOC_CTRL        = 12'h040;
  localparam bit [11:0] ADDR_LOG_STATUS      = 12'h100;
  localparam bit [11:0] ADDR_LOG_HEADER      = 12'h104;
  localparam bit [11:0] ADDR_LOG_VECTOR0     = 12'h108;
  localparam bit [11:0] ADDR_LOG_VECTOR1     = 12'h10C;
  localparam bit [11:0] ADDR_LOG_VECTOR2     = 12'h110;
  localparam bit [11:0] ADDR_LOG_VECTOR3     = 12'h114;
  localparam bit [11:0] ADDR_LOG_POP         = 12'h118;
  localparam bit [11:0] ADDR_FAIL_COUNT      = 12'h200;
  localparam bit [11:0] ADDR_LOC_RESULT      = 12'h400;

  localparam bit [31:0] ID_VALUE             = 32'h5344_5501;
  localparam bit [31:0] IDCODE_VALUE         = 32'h1534_9001;

  typedef enum int {DOMAIN_NONE, DOMAIN_PCLK, DOMAIN_CLK, DOMAIN_LOG} reg_domain_t;

  // ==========================================================================
  // Records and strobe outcomes
  // ==========================================================================

  typedef bit [159:0] record_t;

  // known is 0 where a record made in scan mode takes an entry that was not
  // written since the last log reset
  typedef struct {
    record_t data;
    longint  strobe_cycle;
    bit      summary;
    bit      known;
  } log_entry_t;

  typedef enum int {STROBE_DROPPED, STROBE_UNDERRUN, STROBE_COMPARED} strobe_kind_t;

  typedef struct {
    strobe_kind_t kind;
    bit [127:0]   fail;
    bit           record;
    int           pattern;
    int           word;
  } strobe_result_t;

  // ==========================================================================
  // Utility functions
  // ==========================================================================

  function automatic int popcount128(bit [127:0] value);
    int total = 0;
    for (int k = 0; k < CHAINS; k++) total += int'(value[k]);
    return total;
  endfunction

  function automatic int first_set128(bit [127:0] value);
    for (int k = 0; k < CHAINS; k++) if (value[k]) return k;
    return 0;
  endfunction

  function automatic bit [31:0] add_saturate(bit [31:0] value, bit [31:0] step);
    bit [32:0] sum = {1'b0, value} + {1'b0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Chain watched by channel c in pass g, or -1 where the channel is unused
  function automatic int locator_chain(int channels, int c, int g);
    int m = channels / SLICES;
    int s = c / m;
    int j = c % m;
    if (j + g * m >= SLICE_CHAINS) return -1;
    return SLICE_CHAINS * s + j + g * m;
  endfunction

  function automatic int locator_passes(int channels);
    int m = channels / SLICES;
    return (SLICE_CHAINS + m - 1) / m;
  endfunction

  // Mapping self-check: every channel stays in its slice and a full sweep
  // covers each chain exactly once. Returns the number of faults.
  function automatic int locator_mapping_faults(int channels);
    int faults = 0;
    int seen [CHAINS];
    int m = channels / SLICES;
    for (int k = 0; k < CHAINS; k++) seen[k] = 0;
    for (int g = 0; g < locator_passes(channels); g++) begin
      for (int c = 0; c < channels; c++) begin
        int chain = locator_chain(channels, c, g);
        if (chain < 0) continue;
        if (chain / SLICE_CHAINS != c / m) faults++;
        if (chain >= CHAINS) faults++;
        else seen[chain]++;
      end
    end
    for (int k = 0; k < CHAINS; k++) if (seen[k] != 1) faults++;
    return faults;
  endfunction

  function automatic reg_domain_t register_domain(bit [11:0] addr);
    bit [11:0] word = {addr[11:2], 2'b00};
    case (word)
      ADDR_ID:                                  return DOMAIN_PCLK;
      ADDR_CTRL, ADDR_PATTERN_LENGTH, ADDR_START_PATTERN, ADDR_TEST_PATTERNS,
      ADDR_STATUS, ADDR_SHIFT_COUNT, ADDR_FAIL_SHIFTS, ADDR_FAIL_BITS,
      ADDR_UNDERRUNS, ADDR_LOST_RECORDS, ADDR_DROPPED_STROBES,
      ADDR_READ_POSITION, ADDR_LOAD_POSITION, ADDR_LOC_CTRL:
                                                return DOMAIN_CLK;
      ADDR_LOG_STATUS:                          return DOMAIN_PCLK;
      ADDR_LOG_HEADER, ADDR_LOG_VECTOR0, ADDR_LOG_VECTOR1, ADDR_LOG_VECTOR2,
      ADDR_LOG_VECTOR3, ADDR_LOG_POP:           return DOMAIN_LOG;
      default: begin
        if (word >= 12'h200 && word <= 12'h27C) return DOMAIN_CLK;
        if (word >= 12'h400 && word <= 12'h5FC) return DOMAIN_CLK;
        return DOMAIN_NONE;
      end
    endcase
  endfunction

  function automatic bit register_writable(bit [11:0] addr);
    bit [11:0] word = {addr[11:2], 2'b00};
    return word == ADDR_CTRL || word == ADDR_PATTERN_LENGTH || word == ADDR_START_PATTERN ||
           word == ADDR_TEST_PATTERNS || word == ADDR_LOC_CTRL || word == ADDR_LOG_POP;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class sdu_model;

    int channels;

    // ---------------------------------------------------------------- control
    bit        enable;
    bit [8:0]  pattern_length;
    bit [14:0] start_pattern;
    bit [15:0] test_patterns;
    bit        loc_enable;
    bit [2:0]  loc_pass;
    bit        mbist_mode;
    bit        core_in_reset;
    bit        log_in_reset;
    bit        drop_on_full;
    bit        scan_mode;

    // ---------------------------------------------------------------- store
    int         load_pattern;
    int         load_word;
    bit         load_mask_next;
    bit [127:0] held_expected;
    int         read_pattern;
    int         read_word;
    int         half_tag      [2];
    bit         word_loaded   [2][STORE_WORDS];
    longint     word_mask_cycle     [2][STORE_WORDS];
    bit [127:0] word_expected [2][STORE_WORDS];
    bit [127:0] word_mask     [2][STORE_WORDS];
    longint     last_strobe_edge;

    // ---------------------------------------------------------------- counters
    bit [31:0] shift_count;
    bit [31:0] fail_shifts;
    bit [31:0] fail_bits;
    bit [31:0] underruns;
    bit [31:0] lost_records;
    bit [31:0] dropped_strobes;
    bit [7:0]  fail_count [CHAINS];

    // ---------------------------------------------------------------- pattern totals
    int pattern_fail_shifts;
    int pattern_fail_bits;
    int pattern_underruns;
    int pattern_first_shift;
    int pattern_first_chain;

    // ---------------------------------------------------------------- locator
    int         loc_index;
    bit [127:0] loc_previous;
    int         loc_first [MAX_CHANNELS];
    int         loc_last  [MAX_CHANNELS];
    int         loc_count [MAX_CHANNELS];

    // ---------------------------------------------------------------- log
    log_entry_t log_queue [$];

    // Contents of the log's circular buffer, counted from the entry that the
    // first record after a log reset takes
    record_t    slot_data  [LOG_DEPTH];
    bit         slot_known [LOG_DEPTH];
    int         write_slot;

    function new(int channel_count = 32);
      channels = channel_count;
      reset_core();
      reset_log();
      mbist_mode = 0;
      drop_on_full = 0;
      scan_mode = 0;
    endfunction

    // ==========================================================================
    // Resets and modes
    // ==========================================================================

    function void reset_core();
      enable           = 0;
      pattern_length   = 9'h1FF;
      start_pattern    = 0;
      test_patterns    = 0;
      loc_enable       = 0;
      loc_pass         = 0;
      load_pattern     = 0;
      load_word        = 0;
      load_mask_next   = 0;
      held_expected    = '0;
      read_pattern     = 0;
      read_word        = 0;
      half_tag[0]      = -1;
      half_tag[1]      = -1;
      last_strobe_edge = -100;
      clear_counters();
      clear_pattern_totals();
      clear_locator();
      reset_log();
    endfunction

    function void reset_log();
      log_queue.delete();
      forget_log_slots();
    endfunction

    // After a log reset the entry that the next record takes is not known
    function void forget_log_slots();
      write_slot = 0;
      for (int i = 0; i < LOG_DEPTH; i++) slot_known[i] = 0;
    endfunction

    function void clear_counters();
      shift_count     = 0;
      fail_shifts     = 0;
      fail_bits       = 0;
      underruns       = 0;
      lost_records    = 0;
      dropped_strobes = 0;
      for (int k = 0; k < CHAINS; k++) fail_count[k] = 0;
    endfunction

    function void clear_pattern_totals();
      pattern_fail_shifts = 0;
      pattern_fail_bits   = 0;
      pattern_underruns   = 0;
      pattern_first_shift = 0;
      pattern_first_chain = 0;
    endfunction

    function void clear_locator();
      loc_index    = 0;
      loc_previous = '0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        loc_first[c] = LOC_NONE;
        loc_last[c]  = LOC_NONE;
        loc_count[c] = 0;
      end
    endfunction

    function void arm();
      enable         = 1;
      load_pattern   = start_pattern;
      load_word      = 0;
      load_mask_next = 0;
      read_pattern   = start_pattern;
      read_word      = 0;
      half_tag[0]    = -1;
      half_tag[1]    = -1;
      clear_pattern_totals();
    endfunction

    // MBIST entry clears ENABLE, and its exit leaves both halves and the log empty
    function void enter_mbist();
      mbist_mode = 1;
      enable     = 0;
    endfunction

    function void leave_mbist();
      mbist_mode  = 0;
      half_tag[0] = -1;
      half_tag[1] = -1;
      reset_log();
    endfunction

    // ==========================================================================
    // Store
    // ==========================================================================

    function longint linear(int pattern, int word);
      return longint'(pattern) * (longint'(pattern_length) + 1) + word;
    endfunction

    function int final_pattern();
      return int'(start_pattern) + int'(test_patterns) - 1;
    endfunction

    // Words loaded from the read position on, in a row
    function int loaded_ahead();
      longint ahead = linear(load_pattern, load_word) - linear(read_pattern, read_word);
      if (!enable || ahead < 0) return 0;
      return int'(ahead);
    endfunction

    function bit end_loaded();
      return enable && test_patterns != 0 && load_pattern > final_pattern();
    endfunction

    function bit store_ready(int margin = STORE_MARGIN);
      return enable && !mbist_mode && !core_in_reset && (loaded_ahead() >= margin || end_loaded());
    endfunction

    function int load_lead();
      return (load_pattern - read_pattern) & 32'h7FFF;
    endfunction

    function bit load_allowed();
      int lead = load_lead();
      return enable && !mbist_mode && !core_in_reset && (lead <= 1 || lead >= LEAD_BEHIND);
    endfunction

    // load_ready may fall early while the load is exactly one pattern ahead
    function bit load_ready_exact();
      return !load_allowed() || load_lead() != 1;
    endfunction

    // One beat at a clk edge. Returns 0 when the design had no right to take it.
    function bit load_transfer(longint at_cycle, bit [127:0] data);
      int half;
      bit legal = load_allowed();
      if (!load_mask_next) begin
        if (load_word == 0) begin
          half = load_pattern & 1;
          half_tag[half] = load_pattern;
          for (int n = 0; n < STORE_WORDS; n++) word_loaded[half][n] = 0;
        end
        held_expected  = data;
        load_mask_next = 1;
        return legal;
      end

      // Scan mode holds the store macros disabled, so the word keeps its old contents
      half = load_pattern & 1;
      if (linear(load_pattern, load_word) >= linear(read_pattern, read_word) && half_tag[half] == load_pattern) begin
        if (!scan_mode) begin
          word_expected[half][load_word] = held_expected;
          word_mask[half][load_word]     = data;
        end
        word_mask_cycle[half][load_word] = at_cycle;
        word_loaded[half][load_word]     = 1;
      end
      load_mask_next = 0;
      if (load_word >= int'(pattern_length)) begin
        load_word    = 0;
        load_pattern = load_pattern + 1;
      end
      else begin
        load_word = load_word + 1;
      end
      return legal;
    endfunction

    // ==========================================================================
    // Strobes
    // ==========================================================================

    function strobe_result_t strobe(longint at_cycle, bit [127:0] response);
      strobe_result_t result;
      int half;
      bit back_to_back = (at_cycle == last_strobe_edge + 1);

      result.kind    = STROBE_DROPPED;
      result.fail    = '0;
      result.record  = 0;
      result.pattern = read_pattern;
      result.word    = read_word;
      last_strobe_edge = at_cycle;

      if (core_in_reset) return result;
      if (!enable || mbist_mode || back_to_back) begin
        dropped_strobes = add_saturate(dropped_strobes, 1);
        return result;
      end

      half = read_pattern & 1;
      result.kind = STROBE_UNDERRUN;
      if (half_tag[half] == read_pattern && word_loaded[half][read_word] &&
          at_cycle - word_mask_cycle[half][read_word] >= LOAD_GAP_MIN)
        result.kind = STROBE_COMPARED;

      if (result.kind == STROBE_UNDERRUN) begin
        underruns = add_saturate(underruns, 1);
        pattern_underruns++;
      end
      else begin
        bit [127:0] fail = (response ^ word_expected[half][read_word]) & ~word_mask[half][read_word];
        result.fail = fail;
        shift_count = add_saturate(shift_count, 1);
        if (fail != 0) begin
          int bits  = popcount128(fail);
          int first = first_set128(fail);
          fail_shifts = add_saturate(fail_shifts, 1);
          fail_bits   = add_saturate(fail_bits, bits);
          for (int k = 0; k < CHAINS; k++)
            if (fail[k] && fail_count[k] != 8'hFF) fail_count[k]++;
          if (pattern_fail_shifts == 0) begin
            pattern_first_shift = read_word;
            pattern_first_chain = first;
          end
          pattern_fail_shifts++;
          pattern_fail_bits += bits;
          result.record = push_record({1'b0, read_pattern[14:0], read_word[8:0], first[6:0], fail}, at_cycle, 0);
        end
      end

      locator_strobe(response);

      if (read_word >= int'(pattern_length)) begin
        if (pattern_fail_shifts > 0) begin
          bit [127:0] totals = {32'd0, pattern_underruns[31:0], pattern_fail_bits[31:0], pattern_fail_shifts[31:0]};
          void'(push_record({1'b1, read_pattern[14:0], pattern_first_shift[8:0], pattern_first_chain[6:0], totals}, at_cycle, 1));
        end
        clear_pattern_totals();
        read_word    = 0;
        read_pattern = read_pattern + 1;
      end
      else begin
        read_word = read_word + 1;
      end
      return result;
    endfunction

    // Returns 1 when the record is kept. In scan mode the log macros are
    // disabled: the record takes its entry, which keeps its old contents.
    function bit push_record(record_t data, longint at_cycle, bit summary);
      log_entry_t entry;
      if (log_in_reset || (drop_on_full && log_queue.size() >= LOG_DEPTH)) begin
        lost_records = add_saturate(lost_records, 1);
        return 0;
      end
      if (!scan_mode) begin
        slot_data[write_slot]  = data;
        slot_known[write_slot] = 1;
      end
      entry.data         = slot_data[write_slot];
      entry.known        = slot_known[write_slot];
      entry.strobe_cycle = at_cycle;
      entry.summary      = summary;
      write_slot         = (write_slot + 1) % LOG_DEPTH;
      log_queue.push_back(entry);
      return 1;
    endfunction

    // ==========================================================================
    // Locator
    // ==========================================================================

    function void locator_strobe(bit [127:0] response);
      if (!loc_enable) return;
      if (loc_index >= 1) begin
        for (int c = 0; c < channels; c++) begin
          int chain = locator_chain(channels, c, loc_pass);
          if (chain < 0) continue;
          if (response[chain] != loc_previous[chain]) begin
            if (loc_count[c] == 0) loc_first[c] = loc_index;
            loc_last[c] = loc_index;
            if (loc_count[c] < LOC_NONE) loc_count[c]++;
          end
        end
      end
      loc_previous = response;
      if (loc_index < LOC_NONE) loc_index++;
    endfunction

    function bit [31:0] locator_word(int c, bit second);
      int chain;
      if (c >= channels) return 0;
      chain = locator_chain(channels, c, loc_pass);
      if (!second) return {4'd0, loc_last[c][11:0], 4'd0, loc_first[c][11:0]};
      if (chain < 0) return {1'b1, 8'd0, 7'd0, 4'd0, loc_count[c][11:0]};
      return {1'b0, 8'd0, chain[6:0], 4'd0, loc_count[c][11:0]};
    endfunction

    // ==========================================================================
    // Flags
    // ==========================================================================

    function int log_free();
      return LOG_DEPTH - log_queue.size();
    endfunction

    function bit log_full(int free_limit = LOG_FULL_FREE);
      return !enable || mbist_mode || core_in_reset || log_in_reset || log_free() <= free_limit;
    endfunction

    // ==========================================================================
    // Registers
    // ==========================================================================

    // Whether an access ends with apb_pslverr
    function bit access_error(bit write, bit [11:0] addr);
      bit [11:0] word = {addr[11:2], 2'b00};
      reg_domain_t domain = register_domain(addr);
      if (domain == DOMAIN_NONE) return 1;
      if (write && !register_writable(addr)) return 1;
      if (!write && word == ADDR_LOG_POP) return 1;
      if (domain == DOMAIN_CLK && core_in_reset) return 1;
      if (domain == DOMAIN_LOG && (log_queue.size() == 0 || log_in_reset || mbist_mode || core_in_reset)) return 1;
      if (write && enable && (word == ADDR_PATTERN_LENGTH || word == ADDR_START_PATTERN || word == ADDR_TEST_PATTERNS)) return 1;
      return 0;
    endfunction

    function bit write_register(bit [11:0] addr, bit [31:0] data);
      bit [11:0] word = {addr[11:2], 2'b00};
      if (access_error(1, addr)) return 1;
      case (word)
        ADDR_CTRL: begin
          if (data[1]) clear_counters();
          if (!mbist_mode && data[0] && !enable) arm();
          if (!mbist_mode && !data[0]) enable = 0;
        end
        ADDR_PATTERN_LENGTH: pattern_length = data[8:0];
        ADDR_START_PATTERN:  start_pattern  = data[14:0];
        ADDR_TEST_PATTERNS:  test_patterns  = data[15:0];
        ADDR_LOC_CTRL: begin
          loc_pass = data[6:4] & pass_mask();
          if (data[0] && !loc_enable) clear_locator();
          loc_enable = data[0];
        end
        ADDR_LOG_POP: void'(log_queue.pop_front());
        default: ;
      endcase
      return 0;
    endfunction

    // PASS has three bits at 16 channels, where a sweep has 8 passes
    function bit [2:0] pass_mask();
      return channels == 16 ? 3'b111 : 3'b011;
    endfunction

    // STATUS bits 4:0; the MBIST bits are left to the caller. The log is held
    // in reset for the whole of MBIST mode.
    function bit [31:0] status_word();
      return {27'd0, log_in_reset || mbist_mode, mbist_mode, store_ready(), log_full(), enable};
    endfunction

    function bit [31:0] read_register(bit [11:0] addr, output bit error);
      bit [11:0] word = {addr[11:2], 2'b00};
      error = access_error(0, addr);
      if (error) return 0;
      case (word)
        ADDR_ID:              return ID_VALUE;
        ADDR_CTRL:            return {31'd0, enable};
        ADDR_PATTERN_LENGTH:  return {23'd0, pattern_length};
        ADDR_START_PATTERN:   return {17'd0, start_pattern};
        ADDR_TEST_PATTERNS:   return {16'd0, test_patterns};
        ADDR_STATUS:          return status_word();
        ADDR_SHIFT_COUNT:     return shift_count;
        ADDR_FAIL_SHIFTS:     return fail_shifts;
        ADDR_FAIL_BITS:       return fail_bits;
        ADDR_UNDERRUNS:       return underruns;
        ADDR_LOST_RECORDS:    return lost_records;
        ADDR_DROPPED_STROBES: return dropped_strobes;
        ADDR_READ_POSITION:   return {1'b0, read_pattern[14:0], 7'd0, read_word[8:0]};
        ADDR_LOAD_POSITION:   return {load_mask_next, load_pattern[14:0], 7'd0, load_word[8:0]};
        ADDR_LOC_CTRL:        return {25'd0, loc_pass, 3'd0, loc_enable};
        ADDR_LOG_STATUS:      return {15'd0, log_in_reset || mbist_mode || core_in_reset, 6'd0, 10'(log_queue.size())};
        ADDR_LOG_HEADER:      return log_queue[0].data[159:128];
        ADDR_LOG_VECTOR0:     return log_queue[0].data[31:0];
        ADDR_LOG_VECTOR1:     return log_queue[0].data[63:32];
        ADDR_LOG_VECTOR2:     return log_queue[0].data[95:64];
        ADDR_LOG_VECTOR3:     return log_queue[0].data[127:96];
        default: begin
          if (word >= 12'h200 && word <= 12'h27C) begin
            int i = (word - 12'h200) / 4;
            return {fail_count[4*i+3], fail_count[4*i+2], fail_count[4*i+1], fail_count[4*i]};
          end
          if (word >= 12'h400 && word <= 12'h5FC) begin
            int offset = word - 12'h400;
            return locator_word(offset / 8, offset[2]);
          end
          return 0;
        end
      endcase
    endfunction

  endclass

endpackage
