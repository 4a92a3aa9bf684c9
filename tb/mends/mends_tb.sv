`timescale 1ns/1ps

// ============================================================================
// mends_tb.sv  Directed tests of MBIST, log-reset and bridge-reset behaviour
// ============================================================================

module mends_tb;

  // Half periods of clk alternate so that every clk edge lies on an exact
  // picosecond and the bench can place other edges against it
  localparam longint CLK_HIGH_PS  = 4167;
  localparam longint CLK_LOW_PS   = 4166;
  localparam longint CLK_PS       = CLK_HIGH_PS + CLK_LOW_PS;
  localparam real    CLK_PERIOD   = 8.333;
  localparam real    PCLK_PERIOD  = 20.0;
  localparam real    PCLK_OFFSET  = 3.1;
  localparam real    TCK_PERIOD   = 50.0;
  localparam real    TCK_OFFSET   = 7.7;
  localparam real    RESET_LENGTH = 100.0;
  localparam int     APB_WAIT_LIMIT = 400;

  localparam bit [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;

  localparam bit [14:0] MBIST_MODE_ALL     = 15'h7FFD;
  localparam bit [14:0] MBIST_START_ALL    = 15'h7FFF;
  localparam bit [14:0] MBIST_START_MACRO0 = 15'h0007;
  localparam bit [15:0] MBIST_PASSED       = 16'h0003;
  localparam bit [15:0] MBIST_B_PASS_ONLY  = 16'h0004;

  localparam bit [11:0] ADDR_CTRL           = 12'h004;
  localparam bit [11:0] ADDR_PATTERN_LENGTH = 12'h008;
  localparam bit [11:0] ADDR_START_PATTERN  = 12'h00C;
  localparam bit [11:0] ADDR_TEST_PATTERNS  = 12'h010;
  localparam bit [11:0] ADDR_STATUS         = 12'h014;
  localparam bit [11:0] ADDR_SHIFT_COUNT    = 12'h018;
  localparam bit [11:0] ADDR_FAIL_SHIFTS    = 12'h01C;
  localparam bit [11:0] ADDR_LOST_RECORDS   = 12'h028;
  localparam bit [11:0] ADDR_LOG_STATUS     = 12'h100;
  localparam bit [11:0] ADDR_LOG_POP        = 12'h118;

  // Each pass sets its done bit at the 5,130th edge of its own clock, so a
  // run on all 13 macros takes 145.4 us and one on macro 0 alone 42.8 us.
  // Two whole runs take 2 x (5,120 clk + 5,120 pclk operations), 290.1 us.
  localparam int  PASS_EDGES      = 5130;
  localparam real RUN_NS          = 145000.0;
  localparam real SHORT_RUN_NS    = 42700.0;
  localparam real TWO_RUNS_NS     = 285000.0;
  localparam real RUN_LIMIT_NS    = 400000.0;
  localparam real AFTER_END_NS    = 20000.0;
  localparam real STATUS_POLL_NS  = 1000.0;

  // Shifts of the log-reset test's pattern and the clk edge that takes the
  // record into the capture FIFO, counting the strobe edge as 1
  localparam int RECORD_WORDS = 8;
  localparam int RECORD_EDGE  = 7;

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
  initial begin
    clk = 0;
    forever begin
      #(CLK_HIGH_PS * 1ps);
      clk = 1;
      #(CLK_LOW_PS * 1ps);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // tck runs freely; a TAP step may hold it low until tck_low_until, which
  // IEEE 1149.1 allows, to place a later edge at an exact time
  realtime tck_low_until = 0.0;

  initial begin
    tck = 0;
    #(TCK_OFFSET);
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_low_until > $realtime) #(tck_low_until - $realtime);
      tck = 1;
      #(TCK_PERIOD / 2.0);
      tck = 0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Rising clk edges lie at CLK_HIGH_PS + n * CLK_PS
  function automatic longint clk_edge_after(longint time_ps);
    return CLK_HIGH_PS + ((time_ps - CLK_HIGH_PS) / CLK_PS + 1) * CLK_PS;
  endfunction

  // Rising pclk edges lie at PCLK_RISE_PS + n * PCLK_PS
  localparam longint PCLK_PS      = longint'(PCLK_PERIOD * 1000.0);
  localparam longint PCLK_RISE_PS = longint'((PCLK_OFFSET + PCLK_PERIOD / 2.0) * 1000.0);

  function automatic longint pclk_edge_after(longint time_ps);
    return PCLK_RISE_PS + ((time_ps - PCLK_RISE_PS) / PCLK_PS + 1) * PCLK_PS;
  endfunction

  // Edges at which the done bits of a run rise, from the run length table
  function automatic longint a_done_edge(realtime start_time);
    return clk_edge_after(longint'(start_time * 1000.0)) + (PASS_EDGES - 1) * CLK_PS;
  endfunction

  function automatic longint b_done_edge(realtime start_time);
    return pclk_edge_after(a_done_edge(start_time)) + (PASS_EDGES - 1) * PCLK_PS;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    if (time_ps > now_ps()) #((time_ps - now_ps()) * 1ps);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================
  string test_name;
  int    failures = 0;
  string first_reason;

  task automatic check_fail(input string reason);
    $display("[%0.3f ns] mends: %s", $realtime, reason);
    if (failures == 0) first_reason = reason;
    failures++;
  endtask

  task automatic note(input string text);
    $display("[%0.3f ns] mends: %s", $realtime, text);
  endtask

  task automatic finish_test();
    if (failures == 0) begin
      $display("MENDS PASS %s", test_name);
      $finish;
    end
    else begin
      if (failures > 1) $display("MENDS FAIL %s: %s (and %0d more)", test_name, first_reason, failures - 1);
      else $display("MENDS FAIL %s: %s", test_name, first_reason);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Drives after the falling edge of pclk; an access ends with the falling
  // edge after apb_pready was seen, or at once when preset_n falls
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit error, output bit aborted);
    int waits = 0;
    rdata   = 0;
    error   = 1;
    aborted = 0;
    @(negedge pclk);
    while (preset_n !== 1'b1) @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    if (preset_n !== 1'b1) aborted = 1;
    else apb_penable = 1;
    while (!aborted && apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (preset_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        check_fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d pclk cycles",
                             write ? "write" : "read", addr, APB_WAIT_LIMIT));
        finish_test();
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
    end
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  // A clk register answers with an error while the bridge comes up after a
  // reset, so reads and writes repeat until one completes without
  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb(0, addr, 0, data, error, aborted);
      if (!error) return;
      pclk_cycles(8);
    end
    check_fail($sformatf("read of 0x%03h ended with an error 40 times", addr));
    finish_test();
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb(1, addr, data, rdata, error, aborted);
      if (!error) return;
      pclk_cycles(8);
    end
    check_fail($sformatf("write of 0x%08h to 0x%03h ended with an error 40 times", data, addr));
    finish_test();
  endtask

  // ==========================================================================
  // TAP host
  // ==========================================================================
  bit [3:0] tap_instruction = 4'b0001;
  realtime  update_time = 0.0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value,
                          input realtime rise_at = -1.0);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    if (rise_at > 0.0) tck_low_until = rise_at;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit out_bit;
    repeat (5) tap_step(1, 0, out_bit);
    tap_step(0, 0, out_bit);
    tap_instruction = 4'b0001;
  endtask

  // One scan from Run-Test/Idle back to Run-Test/Idle. The update takes
  // place at the falling edge of tck that starts the last step, whose time
  // is kept in update_time. rise_at places the first rising edge.
  task automatic tap_scan(input bit ir, input int length, input bit [31:0] data_in, output bit [31:0] data_out,
                          input realtime rise_at = -1.0);
    bit out_bit;
    data_out = 0;
    tap_step(1, 0, out_bit, rise_at);
    if (ir) tap_step(1, 0, out_bit);
    tap_step(0, 0, out_bit);
    tap_step(0, 0, out_bit);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out_bit);
      data_out[index] = out_bit;
    end
    tap_step(1, 0, out_bit);
    @(negedge tck);
    update_time = $realtime;
    tms = 0;
    tdi = 0;
    @(posedge tck);
  endtask

  task automatic tap_select(input bit [3:0] code);
    bit [31:0] captured;
    if (tap_instruction == code) return;
    tap_scan(1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0101) check_fail($sformatf("IR scan captured %b, expected 0101", captured[3:0]));
    tap_instruction = code;
  endtask

  task automatic mbist_ctrl(input bit [14:0] value, input realtime rise_at = -1.0);
    bit [31:0] previous;
    tap_select(IR_MBIST_CTRL);
    tap_scan(0, 15, {17'd0, value}, previous, rise_at);
  endtask

  task automatic mbist_status(output bit [15:0] status);
    bit [31:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_scan(0, 16, 0, captured);
    status = captured[15:0];
  endtask

  // MODE in one scan and START in the next, as the test access sequence
  // writes them; returns the time at which START rises
  task automatic mbist_start_all(output realtime start_time);
    mbist_ctrl(MBIST_MODE_ALL);
    mbist_ctrl(MBIST_START_ALL);
    start_time = update_time;
  endtask

  // Polls until bits 2:0 read 011, then reads once more after AFTER_END_NS
  task automatic mbist_wait_end(input string run, input realtime limit, output realtime end_time,
                                output bit [15:0] final_status);
    bit [15:0] status;
    realtime   began = $realtime;
    forever begin
      mbist_status(status);
      if (status[2:0] == 3'b011) break;
      if ($realtime - began > limit) begin
        check_fail($sformatf("%s: bits 2:0 of MBIST_STATUS did not read 011 in %0.1f us, last 0x%04h",
                             run, limit / 1000.0, status));
        end_time     = $realtime;
        final_status = status;
        return;
      end
      #(STATUS_POLL_NS);
    end
    end_time = $realtime;
    note($sformatf("%s: MBIST_STATUS 0x%04h, the first with bits 2:0 011", run, status));
    #(AFTER_END_NS);
    mbist_status(final_status);
    note($sformatf("%s: MBIST_STATUS 0x%04h %0.1f us later", run, final_status, AFTER_END_NS / 1000.0));
  endtask

  // Every MBIST_STATUS capture for the given time must read the value, and
  // so must STATUS bits 10:8 where status_bits is not -1
  task automatic mbist_hold(input string run, input bit [15:0] expected, input realtime duration,
                            input int status_bits = -1);
    bit [15:0] status;
    bit [31:0] data;
    realtime   began = $realtime;
    int        reads = 0;
    while ($realtime - began < duration) begin
      mbist_status(status);
      reads++;
      if (status !== expected) begin
        check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", run, status, expected));
        return;
      end
      #(STATUS_POLL_NS);
    end
    if (status_bits >= 0) begin
      reg_read(ADDR_STATUS, data);
      if (data[10:8] !== status_bits[2:0])
        check_fail($sformatf("%s: STATUS bits 10:8 %b, expected %b", run, data[10:8], status_bits[2:0]));
    end
    note($sformatf("%s: MBIST_STATUS 0x%04h in %0d captures over %0.1f us", run, expected, reads, duration / 1000.0));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_on();
    rst_n       = 0;
    preset_n    = 0;
    trst_n      = 0;
    tms         = 1;
    tdi         = 0;
    chain_shift = 0;
    chain_resp  = '0;
    load_valid  = 0;
    load_data   = '0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    scan_en     = 0;
    scan_in     = 0;
    #(300.0);
    trst_n = 1;
    #(17.3);
    preset_n = 1;
    #(11.9);
    rst_n = 1;
    clk_cycles(8);
    pclk_cycles(4);
    tap_reset();
  endtask

  task automatic pulse_rst_n();
    rst_n = 0;
    #(RESET_LENGTH);
    rst_n = 1;
  endtask

  task automatic pulse_preset_n();
    preset_n = 0;
    #(RESET_LENGTH);
    preset_n = 1;
  endtask

  // ==========================================================================
  // Test mbist_overlap
  // ==========================================================================
  // A second START in the B pass, and one in the A pass, of a run on all 13
  // macros. The second run starts once the first one's B pass has ended,
  // and both pass.
  task automatic overlap_case(input real second_us);
    realtime   first_start;
    realtime   second_start;
    realtime   end_time;
    bit [15:0] status;
    string     run = $sformatf("second START at %0.0f us", second_us);

    power_on();
    mbist_start_all(first_start);
    #(first_start + second_us * 1000.0 - 2.0 * 20.0 * TCK_PERIOD - $realtime);
    mbist_start_all(second_start);
    note($sformatf("%s: START rose at %0.3f us and again %0.3f us later", run, first_start / 1000.0,
                   (second_start - first_start) / 1000.0));
    mbist_wait_end(run, RUN_LIMIT_NS + 200000.0, end_time, status);
    if (status !== MBIST_PASSED)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", run, status, MBIST_PASSED));
    else if (end_time - first_start < TWO_RUNS_NS)
      check_fail($sformatf("%s: bits 2:0 read 011 %0.1f us after the first START, too soon for two runs",
                           run, (end_time - first_start) / 1000.0));
  endtask

  // A third START, on macro 0 alone, whose edge reaches clk around the cycle
  // that serves the second START, held since the first run's B pass. Before
  // that cycle it replaces the held START and its SELECT, so one run on macro
  // 0 follows the first run. From that cycle on it is held in turn, so a run
  // on all macros and then one on macro 0 follow. Its Update-DR steps by
  // SWEEP_STEP clk periods from SWEEP_FIRST periods after the first run's B
  // done edge.
  localparam int  SWEEP_POINTS   = 16;
  localparam real SWEEP_FIRST    = -2.0;
  localparam real SWEEP_STEP     = 0.5;
  localparam real B_PASS_SEEN_NS = 50000.0;

  // Polls until bits 2:0 read 011 and lists the runs that end on the way:
  // A where ADONE stayed 1 through a B pass on the log macros, 0 where the
  // run ended with its A pass
  task automatic mbist_watch_runs(input string run, output string runs, output realtime end_time,
                                  output bit [15:0] final_status);
    bit [15:0] status;
    bit [15:0] previous;
    realtime   began = $realtime;
    realtime   a_end;
    runs = "";
    mbist_status(status);
    a_end = $realtime;
    if (status[2:0] !== 3'b100)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h at the first capture, expected an A pass running", run, status));
    forever begin
      previous = status;
      #(STATUS_POLL_NS);
      mbist_status(status);
      if (!previous[0] && status[0]) a_end = $realtime;
      if ((previous[0] && !status[0]) || status[2:0] == 3'b011)
        runs = {runs, ($realtime - a_end > B_PASS_SEEN_NS) ? "A" : "0"};
      if (status[2:0] == 3'b011) break;
      if ($realtime - began > 2.0 * RUN_LIMIT_NS) begin
        check_fail($sformatf("%s: bits 2:0 of MBIST_STATUS did not read 011 in %0.1f us, last 0x%04h",
                             run, 2.0 * RUN_LIMIT_NS / 1000.0, status));
        break;
      end
    end
    end_time = $realtime;
    #(AFTER_END_NS);
    mbist_status(final_status);
  endtask

  // The first START of each point is placed so that its B done edge falls in
  // the first fifth of a clk period. The serving cycle then keeps its offset
  // from that edge at every point, and steps of half a clk period land twice
  // in each clk cycle of the sweep.
  task automatic sweep_first_start(output realtime start_time);
    longint update_ps;
    int     tries = 0;
    mbist_ctrl(MBIST_MODE_ALL);
    update_ps = now_ps() + longint'(21.0 * TCK_PERIOD * 1000.0);
    while ((b_done_edge(real'(update_ps) / 1000.0) - CLK_HIGH_PS) % CLK_PS >= CLK_PS / 5) begin
      update_ps += CLK_PS;
      tries++;
      if (tries > 40) begin
        check_fail("no START time puts the B done edge early in a clk period");
        finish_test();
      end
    end
    wait_until_ps(update_ps - longint'(20.5 * TCK_PERIOD * 1000.0));
    mbist_ctrl(MBIST_START_ALL, real'(update_ps - longint'(18.5 * TCK_PERIOD * 1000.0)) / 1000.0);
    start_time = update_time;
    if (longint'(update_time * 1000.0) != update_ps)
      check_fail($sformatf("the bench set the first START at %0.3f ns, not %0.3f ns", update_time,
                           real'(update_ps) / 1000.0));
  endtask

  task automatic overlap_sweep();
    realtime   first_start;
    realtime   second_start;
    realtime   end_time;
    realtime   after_b_done;
    longint    b_done_ps;
    longint    update_ps;
    bit [15:0] status;
    real       offset;
    string     runs;
    string     outcomes = "";
    string     where;
    bit        held_seen;

    power_on();
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = SWEEP_FIRST + point * SWEEP_STEP;
      sweep_first_start(first_start);
      b_done_ps = b_done_edge(first_start);
      update_ps = b_done_ps + longint'(offset * real'(CLK_PS));
      where     = $sformatf("third START %0.2f clk periods after the first run's B done edge", offset);

      // Second START in the B pass, held, then START back to 0
      #(first_start + 60000.0 - $realtime);
      mbist_start_all(second_start);
      mbist_ctrl(MBIST_MODE_ALL);

      wait_until_ps(update_ps - longint'(20.5 * TCK_PERIOD * 1000.0));
      mbist_ctrl(MBIST_START_MACRO0, real'(update_ps - longint'(18.5 * TCK_PERIOD * 1000.0)) / 1000.0);
      if (longint'(update_time * 1000.0) != update_ps)
        check_fail($sformatf("%s: the bench set START at %0.3f ns, not %0.3f ns", where, update_time,
                             real'(update_ps) / 1000.0));
      mbist_watch_runs(where, runs, end_time, status);
      after_b_done = end_time - real'(b_done_ps) / 1000.0;
      note($sformatf("%s (%0.3f ns, B done edge %0.3f ns): runs %s after the first, 011 %0.1f us after the B done edge, MBIST_STATUS 0x%04h",
                     where, real'(update_ps) / 1000.0, real'(b_done_ps) / 1000.0, runs, after_b_done / 1000.0, status));

      if (status !== MBIST_PASSED)
        check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", where, status, MBIST_PASSED));
      if (runs == "0") begin
        outcomes = {outcomes, "R"};
        if (after_b_done < SHORT_RUN_NS)
          check_fail($sformatf("%s: the run on macro 0 ended %0.1f us after the B done edge, too soon for its A pass",
                               where, after_b_done / 1000.0));
      end
      else if (runs == "A0") begin
        outcomes = {outcomes, "H"};
        if (after_b_done < RUN_NS + SHORT_RUN_NS)
          check_fail($sformatf("%s: the two runs ended %0.1f us after the B done edge, too soon for both",
                               where, after_b_done / 1000.0));
      end
      else begin
        outcomes = {outcomes, "-"};
        check_fail($sformatf("%s: after the first run came runs %s (A all macros, 0 macro 0 alone), expected 0 (the third START replaced the held one) or A0 (it was held in turn)",
                             where, runs));
      end
    end

    note($sformatf("sweep of %0d points from %0.2f clk periods, R replaced and H held: %s", SWEEP_POINTS, SWEEP_FIRST,
                   outcomes));
    // A later START cannot replace where an earlier one was held, and the
    // sweep must reach from one outcome to the other
    held_seen = 0;
    for (int point = 0; point < outcomes.len(); point++) begin
      if (outcomes[point] == "H") held_seen = 1;
      if (outcomes[point] == "R" && held_seen)
        check_fail($sformatf("sweep %s: a third START replaced the held one after an earlier one had been held",
                             outcomes));
    end
    if (!held_seen || outcomes[0] != "R")
      check_fail($sformatf("sweep %s: the sweep did not reach from replaced to held across the serving cycle",
                           outcomes));
  endtask

  task automatic test_mbist_overlap();
    overlap_case(60.0);
    overlap_case(20.0);
    overlap_sweep();
  endtask

  // ==========================================================================
  // Test mbist_reset
  // ==========================================================================
  task automatic complete_run(input string run);
    realtime   start_time;
    realtime   end_time;
    bit [15:0] status;
    mbist_start_all(start_time);
    mbist_wait_end(run, RUN_LIMIT_NS, end_time, status);
    if (status !== MBIST_PASSED)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", run, status, MBIST_PASSED));
  endtask

  // A new run written after rst_n alone in the B pass must wait for that
  // pass to end, and must have both passes of its own at full length
  task automatic run_after_rst_n(input string run, input realtime first_start);
    realtime   start_time;
    realtime   end_time;
    bit [15:0] status;
    #(STATUS_POLL_NS);
    mbist_status(status);
    if (status !== MBIST_B_PASS_ONLY)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h after the reset, expected 0x%04h with the B pass running",
                           run, status, MBIST_B_PASS_ONLY));
    mbist_start_all(start_time);
    run = {"new run after ", run};
    mbist_wait_end(run, RUN_LIMIT_NS, end_time, status);
    note($sformatf("%s: bits 2:0 read 011 %0.1f us after its START and %0.1f us after the first START", run,
                   (end_time - start_time) / 1000.0, (end_time - first_start) / 1000.0));
    if (status !== MBIST_PASSED)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", run, status, MBIST_PASSED));
    if (end_time - start_time < RUN_NS)
      check_fail($sformatf("%s: bits 2:0 read 011 %0.1f us after its START, before both passes had run",
                           run, (end_time - start_time) / 1000.0));
    else if (end_time - first_start < TWO_RUNS_NS)
      check_fail($sformatf("%s: bits 2:0 read 011 %0.1f us after the first START, so it did not wait for the B pass that the reset left running",
                           run, (end_time - first_start) / 1000.0));
  endtask

  task automatic test_mbist_reset();
    realtime   start_time;
    realtime   end_time;
    bit [15:0] status;
    string     run;

    power_on();

    // preset_n in the B pass, then a new run without leaving MBIST mode
    run = "preset_n in the B pass";
    mbist_start_all(start_time);
    #(start_time + 60000.0 - $realtime);
    mbist_status(status);
    if (status[2:0] !== 3'b101)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h before the reset, not in the B pass", run, status));
    pulse_preset_n();
    mbist_hold(run, 16'h0001, 5000.0);
    run = "new run after preset_n in the B pass";
    mbist_start_all(start_time);
    mbist_wait_end(run, RUN_LIMIT_NS, end_time, status);
    if (status !== MBIST_PASSED)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", run, status, MBIST_PASSED));

    // rst_n in the B pass, then a new run without leaving MBIST mode
    run = "rst_n in the B pass";
    mbist_start_all(start_time);
    #(start_time + 60000.0 - $realtime);
    mbist_status(status);
    if (status[2:0] !== 3'b101)
      check_fail($sformatf("%s: MBIST_STATUS 0x%04h before the reset, not in the B pass", run, status));
    pulse_rst_n();
    run_after_rst_n(run, start_time);

    // rst_n 20 clk cycles after the A pass ends, then a new run likewise
    run = "rst_n at the end of the A pass";
    mbist_start_all(start_time);
    wait_until_ps(a_done_edge(start_time) + 20 * CLK_PS + CLK_PS / 2);
    pulse_rst_n();
    run_after_rst_n(run, start_time);

    // preset_n alone after a run, MBIST mode and START still 1; the watch
    // spans a whole run
    pulse_preset_n();
    mbist_hold("preset_n after a run in MBIST mode", 16'h0001, 200000.0, 3'b001);

    // rst_n alone after a run, MBIST mode and START still 1
    complete_run("third run");
    pulse_rst_n();
    mbist_hold("rst_n after a run in MBIST mode", 16'h0002, 200000.0, 3'b010);

    // rst_n alone after a run and MBIST mode left
    complete_run("fourth run");
    mbist_ctrl(15'h0000);
    #(1000.0);
    pulse_rst_n();
    mbist_hold("rst_n after a run and MBIST mode left", 16'h0002, 10000.0, 3'b010);
  endtask

  // ==========================================================================
  // Test log_reset_fail
  // ==========================================================================
  // One failing strobe; the log is reset between clk edges of the record's
  // pipeline, by preset_n or by MBIST mode set in Update-DR. The record
  // must either pulse status_fail or count in LOST_RECORDS.
  longint clk_count = 0;
  longint strobe_count = 0;
  bit     watch_fail = 0;
  int     pulse_cycles = 0;
  int     pulse_edge = 0;

  always @(posedge clk) clk_count++;

  // Edge numbers count the strobe edge as 1
  always @(negedge clk) begin
    if (watch_fail && status_fail === 1'b1) begin
      if (pulse_cycles == 0) pulse_edge = int'(clk_count - strobe_count) + 1;
      pulse_cycles++;
    end
  end

  task automatic wait_log_up();
    bit [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (status[4:3] == 2'b00) return;
      pclk_cycles(4);
    end
    check_fail($sformatf("STATUS bits 4:3 still %b: the log did not come out of reset", status[4:3]));
    finish_test();
  endtask

  task automatic empty_log();
    bit [31:0] log_status;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    reg_read(ADDR_LOG_STATUS, log_status);
    repeat (log_status[9:0]) apb(1, ADDR_LOG_POP, 0, rdata, error, aborted);
  endtask

  task automatic load_words();
    int beats = 0;
    @(posedge clk);
    #1;
    load_data  = '0;
    load_valid = 1;
    while (beats < 2 * RECORD_WORDS) begin
      @(negedge clk);
      if (load_ready === 1'b1) beats++;
      @(posedge clk);
      #1;
    end
    load_valid = 0;
    for (int cycle = 0; status_store_ready !== 1'b1; cycle++) begin
      if (cycle > 100) begin
        check_fail("status_store_ready stayed low with every word loaded");
        finish_test();
      end
      @(negedge clk);
    end
    clk_cycles(4);
  endtask

  // kind 0: preset_n falls; kind 1: MBIST mode is set by the falling edge of
  // tck in Update-DR. The log reset falls fraction of a clk period after
  // clk edge after_edge, counting the strobe edge as 1.
  task automatic log_reset_case(input int kind, input int after_edge, input real fraction);
    longint    strobe_edge_ps;
    longint    reset_ps;
    longint    first_rise_ps;
    bit [31:0] lost;
    bit [31:0] shifts;
    bit [31:0] fail_shifts;
    string     source = "preset_n";
    string     where;

    if (kind == 1) source = "MBIST mode";
    where = $sformatf("%s falls %0.2f clk after edge %0d", source, fraction, after_edge);

    wait_log_up();
    empty_log();
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, 3);
    load_words();
    if (kind == 1) tap_select(IR_MBIST_CTRL);

    // Strobe edge far enough ahead for a whole DR scan before the reset
    strobe_edge_ps = clk_edge_after(now_ps() + 1200000);
    reset_ps       = strobe_edge_ps + longint'((after_edge - 1 + fraction) * real'(CLK_PS));
    first_rise_ps  = reset_ps - longint'(18.5 * TCK_PERIOD * 1000.0);
    pulse_cycles = 0;
    pulse_edge   = 0;
    fork
      begin
        wait_until_ps(strobe_edge_ps - CLK_PS + 1000);
        chain_resp  = '1;
        chain_shift = 1;
        wait_until_ps(strobe_edge_ps + 1000);
        strobe_count = clk_count;
        watch_fail   = 1;
        chain_shift  = 0;
        chain_resp   = '0;
      end
      begin
        if (kind == 0) begin
          wait_until_ps(reset_ps);
          pulse_preset_n();
        end
        else begin
          wait_until_ps(first_rise_ps - 2 * longint'(TCK_PERIOD * 1000.0));
          mbist_ctrl(MBIST_MODE_ALL, real'(first_rise_ps) / 1000.0);
          if (longint'(update_time * 1000.0) != reset_ps)
            check_fail($sformatf("%s: the bench set MBIST mode at %0.3f ns, not %0.3f ns", where, update_time,
                                 real'(reset_ps) / 1000.0));
        end
      end
    join
    clk_cycles(40);
    watch_fail = 0;
    if (kind == 1) mbist_ctrl(15'h0000);
    wait_log_up();

    reg_read(ADDR_LOST_RECORDS, lost);
    reg_read(ADDR_SHIFT_COUNT, shifts);
    reg_read(ADDR_FAIL_SHIFTS, fail_shifts);
    note($sformatf("%s: status_fail high %0d cycles from edge %0d, LOST_RECORDS %0d, SHIFT_COUNT %0d, FAIL_SHIFTS %0d",
                   where, pulse_cycles, pulse_edge, lost, shifts, fail_shifts));
    if (shifts != 1 || fail_shifts != 1)
      check_fail($sformatf("%s: SHIFT_COUNT %0d and FAIL_SHIFTS %0d, the strobe was not taken", where, shifts, fail_shifts));
    else if (pulse_cycles + lost != 1)
      check_fail($sformatf("%s: status_fail high for %0d clk cycles and LOST_RECORDS %0d for one fail record",
                           where, pulse_cycles, lost));
    else if (pulse_cycles == 1 && pulse_edge != RECORD_EDGE)
      check_fail($sformatf("%s: status_fail pulsed at edge %0d, not %0d", where, pulse_edge, RECORD_EDGE));
  endtask

  task automatic test_log_reset_fail();
    real preset_fractions [7] = '{0.03, 0.18, 0.34, 0.5, 0.66, 0.82, 0.97};
    real mbist_fractions  [5] = '{0.07, 0.3, 0.5, 0.7, 0.93};

    power_on();
    reg_write(ADDR_PATTERN_LENGTH, RECORD_WORDS - 1);
    reg_write(ADDR_START_PATTERN, 0);
    reg_write(ADDR_TEST_PATTERNS, 1);
    log_reset_case(0, RECORD_EDGE - 2, 0.5);
    foreach (preset_fractions[index]) log_reset_case(0, RECORD_EDGE - 1, preset_fractions[index]);
    log_reset_case(0, RECORD_EDGE, 0.5);
    foreach (mbist_fractions[index]) log_reset_case(1, RECORD_EDGE - 1, mbist_fractions[index]);
  endtask

  // ==========================================================================
  // Test bridge_reset
  // ==========================================================================
  // preset_n falls at steps across a write of START_PATTERN. The bridge's
  // request fields must hold while the clk side still sees the request.
  localparam real BRIDGE_STEP     = 1.3;
  localparam real BRIDGE_MARGIN   = 40.0;
  localparam int  BRIDGE_PATTERN  = 3;

  int        field_changes = 0;
  realtime   first_change = 0.0;
  string     first_change_text;
  bit        watch_fields = 0;

  // A change in the same time step as the fall of request_sync is caught by
  // the comparison with the fields at its rise
  bit [26:0] fields_at_rise;

  function automatic bit [26:0] request_fields();
    return {dut.u_apb.request_addr, dut.u_apb.request_write, dut.u_apb.request_wdata};
  endfunction

  task automatic field_change(input string text);
    if (field_changes == 0) begin
      first_change      = $realtime;
      first_change_text = $sformatf("%s, request_addr 0x%03h, request_write %b, request_wdata 0x%04h", text,
                                    dut.u_apb.request_addr, dut.u_apb.request_write, dut.u_apb.request_wdata);
    end
    field_changes++;
  endtask

  always @(posedge dut.u_regs.request_sync) fields_at_rise = request_fields();

  always @(negedge dut.u_regs.request_sync) begin
    if (watch_fields && request_fields() !== fields_at_rise) field_change("by the fall of request_sync");
  end

  always @(dut.u_apb.request_addr or dut.u_apb.request_write or dut.u_apb.request_wdata) begin
    if (watch_fields && dut.u_regs.request_sync === 1'b1) field_change("under request_sync");
  end

  // A write without a reset gives the span of the sweep: from 20 ns before
  // its setup phase to BRIDGE_MARGIN after the clk side sees the request fall
  task automatic bridge_span(output real span);
    realtime   setup_time;
    realtime   request_start;
    realtime   request_end;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    @(negedge pclk);
    setup_time = $realtime + PCLK_PERIOD;
    fork
      apb(1, ADDR_START_PATTERN, 0, rdata, error, aborted);
      begin
        @(posedge dut.u_regs.request_sync);
        request_start = $realtime;
        @(negedge dut.u_regs.request_sync);
        request_end = $realtime;
      end
    join
    span = request_end - setup_time + PCLK_PERIOD + BRIDGE_MARGIN;
    note($sformatf("a write of START_PATTERN: the clk side sees the request from %0.1f to %0.1f ns after its setup phase began",
                   request_start - setup_time, request_end - setup_time));
  endtask

  task automatic test_bridge_reset();
    real       span;
    int        steps;
    int        bad_steps = 0;
    real       first_offset = 0.0;
    real       last_offset = 0.0;
    int        changes_before;
    string     first_bad;
    string     where;
    realtime   reference;
    realtime   fall_at;
    bit [31:0] rdata;
    bit [31:0] start_value = 0;
    bit [31:0] ctrl_value;
    bit        error;
    bit        aborted;
    bit        completed;

    power_on();
    bridge_span(span);
    steps        = int'(span / BRIDGE_STEP);
    watch_fields = 1;
    for (int step = 0; step < steps; step++) begin
      if (start_value != 0) reg_write(ADDR_START_PATTERN, 0);

      // The write's setup phase starts at the falling edge of pclk after
      // reference, and preset_n falls from 20 ns before it onwards
      @(negedge pclk);
      reference = $realtime;
      fall_at   = reference + step * BRIDGE_STEP;
      where     = $sformatf("preset_n fell %0.1f ns after the setup phase of a write of START_PATTERN began",
                            fall_at - reference - PCLK_PERIOD);
      changes_before = field_changes;
      completed = 0;
      fork
        begin
          apb(1, ADDR_START_PATTERN, BRIDGE_PATTERN, rdata, error, aborted);
          completed = !aborted && !error;
        end
        begin
          #(fall_at - $realtime);
          pulse_preset_n();
        end
      join
      pclk_cycles(4);

      reg_read(ADDR_START_PATTERN, start_value);
      reg_read(ADDR_CTRL, ctrl_value);
      if (field_changes != changes_before) begin
        bad_steps++;
        last_offset = fall_at - reference - PCLK_PERIOD;
        if (bad_steps == 1) first_offset = last_offset;
        if (bad_steps == 1)
          first_bad = $sformatf("%s (at %0.3f ns): they changed at %0.3f ns %s", where, fall_at, first_change,
                                first_change_text);
      end
      if (ctrl_value != 0) check_fail($sformatf("%s: CTRL reads 0x%08h", where, ctrl_value));
      if (start_value != 0 && start_value != BRIDGE_PATTERN)
        check_fail($sformatf("%s: START_PATTERN reads 0x%08h", where, start_value));
      if (completed && start_value != BRIDGE_PATTERN)
        check_fail($sformatf("%s: the write completed, but START_PATTERN reads 0x%08h", where, start_value));
    end
    watch_fields = 0;
    note($sformatf("%0d reset times %0.1f ns apart, %0d with a change of the request fields, from %0.1f to %0.1f ns",
                   steps, BRIDGE_STEP, bad_steps, first_offset, last_offset));
    if (bad_steps > 0)
      check_fail($sformatf("the bridge's request fields changed while u_regs.request_sync was high at %0d of %0d reset times, first where %s",
                           bad_steps, steps, first_bad));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  real limit_us = 12000.0;

  initial begin
    test_name = "none";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        check_fail($sformatf("no result after %0.0f us of simulated time", limit_us));
        finish_test();
      end
    join_none
    $display("test %s, clk period %0.3f ns, pclk %0.1f ns, tck %0.1f ns", test_name, CLK_PERIOD, PCLK_PERIOD, TCK_PERIOD);
    case (test_name)
      "mbist_overlap":  test_mbist_overlap();
      "mbist_reset":    test_mbist_reset();
      "log_reset_fail": test_log_reset_fail();
      "bridge_reset":   test_bridge_reset();
      default:          check_fail($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
