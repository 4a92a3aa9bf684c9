`timescale 1ns/1ps

// ============================================================================
// sdu_tb.sv  Self-checking top-level testbench of sdu
// ============================================================================

module sdu_tb;

  import sdu_model_pkg::*;

  localparam int  LOCATOR_CHANNELS = 16;
  localparam int  LOCATOR_PASSES   = (32 + LOCATOR_CHANNELS / 4 - 1) / (LOCATOR_CHANNELS / 4);
  localparam bit [31:0] LOC_CTRL_BITS = LOCATOR_CHANNELS == 16 ? 32'h71 : 32'h31;
  localparam real PCLK_PERIOD      = 20.0;
  localparam real TCK_PERIOD       = 50.0;
  localparam int  APB_WAIT_LIMIT   = 400;
  localparam int  STUCK_CHAIN      = 45;
  localparam int  TOGGLE_CHAIN     = 77;
  localparam int  LAG_START        = 24576;
  localparam real PRE_RESET_NS     = 101.3;
  localparam real PCLK_OFFSET      = 3.1;
  localparam real TCK_OFFSET       = 7.7;

  // MBIST pass lengths: A done at this clk edge after START, B done at this
  // pclk edge after A done, and B done after an empty B selection
  localparam int  MBIST_A_EDGES    = 5130;
  localparam int  MBIST_B_EDGES    = 5130;
  localparam int  MBIST_B_EMPTY    = 4;

  // A timed MBIST_STATUS sample lies this far before or after a done edge
  localparam real SAMPLE_OFFSET    = 1.0;

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_SCAN_CTRL    = 4'b0010;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name;
  int    seed;
  real   period_ns;
  bit    options_ready = 0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] chain_resp;
  logic         chain_shift;
  logic         load_valid;
  logic [127:0] load_data;
  wire          load_ready;
  wire          status_log_full;
  wire          status_store_ready;
  wire          status_fail;
  logic         pclk;
  logic         preset_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk and tck start at odd offsets so that no edge of theirs lines up with clk
  initial begin
    clk       = 0;
    period_ns = 8.333;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    options_ready = 1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // A timed TAP step may hold tck low until tck_rise_at, which IEEE 1149.1
  // allows, so that a rising edge falls at an exact time
  realtime tck_rise_at = -1.0;

  initial begin
    tck = 0;
    #(TCK_OFFSET);
    forever begin
      #(TCK_PERIOD / 2.0);
      if (!tck && tck_rise_at > $realtime) #(tck_rise_at - $realtime);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sdu_model model;
  sdu_model model_other [3];

  longint      cycle = 0;
  realtime     edge_time = 0;
  realtime     clk_edge_step = 0;
  bit          rst_n_at_edge = 0;
  bit          preset_at_edge = 0;
  longint unsigned rng = 0;
  longint unsigned seed_key = 0;

  // ---------------------------------------------------------------- stimulus plan
  typedef enum int {PLAN_SPARSE, PLAN_CLEAN, PLAN_ALLFAIL, PLAN_LOCATOR, PLAN_UNIFORM} plan_t;
  plan_t plan [int];
  int    sparse_permille = 0;
  int    burst_pattern = 0;
  int    burst_first = 0;
  int    burst_last = 0;
  int    cfg_pattern_length = 0;

  // ---------------------------------------------------------------- DMA
  bit         dma_run = 0;
  int         dma_pattern = 0;
  int         dma_word = 0;
  bit         dma_mask_beat = 0;
  int         dma_last_pattern = 0;
  bit         dma_done = 0;
  int         dma_bubble_permille = 0;
  int         dma_stall_permille = 0;
  int         dma_stall_max = 0;
  int         dma_stall_left = 0;
  bit         dma_block = 0;
  bit         dma_block_mask = 0;
  int         dma_block_pattern = 0;
  int         dma_block_word = 0;
  bit         xfer_pending = 0;
  bit [127:0] xfer_data = 0;
  longint     last_xfer_edge = 0;

  // ---------------------------------------------------------------- test controller
  bit         ctl_run = 0;
  bit         ctl_hold = 0;
  bit         ctl_obey = 0;
  int         ctl_pattern = 0;
  int         ctl_word = 0;
  int         ctl_last_pattern = 0;
  int         ctl_stop_pattern = 0;
  int         ctl_stop_word = 0;
  bit         ctl_done = 0;
  longint     ctl_last_edge = 0;
  int         ctl_sent = 0;
  int         ctl_reaction_left = 0;
  bit         ctl_aggressive = 0;
  int         ctl_jitter_permille = 0;
  int         ctl_double_at = 0;
  int         ctl_extra_count = 0;
  int         ctl_extra_left = 0;
  int         gap_pattern = 0;
  int         gap_word = 0;
  int         gap_cycles = -1;
  longint     one_shot_edge = -1;
  int         force_strobes = 0;
  longint     force_last_edge = 0;
  bit         strobe_pending = 0;
  bit         strobe_obeyed = 0;
  bit         strobe_next_obeyed = 0;
  bit [127:0] strobe_resp = 0;
  longint     last_strobe_edge = 0;

  // ---------------------------------------------------------------- checks
  bit         clk_checks_on = 0;
  bit         pclk_checks_on = 0;
  bit         tck_checks_on = 0;
  int         clk_ctrl_busy = 0;
  longint     suspend_until = 0;
  bit         flag_checks_off = 0;
  byte        fail_expect [longint];
  bit         fail_free = 0;
  int         store_on_run = 0;
  int         store_off_run = 0;
  int         full_on_run = 0;
  int         full_off_run = 0;
  bit         ready_checks_on = 0;
  int         ready_on_run = 0;
  int         ready_off_run = 0;
  longint     logreset_from = 0;
  longint     logreset_to = 0;
  bit         uncertain = 0;
  longint     uncertain_edge [$];
  bit [127:0] uncertain_resp [$];
  longint     uncertain_from = 0;
  realtime    tck_rise_time = 0;

  // ---------------------------------------------------------------- measurements
  bit      measure_rate = 0;
  longint  rate_first_edge = 0;
  longint  rate_last_edge = 0;
  int      rate_strobes = 0;
  longint  latency_edge = 0;
  int      latency_cycles = 0;
  int      burst_strobes = 0;
  int      burst_records = 0;
  realtime burst_start_time = 0;
  realtime burst_end_time = 0;
  int      records_checked = 0;

  // ---------------------------------------------------------------- APB and log drain
  bit      apb_lock = 0;
  realtime apb_free_time = 0;
  realtime apb_setup_time = 0;
  bit      apb_aborted = 0;
  bit      drain_enable = 0;
  bit      drain_busy = 0;
  int      drain_full_every = 0;

  // ---------------------------------------------------------------- TAP
  typedef enum int {HOOK_NONE, HOOK_MBIST_ENTRY, HOOK_MBIST_START, HOOK_MBIST_EXIT, HOOK_MARK} hook_t;
  hook_t   tap_hook = HOOK_NONE;
  bit      tap_hook_armed = 0;
  realtime mbist_start_time = 0;
  longint  mbist_start_cycle = 0;
  realtime update_time = 0;
  longint  update_cycle = 0;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers and stimulus data
  // ==========================================================================

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned rand32();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return int'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic bit [127:0] hash128(int pattern, int word, int lane);
    longint unsigned a = mix64(seed_key ^ (longint'(pattern) << 24) ^ (longint'(word) << 8) ^ longint'(lane));
    longint unsigned b = mix64(a ^ 64'hA076_1D64_78BD_642F);
    return {a, b};
  endfunction

  function automatic plan_t plan_of(int pattern);
    if (plan.exists(pattern)) return plan[pattern];
    return PLAN_SPARSE;
  endfunction

  function automatic bit all_fail_word(int pattern, int word);
    return plan_of(pattern) == PLAN_ALLFAIL ||
           (pattern == burst_pattern && word >= burst_first && word <= burst_last);
  endfunction

  function automatic bit toggle_bit(int word);
    return (word >= 5 && word < 20) || word == 41;
  endfunction

  // A uniform pattern holds the same expected word and mask at every shift
  function automatic bit [127:0] gen_expected(int pattern, int word);
    if (plan_of(pattern) == PLAN_UNIFORM) return hash128(0, 0, 11);
    return hash128(pattern, word, 1);
  endfunction

  function automatic bit [127:0] gen_mask(int pattern, int word);
    bit [127:0] mask;
    if (all_fail_word(pattern, word)) return '0;
    if (plan_of(pattern) == PLAN_UNIFORM) return hash128(0, 0, 12) & hash128(0, 0, 13);
    mask = hash128(pattern, word, 2) & hash128(pattern, word, 3) & hash128(pattern, word, 4);
    if (plan_of(pattern) == PLAN_LOCATOR) begin
      mask[STUCK_CHAIN]  = 1;
      mask[TOGGLE_CHAIN] = 1;
    end
    return mask;
  endfunction

  function automatic bit [127:0] gen_response(int pattern, int word);
    bit [127:0] value = gen_expected(pattern, word);
    bit [127:0] pick;
    bit [127:0] flips;
    if (all_fail_word(pattern, word)) return ~value;
    case (plan_of(pattern))
      PLAN_CLEAN:   return value;
      PLAN_LOCATOR: begin
        value[STUCK_CHAIN]  = 1;
        value[TOGGLE_CHAIN] = toggle_bit(word);
        return value;
      end
      default: begin
        pick = hash128(pattern, word, 5);
        if (int'(pick[31:0] % 1000) >= sparse_permille) return value;
        flips = hash128(pattern, word, 6) & hash128(pattern, word, 7) & hash128(pattern, word, 8);
        flips[pick[40:34]] = 1;
        return value ^ flips;
      end
    endcase
  endfunction

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  always @(posedge clk) begin
    cycle         = cycle + 1;
    clk_edge_step = $realtime - edge_time;
    edge_time     = $realtime;
    rst_n_at_edge = rst_n;
  end

  always @(posedge pclk) preset_at_edge = preset_n;

  always @(posedge tck) tck_rise_time = $realtime;

  function automatic bit suspended(longint k);
    return clk_ctrl_busy > 0 || k < suspend_until || flag_checks_off;
  endfunction

  // ==========================================================================
  // clk side: model update, port checks, controller and DMA
  // ==========================================================================

  always @(negedge clk) if (options_ready) clk_step();

  task automatic clk_step();
    longint k = cycle;

    if (strobe_pending) begin
      last_strobe_edge = k;
      if (uncertain && !model.core_in_reset) begin
        uncertain_edge.push_back(k);
        uncertain_resp.push_back(strobe_resp);
        fail_expect[k + RECORD_LATENCY - 1] = 2;
      end
      else begin
        note_strobe(k, model.strobe(k, strobe_resp), strobe_resp, strobe_obeyed);
      end
    end

    // load_ready has no asynchronous reset, so a beat can meet it high at the
    // first edge after rst_n falls; the unit drops that beat
    if (xfer_pending && !rst_n_at_edge) begin
      last_xfer_edge = k;
      dma_advance();
    end
    else if (xfer_pending) begin
      bit legal = model.load_transfer(k, xfer_data);
      last_xfer_edge = k;
      if (gap_cycles > 0 && dma_mask_beat && dma_pattern == gap_pattern && dma_word == gap_word) begin
        one_shot_edge = k + gap_cycles;
        gap_cycles    = -1;
      end
      if (!legal && !suspended(k) && !uncertain)
        fail($sformatf("load beat taken at cycle %0d without the right to it (armed %0d, MBIST %0d, load pattern %0d, read pattern %0d)",
                       k, model.enable, model.mbist_mode, model.load_pattern, model.read_pattern));
      dma_advance();
    end

    check_clk_ports(k);
    drive_controller(k);
    drive_dma();
    xfer_pending   = load_valid && load_ready === 1'b1;
    xfer_data      = load_data;
    strobe_pending = chain_shift;
    strobe_obeyed  = chain_shift && strobe_next_obeyed;
    strobe_resp    = chain_resp;
  endtask

  task automatic note_strobe(longint k, strobe_result_t result, bit [127:0] response, bit obeyed);
    longint when = k + RECORD_LATENCY - 1;
    case (result.kind)
      STROBE_UNDERRUN: begin
        if (obeyed)
          fail($sformatf("underrun at cycle %0d on word %0d of pattern %0d, sent while status_store_ready was obeyed",
                         k, result.word, result.pattern));
      end
      STROBE_COMPARED: begin
        if (result.fail != 0) begin
          fail_expect[when] = fail_free ? 2 : result.record;
          if (latency_edge < 0 && result.record && !fail_free) latency_edge = k;
        end
        if (measure_rate) begin
          if (rate_strobes == 0) rate_first_edge = k;
          rate_last_edge = k;
          rate_strobes++;
        end
        if (result.pattern == burst_pattern && result.word >= burst_first && result.word <= burst_last) begin
          if (burst_strobes == 0) burst_start_time = edge_time;
          burst_end_time = edge_time + (RECORD_LATENCY - 1) * period_ns;
          burst_strobes++;
        end
      end
      default: ;
    endcase
    if (model.loc_enable) begin
      foreach (model_other[i]) begin
        model_other[i].loc_enable = 1;
        model_other[i].locator_strobe(response);
      end
    end
  endtask

  task automatic check_clk_ports(longint k);
    byte expected;
    bit  armed;
    if (!clk_checks_on) return;

    // scan_out is left alone: the RTL ties it low, the stitched netlist does not
    if ($isunknown({load_ready, status_log_full, status_store_ready, status_fail}))
      fail($sformatf("clk-domain output unknown at cycle %0d", k));

    expected = 0;
    if (fail_expect.exists(k)) begin
      expected = fail_expect[k];
      fail_expect.delete(k);
    end
    if (fail_free) expected = 2;
    if (!rst_n_at_edge) expected = 0;
    if (expected != 2 && status_fail !== expected[0])
      fail($sformatf("status_fail is %b at cycle %0d, expected %0d (a record enters the FIFO at cycle 7 of its strobe)",
                     status_fail, k, expected));
    if (latency_edge >= 0 && latency_cycles < 0 && status_fail === 1'b1)
      latency_cycles = int'(k - latency_edge) + 1;

    if (!rst_n_at_edge) begin
      if (load_ready !== 1'b0 || status_log_full !== 1'b1 || status_store_ready !== 1'b0)
        fail($sformatf("outputs not at their reset values at cycle %0d with rst_n low (ready %b full %b store %b)",
                       k, load_ready, status_log_full, status_store_ready));
      store_on_run = 0; store_off_run = 0; full_on_run = 0; full_off_run = 0;
      ready_on_run = 0; ready_off_run = 0;
    end
    else if (suspended(k)) begin
      store_on_run = 0; store_off_run = 0; full_on_run = 0; full_off_run = 0;
      ready_on_run = 0; ready_off_run = 0;
    end
    else begin
      armed = model.enable && !model.mbist_mode && !model.core_in_reset;
      if (!armed) begin
        if (load_ready !== 1'b0)         fail($sformatf("load_ready high at cycle %0d while the unit is disarmed, in MBIST or in reset", k));
        if (status_log_full !== 1'b1)    fail($sformatf("status_log_full low at cycle %0d while the unit is disarmed, in MBIST or in reset", k));
        if (status_store_ready !== 1'b0) fail($sformatf("status_store_ready high at cycle %0d while the unit is disarmed, in MBIST or in reset", k));
      end
      else begin
        // The flag counts a word once it is written into the store and drops
        // a strobe taken in the same cycle, so it may dip at the exact margin
        store_on_run  = model.store_ready(STORE_MARGIN + 2) ? store_on_run + 1 : 0;
        store_off_run = model.store_ready() ? 0 : store_off_run + 1;
        full_on_run   = model.log_full(LOG_FULL_FREE) ? full_on_run + 1 : 0;
        full_off_run  = model.log_full(LOG_FULL_FREE) ? 0 : full_off_run + 1;
        if (store_on_run >= 8 && status_store_ready !== 1'b1)
          fail($sformatf("status_store_ready low at cycle %0d with %0d words loaded ahead", k, model.loaded_ahead()));
        if (store_off_run >= 8 && status_store_ready !== 1'b0)
          fail($sformatf("status_store_ready high at cycle %0d with only %0d words loaded ahead", k, model.loaded_ahead()));
        if (full_on_run >= 20 && status_log_full !== 1'b1)
          fail($sformatf("status_log_full low at cycle %0d with %0d free log entries", k, model.log_free()));
        if (full_off_run >= 20 && status_log_full !== 1'b0)
          fail($sformatf("status_log_full high at cycle %0d with %0d free log entries", k, model.log_free()));

        // load_ready against the pattern lead, once settled
        if (ready_checks_on) begin
          ready_on_run  = model.load_ready_exact() &&  model.load_allowed() ? ready_on_run + 1 : 0;
          ready_off_run = model.load_ready_exact() && !model.load_allowed() ? ready_off_run + 1 : 0;
          if (ready_on_run >= 8 && load_ready !== 1'b1)
            fail($sformatf("load_ready low at cycle %0d with the load pattern %0d leading the read by %0d modulo 2^15",
                           k, model.load_pattern, model.load_lead()));
          if (ready_off_run >= 8 && load_ready !== 1'b0)
            fail($sformatf("load_ready high at cycle %0d with the load pattern %0d leading the read by %0d modulo 2^15",
                           k, model.load_pattern, model.load_lead()));
        end
      end
    end

    if (k >= logreset_from && k <= logreset_to && status_log_full !== 1'b1)
      fail($sformatf("status_log_full low at cycle %0d while the log is in reset", k));
  endtask

  // ---------------------------------------------------------------- controller
  task automatic drive_controller(longint k);
    bit go         = 0;
    bit first_halt = 0;
    bit halt       = status_log_full !== 1'b0 || status_store_ready !== 1'b1;
    bit due;

    strobe_next_obeyed = 0;
    if (ctl_obey && halt) begin
      // The allowance of four strobes applies only to a controller that is
      // shifting when the flag rises; a stopped one waits for the flag
      if (ctl_reaction_left < 0) begin
        bit running = k + 1 - ctl_last_edge <= 3;
        ctl_reaction_left = running ? rand_below(5) : 0;
        ctl_aggressive    = running && rand_below(2);
        first_halt        = 1;
      end
    end
    else begin
      ctl_reaction_left = -1;
    end

    // Back-to-back strobes, a protocol error the unit must drop
    if (ctl_double_at >= 0 && chain_shift && ctl_sent == ctl_double_at) begin
      ctl_double_at  = -1;
      ctl_extra_left = ctl_extra_count;
    end
    if (ctl_extra_left > 0 && chain_shift) begin
      ctl_extra_left--;
      chain_shift   = 1;
      chain_resp    = hash128(k, 7, 9);
      ctl_last_edge = k + 1;
      return;
    end

    due = ctl_run && !ctl_done && !ctl_hold && (k + 1 - ctl_last_edge >= 2);

    // A strobe placed a set number of edges after a mask beat
    if (one_shot_edge == k + 1) begin
      one_shot_edge    = -1;
      ctl_done         = 0;
      ctl_stop_pattern = ctl_pattern;
      ctl_stop_word    = ctl_word + 1;
      go               = 1;
      due              = 0;
    end
    if (due && ctl_jitter_permille > 0 && rand_below(1000) < ctl_jitter_permille) due = 0;
    if (due && ctl_pattern == ctl_stop_pattern && ctl_word == ctl_stop_word) begin
      ctl_done = 1;
      due      = 0;
    end
    if (due) begin
      if (!ctl_obey || ctl_reaction_left < 0)      go = 1;
      else if (first_halt && ctl_aggressive)       go = 1;
      else if (ctl_reaction_left > 0) begin
        go = 1;
        ctl_reaction_left--;
      end
    end

    if (go) begin
      strobe_next_obeyed = ctl_obey;
      chain_shift   = 1;
      chain_resp    = gen_response(ctl_pattern, ctl_word);
      ctl_last_edge = k + 1;
      ctl_sent++;
      if (ctl_word >= cfg_pattern_length) begin
        ctl_word = 0;
        ctl_pattern++;
        if (ctl_pattern > ctl_last_pattern) ctl_done = 1;
      end
      else begin
        ctl_word++;
      end
    end
    else if (force_strobes > 0 && !chain_shift && k + 1 - force_last_edge >= 4 && k + 1 - ctl_last_edge >= 3) begin
      chain_shift     = 1;
      chain_resp      = hash128(k, 3, 10);
      force_last_edge = k + 1;
      ctl_last_edge   = k + 1;
      force_strobes--;
    end
    else begin
      chain_shift = 0;
    end
  endtask

  // ---------------------------------------------------------------- DMA
  task automatic dma_advance();
    if (!dma_mask_beat) begin
      dma_mask_beat = 1;
      return;
    end
    dma_mask_beat = 0;
    if (dma_word >= cfg_pattern_length) begin
      dma_word = 0;
      dma_pattern++;
      if (dma_pattern > dma_last_pattern) dma_done = 1;
    end
    else begin
      dma_word++;
    end
    if (dma_stall_permille > 0 && rand_below(1000) < dma_stall_permille)
      dma_stall_left = 1 + rand_below(dma_stall_max);
  endtask

  task automatic drive_dma();
    bit valid = 0;
    if (dma_run && !dma_done) begin
      if (dma_block && dma_pattern == dma_block_pattern && dma_word == dma_block_word && dma_mask_beat == dma_block_mask)
        valid = 0;
      else if (dma_stall_left > 0) begin
        dma_stall_left--;
        valid = 0;
      end
      else if (dma_bubble_permille > 0 && rand_below(1000) < dma_bubble_permille)
        valid = 0;
      else
        valid = 1;
    end
    load_valid = valid;
    if (valid) load_data = dma_mask_beat ? gen_mask(dma_pattern, dma_word) : gen_expected(dma_pattern, dma_word);
  endtask

  // ==========================================================================
  // pclk and tck port checks
  // ==========================================================================

  always @(negedge pclk) begin
    if (pclk_checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail("APB output unknown after reset");
      if (!preset_at_edge && apb_pready !== 1'b0)
        fail("apb_pready high while preset_n is low");
    end
  end

  always @(tdo) begin
    if (tck_checks_on && $realtime == tck_rise_time)
      fail("tdo changed on a rising edge of tck");
  end

  always @(negedge tck) begin
    if (tck_checks_on && $isunknown(tdo)) fail("tdo unknown after reset");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Each call of a task is inlined in Verilator, so one process drives the
  // bus and does the checks, and each caller only posts a request
  typedef enum int {OP_READ, OP_WRITE, OP_WRITE_MODEL, OP_EXPECT_MODEL, OP_EXPECT_VALUE, OP_EXPECT_ERROR} apb_op_t;

  bit        apb_request = 0;
  apb_op_t   apb_op;
  bit        apb_op_write;
  bit [11:0] apb_op_addr;
  bit [31:0] apb_op_data;
  bit [31:0] apb_op_mask;
  bit [31:0] apb_result_data;
  bit        apb_result_error;

  initial begin
    wait (options_ready);
    forever begin
      wait (apb_request);
      apb_serve();
      apb_request = 0;
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    int waits = 0;
    if (!(pclk === 1'b0 && $realtime == apb_free_time)) @(negedge pclk);
    while (!preset_n) @(negedge pclk);

    apb_psel       = 1;
    apb_penable    = 0;
    apb_pwrite     = write;
    apb_paddr      = addr;
    apb_pwdata     = wdata;
    apb_setup_time = $realtime;
    apb_aborted    = 0;
    @(negedge pclk);
    apb_penable = 1;
    while (apb_pready !== 1'b1 || !preset_n) begin
      @(negedge pclk);
      if (!preset_n || !preset_at_edge) begin
        apb_aborted = 1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d pclk cycles", write ? "write" : "read", addr, APB_WAIT_LIMIT));
    end

    rdata = apb_prdata;
    error = apb_pslverr;
    if (!apb_aborted) begin
      if (error && !write && rdata !== 32'd0)
        fail($sformatf("read of 0x%03h ended with an error but data 0x%08h", addr, rdata));
      @(negedge pclk);
    end
    else begin
      rdata = 0;
      error = 1;
    end
    apb_psel      = 0;
    apb_penable   = 0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_serve();
    bit [31:0] data;
    bit [31:0] expected;
    bit        error;
    bit        expected_error;
    bit        clk_side = register_domain(apb_op_addr) == DOMAIN_CLK && apb_op == OP_WRITE_MODEL;

    if (clk_side) clk_ctrl_busy++;
    apb_transfer(apb_op_write, apb_op_addr, apb_op == OP_EXPECT_VALUE ? 32'd0 : apb_op_data, data, error);
    case (apb_op)
      OP_WRITE_MODEL: begin
        expected_error = model.access_error(1, apb_op_addr);
        if (error !== expected_error)
          fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %b, expected %b", apb_op_data, apb_op_addr, error, expected_error));
        if (!error) void'(model.write_register(apb_op_addr, apb_op_data));
      end
      OP_EXPECT_MODEL: begin
        expected = model.read_register(apb_op_addr, expected_error);
        if (error !== expected_error || (data & apb_op_mask) !== (expected & apb_op_mask))
          fail($sformatf("read of 0x%03h gave 0x%08h (error %b), model 0x%08h (error %b), compared bits 0x%08h",
                         apb_op_addr, data, error, expected, expected_error, apb_op_mask));
      end
      OP_EXPECT_VALUE: begin
        if (error || (data & apb_op_mask) !== (apb_op_data & apb_op_mask))
          fail($sformatf("read of 0x%03h gave 0x%08h (error %b), expected 0x%08h in bits 0x%08h",
                         apb_op_addr, data, error, apb_op_data, apb_op_mask));
      end
      OP_EXPECT_ERROR: begin
        if (!error)
          fail($sformatf("%s of 0x%03h completed without apb_pslverr", apb_op_write ? "write" : "read", apb_op_addr));
      end
      default: ;
    endcase
    if (clk_side) begin
      suspend_until = cycle + 16;
      clk_ctrl_busy--;
    end
    apb_result_data  = data;
    apb_result_error = error;
  endtask

  task automatic apb_call(input apb_op_t op, input bit write, input bit [11:0] addr, input bit [31:0] data,
                          input bit [31:0] mask, output bit [31:0] result, output bit error);
    while (apb_lock) @(negedge pclk);
    apb_lock     = 1;
    apb_op       = op;
    apb_op_write = write;
    apb_op_addr  = addr;
    apb_op_data  = data;
    apb_op_mask  = mask;
    apb_request  = 1;
    wait (!apb_request);
    result   = apb_result_data;
    error    = apb_result_error;
    apb_lock = 0;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    apb_call(write ? OP_WRITE : OP_READ, write, addr, wdata, '1, rdata, error);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    apb_call(OP_READ, 0, addr, 0, '1, data, error);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] result;
    bit        error;
    apb_call(OP_WRITE_MODEL, 1, addr, data, '1, result, error);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] result;
    bit        error;
    apb_call(OP_EXPECT_MODEL, 0, addr, 0, mask, result, error);
  endtask

  task automatic reg_expect_value(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] result;
    bit        error;
    apb_call(OP_EXPECT_VALUE, 0, addr, value, mask, result, error);
  endtask

  task automatic expect_error(input bit write, input bit [11:0] addr, input bit [31:0] wdata = 32'hFFFF_FFFF);
    bit [31:0] result;
    bit        error;
    apb_call(OP_EXPECT_ERROR, write, addr, wdata, '1, result, error);
  endtask

  // ==========================================================================
  // Log drain
  // ==========================================================================

  initial begin
    wait (options_ready);
    forever begin
      @(negedge pclk);
      if (drain_enable) begin
        drain_busy = 1;
        drain_pass();
        drain_busy = 0;
      end
    end
  end

  task automatic drain_pass();
    bit [31:0] status;
    bit        error;
    int        count;
    reg_read(ADDR_LOG_STATUS, status, error);
    if (error) fail("LOG_STATUS read ended with an error");
    count = int'(status[9:0]);
    if (count > model.log_queue.size())
      fail($sformatf("LOG_STATUS shows %0d records, the model made only %0d", count, model.log_queue.size()));
    if (count == 0) begin
      repeat (4) @(negedge pclk);
      return;
    end
    for (int i = 0; i < count && drain_enable; i++) drain_record(0);
  endtask

  task automatic drain_record(input bit full);
    log_entry_t entry;
    bit [31:0]  data;
    bit         error;
    bit [11:0]  lanes [4] = '{ADDR_LOG_VECTOR0, ADDR_LOG_VECTOR1, ADDR_LOG_VECTOR2, ADDR_LOG_VECTOR3};
    int         pattern;
    int         word;

    if (model.log_queue.size() == 0) fail("the log holds a record that the model never made");
    entry = model.log_queue[0];
    reg_read(ADDR_LOG_HEADER, data, error);
    if (!entry.known) begin
      if (error) fail($sformatf("log record %0d header read ended with an error", records_checked));
    end
    else if (error || data !== entry.data[159:128])
      fail($sformatf("log record %0d header 0x%08h (error %b), expected 0x%08h from the strobe at cycle %0d",
                     records_checked, data, error, entry.data[159:128], entry.strobe_cycle));
    if (entry.known && (full || entry.summary || drain_full_every <= 1 || records_checked % drain_full_every == 0)) begin
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(lanes[lane], data, error);
        if (error || data !== entry.data[32 * lane +: 32])
          fail($sformatf("log record %0d vector word %0d 0x%08h (error %b), expected 0x%08h (header 0x%08h)",
                         records_checked, lane, data, error, entry.data[32 * lane +: 32], entry.data[159:128]));
      end
    end
    reg_write(ADDR_LOG_POP, 0);
    records_checked++;
    pattern = int'(entry.data[158:144]);
    word    = int'(entry.data[143:135]);
    if (!entry.summary && pattern == (burst_pattern & 32'h7FFF) && word >= burst_first && word <= burst_last)
      burst_records++;
  endtask

  task automatic stop_drain();
    drain_enable = 0;
    wait (!drain_busy);
  endtask

  // Every record the model made must come out, and then the log must read empty
  task automatic drain_all();
    bit [31:0] status;
    bit        error;
    int        rounds = 0;
    stop_drain();
    wait_quiet();
    while (model.log_queue.size() > 0) begin
      reg_read(ADDR_LOG_STATUS, status, error);
      if (int'(status[9:0]) == 0) begin
        rounds++;
        if (rounds > 50) fail($sformatf("the model still holds %0d records but LOG_STATUS reads 0", model.log_queue.size()));
        repeat (4) @(negedge pclk);
      end
      else begin
        for (int i = 0; i < int'(status[9:0]); i++) drain_record(0);
      end
    end
    repeat (8) @(negedge pclk);
    reg_expect(ADDR_LOG_STATUS);
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  typedef enum int {TAP_SHIFT, TAP_RESET, TAP_IDLE} tap_op_t;

  bit        tap_request = 0;
  tap_op_t   tap_op;
  bit        tap_op_ir;
  int        tap_op_length;
  bit [63:0] tap_op_data;
  hook_t     tap_op_hook;
  realtime   tap_op_rise_at;
  bit [63:0] tap_result;

  initial begin
    wait (options_ready);
    forever begin
      wait (tap_request);
      tap_serve();
      tap_request = 0;
    end
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value, input realtime rise_at = -1.0);
    @(negedge tck);
    tms              = tms_value;
    tdi              = tdi_value;
    if (rise_at > 0) begin
      if (rise_at < $realtime + TCK_PERIOD / 2.0)
        fail($sformatf("a TAP step cannot rise at %0.3f ns, %0.3f ns after the falling edge", rise_at, rise_at - $realtime));
      tck_rise_at = rise_at;
    end
    if (tap_hook_armed && tms_value == 0) begin
      tap_update_action(tap_hook);
      tap_hook       = HOOK_NONE;
      tap_hook_armed = 0;
    end
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A shift goes from Run-Test/Idle back to Run-Test/Idle; the update
  // happens on the falling edge of the last step, where the hook fires
  task automatic tap_serve();
    bit tms_sequence [$];
    bit tdi_sequence [$];
    int first_shift = -1;
    bit out_bit;
    tap_result = 0;
    case (tap_op)
      TAP_RESET: begin
        for (int i = 0; i < 6; i++) begin
          tms_sequence.push_back(1);
          tdi_sequence.push_back(0);
        end
        tms_sequence.push_back(0);
        tdi_sequence.push_back(0);
      end
      TAP_IDLE: begin
        tms_sequence.push_back(0);
        tdi_sequence.push_back(0);
      end
      default: begin
        tms_sequence = tap_op_ir ? '{1, 1, 0, 0} : '{1, 0, 0};
        tdi_sequence = tap_op_ir ? '{0, 0, 0, 0} : '{0, 0, 0};
        first_shift  = tms_sequence.size();
        for (int i = 0; i < tap_op_length; i++) begin
          tms_sequence.push_back(i == tap_op_length - 1);
          tdi_sequence.push_back(tap_op_data[i]);
        end
        tms_sequence.push_back(1);
        tdi_sequence.push_back(0);
        tms_sequence.push_back(0);
        tdi_sequence.push_back(0);
      end
    endcase
    for (int j = 0; j < tms_sequence.size(); j++) begin
      if (j == tms_sequence.size() - 1 && first_shift >= 0) begin
        tap_hook       = tap_op_hook;
        tap_hook_armed = tap_op_hook != HOOK_NONE;
      end
      tap_step(tms_sequence[j], tdi_sequence[j], out_bit, j == 0 ? tap_op_rise_at : -1.0);
      if (first_shift >= 0 && j >= first_shift && j < first_shift + tap_op_length) tap_result[j - first_shift] = out_bit;
      else if (out_bit !== 1'b0 && tck_checks_on) fail("tdo is not 0 outside the shift states");
    end
  endtask

  task automatic tap_call(input tap_op_t op, input bit ir, input int length, input bit [63:0] data_in,
                          input hook_t hook, output bit [63:0] data_out, input realtime rise_at = -1.0);
    tap_op_rise_at = rise_at;
    tap_op        = op;
    tap_op_ir     = ir;
    tap_op_length = length;
    tap_op_data   = data_in;
    tap_op_hook   = hook;
    tap_request   = 1;
    wait (!tap_request);
    data_out = tap_result;
  endtask

  task automatic tap_reset_by_tms();
    bit [63:0] out_bits;
    tap_call(TAP_RESET, 0, 0, 0, HOOK_NONE, out_bits);
  endtask

  task automatic tap_idle();
    bit [63:0] out_bits;
    tap_call(TAP_IDLE, 0, 0, 0, HOOK_NONE, out_bits);
  endtask

  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out_bits;
    tap_call(TAP_SHIFT, 1, 4, {60'd0, code}, HOOK_NONE, out_bits);
    captured = out_bits[3:0];
  endtask

  task automatic tap_ir_check(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101) fail($sformatf("IR captured %b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out, input hook_t hook = HOOK_NONE,
                        input realtime rise_at = -1.0);
    tap_call(TAP_SHIFT, 0, length, data_in, hook, data_out, rise_at);
  endtask

  // MBIST_STATUS through a scan whose first rising edge, which takes the TAP
  // from Run-Test/Idle to Select-DR-Scan, falls at the given time. That edge
  // samples the done bits, and the capture two edges later holds them.
  task automatic mbist_status_at(input realtime at, output bit [15:0] status);
    bit [63:0] out_bits;
    realtime   next;
    if (at - $realtime > 4 * TCK_PERIOD) #(at - $realtime - 4 * TCK_PERIOD);
    tap_dr(16, 0, out_bits, HOOK_NONE, at);
    status = out_bits[15:0];

    // Back to the free-running phase of tck
    next = TCK_OFFSET + TCK_PERIOD / 2.0;
    while (next < $realtime + TCK_PERIOD) next += TCK_PERIOD;
    tck_rise_at = next;
  endtask

  // Actions tied to the Update-DR edge of an MBIST_CTRL write
  task automatic tap_update_action(input hook_t hook);
    case (hook)
      HOOK_MBIST_ENTRY: begin
        uncertain         = 1;
        uncertain_from    = cycle;
        fail_free         = 1;
        foreach (fail_expect[key]) if (fail_expect[key] == 1) fail_expect[key] = 2;
        model.enter_mbist();
        suspend_until     = cycle + 16;
      end
      HOOK_MBIST_START: begin
        mbist_start_time  = $realtime;
        mbist_start_cycle = cycle;
      end
      HOOK_MBIST_EXIT: begin
        suspend_until = cycle + 16;
        flag_checks_off = 1;
      end
      HOOK_MARK: begin
        update_time  = $realtime;
        update_cycle = cycle;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // No strobe and no beat for a while, then time for the log pointers to settle
  task automatic wait_quiet(input int idle = 24);
    longint deadline = cycle + 200000;
    while (cycle - last_strobe_edge < idle || cycle - last_xfer_edge < idle) begin
      @(negedge clk);
      if (cycle > deadline) fail("traffic never went quiet");
    end
    pclk_cycles(8);
  endtask

  task automatic wait_strobe_idle(input int idle);
    longint deadline = cycle + 200000;
    while (cycle - last_strobe_edge < idle) begin
      @(negedge clk);
      if (cycle > deadline) fail("the controller never halted");
    end
  endtask

  task automatic wait_controller_done(input int limit = 400000);
    longint deadline = cycle + limit;
    while (!ctl_done) begin
      @(negedge clk);
      if (cycle > deadline)
        fail($sformatf("the controller did not finish (pattern %0d word %0d, flags full %b store %b)",
                       ctl_pattern, ctl_word, status_log_full, status_store_ready));
    end
    clk_cycles(12);
  endtask

  task automatic wait_position(input int pattern, input int word);
    longint deadline = cycle + 400000;
    while (!(ctl_pattern > pattern || (ctl_pattern == pattern && ctl_word >= word))) begin
      @(negedge clk);
      if (cycle > deadline) fail($sformatf("the controller never reached pattern %0d word %0d", pattern, word));
    end
  endtask

  task automatic configure(input int length, input int start, input int test_patterns);
    cfg_pattern_length = length;
    reg_write(ADDR_PATTERN_LENGTH, length);
    reg_write(ADDR_START_PATTERN, start);
    reg_write(ADDR_TEST_PATTERNS, test_patterns);
  endtask

  task automatic arm_unit(input int length, input int start, input int test_patterns);
    configure(length, start, test_patterns);
    reg_write(ADDR_CTRL, 1);
  endtask

  task automatic start_dma(input int first_pattern, input int last_pattern);
    dma_pattern      = first_pattern;
    dma_word         = 0;
    dma_mask_beat    = 0;
    dma_last_pattern = last_pattern;
    dma_done         = 0;
    dma_stall_left   = 0;
    dma_run          = 1;
  endtask

  task automatic start_controller(input int first_pattern, input int last_pattern, input bit obey);
    ctl_pattern       = first_pattern;
    ctl_word          = 0;
    ctl_last_pattern  = last_pattern;
    ctl_stop_pattern  = -1;
    ctl_stop_word     = -1;
    ctl_obey          = obey;
    ctl_reaction_left = -1;
    ctl_done          = 0;
    ctl_hold          = 0;
    ctl_run           = 1;
  endtask

  task automatic abort_traffic();
    ctl_run       = 0;
    ctl_done      = 1;
    dma_run       = 0;
    force_strobes = 0;
  endtask

  task automatic check_flags_quiet();
    bit [31:0] data;
    bit        error;
    int        ahead = model.loaded_ahead();
    bit        store_expected = model.store_ready();
    bit        full_expected  = model.log_full();
    reg_read(ADDR_STATUS, data, error);
    if (error) fail("STATUS read ended with an error");
    if ((data & 32'h1B) !== (model.status_word() & 32'h1B))
      fail($sformatf("STATUS 0x%08h, model expects 0x%02h in bits 4:0", data, model.status_word()[4:0]));
    if (data[2] !== store_expected)
      fail($sformatf("STATUS store ready %b with %0d words loaded ahead", data[2], ahead));
    if (status_log_full !== full_expected)
      fail($sformatf("status_log_full %b, expected %b with %0d free entries", status_log_full, full_expected, model.log_free()));
    if (status_store_ready !== store_expected)
      fail($sformatf("status_store_ready %b, expected %b with %0d words loaded ahead", status_store_ready, store_expected, ahead));
  endtask

  // Every clk and pclk register against the model while nothing moves
  task automatic check_quiet(input bit positions = 1);
    bit [11:0] addrs [15] = '{ADDR_ID, ADDR_CTRL, ADDR_PATTERN_LENGTH, ADDR_START_PATTERN, ADDR_TEST_PATTERNS,
                              ADDR_SHIFT_COUNT, ADDR_FAIL_SHIFTS, ADDR_FAIL_BITS, ADDR_UNDERRUNS, ADDR_LOST_RECORDS,
                              ADDR_DROPPED_STROBES, ADDR_LOC_CTRL, ADDR_LOG_STATUS, ADDR_READ_POSITION, ADDR_LOAD_POSITION};
    wait_quiet();
    for (int i = 0; i < 15 + 32; i++) begin
      bit [11:0] addr = i < 15 ? addrs[i] : ADDR_FAIL_COUNT + 12'(4 * (i - 15));
      if (!positions && (addr == ADDR_READ_POSITION || addr == ADDR_LOAD_POSITION)) continue;
      reg_expect(addr);
    end
    check_flags_quiet();
  endtask

  task automatic check_locator(input int pass);
    bit [31:0] data;
    bit [31:0] expected;
    bit        error;
    for (int c = 0; c < 64; c++) begin
      if (c > LOCATOR_CHANNELS && c != 63) continue;
      for (int half = 0; half < 2; half++) begin
        bit [11:0] addr = ADDR_LOC_RESULT + 12'(8 * c + 4 * half);
        apb_access(0, addr, 0, data, error);
        if (c >= LOCATOR_CHANNELS) begin
          if (data !== 32'd0 || error) fail($sformatf("LOC_RESULT of absent channel %0d reads 0x%08h (error %b)", c, data, error));
          continue;
        end
        expected = model.locator_word(c, half);
        if (error || data !== expected)
          fail($sformatf("LOC_RESULT channel %0d word %0d in pass %0d: 0x%08h (error %b), model 0x%08h",
                         c, half, pass, data, error, expected));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset port starts high and falls once each clock has run two
  // cycles. From a random start state each asynchronous reset, and each reset
  // behind a synchronizer, then sees a falling edge, which the simulator needs
  // to apply it. The shortest form holds each reset for its minimum length.
  task automatic power_on_reset(input bit shortest = 0);
    realtime asserted;

    rst_n    = 1;
    preset_n = 1;
    trst_n   = 1;
    #(PRE_RESET_NS);
    rst_n    = 0;
    preset_n = 0;
    trst_n   = 0;
    asserted = $realtime;
    model.core_in_reset = 1;

    // The port checks cover every edge from the first one after assertion
    @(posedge clk);
    clk_checks_on = 1;
    @(posedge pclk);
    pclk_checks_on = 1;

    if (shortest) begin
      #(asserted + 80.0 - $realtime);
      preset_n = 1;
      rst_n    = 1;
      #(120.0);
      trst_n = 1;
      clk_cycles(6);
      model.core_in_reset = 0;
      tck_checks_on = 1;
      tap_reset_by_tms();
    end
    else begin
      #(asserted + 338.0 - $realtime);
      trst_n = 1;
      #(13.7);
      preset_n = 1;
      #(21.1);
      rst_n = 1;
      clk_cycles(6);
      model.core_in_reset = 0;
      tck_checks_on = 1;
      tap_idle();
    end
    pclk_cycles(4);
  endtask

  task automatic core_reset_begin();
    rst_n = 0;
    model.reset_core();
    model.core_in_reset = 1;
    fail_expect.delete();
    suspend_until = cycle + 2;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    fork
      begin
        clk_cycles(6);
        model.core_in_reset = 0;
      end
    join_none
  endtask

  // ==========================================================================
  // Run: workload and bubbles
  // ==========================================================================

  task automatic run_workload(input bit bubbles);
    int start    = 100 + seed % 50;
    int patterns = bubbles ? 3 : 4;
    real clocks_per_shift;
    real records_per_shift;

    power_on_reset();
    sparse_permille = 40;
    plan[start]     = PLAN_SPARSE;
    plan[start + 1] = PLAN_SPARSE;
    plan[start + 2] = bubbles ? PLAN_SPARSE : PLAN_CLEAN;
    plan[start + 3] = PLAN_SPARSE;
    burst_pattern   = start + 1;
    burst_first     = 96;
    burst_last      = 96 + 160 - 1;
    drain_full_every = 1;

    arm_unit(511, start, patterns);
    reg_expect(ADDR_LOAD_POSITION);
    reg_expect(ADDR_READ_POSITION);
    dma_bubble_permille = bubbles ? 63 : 0;
    start_dma(start, start + patterns - 1);
    drain_enable = 1;

    // With bubbles the DMA is slower than the strobes, so it gets a head
    // start of one pattern, as it has at every later half swap
    if (bubbles) while (dma_pattern == start) @(negedge clk);
    measure_rate = 1;
    start_controller(start, start + patterns - 1, 1);
    wait_controller_done();
    measure_rate = 0;
    drain_all();
    check_quiet();

    clocks_per_shift  = real'(rate_last_edge - rate_first_edge) / real'(rate_strobes - 1);
    records_per_shift = real'(burst_records) / real'(burst_strobes);
    $display("FIGURE clocks_per_shift %0.3f", clocks_per_shift);
    if (!bubbles) begin
      $display("FIGURE records_per_shift %0.3f", records_per_shift);
      $display("FIGURE record_latency_cycles %0d", latency_cycles);
      $display("FIGURE burst_start_ns %0.1f", burst_start_time);
      $display("FIGURE burst_end_ns %0.1f", burst_end_time);
    end
    if (rate_strobes != patterns * 512)
      fail($sformatf("%0d strobes compared, expected %0d (model: %0d compared, %0d underruns, %0d dropped)",
                     rate_strobes, patterns * 512, model.shift_count, model.underruns, model.dropped_strobes));
    if (clocks_per_shift > 2.0)
      fail($sformatf("sustained rate %0.3f clk cycles per shift, above 2.0", clocks_per_shift));
    if (burst_strobes != 160 || records_per_shift < 1.0)
      fail($sformatf("all-fail burst gave %0d records for %0d strobes", burst_records, burst_strobes));
    if (latency_cycles != RECORD_LATENCY)
      fail($sformatf("record latency %0d cycles, expected %0d", latency_cycles, RECORD_LATENCY));
  endtask

  // ==========================================================================
  // Run: MBIST through the TAP in mid-traffic
  // ==========================================================================

  task automatic resolve_uncertain(input int bound);
    bit [31:0] shifts, underruns, lost;
    bit        error;
    int        taken;
    int        total = uncertain_edge.size();
    bit        saved_mode;
    bit        saved_enable;
    reg_read(ADDR_SHIFT_COUNT, shifts, error);
    reg_read(ADDR_UNDERRUNS, underruns, error);
    reg_read(ADDR_LOST_RECORDS, lost, error);
    taken = int'(shifts + underruns) - int'(model.shift_count + model.underruns);
    if (taken < 0 || taken > total)
      fail($sformatf("%0d strobes taken around the mode change, but only %0d were sent", taken, total));
    for (int i = 0; i < taken; i++)
      if (uncertain_edge[i] > uncertain_from + bound)
        fail($sformatf("a strobe %0d cycles after the mode change was still taken", uncertain_edge[i] - uncertain_from));
    saved_mode         = model.mbist_mode;
    saved_enable       = model.enable;
    model.mbist_mode   = 0;
    model.enable       = 1;
    for (int i = 0; i < taken; i++)
      note_strobe(uncertain_edge[i], model.strobe(uncertain_edge[i], uncertain_resp[i]), uncertain_resp[i], 0);
    model.mbist_mode   = saved_mode;
    model.enable       = saved_enable;
    model.dropped_strobes = add_saturate(model.dropped_strobes, total - taken);
    if (lost < model.lost_records || lost > model.lost_records + 16)
      fail($sformatf("LOST_RECORDS %0d after the mode change, model %0d plus at most 16 in flight", lost, model.lost_records));
    model.lost_records = lost;
    uncertain_edge.delete();
    uncertain_resp.delete();
    uncertain = 0;
    fail_expect.delete();
  endtask

  // Done bits at their exact edges: A done at the MBIST_A_EDGES-th rising clk
  // edge after START, B done at the b_edges-th rising pclk edge after A done
  // (none for 0). Each sample falls just before its edge, or just after it.
  task automatic check_pass_ends(input longint start_cycle, input bit after, input int b_edges, input bit sample_a = 1);
    longint    a_edge = start_cycle + MBIST_A_EDGES;
    realtime   offset = after ? SAMPLE_OFFSET : -SAMPLE_OFFSET;
    realtime   a_time;
    realtime   b_time;
    realtime   first_rise = PCLK_OFFSET + PCLK_PERIOD / 2.0;
    bit [15:0] status;

    tap_ir_check(IR_MBIST_STATUS);
    wait (cycle >= a_edge - 40);
    a_time = edge_time + real'(a_edge - cycle) * clk_edge_step;
    if (a_time - $realtime < 3 * TCK_PERIOD) fail("the TAP was not free before the end of the A pass");
    if (sample_a) begin
      mbist_status_at(a_time + offset, status);
      if (status[0] !== after || (!after && status[2] !== 1'b1))
        fail($sformatf("MBIST_STATUS 0x%04h sampled %0.1f ns from clk edge %0d after START, expected A done %b",
                       status, offset, MBIST_A_EDGES, after));
    end
    if (b_edges == 0) return;

    b_time = first_rise + PCLK_PERIOD * ($floor((a_time - first_rise) / PCLK_PERIOD) + 1.0);
    b_time = b_time + (b_edges - 1) * PCLK_PERIOD;
    mbist_status_at(b_time + offset, status);
    if (status[0] !== 1'b1 || status[1] !== after)
      fail($sformatf("MBIST_STATUS 0x%04h sampled %0.1f ns from pclk edge %0d after A done, expected B done %b",
                     status, offset, b_edges, after));
    $display("pass ends checked %s clk edge %0d and pclk edge %0d", after ? "after" : "before", sample_a ? MBIST_A_EDGES : 0, b_edges);
  endtask

  task automatic run_mbist();
    bit [63:0] out_bits;
    bit [31:0] data;
    bit        error;
    realtime   a_end_time;
    realtime   a_seen_time;
    realtime   a_length;
    realtime   poll_time;
    realtime   done_time;
    realtime   start_time;
    longint    start_cycle;
    realtime   scan_on_time;
    realtime   scan_off_time;
    int        mbist_cycles;

    power_on_reset();
    sparse_permille  = 60;
    drain_full_every = 1;
    arm_unit(255, 60, 3);
    start_dma(60, 62);
    drain_enable = 1;
    start_controller(60, 62, 1);
    wait_position(61, 100);
    stop_drain();

    // Entry in mid-traffic
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h1FFF, 1'b0, 1'b1}, out_bits, HOOK_MBIST_ENTRY);
    if (out_bits[1:0] !== 2'b00) fail($sformatf("MBIST_CTRL captured 0x%04h before the first write", out_bits[14:0]));
    clk_cycles(40);
    reg_expect_value(ADDR_STATUS, 32'h0000_001A, 32'h0000_001F);
    reg_write(ADDR_CTRL, 1);
    reg_expect_value(ADDR_CTRL, 0);
    reg_expect_value(ADDR_LOG_STATUS, 32'h0001_0000, 32'h0001_0000);
    expect_error(0, ADDR_LOG_HEADER);
    expect_error(0, ADDR_LOG_VECTOR0);
    force_strobes = 3;
    clk_cycles(30);

    // March C- on all 13 macros
    tap_dr(15, {49'd0, 13'h1FFF, 1'b1, 1'b1}, out_bits, HOOK_MBIST_START);
    if (out_bits[14:0] !== {13'h1FFF, 1'b0, 1'b1})
      fail($sformatf("MBIST_CTRL captured 0x%04h, expected the value written", out_bits[14:0]));
    a_end_time  = mbist_start_time;
    a_seen_time = 0;
    fork
      check_pass_ends(mbist_start_cycle, 0, MBIST_B_EDGES);
      forever begin
        poll_time = $realtime;
        reg_read(ADDR_STATUS, data, error);
        if (error) fail("STATUS read during MBIST ended with an error");
        if (!data[8]) a_end_time = poll_time;
        if (data[8] && a_seen_time == 0) a_seen_time = poll_time;
        if (data[8] && data[9]) begin
          done_time = $realtime;
          break;
        end
        if ($realtime - mbist_start_time > 60000.0 * period_ns) fail("MBIST did not finish in 60,000 clk cycles");
      end
    join
    if (data[10]) fail("STATUS shows an MBIST failure");
    mbist_cycles = int'((done_time - mbist_start_time) / period_ns);

    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(16, 0, out_bits);
    if (out_bits[2:0] !== 3'b011 || out_bits[15:3] !== 13'd0)
      fail($sformatf("MBIST_STATUS 0x%04h, expected both passes done, idle and no failing macro", out_bits[15:0]));

    // A second run on the store macros alone; its START clears both done
    // bits, and its B pass, with no log macro, ends at once
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h00FF, 1'b0, 1'b1}, out_bits);
    tap_dr(15, {49'd0, 13'h00FF, 1'b1, 1'b1}, out_bits, HOOK_MARK);
    start_cycle = update_cycle;
    fork
      check_pass_ends(start_cycle, 0, MBIST_B_EMPTY, 0);
      begin
        reg_expect_value(ADDR_STATUS, 32'h0000_0000, 32'h0000_0300);
        for (int i = 0; i < 2000; i++) begin
          reg_read(ADDR_STATUS, data, error);
          if (data[8] && data[9]) break;
        end
      end
    join
    if (!(data[8] && data[9]) || data[10]) fail($sformatf("second MBIST run ended with STATUS 0x%08h", data));

    // A third run with scan mode on in the middle of the fifth element
    // (down r1 w0), which holds 70 to 90% of the A pass. The writes lost there
    // leave ones that the last element (up r0) reads on every macro. Its
    // done bits are sampled just after their edges, those of the first run
    // just before.
    a_length = (a_end_time + a_seen_time) / 2.0 - mbist_start_time;
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h1FFF, 1'b0, 1'b1}, out_bits);
    tap_dr(15, {49'd0, 13'h1FFF, 1'b1, 1'b1}, out_bits, HOOK_MARK);
    start_time  = update_time;
    start_cycle = update_cycle;
    reg_expect_value(ADDR_STATUS, 32'h0000_0000, 32'h0000_0300);
    tap_ir_check(IR_SCAN_CTRL);

    // A one-bit DR scan updates about six tck cycles after it starts
    scan_on_time = start_time + 0.75 * a_length - 6 * TCK_PERIOD;
    if ($realtime < scan_on_time) #(scan_on_time - $realtime);
    tap_dr(1, 1, out_bits, HOOK_MARK);
    scan_on_time = update_time;
    scan_off_time = start_time + 0.85 * a_length - 6 * TCK_PERIOD;
    if ($realtime < scan_off_time) #(scan_off_time - $realtime);
    tap_dr(1, 0, out_bits, HOOK_MARK);
    scan_off_time = update_time;
    $display("scan mode from %0.3f to %0.3f of the A pass", (scan_on_time - start_time) / a_length,
             (scan_off_time - start_time) / a_length);
    if (scan_on_time - start_time < 0.72 * a_length || scan_off_time - start_time > 0.88 * a_length)
      fail("the scan mode window is not inside the fifth March element");
    check_pass_ends(start_cycle, 1, MBIST_B_EDGES);
    for (int i = 0; i < 2000; i++) begin
      reg_read(ADDR_STATUS, data, error);
      if (data[8]) break;
    end
    if (!data[8] || !data[10]) fail($sformatf("MBIST run with a scan mode window ended with STATUS 0x%08h", data));
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(16, 0, out_bits);
    if (out_bits[0] !== 1'b1 || out_bits[15:3] !== 13'h1FFF)
      fail($sformatf("MBIST_STATUS 0x%04h after writes lost in scan mode, expected A done and every macro failing", out_bits[15:0]));

    // Exit, with the DMA and the controller still waiting
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h1FFF, 1'b0, 1'b0}, out_bits, HOOK_MBIST_EXIT);
    clk_cycles(20);
    resolve_uncertain(12);
    model.leave_mbist();
    flag_checks_off = 0;
    fail_free       = 0;
    suspend_until   = cycle + 4;
    pclk_cycles(10);
    reg_expect_value(ADDR_LOG_STATUS, 0);
    reg_expect_value(ADDR_STATUS, 32'h0000_0002, 32'h0000_001F);
    check_quiet(0);

    // Re-arm at the interrupted pattern
    abort_traffic();
    clk_cycles(10);
    reg_write(ADDR_START_PATTERN, 61);
    reg_write(ADDR_TEST_PATTERNS, 2);
    reg_write(ADDR_CTRL, 1);
    start_dma(61, 62);
    drain_enable = 1;
    start_controller(61, 62, 1);
    wait_controller_done();
    drain_all();
    check_quiet();

    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    $display("FIGURE mbist_a_start_ns %0.1f", mbist_start_time + 10 * period_ns);
    $display("FIGURE mbist_a_end_ns %0.1f", a_end_time);
    if (mbist_cycles >= 40000) fail($sformatf("MBIST took %0d clk cycles", mbist_cycles));
    if (a_end_time <= mbist_start_time + 10 * period_ns) fail("no STATUS poll saw the A pass running");
  endtask

  // ==========================================================================
  // Run: MBIST mode entered between the two beats of a word, and left
  // ==========================================================================

  task automatic run_mbist_exit();
    int        start = 80;
    int        last  = 82;
    int        again;
    bit [63:0] out_bits;
    bit [31:0] data;
    bit        error;
    bit        armed_again = 0;
    int        watched = 0;

    power_on_reset();
    sparse_permille  = 60;
    drain_full_every = 1;
    arm_unit(255, start, last - start + 1);

    // The DMA runs one pattern ahead and stops after the expected beat of
    // word 10 of the next pattern
    dma_block         = 1;
    dma_block_mask    = 1;
    dma_block_pattern = start + 1;
    dma_block_word    = 10;
    start_dma(start, last);
    while (!(dma_pattern == start + 1 && dma_word == 10 && dma_mask_beat)) @(negedge clk);
    clk_cycles(10);
    reg_expect_value(ADDR_LOAD_POSITION, {1'b1, 15'(start + 1), 7'd0, 9'd10});

    // Entry while the controller shifts the first pattern
    drain_enable = 1;
    start_controller(start, last, 1);
    tap_ir_check(IR_MBIST_CTRL);
    wait_position(start, 60);
    stop_drain();
    tap_dr(15, {49'd0, 13'h00FF, 1'b0, 1'b1}, out_bits, HOOK_MBIST_ENTRY);
    $display("MBIST mode entered with the controller at word %0d of pattern %0d and the load before the mask beat of word %0d of pattern %0d",
             ctl_word, ctl_pattern, model.load_word, model.load_pattern);
    if (ctl_pattern != start || ctl_word < 64 || !model.load_mask_next)
      fail("MBIST mode was not entered in mid-pattern between the two beats of a word");
    clk_cycles(40);
    reg_expect_value(ADDR_STATUS, 32'h0000_001A, 32'h0000_001F);
    reg_expect_value(ADDR_LOAD_POSITION, {1'b1, 15'(start + 1), 7'd0, 9'd10});

    // From here until the unit is armed again the mask beat stays on offer
    dma_block = 0;
    fork
      while (!armed_again) begin
        @(negedge clk);
        if (!armed_again && (load_ready !== 1'b0 || status_log_full !== 1'b1 || status_store_ready !== 1'b0))
          fail($sformatf("load_ready %b, status_log_full %b, status_store_ready %b at cycle %0d, before the unit is armed again",
                         load_ready, status_log_full, status_store_ready, cycle));
        watched++;
      end
    join_none

    // March C- on the store macros, which leaves them all zero
    tap_dr(15, {49'd0, 13'h00FF, 1'b1, 1'b1}, out_bits, HOOK_MBIST_START);
    for (int i = 0; i < 2000; i++) begin
      reg_read(ADDR_STATUS, data, error);
      if (data[8] && data[9]) break;
    end
    if (!(data[8] && data[9]) || data[10]) fail($sformatf("MBIST run on the store macros ended with STATUS 0x%08h", data));

    // Exit, then a long wait with the controller halted and the beat offered
    tap_dr(15, {49'd0, 13'h00FF, 1'b0, 1'b0}, out_bits, HOOK_MBIST_EXIT);
    clk_cycles(20);
    resolve_uncertain(12);
    model.leave_mbist();
    flag_checks_off = 0;
    fail_free       = 0;
    suspend_until   = cycle + 4;
    clk_cycles(300);
    reg_expect_value(ADDR_STATUS, 32'h0000_0002, 32'h0000_001F);
    reg_expect_value(ADDR_LOG_STATUS, 0);
    check_quiet();

    // Re-arm at the interrupted pattern, as after rst_n
    again = model.read_pattern;
    abort_traffic();
    clk_cycles(10);
    configure(255, again, last - again + 1);
    armed_again = 1;
    $display("load_ready low and status_log_full high for %0d clk cycles; pattern %0d repeated", watched, again);
    if (again != start) fail($sformatf("MBIST mode was entered in pattern %0d, expected %0d", again, start));
    reg_write(ADDR_CTRL, 1);
    start_dma(again, last);
    drain_enable = 1;
    start_controller(again, last, 1);
    wait_controller_done();
    drain_all();
    check_quiet();
  endtask

  // ==========================================================================
  // Run: log readout, log-full threshold and overflow
  // ==========================================================================

  task automatic run_log();
    bit [31:0] data;
    bit        error;

    power_on_reset();
    sparse_permille  = 150;
    drain_full_every = 16;
    plan[10] = PLAN_SPARSE;
    plan[11] = PLAN_CLEAN;
    for (int p = 12; p <= 19; p++) plan[p] = PLAN_ALLFAIL;
    for (int p = 20; p <= 27; p++) plan[p] = PLAN_CLEAN;

    arm_unit(63, 10, 0);
    start_dma(10, 28);
    start_controller(10, 27, 1);

    // A controller that halts on the flag loses nothing
    while (model.log_free() > LOG_FULL_FREE) begin
      @(negedge clk);
      if (ctl_done) fail("the log never filled");
    end
    wait_strobe_idle(60);
    wait_quiet();
    if (model.lost_records != 0) fail("the model lost records against a halting controller");
    reg_expect(ADDR_LOST_RECORDS);
    reg_expect(ADDR_LOG_STATUS);
    if (status_log_full !== 1'b1) fail("status_log_full low with the log nearly full");
    $display("log holds %0d records after the controller halted", model.log_queue.size());

    // A controller that ignores the flag overflows the log
    model.drop_on_full = 1;
    ctl_obey           = 0;
    ctl_stop_pattern   = ctl_pattern + 1;
    ctl_stop_word      = 0;
    wait_controller_done();
    wait_quiet();
    if (model.log_queue.size() != LOG_DEPTH || model.lost_records == 0)
      fail($sformatf("overflow left %0d records and %0d lost in the model", model.log_queue.size(), model.lost_records));
    reg_expect(ADDR_LOG_STATUS);
    reg_expect(ADDR_LOST_RECORDS);
    model.drop_on_full = 0;

    // Threshold: the flag falls when the 17th entry is free
    ctl_hold = 1;
    ctl_obey = 1;
    ctl_done = 0;
    ctl_stop_pattern = -1;
    while (model.log_queue.size() > LOG_DEPTH - LOG_FULL_FREE - 6) begin
      drain_record(1);
      pclk_cycles(6);
      clk_cycles(12);
      if (status_log_full !== (model.log_free() <= LOG_FULL_FREE))
        fail($sformatf("status_log_full %b with %0d records in the log", status_log_full, model.log_queue.size()));
      reg_read(ADDR_STATUS, data, error);
      if (data[1] !== (model.log_free() <= LOG_FULL_FREE))
        fail($sformatf("STATUS log full %b with %0d records in the log", data[1], model.log_queue.size()));
    end

    // Drain while the controller runs on through clean patterns
    drain_enable = 1;
    ctl_hold     = 0;
    wait_controller_done();
    drain_all();
    if (model.log_queue.size() != 0) fail("records left after the drain");

    // A clean run leaves the log empty
    for (int p = 28; p <= 31; p++) plan[p] = PLAN_CLEAN;
    dma_last_pattern = 32;
    dma_done         = 0;
    start_controller(28, 31, 1);
    wait_controller_done();
    wait_quiet();
    reg_expect_value(ADDR_LOG_STATUS, 0);
    if (model.log_queue.size() != 0) fail("clean patterns made records");
    check_quiet();

    // Every log entry has been written by now, which the scan mode check needs
    scan_store_log_check(40);
  endtask

  // ==========================================================================
  // Scan mode: store and log macros held disabled
  // ==========================================================================

  task automatic set_scan_mode(input bit value);
    bit [63:0] out_bits;
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, {63'd0, value}, out_bits);
    if (out_bits[0] !== model.scan_mode)
      fail($sformatf("SCAN_CTRL captured %b, expected %b", out_bits[0], model.scan_mode));
    model.scan_mode = value;
  endtask

  // Both halves first hold one word and mask at every shift, so a disabled
  // store macro can only return that word. The loads made in scan mode are
  // then lost, and so are the log writes: each record takes its log entry,
  // which still reads the record written there 512 records earlier.
  task automatic scan_store_log_check(input int start);
    abort_traffic();
    reg_write(ADDR_CTRL, 0);
    plan[start]      = PLAN_UNIFORM;
    plan[start + 1]  = PLAN_UNIFORM;
    plan[start + 2]  = PLAN_SPARSE;
    plan[start + 3]  = PLAN_SPARSE;
    sparse_permille  = 300;
    drain_full_every = 1;

    // One word everywhere in both halves
    arm_unit(31, start, 2);
    start_dma(start, start + 1);
    drain_enable = 1;
    start_controller(start, start + 1, 1);
    wait_controller_done();
    drain_all();
    check_quiet();
    reg_write(ADDR_CTRL, 0);

    // Loads, compares and records in scan mode
    set_scan_mode(1);
    arm_unit(31, start + 2, 2);
    start_dma(start + 2, start + 3);
    start_controller(start + 2, start + 3, 1);
    wait_controller_done();
    wait_quiet();
    if (model.log_queue.size() < 32) fail($sformatf("only %0d records made in scan mode", model.log_queue.size()));
    foreach (model.log_queue[i])
      if (!model.log_queue[i].known) fail("a log entry used in scan mode was never written before");
    reg_expect(ADDR_LOG_STATUS);
    set_scan_mode(0);

    drain_all();
    check_quiet();
    reg_write(ADDR_CTRL, 0);
  endtask

  // ==========================================================================
  // Run: locator sweep
  // ==========================================================================

  task automatic run_locator();
    int counts [4] = '{16, 32, 48, 64};
    int others = 0;
    int stuck_channel, stuck_pass, toggle_channel, toggle_pass;

    power_on_reset();

    // Mapping at every count the plan allows, and a model at each other count
    foreach (counts[i]) begin
      int faults = locator_mapping_faults(counts[i]);
      if (faults != 0) fail($sformatf("locator mapping at %0d channels has %0d faults", counts[i], faults));
      if (counts[i] != LOCATOR_CHANNELS) begin
        model_other[others] = new(counts[i]);
        others++;
      end
    end
    for (int g = 0; g < LOCATOR_PASSES; g++) begin
      for (int c = 0; c < LOCATOR_CHANNELS; c++) begin
        if (locator_chain(LOCATOR_CHANNELS, c, g) == STUCK_CHAIN)  begin stuck_channel  = c; stuck_pass  = g; end
        if (locator_chain(LOCATOR_CHANNELS, c, g) == TOGGLE_CHAIN) begin toggle_channel = c; toggle_pass = g; end
      end
    end

    // Reset value: all zero, or cleared results
    for (int c = 0; c < LOCATOR_CHANNELS; c++) begin
      bit [31:0] data;
      bit        error;
      reg_read(ADDR_LOC_RESULT + 12'(8 * c), data, error);
      if (error || (data !== 32'd0 && data !== 32'h0FFF_0FFF))
        fail($sformatf("LOC_RESULT channel %0d reads 0x%08h after reset", c, data));
      reg_read(ADDR_LOC_RESULT + 12'(8 * c + 4), data, error);
      if (error || data[11:0] !== 12'd0)
        fail($sformatf("LOC_RESULT channel %0d count 0x%08h after reset", c, data));
    end

    for (int p = 300; p < 300 + LOCATOR_PASSES; p++) plan[p] = PLAN_LOCATOR;
    arm_unit(47, 300, LOCATOR_PASSES);
    start_dma(300, 300 + LOCATOR_PASSES - 1);

    for (int g = 0; g < LOCATOR_PASSES; g++) begin
      reg_write(ADDR_LOC_CTRL, 32'(g << 4));
      reg_write(ADDR_LOC_CTRL, 32'(g << 4) | 32'd1);
      foreach (model_other[i]) begin
        model_other[i].loc_enable = 0;
        model_other[i].loc_pass   = 3'(g);
        model_other[i].clear_locator();
      end
      start_controller(300 + g, 300 + g, 1);
      wait_controller_done();
      wait_quiet();
      reg_write(ADDR_LOC_CTRL, 32'(g << 4));
      foreach (model_other[i]) model_other[i].loc_enable = 0;
      check_locator(g);

      // Known chains, independent of the model
      if (g == stuck_pass && (model.loc_count[stuck_channel] != 0 || model.loc_first[stuck_channel] != LOC_NONE))
        fail("stuck chain not seen as stuck");
      if (g == toggle_pass && (model.loc_first[toggle_channel] != 5 || model.loc_last[toggle_channel] != 42 ||
                               model.loc_count[toggle_channel] != 4))
        fail("toggle chain results differ from its known pattern");

      // Other channel counts: unused channels record nothing
      foreach (model_other[i]) begin
        for (int c = 0; c < model_other[i].channels; c++) begin
          int chain = locator_chain(model_other[i].channels, c, g);
          if (chain < 0 && (model_other[i].loc_count[c] != 0 || model_other[i].locator_word(c, 1) !== 32'h8000_0000))
            fail($sformatf("unused channel %0d at %0d channels recorded toggles", c, model_other[i].channels));
          if (chain >= 0 && chain / 32 != c / (model_other[i].channels / 4))
            fail($sformatf("channel %0d at %0d channels left its slice", c, model_other[i].channels));
        end
      end
    end
    reg_expect(ADDR_LOC_CTRL);
    drain_all();
    check_quiet();
  endtask

  // ==========================================================================
  // Run: underruns
  // ==========================================================================

  task automatic run_underrun();
    power_on_reset();
    sparse_permille    = 250;
    drain_full_every   = 1;
    dma_block          = 1;
    dma_block_pattern  = 200;
    dma_block_word     = 5;
    arm_unit(63, 200, 9);
    start_dma(200, 208);

    // status_store_ready margin, with five and then seven words loaded
    check_quiet();
    dma_block_word = 7;
    check_quiet();
    if (model.loaded_ahead() != 7) fail("the DMA did not stop at word 7");

    dma_stall_permille = 150;
    dma_stall_max      = 40;
    dma_block_pattern  = 205;
    dma_block_word     = 10;
    drain_enable       = 1;

    // An obeying controller never underruns, whatever the DMA does
    start_controller(200, 208, 1);
    ctl_jitter_permille = 100;
    ctl_stop_pattern    = 204;
    ctl_stop_word       = 0;
    wait_controller_done();
    ctl_jitter_permille = 0;
    dma_stall_permille  = 0;
    if (model.underruns != 0) fail("underrun with a controller that obeys status_store_ready");
    reg_expect_value(ADDR_UNDERRUNS, 0);

    // Five underruns in mid-pattern, each costing one compare; the locator
    // counts underruns in its strobe index
    reg_write(ADDR_LOC_CTRL, 32'h20);
    reg_write(ADDR_LOC_CTRL, 32'h21);
    ctl_done         = 0;
    ctl_stop_pattern = 205;
    ctl_stop_word    = 15;
    wait_strobe_idle(60);
    ctl_obey = 0;
    wait_controller_done();
    if (model.underruns != 5) fail($sformatf("model counted %0d underruns, expected 5", model.underruns));
    reg_write(ADDR_LOC_CTRL, 32'h20);
    check_locator(2);
    dma_block_pattern = 206;
    dma_block_word    = 30;
    clk_cycles(20);

    // A word loaded after the previous strobe, well before its own
    ctl_done         = 0;
    ctl_obey         = 1;
    ctl_stop_pattern = 206;
    ctl_stop_word    = 30;
    wait_strobe_idle(60);
    ctl_obey = 0;
    wait_controller_done();
    dma_block = 0;
    while (model.load_pattern == 206 && model.load_word <= 30) @(negedge clk);
    clk_cycles(30);
    dma_block         = 1;
    dma_block_pattern = 207;
    dma_block_word    = 10;
    ctl_done          = 0;
    ctl_stop_pattern  = 206;
    ctl_stop_word     = 31;
    wait_controller_done();
    if (model.underruns != 5) fail("the late but timely word was not compared in the model");

    // At the loading boundary: a mask beat 2 edges before its strobe is late,
    // 3 edges before is in time
    ctl_done         = 0;
    ctl_obey         = 1;
    ctl_stop_pattern = 207;
    ctl_stop_word    = 10;
    wait_strobe_idle(60);
    ctl_obey = 0;
    wait_controller_done();
    for (int gap = 2; gap <= 3; gap++) begin
      gap_pattern    = 207;
      gap_word       = 8 + gap;
      gap_cycles     = gap;
      dma_block_word = 9 + gap;
      wait (one_shot_edge < 0 && gap_cycles < 0);
      clk_cycles(20);
    end
    if (model.underruns != 6) fail($sformatf("model counted %0d underruns at the boundary, expected 6", model.underruns));
    dma_block_word = 63;

    // An underrun on the last word of a pattern
    ctl_done         = 0;
    ctl_obey         = 1;
    ctl_stop_pattern = 208;
    ctl_stop_word    = 0;
    wait_strobe_idle(60);
    ctl_obey = 0;
    wait_controller_done();
    if (model.underruns != 7) fail($sformatf("model counted %0d underruns, expected 7", model.underruns));
    dma_block = 0;
    clk_cycles(20);
    ctl_done         = 0;
    ctl_obey         = 1;
    ctl_stop_pattern = -1;
    wait_controller_done();
    drain_all();
    check_quiet();

    // Pattern window of load_ready. With one shift per pattern and no beats
    // every strobe is an underrun and the read pulls ahead of the load. Past
    // 16,384 patterns of lag the load counts as ahead, and its lead then
    // shrinks to 0 as the read wraps round to it.
    dma_run = 0;
    reg_write(ADDR_CTRL, 0);
    configure(0, LAG_START, 0);
    reg_write(ADDR_CTRL, 3);
    ready_checks_on = 1;
    start_controller(LAG_START, LAG_START + 32768, 0);
    lag_check(16383, 1);
    lag_check(16384, 1);
    lag_check(16385, 0);
    lag_check(32639, 0);
    lag_check(32766, 0);
    lag_check(32768, 1);
    ready_checks_on = 0;
    check_quiet();
  endtask

  // Stops the read a number of patterns ahead of the load and checks the flag
  task automatic lag_check(input int lag, input bit ready);
    ctl_done         = 0;
    ctl_stop_pattern = LAG_START + lag;
    ctl_stop_word    = 0;
    wait_controller_done();
    if (model.read_pattern != LAG_START + lag || model.underruns != lag)
      fail($sformatf("model read pattern %0d with %0d underruns, expected %0d patterns of lag",
                     model.read_pattern, model.underruns, lag));
    if (model.load_allowed() != ready)
      fail($sformatf("model allows a beat %b at a lead of %0d", model.load_allowed(), model.load_lead()));
    if (load_ready !== ready)
      fail($sformatf("load_ready is %b with the read %0d patterns ahead of the load (lead %0d), expected %b",
                     load_ready, lag, model.load_lead(), ready));
    reg_expect_value(ADDR_UNDERRUNS, lag);
    reg_expect(ADDR_READ_POSITION);
  endtask

  // ==========================================================================
  // Run: TAP
  // ==========================================================================

  task automatic run_tap();
    bit [63:0] out_bits;
    bit [3:0]  others [5] = '{4'b0000, 4'b0101, 4'b0111, 4'b1010, 4'b1110};

    power_on_reset();

    // IDCODE is selected after reset
    tap_dr(32, 0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset 0x%08h", out_bits[31:0]));

    // BYPASS and the codes that act as BYPASS
    tap_ir_check(IR_BYPASS);
    tap_dr(17, 64'h1_A5C3, out_bits);
    if (out_bits[0] !== 1'b0 || out_bits[16:1] !== 16'hA5C3)
      fail($sformatf("BYPASS shifted out 0x%05h", out_bits[16:0]));
    foreach (others[i]) begin
      tap_ir_check(others[i]);
      tap_dr(9, 64'h0_0F5, out_bits);
      if (out_bits[8:0] !== {8'hF5, 1'b0}) fail($sformatf("code %b does not act as BYPASS (0x%03h)", others[i], out_bits[8:0]));
    end

    tap_ir_check(IR_IDCODE);
    tap_dr(32, 64'hFFFF_FFFF, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE 0x%08h", out_bits[31:0]));

    // SCAN_CTRL reads back
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, 1, out_bits);
    if (out_bits[0] !== 1'b0) fail("SCAN_CTRL is not 0 after reset");
    tap_dr(1, 0, out_bits);
    if (out_bits[0] !== 1'b1) fail("SCAN_CTRL did not read back 1");
    tap_dr(1, 0, out_bits);
    if (out_bits[0] !== 1'b0) fail("SCAN_CTRL did not read back 0");
    reg_expect(ADDR_ID);

    // MBIST_CTRL reads back, and a run with nothing selected ends at once
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h0A5A, 2'b00}, out_bits);
    if (out_bits[1:0] !== 2'b00) fail($sformatf("MBIST_CTRL 0x%04h after reset", out_bits[14:0]));
    tap_dr(15, {49'd0, 13'h1234, 2'b00}, out_bits);
    if (out_bits[14:0] !== {13'h0A5A, 2'b00}) fail($sformatf("MBIST_CTRL read back 0x%04h", out_bits[14:0]));
    tap_dr(15, {49'd0, 13'h0000, 2'b01}, out_bits, HOOK_MBIST_ENTRY);
    if (out_bits[14:0] !== {13'h1234, 2'b00}) fail($sformatf("MBIST_CTRL read back 0x%04h", out_bits[14:0]));
    clk_cycles(30);
    tap_dr(15, {49'd0, 13'h0000, 2'b11}, out_bits, HOOK_MBIST_START);
    if (out_bits[14:0] !== 15'h0001) fail($sformatf("MBIST_CTRL read back 0x%04h", out_bits[14:0]));
    pclk_cycles(40);
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(16, 0, out_bits);
    if (out_bits[15:0] !== 16'h0003) fail($sformatf("MBIST_STATUS 0x%04h after an empty run", out_bits[15:0]));
    reg_expect_value(ADDR_STATUS, 32'h0000_031A, 32'h0000_071F);
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, 0, out_bits, HOOK_MBIST_EXIT);
    clk_cycles(20);
    resolve_uncertain(12);
    model.leave_mbist();
    flag_checks_off = 0;
    fail_free       = 0;
    clk_cycles(10);
    reg_expect_value(ADDR_STATUS, 32'h0000_0002, 32'h0000_000F);

    // Leaving MBIST mode during a run aborts it
    tap_dr(15, {49'd0, 13'h1FFF, 2'b01}, out_bits, HOOK_MBIST_ENTRY);
    clk_cycles(30);
    tap_dr(15, {49'd0, 13'h1FFF, 2'b11}, out_bits, HOOK_MBIST_START);
    clk_cycles(300);
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(16, 0, out_bits);
    if (out_bits[2:0] !== 3'b100) fail($sformatf("MBIST_STATUS 0x%04h during a run", out_bits[15:0]));

    // Test-Logic-Reset through TMS selects IDCODE and ends scan and MBIST mode
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, 1, out_bits);
    tap_reset_by_tms();
    tap_update_action(HOOK_MBIST_EXIT);
    tap_dr(32, 0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TMS reset 0x%08h", out_bits[31:0]));
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, 0, out_bits);
    if (out_bits[0] !== 1'b0) fail("scan mode still on after Test-Logic-Reset");
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, 0, out_bits);
    if (out_bits[0] !== 1'b0) fail("MBIST mode still on after Test-Logic-Reset");
    clk_cycles(20);
    resolve_uncertain(12);
    model.leave_mbist();
    flag_checks_off = 0;
    fail_free       = 0;
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(16, 0, out_bits);
    if (out_bits[2] !== 1'b0) fail($sformatf("MBIST_STATUS 0x%04h: the run was not aborted", out_bits[15:0]));
    reg_expect_value(ADDR_STATUS, 32'h0000_0002, 32'h0000_001F);
    short_pattern_check();

    // trst_n clears the instruction and scan mode
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, 1, out_bits);
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, {49'd0, 13'h1555, 2'b00}, out_bits);
    tap_ir_check(IR_BYPASS);
    @(negedge tck);
    #(3.3);
    trst_n = 0;
    #(200.0);
    trst_n = 1;

    // The TAP leaves reset through a two-stage synchronizer, so the first
    // steps after the release hold TMS high and keep it in Test-Logic-Reset
    tap_reset_by_tms();
    tap_dr(32, 0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n 0x%08h", out_bits[31:0]));
    tap_ir_check(IR_SCAN_CTRL);
    tap_dr(1, 0, out_bits);
    if (out_bits[0] !== 1'b0) fail("scan mode still on after trst_n");
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(15, 0, out_bits);
    if (out_bits[0] !== 1'b0) fail("MBIST mode still on after trst_n");
    reg_expect(ADDR_ID);
    check_quiet();
  endtask

  // ==========================================================================
  // Run: register map, errors and strobe protocol
  // ==========================================================================

  task automatic run_regs();
    bit [11:0] unmapped [10] = '{12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h11C, 12'h180, 12'h280, 12'h3FC, 12'h600, 12'hFFC};
    bit [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_SHIFT_COUNT, ADDR_READ_POSITION, ADDR_LOG_STATUS, ADDR_FAIL_COUNT, ADDR_LOC_RESULT};

    power_on_reset();

    // Reset values
    check_quiet();
    reg_expect_value(ADDR_STATUS, 32'h0000_0002, 32'h0000_071F);
    reg_expect_value(12'h003, ID_VALUE);
    reg_expect_value(12'h016, 32'h0000_0002, 32'h0000_001F);

    // Errors
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i]);
    end
    foreach (read_only[i]) expect_error(1, read_only[i], 32'h0000_0001);
    expect_error(0, ADDR_LOG_POP);
    expect_error(0, ADDR_LOG_HEADER);
    expect_error(0, ADDR_LOG_VECTOR3);
    expect_error(1, ADDR_LOG_POP, 0);
    check_quiet();

    // Field widths
    reg_write(ADDR_PATTERN_LENGTH, 32'hFFFF_FFFF);
    reg_write(ADDR_START_PATTERN, 32'hFFFF_FFFF);
    reg_write(ADDR_TEST_PATTERNS, 32'hFFFF_FFFF);
    reg_write(ADDR_LOC_CTRL, 32'hFFFF_FFFF);
    reg_expect_value(ADDR_PATTERN_LENGTH, 32'h0000_01FF);
    reg_expect_value(ADDR_START_PATTERN, 32'h0000_7FFF);
    reg_expect_value(ADDR_TEST_PATTERNS, 32'h0000_FFFF);
    reg_expect_value(ADDR_LOC_CTRL, LOC_CTRL_BITS);
    reg_write(ADDR_LOC_CTRL, 0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect_value(ADDR_CTRL, 0);

    // Strobes while disarmed are dropped and counted
    force_strobes = 3;
    clk_cycles(30);
    check_quiet();

    // Pattern numbers wrap; back-to-back strobes are dropped
    plan[32'h7FFE] = PLAN_SPARSE;
    plan[32'h7FFF] = PLAN_ALLFAIL;
    plan[32'h8000] = PLAN_SPARSE;
    plan[32'h8001] = PLAN_CLEAN;
    sparse_permille  = 400;
    drain_full_every = 1;
    arm_unit(7, 32'h7FFE, 0);
    reg_expect(ADDR_READ_POSITION);
    reg_expect(ADDR_LOAD_POSITION);
    reg_write(ADDR_PATTERN_LENGTH, 3);
    reg_write(ADDR_START_PATTERN, 5);
    reg_write(ADDR_TEST_PATTERNS, 5);
    reg_write(ADDR_CTRL, 1);
    check_quiet();
    start_dma(32'h7FFE, 32'h8002);
    drain_enable = 1;
    start_controller(32'h7FFE, 32'h8001, 1);
    ctl_extra_count = 1;
    ctl_double_at   = 5;
    wait_position(32'h7FFF, 6);
    ctl_extra_count = 2;
    ctl_double_at   = ctl_sent + 3;
    wait_controller_done();
    drain_all();
    check_quiet();
    if (model.dropped_strobes != 6) fail($sformatf("model dropped %0d strobes, expected 6", model.dropped_strobes));

    // CLEAR keeps the unit armed
    reg_write(ADDR_CTRL, 3);
    check_quiet();

    // Fail counters saturate at 255
    reg_write(ADDR_CTRL, 0);
    for (int p = 500; p <= 504; p++) plan[p] = PLAN_ALLFAIL;
    arm_unit(63, 500, 5);
    start_dma(500, 504);
    start_controller(500, 504, 1);
    wait_controller_done();
    wait_quiet();
    for (int i = 0; i < 32; i++) reg_expect_value(ADDR_FAIL_COUNT + 12'(4 * i), 32'hFFFF_FFFF);
    check_quiet();
    for (int i = 0; i < 3; i++) drain_record(1);
    check_quiet();
  endtask

  // ==========================================================================
  // Run: rst_n alone in mid-pattern
  // ==========================================================================

  task automatic run_rst_core();
    bit [31:0] data;
    bit        error;
    int        pattern;
    realtime   release_time;

    power_on_reset();
    sparse_permille  = 40;
    drain_full_every = 1;
    arm_unit(511, 40, 3);
    start_dma(40, 42);
    drain_enable = 1;
    start_controller(40, 42, 1);
    wait_position(41, 290);
    stop_drain();
    wait_position(41, 300);
    pattern = 41;

    // An access already waiting in the bridge when the reset comes
    fork
      begin
        bit [31:0] value;
        bit        failed;
        reg_read(ADDR_SHIFT_COUNT, value, failed);
      end
      begin
        wait (apb_psel === 1'b1);
        pclk_cycles(2);
        #(3.7);
        core_reset_begin();
      end
    join

    // During reset: clk registers answer with an error, strobes vanish
    pclk_cycles(3);
    expect_error(0, ADDR_CTRL);
    expect_error(1, ADDR_START_PATTERN, 7);
    reg_read(ADDR_LOG_STATUS, data, error);
    if (error || data[9:0] !== 10'd0) fail($sformatf("LOG_STATUS 0x%08h during rst_n", data));
    force_strobes = 2;
    clk_cycles(14);
    force_strobes = 0;
    reg_expect_value(ADDR_ID, ID_VALUE);
    #(13.1);
    core_reset_end();
    release_time = $realtime;

    // First pclk cycle after release
    reg_read(ADDR_PATTERN_LENGTH, data, error);
    if (apb_setup_time - release_time > PCLK_PERIOD)
      fail($sformatf("the first access after rst_n started %0.1f ns after the release", apb_setup_time - release_time));
    $display("access in the first pclk cycle after rst_n: data 0x%08h, error %b", data, error);
    if (!error && data !== 32'h0000_01FF) fail($sformatf("PATTERN_LENGTH 0x%08h right after rst_n", data));
    while ($realtime - release_time < 8 * PCLK_PERIOD) @(negedge pclk);
    reg_expect_value(ADDR_PATTERN_LENGTH, 32'h0000_01FF);

    // The controller halted on the flag and is then aborted
    clk_cycles(10);
    abort_traffic();
    clk_cycles(10);
    force_strobes = 2;
    clk_cycles(20);
    check_quiet();
    if (model.dropped_strobes != 2) fail("strobes in reset must not count");

    // Re-arm at the interrupted pattern
    reg_write(ADDR_START_PATTERN, pattern);
    reg_write(ADDR_TEST_PATTERNS, 2);
    reg_write(ADDR_CTRL, 1);
    start_dma(pattern, pattern + 1);
    drain_enable = 1;
    start_controller(pattern, pattern + 1, 1);
    wait_controller_done();
    drain_all();
    check_quiet();
  endtask

  // ==========================================================================
  // Run: preset_n alone during an all-fail burst
  // ==========================================================================

  // Records made since the log was last seen empty are split into those
  // emptied by the reset, those lost while it lasted, and those kept
  task automatic resolve_log_reset(input longint assert_edge, input longint release_edge);
    bit [31:0] status, lost;
    bit        error;
    int        made = model.log_queue.size();
    int        kept;
    int        lost_delta;
    int        emptied;
    int        emptied_min = 0;
    int        emptied_max = 0;
    reg_read(ADDR_LOG_STATUS, status, error);
    reg_read(ADDR_LOST_RECORDS, lost, error);
    kept       = int'(status[9:0]);
    lost_delta = int'(lost) - int'(model.lost_records);
    emptied    = made - kept - lost_delta;
    foreach (model.log_queue[i]) begin
      if (model.log_queue[i].strobe_cycle + 10 < assert_edge) emptied_min++;
      if (model.log_queue[i].strobe_cycle <= assert_edge) emptied_max++;
    end
    $display("log reset: %0d records made, %0d emptied, %0d lost, %0d kept", made, emptied, lost_delta, kept);
    if (emptied < emptied_min || emptied > emptied_max)
      fail($sformatf("log reset: %0d records made, %0d kept, %0d counted lost; %0d emptied is outside %0d to %0d",
                     made, kept, lost_delta, emptied, emptied_min, emptied_max));
    for (int i = 0; i < emptied + lost_delta; i++) begin
      if (i >= emptied && model.log_queue[0].strobe_cycle + RECORD_LATENCY - 1 > release_edge + 60)
        fail("a record that arrived long after the log reset was counted lost");
      void'(model.log_queue.pop_front());
    end
    if (kept > 0 && model.log_queue[0].strobe_cycle + RECORD_LATENCY - 1 < release_edge - 20)
      fail("a record that arrived during the log reset was kept");
    model.lost_records = lost;

    // The kept records are the first ones in the log after its reset
    model.forget_log_slots();
    foreach (model.log_queue[i]) begin
      model.slot_data[i]  = model.log_queue[i].data;
      model.slot_known[i] = 1;
    end
    model.write_slot = model.log_queue.size();
  endtask

  task automatic run_rst_apb();
    longint assert_edge;
    longint release_edge;
    bit [31:0] data;
    bit        error;
    realtime   release_time;

    power_on_reset();
    sparse_permille  = 60;
    drain_full_every = 1;
    plan[7] = PLAN_SPARSE;
    plan[8] = PLAN_SPARSE;
    plan[9] = PLAN_SPARSE;
    burst_pattern = 8;
    burst_first   = 40;
    burst_last    = 239;
    arm_unit(255, 7, 3);
    start_dma(7, 9);
    drain_enable = 1;
    start_controller(7, 9, 1);
    ctl_stop_pattern = 8;
    ctl_stop_word    = 40;
    wait_controller_done();
    drain_all();

    // 1 us reset under a controller that ignores the flag
    ctl_done         = 0;
    ctl_obey         = 0;
    ctl_stop_word    = 110;
    wait (ctl_word >= 41);
    @(posedge clk);
    #(1.3);
    preset_n      = 0;
    assert_edge   = cycle;
    fail_free     = 1;
    flag_checks_off = 1;
    logreset_from = cycle + 5;
    logreset_to   = cycle + 118;
    #(1000.0);
    wait_controller_done();
    if (cycle < logreset_to) clk_cycles(int'(logreset_to - cycle) + 1);
    #(2.9);
    preset_n     = 1;
    release_edge = cycle;
    release_time = $realtime;

    // First access after the release: wait states, then the empty log
    reg_read(ADDR_LOG_STATUS, data, error);
    if (error || data[9:0] !== 10'd0) fail($sformatf("LOG_STATUS 0x%08h (error %b) right after preset_n", data, error));
    if (apb_setup_time - release_time > PCLK_PERIOD)
      fail($sformatf("the first access after preset_n started %0.1f ns after the release", apb_setup_time - release_time));
    for (int i = 0; i < 50; i++) begin
      reg_read(ADDR_LOG_STATUS, data, error);
      if (!data[16]) break;
    end
    if (data !== 32'd0) fail($sformatf("LOG_STATUS 0x%08h after the log reset", data));
    wait_quiet();
    resolve_log_reset(assert_edge, release_edge);
    if (model.log_queue.size() != 0) fail("records were kept across the log reset");
    logreset_to     = -1;
    fail_free       = 0;
    flag_checks_off = 0;
    check_quiet();

    // Minimum-length reset under a controller that halts on the flag
    ctl_done         = 0;
    ctl_obey         = 1;
    ctl_stop_pattern = -1;
    wait_position(8, 160);
    @(negedge clk);
    #(2.3);
    preset_n        = 0;
    assert_edge     = cycle;
    fail_free       = 1;
    flag_checks_off = 1;
    logreset_from   = cycle + 5;
    logreset_to     = cycle + 9;
    #(80.0);
    preset_n     = 1;
    release_edge = cycle;
    ctl_hold     = 1;
    reg_expect_value(ADDR_ID, ID_VALUE);
    wait_quiet();
    pclk_cycles(10);
    resolve_log_reset(assert_edge, release_edge);
    logreset_to     = -1;
    fail_free       = 0;
    flag_checks_off = 0;
    drain_enable    = 1;
    ctl_hold        = 0;
    wait_controller_done();
    drain_all();
    check_quiet();
  endtask

  // ==========================================================================
  // Run: minimum-length resets from a random state, and during a bridge access
  // ==========================================================================

  task automatic random_traffic();
    int length   = 8 + rand_below(56);
    int start    = rand_below(1000);
    int patterns = 1 + rand_below(3);
    int strobes  = 1 + rand_below(patterns * (length + 1));
    sparse_permille  = rand_below(400);
    drain_full_every = 1;
    if (rand_below(3) == 0) begin
      burst_pattern = start + rand_below(patterns);
      burst_first   = rand_below(length);
      burst_last    = burst_first + rand_below(30);
    end
    arm_unit(length, start, patterns);
    start_dma(start, start + patterns - 1);
    drain_enable = rand_below(2);
    start_controller(start, start + patterns - 1, 1);
    ctl_jitter_permille = rand_below(300);
    ctl_stop_pattern    = start + strobes / (length + 1);
    ctl_stop_word       = strobes % (length + 1);
    wait_controller_done();
    ctl_jitter_permille = 0;
    stop_drain();
    abort_traffic();
    wait_quiet();
    burst_pattern = -1;
  endtask

  task automatic short_pattern_check();
    int start = 2000 + rand_below(1000);
    reg_write(ADDR_CTRL, 0);
    arm_unit(15, start, 1);
    start_dma(start, start);
    drain_enable = 1;
    start_controller(start, start, 1);
    wait_controller_done();
    drain_all();
    check_quiet();
  endtask

  // kind: 1 rst_n, 2 preset_n, 4 trst_n, each held for its own minimum
  task automatic min_reset(input int kind);
    #(1.7 + rand_below(97) / 10.0);
    if (kind & 1) core_reset_begin();
    if (kind & 2) begin
      preset_n        = 0;
      flag_checks_off = 1;
      logreset_from   = cycle + 5;
      logreset_to     = cycle + 8;
      model.reset_log();
    end
    if (kind & 4) trst_n = 0;

    // Each release is followed by an access in its first cycle
    fork
      if (kind & 3) begin
        bit [31:0] data;
        bit        error;
        #(80.0);
        if (kind & 1) core_reset_end();
        if (kind & 2) preset_n = 1;
        if (kind & 2) begin
          reg_read(ADDR_ID, data, error);
          if (error || data !== ID_VALUE) fail($sformatf("ID read 0x%08h (error %b) right after preset_n", data, error));
        end
        else begin
          reg_read(ADDR_PATTERN_LENGTH, data, error);
          if (!error && data !== 32'h0000_01FF) fail($sformatf("PATTERN_LENGTH 0x%08h right after rst_n", data));
        end
      end
      if (kind & 4) begin
        bit [63:0] out_bits;
        #(200.0);
        trst_n = 1;
        tap_reset_by_tms();
        tap_dr(32, 0, out_bits);
        if (out_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE 0x%08h right after trst_n", out_bits[31:0]));
      end
    join
    clk_cycles(40);
    flag_checks_off = 0;
  endtask

  task automatic run_rst_min();
    int kinds [4] = '{1, 2, 4, 7};
    int duration;
    longint began;
    bit [31:0] data;
    bit        error;
    bit [31:0] value;

    // All three together at their minimum lengths, then each alone and all
    // together again after random traffic
    power_on_reset(1);

    for (int round = 0; round < 2; round++) begin
      foreach (kinds[i]) begin
        random_traffic();
        min_reset(kinds[i]);
        check_quiet();
        short_pattern_check();
        reg_write(ADDR_CTRL, 0);
      end
    end

    // Length of a clk-register access through the bridge
    wait_quiet();
    began = cycle;
    reg_read(ADDR_SHIFT_COUNT, data, error);
    duration = int'(cycle - began) + 2;
    if (duration > 40) duration = 40;
    $display("bridge access takes %0d clk cycles", duration);

    // Reset asserted in each cycle of the access
    for (int kind = 1; kind <= 3; kind++) begin
      for (int k = 0; k <= duration; k++) begin
        bit write = k % 2;
        value = 32'(rand_below(32768));
        fork
          begin
            bit [31:0] read_data;
            bit        failed;
            if (write) clk_ctrl_busy++;
            apb_access(write, write ? ADDR_START_PATTERN : ADDR_PATTERN_LENGTH, value, read_data, failed);
            if (write) clk_ctrl_busy--;
            if (!write && !failed && read_data !== 32'(model.pattern_length) && read_data !== 32'h0000_01FF)
              fail($sformatf("read of PATTERN_LENGTH returned 0x%08h without an error, with reset kind %0d asserted %0d clk cycles into it",
                             read_data, kind, k));
          end
          begin
            wait (apb_psel === 1'b1);
            clk_cycles(k);
            min_reset(kind);
          end
        join
        suspend_until = cycle + 16;
        if (write && kind == 2) begin
          reg_read(ADDR_START_PATTERN, data, error);
          if (data !== 32'(model.start_pattern) && data !== value)
            fail($sformatf("START_PATTERN 0x%08h after a write cut by preset_n", data));
          model.start_pattern = data[14:0];
        end
        reg_expect(ADDR_PATTERN_LENGTH);
        reg_expect(ADDR_START_PATTERN);
        reg_expect(ADDR_LOG_STATUS);
      end
    end
    short_pattern_check();
  endtask

  // ==========================================================================
  // Run: random configurations end to end
  // ==========================================================================

  // Patterns shorter than six shifts run at most two to a test, because the
  // load may be only one pattern ahead and the store-ready margin is six words
  task automatic run_random();
    for (int segment = 0; segment < 8; segment++) begin
      int  shape    = rand_below(4);
      int  length   = shape == 0 ? rand_below(5) : shape == 1 ? 5 + rand_below(27) : shape == 2 ? 32 + rand_below(96) : 511;
      int  patterns = shape == 0 ? 1 + rand_below(2) : shape == 3 ? 1 : 1 + rand_below(4);
      int  start    = rand_below(30000);
      int  pass     = rand_below(LOCATOR_PASSES);
      bit  locate   = rand_below(3) == 0;
      bit  disarm   = rand_below(4) == 0 && length >= 16;
      int  records  = 0;
      longint began;

      if (segment == 0) power_on_reset();
      sparse_permille = rand_below(500);
      for (int p = start; p < start + patterns; p++) begin
        int pick = rand_below(10);
        plan[p] = pick == 0 ? PLAN_ALLFAIL : pick < 4 ? PLAN_CLEAN : PLAN_SPARSE;
        records += plan[p] == PLAN_ALLFAIL ? length + 2 : plan[p] == PLAN_SPARSE ? (length + 1) * sparse_permille / 1000 + 8 : 0;
      end
      dma_bubble_permille = rand_below(3) == 0 ? rand_below(200) : 0;
      dma_stall_permille  = rand_below(3) == 0 ? rand_below(100) : 0;
      dma_stall_max       = 1 + rand_below(60);
      ctl_jitter_permille = rand_below(2) == 0 ? rand_below(300) : 0;
      drain_full_every    = 1 + rand_below(4);
      $display("segment %0d: %0d shifts, %0d patterns from %0d, locator %b pass %0d, disarm %b",
               segment, length + 1, patterns, start, locate, pass, disarm);

      if (locate) begin
        reg_write(ADDR_LOC_CTRL, 32'(pass << 4));
        reg_write(ADDR_LOC_CTRL, 32'(pass << 4) | 32'd1);
      end
      arm_unit(length, start, patterns);
      start_dma(start, start + patterns - 1);
      drain_enable = disarm ? 0 : (records > 300 || rand_below(2) == 0);
      start_controller(start, start + patterns - 1, 1);

      if (disarm) begin
        // Disarm in mid-traffic; strobes near the write may go either way
        wait_position(start, 1 + rand_below(length));
        uncertain      = 1;
        uncertain_from = cycle;
        fail_free      = 1;
        foreach (fail_expect[key]) if (fail_expect[key] == 1) fail_expect[key] = 2;
        began = cycle;
        reg_write(ADDR_CTRL, 0);
        clk_cycles(40);
        abort_traffic();
        wait_quiet();
        resolve_uncertain(int'(cycle - began));
        fail_free = 0;
        check_quiet(0);
      end
      else begin
        wait_controller_done();
      end
      ctl_jitter_permille = 0;
      dma_stall_permille  = 0;
      dma_bubble_permille = 0;

      if (locate) begin
        reg_write(ADDR_LOC_CTRL, 32'(pass << 4));
        check_locator(pass);
      end
      if (rand_below(3) == 0) reg_write(ADDR_CTRL, model.enable ? 3 : 2);
      drain_all();
      if (!disarm) check_quiet();
      reg_write(ADDR_CTRL, 0);
    end
    check_quiet();
  endtask

  function automatic void reseed();
    rng      = mix64(64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B);
    seed_key = mix64(64'(seed) * 64'h1000_0000_01B3);
  endfunction

  // Bench and model as at power-on, for a second run in the same simulation
  task automatic fresh_start();
    stop_drain();
    abort_traffic();
    wait_quiet();
    clk_checks_on  = 0;
    pclk_checks_on = 0;
    tck_checks_on  = 0;
    ctl_sent       = 0;
    reseed();
    model = new(LOCATOR_CHANNELS);
    plan.delete();
    fail_expect.delete();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    cycle            = 0;
    rst_n            = 1;
    preset_n         = 1;
    trst_n           = 1;
    chain_resp       = '0;
    chain_shift      = 0;
    load_valid       = 0;
    load_data        = '0;
    apb_psel         = 0;
    apb_penable      = 0;
    apb_pwrite       = 0;
    apb_paddr        = 0;
    apb_pwdata       = 0;
    tms              = 1;
    tdi              = 0;
    scan_en          = 0;
    scan_in          = 0;
    apb_lock         = 0;
    apb_free_time    = -1.0;
    drain_enable     = 0;
    drain_busy       = 0;
    drain_full_every = 1;
    dma_run          = 0;
    dma_done         = 1;
    dma_block        = 0;
    dma_block_mask   = 0;
    dma_stall_left   = 0;
    dma_stall_permille  = 0;
    dma_stall_max    = 1;
    dma_bubble_permille = 0;
    ctl_run          = 0;
    ctl_done         = 1;
    ctl_hold         = 0;
    ctl_obey         = 1;
    ctl_last_edge    = -10;
    ctl_sent         = 0;
    ctl_reaction_left = -1;
    ctl_jitter_permille = 0;
    ctl_double_at    = -1;
    ctl_stop_pattern = -1;
    ctl_stop_word    = -1;
    force_strobes    = 0;
    force_last_edge  = -10;
    strobe_pending   = 0;
    xfer_pending     = 0;
    last_strobe_edge = -100;
    last_xfer_edge   = -100;
    clk_checks_on    = 0;
    pclk_checks_on   = 0;
    tck_checks_on    = 0;
    clk_ctrl_busy    = 0;
    suspend_until    = 0;
    flag_checks_off  = 0;
    fail_free        = 0;
    logreset_from    = -1;
    logreset_to      = -1;
    uncertain        = 0;
    measure_rate     = 0;
    rate_strobes     = 0;
    latency_edge     = -1;
    latency_cycles   = -1;
    burst_pattern    = -1;
    burst_first      = 0;
    burst_last       = -1;
    burst_strobes    = 0;
    burst_records    = 0;
    records_checked  = 0;
    sparse_permille  = 40;
    cfg_pattern_length = 511;
    tap_hook         = HOOK_NONE;
    tap_hook_armed   = 0;
    tck_rise_time    = -1.0;
    store_on_run     = 0;
    store_off_run    = 0;
    full_on_run      = 0;
    full_off_run     = 0;
    ready_checks_on  = 0;
    ready_on_run     = 0;
    ready_off_run    = 0;

    wait (options_ready);
    reseed();
    model    = new(LOCATOR_CHANNELS);
    foreach (model_other[i]) model_other[i] = new(LOCATOR_CHANNELS);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(1_000_000.0);
        fail("watchdog: the run did not finish in 1 ms of simulated time");
      end
    join_none

    case (test_name)
      "workload": run_workload(0);
      "bubbles":  run_workload(1);
      "mbist":    run_mbist();
      "mbist_exit": run_mbist_exit();
      "log":      run_log();
      "locator":  run_locator();
      "underrun": run_underrun();
      "tap":      run_tap();
      "regs":     run_regs();
      "tap_regs": begin
        run_tap();
        fresh_start();
        run_regs();
      end
      "rst_core": run_rst_core();
      "rst_apb":  run_rst_apb();
      "rst_min":  run_rst_min();
      "random":   run_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d log records checked, %0d clk cycles", records_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
