diff -ru a/tb/sdu_model.sv b/tb/sdu_model.sv
--- a/tb/sdu_model.sv
+++ b/tb/sdu_model.sv
@@ -26,6 +26,10 @@
   // is behind it
   localparam int LEAD_BEHIND     = 16384;
 
+  // A store read in scan mode within this many clk edges of a load beat
+  // takes a bypass value that the model does not predict
+  localparam int LOAD_SETTLE     = 8;
+
   // ==========================================================================
   // Register map
   // ==========================================================================
@@ -139,6 +143,35 @@
     return faults;
   endfunction
 
+  // ==========================================================================
+  // Read bypass in scan mode
+  // ==========================================================================
+
+  // Fold vector of a read port, F[0] to F[12]
+  function automatic bit [12:0] fold_vector(bit [8:0] addr, bit men, bit wen, bit ren, bit bist_en);
+    bit [12:0] fold;
+    fold[8:0] = addr;
+    fold[9]   = men;
+    fold[10]  = wen;
+    fold[11]  = ren;
+    fold[12]  = bist_en;
+    return fold;
+  endfunction
+
+  // Store port: bit i is din[i] XOR F[i mod 13]
+  function automatic bit [63:0] store_bypass(bit [63:0] din, bit [12:0] fold);
+    bit [63:0] word;
+    for (int i = 0; i < 64; i++) word[i] = din[i] ^ fold[i % 13];
+    return word;
+  endfunction
+
+  // Log port B: bit i is F[i mod 13]
+  function automatic bit [31:0] log_b_bypass(bit [12:0] fold);
+    bit [31:0] word;
+    for (int i = 0; i < 32; i++) word[i] = fold[i % 13];
+    return word;
+  endfunction
+
   function automatic reg_domain_t register_domain(bit [11:0] addr);
     bit [11:0] word = {addr[11:2], 2'b00};
     case (word)
@@ -200,6 +233,24 @@
     bit [127:0] word_mask     [2][STORE_WORDS];
     longint     last_strobe_edge;
 
+    // ---------------------------------------------------------------- store reads in scan mode
+    // The word of a strobe is prefetched, after the previous taken strobe or
+    // once the word is loaded. In scan mode that read returns the bypass
+    // value of the store port in the cycle that the read register captures,
+    // which holds no access: enables low, the address at the written front
+    // and the write data of the last word loaded.
+    bit [127:0] write_expected;
+    bit [127:0] write_mask;
+    longint     last_beat_edge;
+    bit         prefetch_done;
+    bit         prefetch_bypass;
+    bit         prefetch_known;
+    longint     prefetch_edge;
+    bit [127:0] bypass_expected;
+    bit [127:0] bypass_mask;
+    int         bypass_compares;
+    int         unknown_reads;
+
     // ---------------------------------------------------------------- counters
     bit [31:0] shift_count;
     bit [31:0] fail_shifts;
@@ -239,6 +290,8 @@
       mbist_mode = 0;
       drop_on_full = 0;
       scan_mode = 0;
+      bypass_compares = 0;
+      unknown_reads = 0;
     endfunction
 
     // ==========================================================================
@@ -261,6 +314,10 @@
       half_tag[0]      = -1;
       half_tag[1]      = -1;
       last_strobe_edge = -100;
+      write_expected   = '0;
+      write_mask       = '0;
+      last_beat_edge   = -100;
+      forget_prefetch();
       clear_counters();
       clear_pattern_totals();
       clear_locator();
@@ -315,6 +372,7 @@
       read_word      = 0;
       half_tag[0]    = -1;
       half_tag[1]    = -1;
+      forget_prefetch();
       clear_pattern_totals();
     endfunction
 
@@ -376,6 +434,12 @@
     function bit load_transfer(longint at_cycle, bit [127:0] data);
       int half;
       bit legal = load_allowed();
+
+      // A beat just after a read in scan mode can reach the store port before
+      // the read register samples it
+      if (prefetch_bypass && at_cycle - prefetch_edge < LOAD_SETTLE) prefetch_known = 0;
+      last_beat_edge = at_cycle;
+
       if (!load_mask_next) begin
         if (load_word == 0) begin
           half = load_pattern & 1;
@@ -387,7 +451,10 @@
         return legal;
       end
 
-      // Scan mode holds the store macros disabled, so the word keeps its old contents
+      // Scan mode holds the store macros disabled, so the word keeps its old
+      // contents, but the write data still takes the word
+      write_expected = held_expected;
+      write_mask     = data;
       half = load_pattern & 1;
       if (linear(load_pattern, load_word) >= linear(read_pattern, read_word) && half_tag[half] == load_pattern) begin
         if (!scan_mode) begin
@@ -396,6 +463,15 @@
         end
         word_mask_cycle[half][load_word] = at_cycle;
         word_loaded[half][load_word]     = 1;
+
+        // The word at the read position is read as soon as it is loaded; in
+        // scan mode that read meets the write in flight
+        if (!prefetch_done && load_pattern == read_pattern && load_word == read_word) begin
+          prefetch_done   = 1;
+          prefetch_bypass = scan_mode;
+          prefetch_known  = !scan_mode;
+          prefetch_edge   = at_cycle;
+        end
       end
       load_mask_next = 0;
       if (load_word >= int'(pattern_length)) begin
@@ -441,7 +517,16 @@
         pattern_underruns++;
       end
       else begin
-        bit [127:0] fail = (response ^ word_expected[half][read_word]) & ~word_mask[half][read_word];
+        bit [127:0] expected = word_expected[half][read_word];
+        bit [127:0] mask     = word_mask[half][read_word];
+        bit [127:0] fail;
+        if (prefetch_bypass) begin
+          expected = bypass_expected;
+          mask     = bypass_mask;
+          bypass_compares++;
+          if (!prefetch_known) unknown_reads++;
+        end
+        fail = (response ^ expected) & ~mask;
         result.fail = fail;
         shift_count = add_saturate(shift_count, 1);
         if (fail != 0) begin
@@ -475,9 +560,41 @@
       else begin
         read_word = read_word + 1;
       end
+      store_prefetch(at_cycle);
       return result;
     endfunction
 
+    function void forget_prefetch();
+      prefetch_done   = 0;
+      prefetch_bypass = 0;
+      prefetch_known  = 1;
+    endfunction
+
+    // Read of the next word after a taken strobe, where it is loaded
+    function void store_prefetch(longint at_edge);
+      int half = read_pattern & 1;
+      prefetch_done   = half_tag[half] == read_pattern && word_loaded[half][read_word];
+      prefetch_bypass = 0;
+      if (!prefetch_done) return;
+      prefetch_bypass = scan_mode;
+      prefetch_known  = !scan_mode || at_edge - last_beat_edge >= LOAD_SETTLE;
+      prefetch_edge   = at_edge;
+      if (scan_mode) store_scan_word();
+    endfunction
+
+    // Bypass value of the idle store port, slice by slice. With no beat in
+    // flight the written front is the load word. A store word holds the
+    // expected bits of its 32 chains in 31:0 and their mask in 63:32.
+    function void store_scan_word();
+      bit [12:0] fold = fold_vector(load_word[8:0], 0, 0, 0, 0);
+      for (int s = 0; s < SLICES; s++) begin
+        bit [63:0] word = store_bypass({write_mask[SLICE_CHAINS * s +: SLICE_CHAINS],
+                                        write_expected[SLICE_CHAINS * s +: SLICE_CHAINS]}, fold);
+        bypass_expected[SLICE_CHAINS * s +: SLICE_CHAINS] = word[31:0];
+        bypass_mask[SLICE_CHAINS * s +: SLICE_CHAINS]     = word[63:32];
+      end
+    endfunction
+
     // Returns 1 when the record is kept. In scan mode the log macros are
     // disabled: the record takes its entry, which keeps its old contents.
     function bit push_record(record_t data, longint at_cycle, bit summary);
@@ -499,6 +616,14 @@
       return 1;
     endfunction
 
+    // A log read in scan mode returns the bypass value of port B at the
+    // oldest entry, whose address counts from 0 after a log reset. The
+    // port's enables are low again in the cycle that takes the read data.
+    function bit [31:0] log_scan_word();
+      int head = (write_slot - log_queue.size() + LOG_DEPTH) % LOG_DEPTH;
+      return log_b_bypass(fold_vector(head[8:0], 0, 0, 0, 0));
+    endfunction
+
     // ==========================================================================
     // Locator
     // ==========================================================================
@@ -613,11 +738,11 @@
         ADDR_LOAD_POSITION:   return {load_mask_next, load_pattern[14:0], 7'd0, load_word[8:0]};
         ADDR_LOC_CTRL:        return {25'd0, loc_pass, 3'd0, loc_enable};
         ADDR_LOG_STATUS:      return {15'd0, log_in_reset || mbist_mode || core_in_reset, 6'd0, 10'(log_queue.size())};
-        ADDR_LOG_HEADER:      return log_queue[0].data[159:128];
-        ADDR_LOG_VECTOR0:     return log_queue[0].data[31:0];
-        ADDR_LOG_VECTOR1:     return log_queue[0].data[63:32];
-        ADDR_LOG_VECTOR2:     return log_queue[0].data[95:64];
-        ADDR_LOG_VECTOR3:     return log_queue[0].data[127:96];
+        ADDR_LOG_HEADER:      return scan_mode ? log_scan_word() : log_queue[0].data[159:128];
+        ADDR_LOG_VECTOR0:     return scan_mode ? log_scan_word() : log_queue[0].data[31:0];
+        ADDR_LOG_VECTOR1:     return scan_mode ? log_scan_word() : log_queue[0].data[63:32];
+        ADDR_LOG_VECTOR2:     return scan_mode ? log_scan_word() : log_queue[0].data[95:64];
+        ADDR_LOG_VECTOR3:     return scan_mode ? log_scan_word() : log_queue[0].data[127:96];
         default: begin
           if (word >= 12'h200 && word <= 12'h27C) begin
             int i = (word - 12'h200) / 4;
diff -ru a/tb/sdu_tb.sv b/tb/sdu_tb.sv
--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -21,6 +21,16 @@
   localparam real PCLK_OFFSET      = 3.1;
   localparam real TCK_OFFSET       = 7.7;
 
+  // Scan-mode passes: pattern length, the three write fronts, of which the
+  // first two are complements in 9 bits, and the strobes on each front
+  localparam int  SCAN_LENGTH      = 351;
+  localparam int  SCAN_FRONT_FIRST = 165;
+  localparam int  SCAN_FRONT_NEXT  = 346;
+  localparam int  SCAN_FRONT_LAST  = 350;
+  localparam int  SCAN_SPLIT       = 33;
+  localparam int  SCAN_SHORT       = 99;
+  localparam int  SCAN_LONG        = 286;
+
   // MBIST pass lengths: A done at this clk edge after START, B done at this
   // pclk edge after A done, and B done after an empty B selection
   localparam int  MBIST_A_EDGES    = 5130;
@@ -30,6 +40,15 @@
   // A timed MBIST_STATUS sample lies this far before or after a done edge
   localparam real SAMPLE_OFFSET    = 1.0;
 
+  // March operation n of an A pass reaches its macros between clk edges n
+  // and n + MBIST_OP_SLACK after START: the start takes 4 or 5 edges and the
+  // reads and their compare at most 6 more
+  localparam int  MBIST_OP_SLACK   = 12;
+  localparam int  MARCH_WORDS      = 512;
+
+  // First operation of the fifth March element (down r1 w0)
+  localparam int  MARCH_FIFTH      = 7 * MARCH_WORDS;
+
   localparam bit [3:0] IR_IDCODE       = 4'b0001;
   localparam bit [3:0] IR_SCAN_CTRL    = 4'b0010;
   localparam bit [3:0] IR_MBIST_CTRL   = 4'b0011;
@@ -162,7 +181,7 @@
   longint unsigned seed_key = 0;
 
   // ---------------------------------------------------------------- stimulus plan
-  typedef enum int {PLAN_SPARSE, PLAN_CLEAN, PLAN_ALLFAIL, PLAN_LOCATOR, PLAN_UNIFORM} plan_t;
+  typedef enum int {PLAN_SPARSE, PLAN_CLEAN, PLAN_ALLFAIL, PLAN_LOCATOR, PLAN_BYPASS} plan_t;
   plan_t plan [int];
   int    sparse_permille = 0;
   int    burst_pattern = 0;
@@ -170,6 +189,12 @@
   int    burst_last = 0;
   int    cfg_pattern_length = 0;
 
+  // Words that a test sets itself, by word_key, and the base of the
+  // responses of a bypass pattern
+  bit [127:0] set_expected [longint];
+  bit [127:0] set_mask [longint];
+  bit [127:0] bypass_response = 0;
+
   // ---------------------------------------------------------------- DMA
   bit         dma_run = 0;
   int         dma_pattern = 0;
@@ -328,16 +353,19 @@
     return (word >= 5 && word < 20) || word == 41;
   endfunction
 
-  // A uniform pattern holds the same expected word and mask at every shift
+  function automatic longint word_key(int pattern, int word);
+    return longint'(pattern) * STORE_WORDS + word;
+  endfunction
+
   function automatic bit [127:0] gen_expected(int pattern, int word);
-    if (plan_of(pattern) == PLAN_UNIFORM) return hash128(0, 0, 11);
+    if (set_expected.exists(word_key(pattern, word))) return set_expected[word_key(pattern, word)];
     return hash128(pattern, word, 1);
   endfunction
 
   function automatic bit [127:0] gen_mask(int pattern, int word);
     bit [127:0] mask;
+    if (set_mask.exists(word_key(pattern, word))) return set_mask[word_key(pattern, word)];
     if (all_fail_word(pattern, word)) return '0;
-    if (plan_of(pattern) == PLAN_UNIFORM) return hash128(0, 0, 12) & hash128(0, 0, 13);
     mask = hash128(pattern, word, 2) & hash128(pattern, word, 3) & hash128(pattern, word, 4);
     if (plan_of(pattern) == PLAN_LOCATOR) begin
       mask[STUCK_CHAIN]  = 1;
@@ -346,8 +374,9 @@
     return mask;
   endfunction
 
+  // A bypass pattern answers near one fixed word, whatever it loaded
   function automatic bit [127:0] gen_response(int pattern, int word);
-    bit [127:0] value = gen_expected(pattern, word);
+    bit [127:0] value = plan_of(pattern) == PLAN_BYPASS ? bypass_response : gen_expected(pattern, word);
     bit [127:0] pick;
     bit [127:0] flips;
     if (all_fail_word(pattern, word)) return ~value;
@@ -886,22 +915,39 @@
     bit [31:0]  data;
     bit         error;
     bit [11:0]  lanes [4] = '{ADDR_LOG_VECTOR0, ADDR_LOG_VECTOR1, ADDR_LOG_VECTOR2, ADDR_LOG_VECTOR3};
+    bit [31:0]  bypass;
+    bit         bypass_error;
     int         pattern;
     int         word;
 
     if (model.log_queue.size() == 0) fail("the log holds a record that the model never made");
     entry = model.log_queue[0];
     reg_read(ADDR_LOG_HEADER, data, error);
-    if (!entry.known) begin
+
+    // In scan mode every lane reads the bypass value of its port B
+    if (model.scan_mode) begin
+      bypass = model.read_register(ADDR_LOG_HEADER, bypass_error);
+      if (error || data !== bypass)
+        fail($sformatf("log record %0d header 0x%08h (error %b) in scan mode, expected the bypass value 0x%08h",
+                       records_checked, data, error, bypass));
+    end
+    else if (!entry.known) begin
       if (error) fail($sformatf("log record %0d header read ended with an error", records_checked));
     end
     else if (error || data !== entry.data[159:128])
       fail($sformatf("log record %0d header 0x%08h (error %b), expected 0x%08h from the strobe at cycle %0d",
                      records_checked, data, error, entry.data[159:128], entry.strobe_cycle));
-    if (entry.known && (full || entry.summary || drain_full_every <= 1 || records_checked % drain_full_every == 0)) begin
+    if ((entry.known || model.scan_mode) &&
+        (full || entry.summary || drain_full_every <= 1 || records_checked % drain_full_every == 0)) begin
       for (int lane = 0; lane < 4; lane++) begin
         reg_read(lanes[lane], data, error);
-        if (error || data !== entry.data[32 * lane +: 32])
+        if (model.scan_mode) begin
+          bypass = model.read_register(lanes[lane], bypass_error);
+          if (error || data !== bypass)
+            fail($sformatf("log record %0d vector word %0d 0x%08h (error %b) in scan mode, expected the bypass value 0x%08h",
+                           records_checked, lane, data, error, bypass));
+        end
+        else if (error || data !== entry.data[32 * lane +: 32])
           fail($sformatf("log record %0d vector word %0d 0x%08h (error %b), expected 0x%08h (header 0x%08h)",
                          records_checked, lane, data, error, entry.data[32 * lane +: 32], entry.data[159:128]));
       end
@@ -1455,6 +1501,56 @@
     $display("pass ends checked %s clk edge %0d and pclk edge %0d", after ? "after" : "before", sample_a ? MBIST_A_EDGES : 0, b_edges);
   endtask
 
+  // Scan mode on and off through SCAN_CTRL, each update as soon after its
+  // time as the TAP allows. Returns the clk edges of the two updates.
+  task automatic scan_mode_window(input realtime on_at, input realtime off_at, output longint on_cycle, output longint off_cycle,
+                                  output realtime on_time, output realtime off_time);
+    bit [63:0] out_bits;
+    tap_ir_check(IR_SCAN_CTRL);
+
+    // A one-bit DR scan updates about six tck cycles after it starts
+    if ($realtime < on_at - 6 * TCK_PERIOD) #(on_at - 6 * TCK_PERIOD - $realtime);
+    tap_dr(1, 1, out_bits, HOOK_MARK);
+    if (out_bits[0] !== 1'b0) fail("SCAN_CTRL captured 1 ahead of a scan mode window");
+    on_cycle = update_cycle;
+    on_time  = update_time;
+    if ($realtime < off_at - 6 * TCK_PERIOD) #(off_at - 6 * TCK_PERIOD - $realtime);
+    tap_dr(1, 0, out_bits, HOOK_MARK);
+    if (out_bits[0] !== 1'b1) fail("SCAN_CTRL captured 0 in a scan mode window");
+    off_cycle = update_cycle;
+    off_time  = update_time;
+  endtask
+
+  // MBIST_CTRL writes that start a run on the selected macros, with MBIST
+  // mode already on
+  task automatic mbist_run_start(input bit [12:0] select, output realtime start_time, output longint start_cycle);
+    bit [63:0] out_bits;
+    tap_ir_check(IR_MBIST_CTRL);
+    tap_dr(15, {49'd0, select, 1'b0, 1'b1}, out_bits);
+    tap_dr(15, {49'd0, select, 1'b1, 1'b1}, out_bits, HOOK_MARK);
+    start_time  = update_time;
+    start_cycle = update_cycle;
+  endtask
+
+  // Scan mode from 75 to 85% of the A pass, inside its fifth element, so
+  // that the last element (up r0) reads the ones of the lost writes
+  task automatic scan_mode_fifth(input realtime start_time, input realtime a_length, output longint on_cycle, output longint off_cycle);
+    realtime on_time;
+    realtime off_time;
+    scan_mode_window(start_time + 0.75 * a_length, start_time + 0.85 * a_length, on_cycle, off_cycle, on_time, off_time);
+    $display("scan mode from %0.3f to %0.3f of the A pass", (on_time - start_time) / a_length, (off_time - start_time) / a_length);
+    if (on_time - start_time < 0.72 * a_length || off_time - start_time > 0.88 * a_length)
+      fail("the scan mode window is not inside the fifth March element");
+  endtask
+
+  task automatic mbist_status_expect(input bit [15:0] value, input string run);
+    bit [63:0] out_bits;
+    tap_ir_check(IR_MBIST_STATUS);
+    tap_dr(16, 0, out_bits);
+    if (out_bits[15:0] !== value)
+      fail($sformatf("MBIST_STATUS 0x%04h after %s, expected 0x%04h", out_bits[15:0], run, value));
+  endtask
+
   task automatic run_mbist();
     bit [63:0] out_bits;
     bit [31:0] data;
@@ -1466,8 +1562,14 @@
     realtime   done_time;
     realtime   start_time;
     longint    start_cycle;
+    longint    scan_on_cycle;
+    longint    scan_off_cycle;
     realtime   scan_on_time;
     realtime   scan_off_time;
+    int        lost_first;
+    int        lost_last;
+    int        overlap_first;
+    int        overlap_last;
     int        mbist_cycles;
 
     power_on_reset();
@@ -1547,27 +1649,9 @@
     // done bits are sampled just after their edges, those of the first run
     // just before.
     a_length = (a_end_time + a_seen_time) / 2.0 - mbist_start_time;
-    tap_ir_check(IR_MBIST_CTRL);
-    tap_dr(15, {49'd0, 13'h1FFF, 1'b0, 1'b1}, out_bits);
-    tap_dr(15, {49'd0, 13'h1FFF, 1'b1, 1'b1}, out_bits, HOOK_MARK);
-    start_time  = update_time;
-    start_cycle = update_cycle;
+    mbist_run_start(13'h1FFF, start_time, start_cycle);
     reg_expect_value(ADDR_STATUS, 32'h0000_0000, 32'h0000_0300);
-    tap_ir_check(IR_SCAN_CTRL);
-
-    // A one-bit DR scan updates about six tck cycles after it starts
-    scan_on_time = start_time + 0.75 * a_length - 6 * TCK_PERIOD;
-    if ($realtime < scan_on_time) #(scan_on_time - $realtime);
-    tap_dr(1, 1, out_bits, HOOK_MARK);
-    scan_on_time = update_time;
-    scan_off_time = start_time + 0.85 * a_length - 6 * TCK_PERIOD;
-    if ($realtime < scan_off_time) #(scan_off_time - $realtime);
-    tap_dr(1, 0, out_bits, HOOK_MARK);
-    scan_off_time = update_time;
-    $display("scan mode from %0.3f to %0.3f of the A pass", (scan_on_time - start_time) / a_length,
-             (scan_off_time - start_time) / a_length);
-    if (scan_on_time - start_time < 0.72 * a_length || scan_off_time - start_time > 0.88 * a_length)
-      fail("the scan mode window is not inside the fifth March element");
+    scan_mode_fifth(start_time, a_length, scan_on_cycle, scan_off_cycle);
     check_pass_ends(start_cycle, 1, MBIST_B_EDGES);
     for (int i = 0; i < 2000; i++) begin
       reg_read(ADDR_STATUS, data, error);
@@ -1579,6 +1663,42 @@
     if (out_bits[0] !== 1'b1 || out_bits[15:3] !== 13'h1FFF)
       fail($sformatf("MBIST_STATUS 0x%04h after writes lost in scan mode, expected A done and every macro failing", out_bits[15:0]));
 
+    // A fourth run on the store macros alone, with the same window. The log
+    // macros, left all zero by the third run's B pass, are not selected, so
+    // they keep their words and their flags read 0.
+    mbist_run_start(13'h00FF, start_time, start_cycle);
+    scan_mode_fifth(start_time, a_length, scan_on_cycle, scan_off_cycle);
+    check_pass_ends(start_cycle, 1, MBIST_B_EMPTY, 0);
+    mbist_status_expect({13'h00FF, 3'b011}, "a run on the store macros with writes lost in scan mode");
+
+    // Addresses whose w0 in the fifth element was surely lost
+    lost_first = MARCH_WORDS - 1 - (int'(scan_off_cycle - start_cycle) - MBIST_OP_SLACK - 1 - MARCH_FIFTH - 1) / 2;
+    lost_last  = MARCH_WORDS - 1 - (int'(scan_on_cycle - start_cycle) - MARCH_FIFTH + 1) / 2;
+
+    // A fifth run on every macro with scan mode on only in the first element
+    // (up w0). No read falls in the window, so it sets no flag, and the words
+    // whose writes are lost keep their contents. The second element (up r0
+    // w1) reads them: zero on the log macros, but one on the store macros
+    // where the fourth run lost its writes too.
+    mbist_run_start(13'h1FFF, start_time, start_cycle);
+    scan_mode_window(start_time + 140 * period_ns, start_time + 380 * period_ns, scan_on_cycle, scan_off_cycle,
+                     scan_on_time, scan_off_time);
+    if (scan_off_cycle - start_cycle > MARCH_WORDS - MBIST_OP_SLACK)
+      fail($sformatf("scan mode ended %0d clk edges after START, past the first March element", scan_off_cycle - start_cycle));
+    overlap_first = int'(scan_on_cycle - start_cycle) + 1;
+    overlap_last  = int'(scan_off_cycle - start_cycle) - MBIST_OP_SLACK - 1;
+    if (lost_first > overlap_first) overlap_first = lost_first;
+    if (lost_last < overlap_last) overlap_last = lost_last;
+    $display("scan mode from clk edge %0d to %0d of the A pass, writes lost twice at addresses %0d to %0d",
+             scan_on_cycle - start_cycle, scan_off_cycle - start_cycle, overlap_first, overlap_last);
+    if (overlap_last - overlap_first < 15) fail("the fourth and fifth runs lost their writes at fewer than 16 common addresses");
+    for (int i = 0; i < 2000; i++) begin
+      reg_read(ADDR_STATUS, data, error);
+      if (data[8] && data[9]) break;
+    end
+    if (!(data[8] && data[9]) || !data[10]) fail($sformatf("MBIST run with writes lost in its first element ended with STATUS 0x%08h", data));
+    mbist_status_expect({13'h00FF, 3'b011}, "a run whose first element lost its writes in scan mode");
+
     // Exit, with the DMA and the controller still waiting
     tap_ir_check(IR_MBIST_CTRL);
     tap_dr(15, {49'd0, 13'h1FFF, 1'b0, 1'b0}, out_bits, HOOK_MBIST_EXIT);
@@ -1793,7 +1913,7 @@
   endtask
 
   // ==========================================================================
-  // Scan mode: store and log macros held disabled
+  // Scan mode: read bypass of the store and log macros
   // ==========================================================================
 
   task automatic set_scan_mode(input bit value);
@@ -1805,45 +1925,122 @@
     model.scan_mode = value;
   endtask
 
-  // Both halves first hold one word and mask at every shift, so a disabled
-  // store macro can only return that word. The loads made in scan mode are
-  // then lost, and so are the log writes: each record takes its log entry,
-  // which still reads the record written there 512 records earlier.
+  // Holds the DMA before the expected beat of a word, then lets the store
+  // settle
+  task automatic dma_hold_at(input int pattern, input int word);
+    longint deadline = cycle + 200000;
+    dma_block         = 1;
+    dma_block_mask    = 0;
+    dma_block_pattern = pattern;
+    dma_block_word    = word;
+    while (!(dma_pattern == pattern && dma_word == word && !dma_mask_beat)) begin
+      @(negedge clk);
+      if (cycle > deadline) fail($sformatf("the DMA never reached word %0d of pattern %0d", word, pattern));
+    end
+    wait_quiet();
+  endtask
+
+  // Sets the word loaded last before a write front of the next pattern, so
+  // that the store bypass value at that front is the given word
+  function automatic void scan_target(int pattern, int front, bit [127:0] expected, bit [127:0] mask);
+    bit [12:0]  fold = fold_vector(9'(front), 0, 0, 0, 0);
+    bit [63:0]  din;
+    bit [127:0] din_expected;
+    bit [127:0] din_mask;
+    for (int s = 0; s < SLICES; s++) begin
+      din = store_bypass({mask[SLICE_CHAINS * s +: SLICE_CHAINS], expected[SLICE_CHAINS * s +: SLICE_CHAINS]}, fold);
+      din_expected[SLICE_CHAINS * s +: SLICE_CHAINS] = din[31:0];
+      din_mask[SLICE_CHAINS * s +: SLICE_CHAINS]     = din[63:32];
+    end
+    set_expected[word_key(pattern, front - 1)] = din_expected;
+    set_mask[word_key(pattern, front - 1)]     = din_mask;
+  endfunction
+
+  // Strobes in scan mode on words 0 to last_word of one pattern. Word 0 was
+  // read before scan mode, and each later word is read in scan mode with the
+  // write front at one of three words of the next pattern. The bypass value
+  // at the first front compares every chain against the base of the
+  // responses. At the other two it holds the inverted base, and each chain is
+  // masked at exactly one of them. Scan mode stays on.
+  task automatic scan_bypass_pass(input int pattern, input int last_word);
+    int         compares   = model.bypass_compares;
+    int         fronts [3] = '{SCAN_FRONT_FIRST, SCAN_FRONT_NEXT, SCAN_FRONT_LAST};
+    int         stops [3]  = '{SCAN_SPLIT, 2 * SCAN_SPLIT, last_word + 1};
+    bit [127:0] split_mask = hash128(pattern, 0, 15);
+
+    bypass_response = hash128(pattern, 0, 14);
+    scan_target(pattern + 1, fronts[0], bypass_response, '0);
+    scan_target(pattern + 1, fronts[1], ~bypass_response, split_mask);
+    scan_target(pattern + 1, fronts[2], ~bypass_response, ~split_mask);
+    plan[pattern]     = PLAN_BYPASS;
+    plan[pattern + 1] = PLAN_CLEAN;
+
+    // Counters cleared, so that each chain's fail count is seen afresh
+    reg_write(ADDR_CTRL, 2);
+    arm_unit(SCAN_LENGTH, pattern, 2);
+    start_dma(pattern, pattern + 1);
+    dma_hold_at(pattern + 1, fronts[0]);
+
+    // Each front, in scan mode: the words loaded then move the front but never
+    // reach the macro
+    set_scan_mode(1);
+    start_controller(pattern, pattern, 1);
+    for (int i = 0; i < 3; i++) begin
+      if (i > 0) dma_hold_at(pattern + 1, fronts[i]);
+      ctl_done         = 0;
+      ctl_stop_pattern = pattern;
+      ctl_stop_word    = stops[i];
+      wait_controller_done();
+    end
+    wait_quiet();
+    if (model.unknown_reads != 0) fail("a store read in scan mode met a load beat");
+    if (model.bypass_compares - compares != last_word)
+      fail($sformatf("%0d compares on bypass values in scan mode, expected %0d", model.bypass_compares - compares, last_word));
+  endtask
+
+  // In scan mode every store and log read returns the bypass value of its
+  // port, and neither store nor log takes a write. Every log entry has been
+  // written by now, so a record made in scan mode reads back the record
+  // written there 512 records earlier once scan mode is off.
   task automatic scan_store_log_check(input int start);
     abort_traffic();
     reg_write(ADDR_CTRL, 0);
-    plan[start]      = PLAN_UNIFORM;
-    plan[start + 1]  = PLAN_UNIFORM;
-    plan[start + 2]  = PLAN_SPARSE;
-    plan[start + 3]  = PLAN_SPARSE;
     sparse_permille  = 300;
     drain_full_every = 1;
 
-    // One word everywhere in both halves
-    arm_unit(31, start, 2);
-    start_dma(start, start + 1);
-    drain_enable = 1;
-    start_controller(start, start + 1, 1);
-    wait_controller_done();
-    drain_all();
+    // Half 0, with the records left in the log until scan mode is off
+    scan_bypass_pass(start, SCAN_SHORT);
     check_quiet();
-    reg_write(ADDR_CTRL, 0);
-
-    // Loads, compares and records in scan mode
-    set_scan_mode(1);
-    arm_unit(31, start + 2, 2);
-    start_dma(start + 2, start + 3);
-    start_controller(start + 2, start + 3, 1);
-    wait_controller_done();
-    wait_quiet();
     if (model.log_queue.size() < 32) fail($sformatf("only %0d records made in scan mode", model.log_queue.size()));
     foreach (model.log_queue[i])
       if (!model.log_queue[i].known) fail("a log entry used in scan mode was never written before");
-    reg_expect(ADDR_LOG_STATUS);
+    set_scan_mode(0);
+    drain_all();
+    check_quiet();
+    abort_traffic();
+    reg_write(ADDR_CTRL, 0);
+
+    // Half 1, with the log read in scan mode over more than 256 entries, so
+    // that every address bit of the fold is seen at 0 and at 1
+    scan_bypass_pass(start + 3, SCAN_LONG);
+    check_quiet();
+    if (model.log_queue.size() <= 256) fail($sformatf("only %0d records to read in scan mode", model.log_queue.size()));
+    drain_full_every = 7;
+    drain_all();
+    drain_full_every = 1;
     set_scan_mode(0);
 
+    // The rest of the pattern, then the next one up to past its first front:
+    // the words loaded in scan mode still read the old contents of half 0
+    ctl_done         = 0;
+    ctl_last_pattern = start + 4;
+    ctl_stop_pattern = start + 4;
+    ctl_stop_word    = SCAN_FRONT_FIRST + SCAN_SPLIT;
+    wait_controller_done();
     drain_all();
     check_quiet();
+    abort_traffic();
+    dma_block = 0;
     reg_write(ADDR_CTRL, 0);
   endtask
 
@@ -2764,6 +2961,8 @@
     reseed();
     model = new(LOCATOR_CHANNELS);
     plan.delete();
+    set_expected.delete();
+    set_mask.delete();
     fail_expect.delete();
   endtask
 
