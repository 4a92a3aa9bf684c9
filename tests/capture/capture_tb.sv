// ============================================================================
// capture_tb.sv  Scan capture test of every chain on a netlist
// ============================================================================

`timescale 1ns / 1ps

module capture_tb;

  localparam int          CHAINS       = 16;
  localparam int          MAX_CELLS    = 8192;
  localparam int          MAX_GATES    = 512;
  localparam int          MAX_PORTS    = 32;
  localparam int          MAX_LENGTH   = 1024;
  localparam realtime     SHIFT_PERIOD = 40.0;
  localparam realtime     PCLK_PERIOD  = 20.0;
  localparam realtime     TCK_PERIOD   = 50.0;
  localparam realtime     SAMPLE_LEAD  = 1.0;
  localparam realtime     PROBE_SETTLE = 2.0;
  localparam realtime     PROBE_STEP   = 0.2;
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
  // clk and pclk run at their functional periods through the resets and the
  // TAP sequence. In scan mode they come from one tester edge, in shift and
  // in the capture cycle. The shift mode times the crossing paths for that;
  // this zero-delay test checks the capture's function.
  realtime clk_period;
  bit      tester_clocks = 1'b0;
  bit      clk_stopped   = 1'b0;
  bit      pclk_stopped  = 1'b0;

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

  initial begin
    wait (tester_clocks && clk_stopped && pclk_stopped);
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
  int    ports;
  string cell_name    [MAX_CELLS];
  int    cell_chain   [MAX_CELLS];
  int    cell_gate    [MAX_CELLS];
  bit    cell_macro   [MAX_CELLS];
  int    crossing     [MAX_CELLS];
  int    source       [MAX_CELLS];
  bit    invert       [MAX_CELLS];
  bit    gate_macro   [MAX_GATES];
  int    lengths      [CHAINS];
  int    cell_at      [CHAINS][MAX_LENGTH];
  string port_name    [MAX_PORTS];
  int    port_bits    [MAX_PORTS];
  int    port_bypass  [MAX_PORTS];
  bit    reach_bypass [MAX_PORTS][MAX_CELLS];
  bit    reach_direct [MAX_PORTS][MAX_CELLS];

  task automatic read_table(input string path);
    int    file;
    int    count;
    int    number;
    int    chain;
    int    position;
    int    macro;
    int    inverted;
    int    reaches;
    int    flop;
    int    port;
    int    through;
    string name;
    string letter;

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
    for (flop = 0; flop < cells; flop++) begin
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "%s lists no flop on chain %0d", path, chain);
      end
    end

    count = $fscanf(file, "ports %d\n", ports);
    if (count != 1 || ports <= 0 || ports > MAX_PORTS) begin
      $fatal(1, "%s: the read port count is missing", path);
    end
    for (port = 0; port < ports; port++) begin
      count = $fscanf(file, "port %d %d %d %s %s\n", number, port_bits[port], port_bypass[port], name, letter);
      if (count != 5 || number != port) begin
        $fatal(1, "%s: read port %0d is missing", path, port);
      end
      port_name[port] = {name, " ", letter};
    end
    count = $fscanf(file, "reaches %d\n", reaches);
    if (count != 1 || reaches < 0) begin
      $fatal(1, "%s: the count of flops downstream of the read ports is missing", path);
    end
    for (int line = 0; line < reaches; line++) begin
      count = $fscanf(file, "reach %d %d %d\n", flop, port, through);
      if (count != 3 || flop < 0 || flop >= cells || port < 0 || port >= ports) begin
        $fatal(1, "%s: line %0d of the read port reach is unreadable", path, line);
      end
      if (through != 0) begin
        reach_bypass[port][flop] = 1'b1;
      end else begin
        reach_direct[port][flop] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  int   seed;
  int   longest;
  logic load        [MAX_CELLS];
  logic loaded_q    [MAX_CELLS];
  logic d_settled   [MAX_CELLS];
  logic d_before    [MAX_CELLS];
  logic expected    [MAX_CELLS];
  logic captured    [MAX_CELLS];
  logic gate_before [MAX_GATES];
  bit   sensitized  [MAX_PORTS][MAX_CELLS];

  // One random sequence from the seed, so that the first pattern of every
  // run is the one of a single-pattern run
  task automatic new_pattern(input int pattern);
    if (pattern == 0) begin
      void'($urandom(seed));
    end
    for (int flop = 0; flop < cells; flop++) begin
      load[flop] = $urandom_range(1, 0);
    end
    // Each first synchronizer stage is loaded with the complement of what
    // its D input will carry, so the capture must change it
    for (int flop = 0; flop < cells; flop++) begin
      if (source[flop] >= 0) begin
        load[flop] = ~(load[source[flop]] ^ invert[flop]);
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
  endtask

  // scan_in changes at each falling edge and is shifted at the next rising
  // edge, so after the longest chain's count of edges the bit driven at
  // edge k sits at position longest - 1 - k of every chain
  task automatic shift_in();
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
  endtask

  // The lockup latches are open while the clocks are low and add no bit.
  // Every pin is sampled one nanosecond before the capture edge, once the
  // clock gates' latches have taken the functional enables. Before that, the
  // outputs of each port's bypass are forced to X in turn, and a flop whose
  // D input then turns unknown takes its value through that bypass. The
  // clocks are low throughout, so the forcing reaches no flop.
  task automatic capture();
    realtime low_start;
    @(negedge clk);
    low_start = $realtime;
    scan_en   = 1'b0;
    scan_in   = '0;
    #(PROBE_SETTLE);
    for (int flop = 0; flop < cells; flop++) begin
      d_settled[flop] = cell_d[flop];
    end
    for (int port = 0; port < ports; port++) begin
      for (int flop = 0; flop < cells; flop++) begin
        sensitized[port][flop] = 1'b0;
      end
      if (port_bypass[port] == 0) begin
        continue;
      end
      poison_bypass(port);
      #(PROBE_STEP);
      for (int flop = 0; flop < cells; flop++) begin
        sensitized[port][flop] = !$isunknown(d_settled[flop]) && $isunknown(cell_d[flop]);
      end
      restore_bypass(port);
      #(PROBE_STEP);
    end
    if ($realtime - low_start > SHIFT_PERIOD / 2 - SAMPLE_LEAD) begin
      $fatal(1, "the bypass probes overran the low phase of the capture cycle");
    end
    #(SHIFT_PERIOD / 2 - SAMPLE_LEAD - ($realtime - low_start));
    for (int flop = 0; flop < cells; flop++) begin
      loaded_q[flop] = cell_q[flop];
      d_before[flop] = cell_d[flop];
    end
    for (int gate = 0; gate < gates; gate++) begin
      gate_before[gate] = gate_open[gate];
    end
    @(posedge clk);
  endtask

  // scan_out is read just before each rising edge, the last flop first
  task automatic shift_out();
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
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit    bypass_mode;
  int    patterns;
  string direction [3];
  int    load_errors;
  int    mismatches;
  int    excluded;
  int    unknown;
  int    fewest_compared;
  int    most_compared;
  int    changed;
  int    held;
  int    macro_compared;
  int    forced;
  int    forced_missed;
  int    disturbed;
  int    outside_cone;
  int    crossing_changed [3];
  int    chain_compared   [CHAINS];
  int    chain_excluded   [CHAINS];
  int    chain_unknown    [CHAINS];
  int    chain_errors     [CHAINS];
  int    chain_changed    [CHAINS];
  bit    port_opened      [MAX_PORTS][MAX_CELLS];
  bit    port_covering    [MAX_PORTS][MAX_CELLS];
  int    first_covered    [MAX_PORTS];
  int    covered_patterns [MAX_PORTS];

  task automatic check_pattern(input int pattern);
    string in_pattern;
    int    compared;
    int    unknown_before;
    int    mismatches_before;
    int    ports_covered;

    unknown_before    = unknown;
    mismatches_before = mismatches;

    in_pattern = "";
    if (patterns > 1) begin
      in_pattern = $sformatf(" in pattern %0d", pattern);
    end

    // ---------------------------------------------------------------- loaded state
    for (int flop = 0; flop < cells; flop++) begin
      if (loaded_q[flop] !== load[flop]) begin
        if (load_errors < 10) begin
          $display("load error%s: %s on chain %0d holds %b, shifted in %b", in_pattern, cell_name[flop],
                   cell_chain[flop], loaded_q[flop], load[flop]);
        end
        load_errors++;
      end
      if (d_before[flop] !== d_settled[flop]) begin
        if (disturbed < 10) begin
          $display("disturbed%s: D of %s is %b after the bypass probes, %b before", in_pattern, cell_name[flop],
                   d_before[flop], d_settled[flop]);
        end
        disturbed++;
      end
    end

    // ---------------------------------------------------------------- expected values
    // A flop whose clock gate is closed keeps its own value. Without the read
    // bypass, a flop whose expected value is unknown is excluded only where a
    // macro's read data, unknown because scan mode holds every macro
    // disabled, can reach it. With the bypass every unknown is a failure.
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
      for (int port = 0; port < ports; port++) begin
        if ((reach_bypass[port][flop] || reach_direct[port][flop]) && open === 1'b1) begin
          port_opened[port][flop] = 1'b1;
        end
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
      if (bypass_mode || reason == "") begin
        if (unknown < 20) begin
          if (reason != "") begin
            reason = {", ", reason};
          end
          $display("unknown%s: %s on chain %0d, D %b, clock gate %b%s", in_pattern, cell_name[flop],
                   cell_chain[flop], d_before[flop], open, reason);
        end
        unknown++;
        chain_unknown[cell_chain[flop]]++;
      end else begin
        $display("excluded %s chain %0d%s: %s", cell_name[flop], cell_chain[flop], in_pattern, reason);
        excluded++;
        chain_excluded[cell_chain[flop]]++;
      end
    end

    // ---------------------------------------------------------------- compare
    compared = 0;
    for (int flop = 0; flop < cells; flop++) begin
      if ($isunknown(expected[flop])) begin
        continue;
      end
      compared++;
      chain_compared[cell_chain[flop]]++;
      if (captured[flop] !== expected[flop]) begin
        if (mismatches < 20) begin
          $display("mismatch%s: %s on chain %0d: captured %b, expected %b (loaded %b, D %b)", in_pattern,
                   cell_name[flop], cell_chain[flop], captured[flop], expected[flop], load[flop], d_before[flop]);
        end
        mismatches++;
        chain_errors[cell_chain[flop]]++;
      end else if (captured[flop] !== load[flop]) begin
        changed++;
        chain_changed[cell_chain[flop]]++;
        if (crossing[flop] != 0) begin
          crossing_changed[crossing[flop]]++;
          $display("crossing %s changed%s: %s captured %b over loaded %b", direction[crossing[flop]], in_pattern,
                   cell_name[flop], captured[flop], load[flop]);
        end
      end
    end
    fewest_compared = pattern == 0 || compared < fewest_compared ? compared : fewest_compared;
    most_compared   = compared > most_compared ? compared : most_compared;

    for (int flop = 0; flop < cells; flop++) begin
      if (source[flop] >= 0) begin
        forced++;
        if (captured[flop] !== expected[flop] || captured[flop] === load[flop]) begin
          $display("forced crossing missed%s: %s from %s captured %b, loaded %b", in_pattern, cell_name[flop],
                   cell_name[source[flop]], captured[flop], load[flop]);
          forced_missed++;
        end
      end
    end

    // ---------------------------------------------------------------- read ports
    // A flop covers a port when its D input turned unknown with the port's
    // bypass forced to X, its clock gate was open, and it captured the
    // expected value
    for (int port = 0; port < ports; port++) begin
      bit covered;
      covered = 1'b0;
      for (int flop = 0; flop < cells; flop++) begin
        if (!sensitized[port][flop]) begin
          continue;
        end
        if (!reach_bypass[port][flop]) begin
          if (outside_cone < 10) begin
            $display("outside the traced cone%s: %s depends on the bypass of %s", in_pattern, cell_name[flop],
                     port_name[port]);
          end
          outside_cone++;
        end
        if ((cell_gate[flop] < 0 || gate_before[cell_gate[flop]] === 1'b1) && !$isunknown(expected[flop]) &&
            captured[flop] === expected[flop]) begin
          if (first_covered[port] < 0) begin
            first_covered[port] = pattern;
          end
          port_covering[port][flop] = 1'b1;
          covered                   = 1'b1;
        end
      end
      covered_patterns[port] += covered;
    end

    ports_covered = 0;
    for (int port = 0; port < ports; port++) begin
      ports_covered += first_covered[port] >= 0;
    end
    $display("pattern %0d: %0d flops compared, %0d unknown, %0d mismatches, %0d of %0d read ports covered so far",
             pattern, compared, unknown - unknown_before, mismatches - mismatches_before, ports_covered, ports);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    string       table_file;
    int          bypass_value;
    int          ports_covered;
    int          bypassed_ports;
    int          direct_flops;
    bit          passed;
    string       scope;
    logic [31:0] readback;
    logic [31:0] expected_idcode;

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

    // Expected IDCODE of the layout; the version field changes by release
    if (!$value$plusargs("idcode=%h", expected_idcode)) begin
      expected_idcode = IDCODE;
    end
    if ($isunknown(expected_idcode)) begin
      $fatal(1, "+idcode= gives no hexadecimal value");
    end

    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 1;
    end
    if (patterns < 1) begin
      $fatal(1, "+patterns=%0d asks for no capture", patterns);
    end
    if (!$value$plusargs("bypass=%d", bypass_value)) begin
      bypass_value = 0;
    end
    bypass_mode = bypass_value != 0;
    for (int port = 0; port < ports; port++) begin
      first_covered[port] = -1;
    end

    new_pattern(0);
    tms     = 1'b1;
    tdi     = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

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
    tap_data(1, 32'd1, readback);

    // The TAP is in Run-Test/Idle, so the tester takes over the clocks; the
    // second scan only confirms scan mode
    tester_clocks = 1'b1;
    tap_data(1, 32'd1, readback);
    if (readback[0] !== 1'b1) begin
      $fatal(1, "SCAN_CTRL reads %b after writing 1", readback[0]);
    end
    $display("scan mode set through the TAP at %0t", $time);

    // ---------------------------------------------------------------- patterns
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (pattern > 0) begin
        new_pattern(pattern);
      end
      shift_in();
      capture();
      $display("capture edge on clk and pclk at %0t, pattern %0d", $time, pattern);
      shift_out();
      check_pattern(pattern);
    end

    // ---------------------------------------------------------------- read port table
    ports_covered  = 0;
    bypassed_ports = 0;
    direct_flops   = 0;
    $display("read port                                           bits  bypassed  via bypass  direct  opened  covering  first  patterns");
    for (int port = 0; port < ports; port++) begin
      int through;
      int direct;
      int opened;
      int covering;
      string first;
      through  = 0;
      direct   = 0;
      opened   = 0;
      covering = 0;
      for (int flop = 0; flop < cells; flop++) begin
        through  += reach_bypass[port][flop];
        direct   += reach_direct[port][flop];
        opened   += port_opened[port][flop];
        covering += port_covering[port][flop];
      end
      bypassed_ports += port_bypass[port] > 0;
      ports_covered  += covering > 0;
      first           = "-";
      if (first_covered[port] >= 0) begin
        first = $sformatf("%0d", first_covered[port]);
      end
      $display("%-50s  %4d  %8d  %10d  %6d  %6d  %8d  %5s  %8d", port_name[port], port_bits[port],
               port_bypass[port], through, direct, opened, covering, first, covered_patterns[port]);
    end

    // ---------------------------------------------------------------- results
    for (int flop = 0; flop < cells; flop++) begin
      for (int port = 0; port < ports; port++) begin
        if (reach_direct[port][flop]) begin
          direct_flops++;
          break;
        end
      end
    end

    $display("chain  length  compared  excluded  unknown  changed  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %8d  %7d  %7d  %10d", chain, lengths[chain], chain_compared[chain],
               chain_excluded[chain], chain_unknown[chain], chain_changed[chain], chain_errors[chain]);
    end
    $display("flops %0d, patterns %0d, load errors %0d, compared %0d to %0d a pattern, mismatches %0d, excluded %0d, unknown %0d",
             cells, patterns, load_errors, fewest_compared, most_compared, mismatches, excluded, unknown);
    $display("held by a closed clock gate %0d, compared with a macro in the D cone %0d, changed by the capture %0d",
             held, macro_compared, changed);
    $display("crossing flops changed: clk to pclk %0d, pclk to clk %0d; loaded to change %0d, missed %0d",
             crossing_changed[1], crossing_changed[2], forced, forced_missed);
    $display("read ports: %0d of %0d with a bypass, %0d covered, %0d flops downstream of a port without a bypass, %0d probe disturbances, %0d flops outside the traced cone",
             bypassed_ports, ports, ports_covered, direct_flops, disturbed, outside_cone);

    passed = load_errors == 0 && mismatches == 0 && unknown == 0 && forced_missed == 0 && forced != 0 &&
             crossing_changed[1] != 0 && crossing_changed[2] != 0 && fewest_compared != 0 && disturbed == 0 &&
             outside_cone == 0;
    if (bypass_mode) begin
      passed &= excluded == 0 && fewest_compared == cells && ports_covered == ports && direct_flops == 0;
    end
    if (!passed) begin
      $error("capture check failed");
      $display("CAPTURE FAIL: %0d of %0d flops compared in the pattern with fewest, %0d unknown, %0d mismatches, %0d excluded, %0d of %0d read ports covered through the bypass, %0d load errors, %0d forced crossings missed, crossings changed %0d clk to pclk and %0d pclk to clk, patterns %0d, seed %0d",
               fewest_compared, cells, unknown, mismatches, excluded, ports_covered, ports, load_errors, forced_missed,
               crossing_changed[1], crossing_changed[2], patterns, seed);
    end else begin
      scope = "in 1 pattern";
      if (patterns > 1) begin
        scope = $sformatf("in each of %0d patterns", patterns);
      end
      if (fewest_compared != most_compared) begin
        scope = {"at least ", scope};
      end
      $display("CAPTURE PASS: %0d of %0d flops compared %s, %0d unknown, %0d mismatches, %0d excluded, %0d of %0d read ports covered through the bypass, %0d clk to pclk and %0d pclk to clk crossing flops changed, seed %0d",
               fewest_compared, cells, scope, unknown, mismatches, excluded, ports_covered, ports,
               crossing_changed[1], crossing_changed[2], seed);
    end
    $finish;
  end

endmodule
