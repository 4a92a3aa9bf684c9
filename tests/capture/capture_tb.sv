// ============================================================================
// capture_tb.sv  Scan capture test of every chain on a netlist
// ============================================================================

`timescale 1ns / 1ps

module capture_tb;

  localparam int          CHAINS       = 16;
  localparam int          MAX_CELLS    = 8192;
  localparam int          MAX_GATES    = 512;
  localparam int          MAX_LENGTH   = 1024;
  localparam realtime     SHIFT_PERIOD = 40.0;
  localparam realtime     TCK_PERIOD   = 50.0;
  localparam realtime     SAMPLE_LEAD  = 1.0;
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
  // Pins of every scan flop and clock gate
  // ==========================================================================
  logic cell_d    [MAX_CELLS];
  logic cell_q    [MAX_CELLS];
  logic gate_open [MAX_GATES];

  `include "capture_refs.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk and pclk come from one tester edge, in shift and in the capture cycle.
  // The shift mode times the crossing paths for that; this zero-delay test
  // checks the capture's function.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk  = ~clk;
      pclk = clk;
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
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // Cell table
  // ==========================================================================
  int    cells;
  int    gates;
  string cell_name  [MAX_CELLS];
  int    cell_chain [MAX_CELLS];
  int    cell_gate  [MAX_CELLS];
  bit    cell_macro [MAX_CELLS];
  int    crossing   [MAX_CELLS];
  int    source     [MAX_CELLS];
  bit    invert     [MAX_CELLS];
  bit    gate_macro [MAX_GATES];
  int    lengths    [CHAINS];
  int    cell_at    [CHAINS][MAX_LENGTH];

  task automatic read_table(input string path);
    int    file;
    int    count;
    int    number;
    int    chain;
    int    position;
    int    macro;
    int    inverted;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the flop table %s", path);
    end
    count = $fscanf(file, "cells %d gates %d\n", cells, gates);
    if (count != 2 || cells <= 0 || cells > MAX_CELLS || gates > MAX_GATES) begin
      $fatal(1, "%s does not begin with the flop and gate counts", path);
    end
    for (int gate = 0; gate < gates; gate++) begin
      count = $fscanf(file, "gate %d %d %s\n", number, macro, name);
      if (count != 3 || number != gate) begin
        $fatal(1, "%s: gate %0d is missing", path, gate);
      end
      gate_macro[gate] = macro[0];
    end
    for (int flop = 0; flop < cells; flop++) begin
      count = $fscanf(file, "flop %d %d %d %d %d %d %d %d %s\n", number, chain, position, cell_gate[flop], macro,
                      crossing[flop], source[flop], inverted, name);
      if (count != 9 || number != flop || chain < 0 || chain >= CHAINS || position != lengths[chain] ||
          position >= MAX_LENGTH || cell_gate[flop] >= gates || source[flop] >= cells) begin
        $fatal(1, "%s: flop %0d is missing or out of order", path, flop);
      end
      cell_name[flop]              = name;
      cell_chain[flop]             = chain;
      cell_macro[flop]             = macro[0];
      invert[flop]                 = inverted[0];
      cell_at[chain][position]     = flop;
      lengths[chain]++;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "%s lists no flop on chain %0d", path, chain);
      end
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  logic load      [MAX_CELLS];
  logic loaded_q  [MAX_CELLS];
  logic d_before  [MAX_CELLS];
  logic expected  [MAX_CELLS];
  logic captured  [MAX_CELLS];
  logic gate_before [MAX_GATES];

  initial begin
    string       table_file;
    string       direction [3];
    int          seed;
    int          longest;
    int          load_errors;
    int          mismatches;
    int          excluded;
    int          unexplained;
    int          compared;
    int          changed;
    int          held;
    int          macro_compared;
    int          forced;
    int          forced_missed;
    int          crossing_changed [3];
    int          chain_compared   [CHAINS];
    int          chain_excluded   [CHAINS];
    int          chain_errors     [CHAINS];
    int          chain_changed    [CHAINS];
    logic [31:0] readback;

    direction[1] = "clk to pclk";
    direction[2] = "pclk to clk";

    if (!$value$plusargs("cells=%s", table_file)) begin
      $fatal(1, "no +cells=FILE with the flop table");
    end
    read_table(table_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // ---------------------------------------------------------------- pattern
    for (int flop = 0; flop < cells; flop++) begin
      load[flop] = $urandom_range(1, 0);
    end
    // Each first synchronizer stage is loaded with the complement of what
    // its D input will carry, so the capture must change it
    forced = 0;
    for (int flop = 0; flop < cells; flop++) begin
      if (source[flop] >= 0) begin
        load[flop] = ~(load[source[flop]] ^ invert[flop]);
        forced++;
      end
    end

    chain_resp  = {$urandom(), $urandom(), $urandom(), $urandom()};
    chain_shift = $urandom_range(1, 0);
    load_valid  = $urandom_range(1, 0);
    load_data   = {$urandom(), $urandom(), $urandom(), $urandom()};
    apb_psel    = $urandom_range(1, 0);
    apb_penable = $urandom_range(1, 0);
    apb_pwrite  = $urandom_range(1, 0);
    apb_paddr   = $urandom();
    apb_pwdata  = $urandom();
    tms         = 1'b1;
    tdi         = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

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
    if (readback !== IDCODE) begin
      $fatal(1, "IDCODE reads %h, expected %h", readback, IDCODE);
    end
    tap_instruction(IR_SCAN_CTRL);
    tap_data(1, 32'd1, readback);
    tap_data(1, 32'd1, readback);
    if (readback[0] !== 1'b1) begin
      $fatal(1, "SCAN_CTRL reads %b after writing 1", readback[0]);
    end
    $display("scan mode set through the TAP at %0t", $time);

    // ---------------------------------------------------------------- shift in
    // scan_in changes at each falling edge and is shifted at the next rising
    // edge, so after the longest chain's count of edges the bit driven at
    // edge k sits at position longest - 1 - k of every chain
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position       = longest - 1 - cycle;
        scan_in[chain] = position < lengths[chain] ? load[cell_at[chain][position]] : 1'b0;
      end
    end

    // ---------------------------------------------------------------- capture
    // The lockup latches are open while the clocks are low and add no bit.
    // Every pin is sampled one nanosecond before the capture edge, once the
    // clock gates' latches have taken the functional enables.
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    #(SHIFT_PERIOD / 2 - SAMPLE_LEAD);
    for (int flop = 0; flop < cells; flop++) begin
      loaded_q[flop] = cell_q[flop];
      d_before[flop] = cell_d[flop];
    end
    for (int gate = 0; gate < gates; gate++) begin
      gate_before[gate] = gate_open[gate];
    end
    @(posedge clk);
    $display("capture edge on clk and pclk at %0t", $time);

    // ---------------------------------------------------------------- shift out
    // scan_out is read just before each rising edge, the last flop first
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #(SHIFT_PERIOD / 2 - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < lengths[chain]) begin
          captured[cell_at[chain][lengths[chain] - 1 - cycle]] = scan_out[chain];
        end
      end
      @(negedge clk);
    end

    // ---------------------------------------------------------------- loaded state
    load_errors = 0;
    for (int flop = 0; flop < cells; flop++) begin
      if (loaded_q[flop] !== load[flop]) begin
        if (load_errors < 10) begin
          $display("load error: %s on chain %0d holds %b, shifted in %b", cell_name[flop], cell_chain[flop],
                   loaded_q[flop], load[flop]);
        end
        load_errors++;
      end
    end

    // ---------------------------------------------------------------- expected values
    // A flop whose clock gate is closed keeps its own value. A flop whose
    // expected value is unknown is excluded only where a macro's read data,
    // unknown because scan mode holds every macro disabled, can reach it.
    excluded       = 0;
    unexplained    = 0;
    held           = 0;
    macro_compared = 0;
    for (int flop = 0; flop < cells; flop++) begin
      logic  open;
      string reason;
      open = cell_gate[flop] < 0 ? 1'b1 : gate_before[cell_gate[flop]];
      if (open === 1'b1) begin
        expected[flop] = d_before[flop];
      end else if (open === 1'b0) begin
        expected[flop] = loaded_q[flop];
        held++;
      end else begin
        expected[flop] = 1'bx;
      end
      if (!$isunknown(expected[flop])) begin
        macro_compared += cell_macro[flop];
        continue;
      end
      if ($isunknown(open)) begin
        reason = gate_macro[cell_gate[flop]] ? "clock gate enable unknown from macro read data" : "";
      end else if (open === 1'b1) begin
        reason = cell_macro[flop] ? "D unknown from macro read data" : "";
      end else begin
        reason = "";
      end
      if (reason == "") begin
        $display("unexplained unknown: %s on chain %0d, D %b, clock gate %b", cell_name[flop], cell_chain[flop],
                 d_before[flop], open);
        unexplained++;
      end else begin
        $display("excluded %s chain %0d: %s", cell_name[flop], cell_chain[flop], reason);
        excluded++;
        chain_excluded[cell_chain[flop]]++;
      end
    end

    // ---------------------------------------------------------------- compare
    mismatches = 0;
    compared   = 0;
    changed    = 0;
    for (int flop = 0; flop < cells; flop++) begin
      if ($isunknown(expected[flop])) begin
        continue;
      end
      compared++;
      chain_compared[cell_chain[flop]]++;
      if (captured[flop] !== expected[flop]) begin
        if (mismatches < 20) begin
          $display("mismatch %s on chain %0d: captured %b, expected %b (loaded %b, D %b)", cell_name[flop],
                   cell_chain[flop], captured[flop], expected[flop], load[flop], d_before[flop]);
        end
        mismatches++;
        chain_errors[cell_chain[flop]]++;
      end else if (captured[flop] !== load[flop]) begin
        changed++;
        chain_changed[cell_chain[flop]]++;
        if (crossing[flop] != 0) begin
          crossing_changed[crossing[flop]]++;
          $display("crossing %s changed: %s captured %b over loaded %b", direction[crossing[flop]], cell_name[flop],
                   captured[flop], load[flop]);
        end
      end
    end

    forced_missed = 0;
    for (int flop = 0; flop < cells; flop++) begin
      if (source[flop] >= 0 && (captured[flop] !== expected[flop] || captured[flop] === load[flop])) begin
        $display("forced crossing missed: %s from %s captured %b, loaded %b", cell_name[flop],
                 cell_name[source[flop]], captured[flop], load[flop]);
        forced_missed++;
      end
    end

    // ---------------------------------------------------------------- results
    $display("chain  length  compared  excluded  changed  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %8d  %7d  %10d", chain, lengths[chain], chain_compared[chain],
               chain_excluded[chain], chain_changed[chain], chain_errors[chain]);
    end
    $display("flops %0d, load errors %0d, compared %0d, mismatches %0d, excluded %0d, unexplained unknowns %0d", cells,
             load_errors, compared, mismatches, excluded, unexplained);
    $display("held by a closed clock gate %0d, compared with a macro in the D cone %0d, changed by the capture %0d",
             held, macro_compared, changed);
    $display("crossing flops changed: clk to pclk %0d, pclk to clk %0d; loaded to change %0d, missed %0d",
             crossing_changed[1], crossing_changed[2], forced, forced_missed);

    if (load_errors != 0 || mismatches != 0 || unexplained != 0 || forced_missed != 0 || forced == 0 ||
        crossing_changed[1] == 0 || crossing_changed[2] == 0 || compared == 0) begin
      $error("capture check failed");
      $display("CAPTURE FAIL: %0d load errors, %0d mismatches of %0d compared, %0d unexplained unknowns, %0d forced crossings missed, crossings changed %0d clk to pclk and %0d pclk to clk",
               load_errors, mismatches, compared, unexplained, forced_missed, crossing_changed[1],
               crossing_changed[2]);
    end else begin
      $display("CAPTURE PASS: %0d flops compared, 0 mismatches, %0d excluded, %0d clk to pclk and %0d pclk to clk crossing flops changed, seed %0d",
               compared, excluded, crossing_changed[1], crossing_changed[2], seed);
    end
    $finish;
  end

endmodule
