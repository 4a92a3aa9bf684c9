// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int          CHAINS       = 16;
  localparam int          MAX_CYCLES   = 8192;
  localparam realtime     SHIFT_PERIOD = 40.0;
  localparam realtime     PCLK_PERIOD  = 20.0;
  localparam realtime     TCK_PERIOD   = 50.0;
  localparam logic [3:0]  IR_SCAN_CTRL = 4'b0010;
  localparam logic [31:0] IDCODE       = 32'h1534_9001;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                clk;
  logic                rst_n;
  logic [127:0]        chain_resp;
  logic                chain_shift;
  logic                load_valid;
  logic [127:0]        load_data;
  logic                load_ready;
  logic                status_log_full;
  logic                status_store_ready;
  logic                status_fail;
  logic                pclk;
  logic                preset_n;
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [11:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                tck;
  logic                trst_n;
  logic                tms;
  logic                tdi;
  logic                tdo;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  sdu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk and pclk run at their functional periods through the resets and the
  // TAP sequence. The tester then stops both low and drives them from one
  // edge every SHIFT_PERIOD.
  realtime clk_period;
  realtime early_clock     = -1.0;
  realtime dr_update_time  = -1.0;
  realtime scan_mode_time  = -1.0;
  realtime first_scan_edge = -1.0;
  bit      tester_clocks   = 1'b0;
  bit      clk_stopped     = 1'b0;
  bit      pclk_stopped    = 1'b0;
  event    dr_updated;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $fatal(1, "no +period_ns= with the functional clk period");
    end
    $display("clk period %0.3f ns ahead of scan mode, shift clocks at %0.3f ns", clk_period, SHIFT_PERIOD);
    #(clk_period / 2);
    while (!tester_clocks) begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period / 2);
    end
    clk_stopped = 1'b1;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 2);
    while (!tester_clocks) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
    pclk_stopped = 1'b1;
  end

  // A tester that clocks too early (+early_clock_ns=T, a fault case) takes
  // over before the scan-mode write and gives its first edge T after it
  initial begin
    void'($value$plusargs("early_clock_ns=%f", early_clock));
    wait (tester_clocks && clk_stopped && pclk_stopped);
    if (early_clock >= 0.0) begin
      @(dr_updated);
      #(early_clock);
    end else begin
      #(SHIFT_PERIOD / 2);
    end
    forever begin
      clk  = ~clk;
      pclk = clk;
      #(SHIFT_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    if (clk_stopped && first_scan_edge < 0.0) begin
      first_scan_edge = $realtime;
    end
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // ==========================================================================
  // TAP access
  // ==========================================================================
  // Drives TMS and TDI after a falling edge and samples TDO at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);

    // Update-DR: the register takes its value at this falling edge
    @(negedge tck);
    dr_update_time = $realtime;
    -> dr_updated;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  logic [15:0]       lengths [CHAINS];
  logic [CHAINS-1:0] driven  [MAX_CYCLES];
  int                flush_checked [CHAINS];
  int                flush_errors  [CHAINS];
  int                random_checked[CHAINS];
  int                random_errors [CHAINS];
  int                unknown       [CHAINS];

  initial begin
    string       lengths_file;
    int          seed;
    int          longest;
    int          flush_cycles;
    int          random_cycles;
    int          total_cycles;
    int          failed;
    realtime     scan_entry;
    bit          entry_met;
    logic [31:0] readback;
    logic [31:0] expected_idcode;

    chain_resp  = '0;
    chain_shift = 1'b0;
    load_valid  = 1'b0;
    load_data   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    tms         = 1'b1;
    tdi         = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE with the chain lengths");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Expected IDCODE of the layout; the version field changes by release
    if (!$value$plusargs("idcode=%h", expected_idcode)) begin
      expected_idcode = IDCODE;
    end
    if ($isunknown(expected_idcode)) begin
      $fatal(1, "+idcode= gives no hexadecimal value");
    end

    // Each chain is filled with the flush pattern before its output is
    // checked, and every random bit reaches the output before the end
    flush_cycles  = longest + 8;
    random_cycles = longest + 8;
    total_cycles  = flush_cycles + random_cycles + longest + 8;
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    // ---------------------------------------------------------------- resets
    rst_n    = 1'b0;
    preset_n = 1'b0;
    trst_n   = 1'b0;
    #(10 * TCK_PERIOD);
    rst_n    = 1'b1;
    preset_n = 1'b1;
    trst_n   = 1'b1;
    #(4 * TCK_PERIOD);

    // ---------------------------------------------------------------- scan mode
    for (int step = 0; step < 5; step++) begin
      logic unused;
      tap_step(1'b1, 1'b0, unused);
    end
    begin
      logic unused;
      tap_step(1'b0, 1'b0, unused);
    end
    tap_data(32, '0, readback);
    if (readback !== expected_idcode) begin
      $fatal(1, "IDCODE reads %h, expected %h", readback, expected_idcode);
    end
    $display("IDCODE reads %h as expected", readback);
    tap_instruction(IR_SCAN_CTRL);
    tester_clocks = early_clock >= 0.0;
    tap_data(1, 32'd1, readback);
    scan_mode_time = dr_update_time;

    // The TAP is in Run-Test/Idle, so the tester takes over the clocks; the
    // second scan only confirms scan mode
    tester_clocks = 1'b1;
    tap_data(1, 32'd1, readback);
    if (readback[0] !== 1'b1) begin
      $fatal(1, "SCAN_CTRL reads %b after writing 1", readback[0]);
    end
    $display("scan mode set through the TAP at %0t", $time);

    // ---------------------------------------------------------------- shift
    // At each falling edge scan_out is sampled, then scan_in gets the next
    // bit; the rising edge shifts it in. A chain of n flops returns at
    // falling edge k the bit driven at falling edge k - n.
    @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain];
        if (source < 0) begin
          continue;
        end
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (source >= flush_cycles && source < flush_cycles + random_cycles) begin
          random_checked[chain]++;
          if (scan_out[chain] !== driven[source][chain]) begin
            if (random_errors[chain] == 0) begin
              $display("chain %0d: random bit %0d reads %b, expected %b", chain, source - flush_cycles,
                       scan_out[chain], driven[source][chain]);
            end
            random_errors[chain]++;
          end
        end else begin
          flush_checked[chain]++;
          if (scan_out[chain] !== driven[source][chain]) begin
            if (flush_errors[chain] == 0) begin
              $display("chain %0d: flush bit %0d reads %b, expected %b", chain, source,
                       scan_out[chain], driven[source][chain]);
            end
            flush_errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush_cycles && cycle < flush_cycles + random_cycles) begin
          driven[cycle][chain] = $urandom_range(1, 0);
        end else begin
          driven[cycle][chain] = cycle[1];
        end
      end
      scan_in = driven[cycle];
    end

    // ---------------------------------------------------------------- results
    // The scan-mode spine is bounded by the time from the falling tck edge
    // in Update-DR to the first scan clock, at least the half tck period in
    // which the TAP reaches Run-Test/Idle
    scan_entry = first_scan_edge - scan_mode_time;
    entry_met = scan_mode_time >= 0.0 && first_scan_edge >= 0.0 && scan_entry >= TCK_PERIOD / 2;
    $display("scan entry: scan mode written at %0.3f ns, first scan clk edge at %0.3f ns, %0.3f ns later (at least %0.3f ns)",
             scan_mode_time, first_scan_edge, scan_entry, TCK_PERIOD / 2);
    if (!entry_met) begin
      $error("the first scan clk edge comes %0.3f ns after scan mode is written, under %0.3f ns", scan_entry,
             TCK_PERIOD / 2);
    end

    failed = 0;
    $display("chain  length  flush checked  errors  random checked  errors  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %13d  %6d  %14d  %6d  %7d", chain, lengths[chain], flush_checked[chain],
               flush_errors[chain], random_checked[chain], random_errors[chain], unknown[chain]);
      if (flush_errors[chain] != 0 || random_errors[chain] != 0 || random_checked[chain] != random_cycles ||
          flush_checked[chain] < flush_cycles) begin
        $error("chain %0d does not shift through its %0d flops", chain, lengths[chain]);
        failed++;
      end
    end
    if (!entry_met) begin
      $display("SCAN SHIFT FAIL: scan clocks %0.3f ns after scan mode, %0d of %0d chains failed", scan_entry, failed,
               CHAINS);
    end else if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, seed %0d", CHAINS, total_cycles, seed);
    end
    $finish;
  end

endmodule
