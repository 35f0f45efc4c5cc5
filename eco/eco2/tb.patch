--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -25,6 +25,8 @@
   localparam int RES_ALWAYS = 0;
   localparam int RES_RANDOM = 1;
   localparam int RES_HOLD_LAST = 2;
+  localparam int RACE_DELAYS = 12;
+  localparam int RACE_WRITE_CYCLES = 2;
 
   typedef struct packed {
     logic [7:0] slot;
@@ -193,7 +195,7 @@
   // reset bookkeeping
   int core_epoch;
   int fabric_epoch;
-  int forks_left [5];
+  int forks_left [6];
   int midpass_pc;
   longint core_assert_cycle;
   longint core_release_cycle;
@@ -212,6 +214,7 @@
   logic sample_req_ready;
   logic sample_hreadyout;
   logic [31:0] sample_hrdata;
+  logic sample_irq;
 
   // result stream state
   int result_mode;
@@ -223,6 +226,7 @@
   longint pass_accept_cycle;
   longint last_pass_done_cycle;
   real last_pass_done_ps;
+  real last_short_done_ps;
   int passes_done;
   bit hold_pending;
   int hold_epoch;
@@ -231,8 +235,10 @@
 
   // register shadows
   bit irq_enable_shadow;
+  bit short_enable_shadow;
   longint irq_enable_change_cycle;
   real irq_clear_ps;
+  real short_clear_ps;
   bit ahb_busy;
 
   // pulse inputs
@@ -294,6 +300,8 @@
   int held_completed;
   int held_aborted;
   int early_requests;
+  bit short_possible;
+  int short_passes;
   bit early_armed;
   logic [15:0] early_start;
   logic [8:0] early_length;
@@ -421,8 +429,10 @@
     fabric_assert_cycle = fabric_cycle;
     fabric_assert_ps = now_ps();
     irq_enable_shadow = 1'b0;
+    short_enable_shadow = 1'b0;
     irq_enable_change_cycle = fabric_cycle;
     irq_clear_ps = now_ps();
+    short_clear_ps = now_ps();
     model_fabric_reset();
   endtask
 
@@ -539,6 +549,8 @@
         passes_done++;
         last_pass_done_cycle = core_cycle;
         last_pass_done_ps = now_ps();
+        if (mac_res_short === 1'b1)
+          last_short_done_ps = now_ps();
       end
     end
 
@@ -558,8 +570,12 @@
   end
 
   task automatic fabric_presample();
+    bit enable_settled;
+    bit done_allowed;
+    bit short_allowed;
     sample_hreadyout = ahb_hreadyout;
     sample_hrdata = ahb_hrdata;
+    sample_irq = irq;
     if (!fabric_armed && rst_fabric_n === 1'b1 && fabric_cycle > fabric_release_cycle + 2)
       fabric_armed = 1'b1;
     if (fabric_armed) begin
@@ -576,10 +592,13 @@
         fail("irq high during the fabric reset");
     end
     if (fabric_armed && rst_fabric_n === 1'b1 && irq === 1'b1 && fabric_cycle > fabric_release_cycle + 1) begin
-      if (!irq_enable_shadow && fabric_cycle > irq_enable_change_cycle + 2)
+      enable_settled = fabric_cycle > irq_enable_change_cycle + 2;
+      if (!irq_enable_shadow && !short_enable_shadow && enable_settled)
         fail("irq high while IRQ_ENABLE is clear");
-      if (!(last_pass_done_ps > irq_clear_ps - IRQ_MARGIN_PS))
-        fail("irq high with no pass finished since IRQ_STATUS was last cleared (made-up pass-done event)");
+      done_allowed = (irq_enable_shadow || !enable_settled) && last_pass_done_ps > irq_clear_ps - IRQ_MARGIN_PS;
+      short_allowed = (short_enable_shadow || !enable_settled) && last_short_done_ps > short_clear_ps - IRQ_MARGIN_PS;
+      if (!done_allowed && !short_allowed)
+        fail("irq high with no enabled event since its IRQ_STATUS bit was last cleared (made-up event)");
     end
   endtask
 
@@ -764,6 +783,39 @@
       note_write(address, wdata, epoch == fabric_epoch);
   endtask
 
+  // a write with a read in its data phase; returns irq in the write's data phase and in the read's
+  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] wdata,
+                                input logic [11:0] read_address, output logic [31:0] rdata,
+                                output logic irq_write, output logic irq_read);
+    while (ahb_busy)
+      @(fabric_drive);
+    ahb_busy = 1'b1;
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= write_address;
+    ahb_hwrite <= 1'b1;
+    ahb_hsize <= 3'b010;
+    @(fabric_drive);
+    if (sample_hreadyout !== 1'b1)
+      fail("AHB bus not ready for a pipelined write and read");
+    ahb_hwdata <= wdata;
+    ahb_haddr <= read_address;
+    ahb_hwrite <= 1'b0;
+    @(fabric_drive);
+    if (sample_hreadyout !== 1'b1)
+      fail($sformatf("AHB write of %h held in a wait state", write_address));
+    irq_write = sample_irq;
+    ahb_htrans <= 2'b00;
+    ahb_hsel <= 1'b0;
+    @(fabric_drive);
+    if (sample_hreadyout !== 1'b1)
+      fail($sformatf("AHB read of %h held in a wait state", read_address));
+    rdata = sample_hrdata;
+    irq_read = sample_irq;
+    ahb_busy = 1'b0;
+    note_write(write_address, wdata, 1'b1);
+  endtask
+
   task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
     logic [31:0] unused;
     ahb_access(1'b1, address, wdata, 1'b0, unused);
@@ -777,8 +829,11 @@
     config_t updated;
     if (address == ADDR_IRQ_STATUS && wdata[0] && took_effect)
       irq_clear_ps = now_ps();
+    if (address == ADDR_IRQ_STATUS && wdata[1] && took_effect)
+      short_clear_ps = now_ps();
     if (address == ADDR_IRQ_ENABLE && took_effect) begin
       irq_enable_shadow = wdata[0];
+      short_enable_shadow = wdata[1];
       irq_enable_change_cycle = fabric_cycle;
     end
     if (address == ADDR_CONFIG || address[11:6] == 6'b000001) begin
@@ -950,7 +1005,7 @@
     int pc;
     bit finished;
 
-    file_name = {"tests/cases/", test_name, ".hex"};
+    file_name = {"tests/cases/eco2/", test_name, ".hex"};
     handle = $fopen(file_name, "r");
     if (handle == 0)
       fail({"cannot open ", file_name});
@@ -1050,6 +1105,13 @@
         fabric_reset_pulse(int'(word[15:0]));
         pc++;
       end
+      8'h10: begin
+        @(fabric_drive);
+        @(fabric_drive);
+        if (sample_irq !== word[0])
+          fail($sformatf("irq is %b at case word %0d, expected %b", sample_irq, pc, word[0]));
+        pc++;
+      end
       default: handled = 1'b0;
     endcase
   endtask
@@ -1526,6 +1588,12 @@
         pass_summaries.push_back({block_status(index), block_counts(index)});
   endtask
 
+  task automatic note_short_summaries();
+    foreach (pass_summaries[index])
+      if (pass_summaries[index][40])
+        short_possible = 1'b1;
+  endtask
+
   function automatic bit summary_allowed(input logic [31:0] status, input logic [31:0] counts);
     foreach (last_summaries[index])
       if (status[8:0] === last_summaries[index][40:32] && counts === last_summaries[index][31:0])
@@ -1587,7 +1655,13 @@
                      summary_text()));
     summary_status = status;
     summary_counts = counts;
-    ahb_write(ADDR_IRQ_STATUS, 32'h1);
+    ahb_read(ADDR_IRQ_STATUS, value);
+    if (value !== {30'b0, status[8], 1'b1})
+      fail($sformatf("%s: IRQ_STATUS %h after a pass with STATUS %h, expected %h", label, value, status,
+                     {30'b0, status[8], 1'b1}));
+    if (status[8])
+      short_passes++;
+    ahb_write(ADDR_IRQ_STATUS, 32'h3);
     ahb_read(ADDR_IRQ_STATUS, value);
     if (value !== 32'h0)
       fail($sformatf("%s: IRQ_STATUS %h after its clear", label, value));
@@ -1827,6 +1901,7 @@
     passes_before = passes_done;
     last_known = 1'b0;
     last_end_ps = 0.0;
+    short_possible = 1'b0;
 
     early_armed = do_core;
     random_request(early_start, early_window, early_count, early_priority_value);
@@ -1898,6 +1973,7 @@
         last_known = 1'b1;
         last_summaries = pass_summaries;
         last_end_ps = last_pass_done_ps;
+        note_short_summaries();
       end
     end
 
@@ -1922,6 +1998,7 @@
       last_known = 1'b1;
       last_summaries = pass_summaries;
       last_end_ps = last_pass_done_ps;
+      note_short_summaries();
     end
     early_armed = 1'b0;
 
@@ -1955,6 +2032,15 @@
     end else if (status[8:0] !== summary_status[8:0] || counts !== summary_counts)
       fail($sformatf("%s: IRQ_STATUS clear but STATUS %h COUNTS %h, expected %h %h", label, status, counts,
                      summary_status, summary_counts));
+    // both bits were clear before the iteration, and each report sets the short bit with its summary
+    if (irq_status[1] === 1'b1 && !short_possible)
+      fail($sformatf("%s: IRQ_STATUS %h with no short pass finished (made-up short-pass event)", label, irq_status));
+    if (irq_status[1] === 1'b1 && irq_status[0] !== 1'b1)
+      fail($sformatf("%s: IRQ_STATUS %h, short bit without its pass-done bit", label, irq_status));
+    if (irq_status[0] === 1'b1 && status[8] === 1'b1 && irq_status[1] !== 1'b1)
+      fail($sformatf("%s: IRQ_STATUS %h after a short pass reported in STATUS %h", label, irq_status, status));
+    if (irq_status[31:2] !== 30'b0)
+      fail($sformatf("%s: IRQ_STATUS %h has undefined bits set", label, irq_status));
     if (do_fabric) begin
       ahb_read(ADDR_IRQ_ENABLE, value);
       if (value !== 32'h0)
@@ -1962,13 +2048,15 @@
       if (irq !== 1'b0)
         fail({label, ": irq high after the fabric reset"});
     end
+    if (irq_status[1] === 1'b1)
+      short_passes++;
     ahb_read(ADDR_CONFIG, value);
     if (value !== {19'b0, fabric_config.pool, 3'b0, fabric_config.top})
       fail($sformatf("%s: CONFIG reads %h, expected %h", label, value, {19'b0, fabric_config.pool, 3'b0, fabric_config.top}));
     ahb_read(ADDR_ID, value);
     if (value !== ID_VALUE)
       fail($sformatf("%s: ID reads %h", label, value));
-    ahb_write(ADDR_IRQ_STATUS, 32'h1);
+    ahb_write(ADDR_IRQ_STATUS, 32'h3);
     ahb_write(ADDR_IRQ_ENABLE, 32'h1);
     summary_status = status;
     summary_counts = counts;
@@ -2122,6 +2210,7 @@
       @(core_drive);
     $display("sre_tb: %0d reset iterations, %0d held passes completed and %0d aborted, %0d requests at a core release, %0d records",
              iterations, held_completed, held_aborted, early_requests, table_q.size());
+    $display("sre_tb: %0d short passes reported", short_passes);
   endtask
 
   // wide requests, whose last candidate groups of each slot leave lanes idle
@@ -2165,7 +2254,7 @@
         ahb_write(12'h040 + 12'(8 * row + 4 * half), word);
       end
     ahb_write(ADDR_CONFIG, CONFIG_RESET);
-    ahb_write(ADDR_IRQ_STATUS, 32'h1);
+    ahb_write(ADDR_IRQ_STATUS, 32'h3);
     ahb_write(ADDR_IRQ_ENABLE, 32'h1);
     poll_status();
     model_checkpoint();
@@ -2177,6 +2266,175 @@
     end
   endtask
 
+  // short-pass interrupt against a clear of IRQ_STATUS
+  task automatic race_request(input string label, input logic [15:0] start, input bit short_pass, input bit hold_last,
+                              output longint accept_cycle);
+    present_request(start, 9'd2, 5'd27, short_pass ? 3'd0 : 3'd1, 10'd0, 1'b0, accept_cycle);
+    build_all_expected(start, 2, 27, short_pass ? 0 : 1, table_q.size());
+    if (hold_last) begin
+      while (!last_waiting && pass_active) begin
+        @(core_drive);
+        if (core_cycle - accept_cycle > PASS_LIMIT)
+          fail({label, ": pass did not offer its last beat"});
+      end
+      if (!last_waiting)
+        fail({label, ": pass ended without offering a held last beat"});
+    end
+  endtask
+
+  task automatic race_result(input string label, input longint accept_cycle, input bit short_pass);
+    bit completed;
+    int block;
+    wait_pass(accept_cycle, completed);
+    if (!completed)
+      fail({label, ": pass ended without its last beat"});
+    check_pass_result(label, 1'b1, block);
+    if (block_short_q[block] != int'(short_pass))
+      fail({label, ": the pass is not of the intended kind"});
+  endtask
+
+  function automatic string race_text(input int outcome);
+    return outcome == 0 ? "before" : outcome == 1 ? "in the cycle of" : "after";
+  endfunction
+
+  task automatic expect_register(input string label, input logic [11:0] address, input logic [31:0] mask,
+                                 input logic [31:0] expected);
+    logic [31:0] value;
+    ahb_read(address, value);
+    if ((value & mask) !== expected)
+      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value, expected, mask));
+  endtask
+
+  // The last beat is held, then released delay core cycles after a fabric edge, while the clear of both bits
+  // starts its address phase RACE_WRITE_CYCLES fabric cycles after that edge. A read of STATUS in the write's
+  // data phase and irq in both cycles tell whether the report came before, in or after the cycle of the clear.
+  // irq shows only the bit that the pass sets, which is clear before.
+  task automatic race_pass(input string label, input logic [15:0] start, input bit short_pass, input int delay,
+                           output int outcome);
+    longint accept_cycle;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic irq_write;
+    logic irq_read;
+    bit fresh;
+
+    result_mode = RES_HOLD_LAST;
+    last_release = 1'b0;
+    last_waiting = 1'b0;
+    race_request(label, start, short_pass, 1'b1, accept_cycle);
+    @(fabric_drive);
+    // join_none and a count: the simulator's split code loses the sync of a plain join
+    forks_left[5] = 2;
+    fork
+      begin
+        repeat (delay) @(core_drive);
+        last_release = 1'b1;
+        forks_left[5]--;
+      end
+      begin
+        repeat (RACE_WRITE_CYCLES) @(fabric_drive);
+        ahb_write_read(ADDR_IRQ_STATUS, 32'h3, ADDR_STATUS, status, irq_write, irq_read);
+        forks_left[5]--;
+      end
+    join_none
+    wait (forks_left[5] == 0);
+    race_result(label, accept_cycle, short_pass);
+    result_mode = RES_RANDOM;
+    last_release = 1'b0;
+
+    fresh = status[8] == short_pass;
+    expected = short_pass ? 32'h3 : 32'h1;
+    if (irq_write === 1'b1) begin
+      outcome = 0;
+      expected = 32'h0;
+      if (!fresh)
+        fail($sformatf("%s: irq high before STATUS (%h) took the summary", label, status));
+    end else if (fresh)
+      outcome = 1;
+    else
+      outcome = 2;
+    if (irq_read !== (outcome == 1))
+      fail($sformatf("%s: irq %b in the cycle after the clear, report %s it", label, irq_read, race_text(outcome)));
+    repeat (16) @(fabric_drive);
+    ahb_read(ADDR_IRQ_STATUS, value);
+    if (value !== expected)
+      fail($sformatf("%s: IRQ_STATUS %h, expected %h with the report %s the clear", label, value, expected,
+                     race_text(outcome)));
+    expect_register(label, ADDR_STATUS, 32'h100, {23'b0, short_pass, 8'b0});
+    if (verbose)
+      $display("sre_tb: %s: report %s the clear", label, race_text(outcome));
+  endtask
+
+  task automatic run_short_race();
+    logic [15:0] start;
+    logic [31:0] word;
+    longint accept_cycle;
+    bit accepted;
+    int outcome;
+    int outcomes [2][3];
+    string label;
+
+    // a core reset empties the table, so that the model knows all of it
+    end_estimates();
+    core_reset_pulse(8, 1'b1);
+    while (core_cycle < core_release_cycle + RECOVERY_CYCLES)
+      @(core_drive);
+    bg_strobe();
+    bg_strobe();
+    if (!snapshot_ok)
+      fail("short-pass race: no RSRP snapshot after two slots");
+
+    // one reservation on the whole pool in every slot; request priority 0 gives it level 1, priority 1 level 0
+    start = 16'($urandom);
+    model_record(start - 16'd1, 0, 27, 1, 0, accepted);
+    if (!accepted || table_q[0].rsrp == 0)
+      fail("short-pass race: record not accepted or without RSRP");
+    for (int index = 0; index < 16; index++) begin
+      word = 32'hFFFF_FFFF;
+      if (index == 0)
+        word[7:0] = 8'(table_q[0].rsrp - 1);
+      ahb_write(12'h040 + 12'(4 * index), word);
+    end
+    ahb_write(ADDR_CONFIG, {19'b0, 5'd27, 8'd0});
+    poll_status();
+    model_checkpoint();
+    race_request("short-pass race, first pass", start, 1'b0, 1'b0, accept_cycle);
+    race_result("short-pass race, first pass", accept_cycle, 1'b0);
+    repeat (16) @(fabric_drive);
+
+    foreach (outcomes[kind, index])
+      outcomes[kind][index] = 0;
+    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+      // short pass: both bits clear, only the short bit enabled
+      label = $sformatf("short-pass race, short pass, delay %0d", delay);
+      ahb_write(ADDR_IRQ_STATUS, 32'h3);
+      ahb_write(ADDR_IRQ_ENABLE, 32'h2);
+      expect_register(label, ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
+      expect_register(label, ADDR_STATUS, 32'h100, 32'h0);
+      race_pass(label, start, 1'b1, delay, outcome);
+      outcomes[1][outcome]++;
+
+      // pass that is not short: the short bit set and left to the clear, only the pass-done bit enabled
+      label = $sformatf("short-pass race, pass that is not short, delay %0d", delay);
+      if (outcome == 0) begin
+        race_request({label, ", short pass before it"}, start, 1'b1, 1'b0, accept_cycle);
+        race_result({label, ", short pass before it"}, accept_cycle, 1'b1);
+        repeat (16) @(fabric_drive);
+      end
+      ahb_write(ADDR_IRQ_STATUS, 32'h1);
+      ahb_write(ADDR_IRQ_ENABLE, 32'h1);
+      expect_register(label, ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2);
+      expect_register(label, ADDR_STATUS, 32'h100, 32'h100);
+      race_pass(label, start, 1'b0, delay, outcome);
+      outcomes[0][outcome]++;
+    end
+    $display("sre_tb: short-pass race, report before, in and after the cycle of the clear: short passes %0d %0d %0d, others %0d %0d %0d",
+             outcomes[1][0], outcomes[1][1], outcomes[1][2], outcomes[0][0], outcomes[0][1], outcomes[0][2]);
+    if (outcomes[1][1] == 0 || outcomes[0][1] == 0)
+      fail("short-pass race: no report fell in the cycle of a clear");
+  endtask
+
   // main
   task automatic initial_reset();
     core_assert_cycle = 0;
@@ -2252,6 +2510,7 @@
     sample_req_ready = 1'b0;
     sample_hreadyout = 1'b0;
     sample_hrdata = 32'b0;
+    sample_irq = 1'b0;
     result_mode = RES_ALWAYS;
     backpressure_percent = 100;
     last_release = 1'b0;
@@ -2261,13 +2520,16 @@
     pass_accept_cycle = 0;
     last_pass_done_cycle = 0;
     last_pass_done_ps = -1.0e15;
+    last_short_done_ps = -1.0e15;
     passes_done = 0;
     hold_pending = 1'b0;
     hold_epoch = 0;
     hold_fields = '0;
     irq_enable_shadow = 1'b0;
+    short_enable_shadow = 1'b0;
     irq_enable_change_cycle = 0;
     irq_clear_ps = 0.0;
+    short_clear_ps = 0.0;
     ahb_busy = 1'b0;
     est_active = 1'b0;
     last_strobe_cycle = -1000;
@@ -2291,6 +2553,8 @@
     held_completed = 0;
     held_aborted = 0;
     early_requests = 0;
+    short_possible = 1'b0;
+    short_passes = 0;
     early_armed = 1'b0;
     early_start = 16'b0;
     early_length = 9'b0;
@@ -2340,8 +2604,10 @@
       run_resets();
     else
       run_case();
-    if (test_name == "empty")
+    if (test_name == "empty") begin
       run_wide_requests();
+      run_short_race();
+    end
 
     // settle and look for stray beats
     repeat (64) @(core_drive);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,10 +8,11 @@
 ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and a reason followed
 by ``$error``.
 
-Most runs replay a case from ``tests/cases`` (see ``tests/cases/README.rst``),
-chosen by ``+test=NAME``. The run ``resets`` needs no case file. It keeps its
-own small model of the table, the configuration copy and the result, which is
-enough because its requests have no period.
+Most runs replay a case from ``tests/cases/eco2``, the cases of revision eco2
+(see ``tests/cases/README.rst``), chosen by ``+test=NAME``. The run ``resets``
+needs no case file. It keeps its own small model of the table, the
+configuration copy and the result, which is enough because its requests have
+no period.
 
 Clocks and timing
 -----------------
@@ -63,9 +64,10 @@
   reset.
 * ``dmd_ctrl_ready``, ``mac_req_ready`` and ``mac_res_valid`` are low from the
   assertion of the core reset until 256 cycles after its release.
-* ``irq`` is high only while ``IRQ_ENABLE`` is set and a pass has ended since
-  ``IRQ_STATUS`` was last cleared or the fabric reset was asserted. A margin of
-  12 fabric cycles covers the crossing.
+* ``irq`` is high only while a bit of ``IRQ_ENABLE`` is set and its event has
+  occurred since the bit of ``IRQ_STATUS`` was last cleared or the fabric reset
+  was asserted: a pass for bit 0, a short pass for bit 1. A margin of 12 fabric
+  cycles covers the crossing.
 * AHB reads equal the expected data under the case's mask.
 * A lane that requests a map bank is granted it within as many cycles as
   there are lanes (4). The testbench does not reach inside the design, so
@@ -99,7 +101,8 @@
      - configuration copies, wait states, interrupt registers, fabric and
        core resets
    * - ``+test=empty +seed=4``
-     - empty and short results, no candidate, then the wide requests below
+     - empty and short results, no candidate, the short-pass interrupt, then
+       the wide requests and the short-pass race below
    * - ``+test=history +seed=5``
      - RSSI history ages, strobes during passes, history clears
    * - ``+test=merge +seed=6``
@@ -373,6 +376,50 @@
 reads the whole reservation table, so that even a pass of one beat takes
 about 580 cycles.
 
+Both bits of ``IRQ_STATUS`` are cleared before each iteration. After it, bit 1
+must be set whenever bit 0 is set and ``STATUS`` reports a short pass, and may
+be set only together with bit 0 and only when a pass of the iteration can have
+been short. After each checked request, ``IRQ_STATUS`` must hold bit 0 and the
+short flag of ``STATUS`` in bit 1. Few passes of the sweep are short (the
+runs print their number), because the background traffic seldom gives
+reservations a level, so the short-pass race below covers the bit's timing.
+
+Short-pass race
+---------------
+
+After the wide requests, the ``empty`` run empties the table with a core reset
+and enters one reservation on the whole pool in every slot. With top level 0
+and two candidates, a request of priority 0 gives a short pass with one empty
+beat and a request of priority 1 a pass that is not short. For each release
+delay from 0 to 11 core cycles, one pass of each kind holds its last beat and
+releases it that many core cycles after a fabric edge. A write of 3 to
+``IRQ_STATUS`` starts its address phase two fabric cycles after the same edge,
+with a read of ``STATUS`` in its data phase. ``irq`` shows only the bit that
+the pass sets, which is clear before the pass. ``irq`` in the write's data
+phase and in the next cycle, and the ``STATUS`` read, tell whether the report
+came before, in or after the cycle of the clear, and ``IRQ_STATUS`` must then
+read as follows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - report
+     - short pass (``IRQ_ENABLE`` 2, both bits clear before)
+     - pass that is not short (``IRQ_ENABLE`` 1, bit 1 set before)
+   * - before the cycle of the clear
+     - 0
+     - 0
+   * - in the cycle of the clear
+     - 3
+     - 1
+   * - after it
+     - 3
+     - 1
+
+The run fails when no pass of either kind has its report in the cycle of the
+clear. It prints how many passes of each kind fell before, in and after it.
+
 Surviving mutants
 -----------------
 
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/eco2"
     ],
     "seconds": 25,
     "plusargs": [
