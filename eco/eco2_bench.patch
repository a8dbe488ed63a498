--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,6 +19,11 @@
 at the first beat that it does not match. Directed cases hold the next batch back until their writes are acknowledged,
 so those batches have exactly one candidate.
 
+After an overrun the bench drops every accepted beat up to and including the next one with ``tlast``, as the design
+does from functional ECO 2, and takes the beat after that as beat 0 of token 0 of a new batch. The dropped beats start
+no batch and set no error flag. A core reset ends the drop, and the directed cases then reset the sender too, so that
+its next batch starts in step.
+
 Besides the output beats, the bench checks in every run:
 
 * that no stream beat is accepted at a ``clk_core`` edge while ``rst_core_n`` is low, that ``s_axis_tready`` and
@@ -27,6 +32,8 @@
 * that ``reg_ack`` is low 10 ps after ``rst_reg_n`` or ``rst_core_n`` falls and stays low until that reset ends, and
   that it is never high without a request (which also holds it to one cycle),
 * that ``m_axis_tvalid`` and the beat hold while the sink stalls, and that ``scan_out`` is 0,
+* that ``s_axis_tready`` is low in the second cycle after an overrun beat, and that once the tail's first beat has
+  been accepted its later beats are accepted exactly when they are offered and CONTROL.PAUSE is clear,
 * register reads against a register model. BATCH_COUNT, TOKEN_COUNT and BATCH_CYCLES must match a batch completed
   between 16 cycles before the request and the acknowledge. BATCH_CYCLES is the difference of the edge counts at the
   first input beat and the last output beat. STATUS must show INPUT while a batch is arriving, OUTPUT while one is
@@ -65,15 +72,19 @@
              acknowledge in the 20 idle ``clk_reg`` cycles that follow, and is then read back. Then each
              of the three resets in every ``clk_reg`` cycle of a register write, from its request to six
              cycles past its acknowledge.
-registers    Reset values, read-write bits, unlisted bits, ignored address bits, read-only and unmapped
+registers    Reset values (ID 0x45430802), read-write bits, unlisted bits, ignored address bits, read-only and unmapped
              writes, out-of-range CAPACITY (0, 64, 0x100, 0x8000003F, all ones, 0x10025), W1C of set and
              clear flags, counters, CONTROL.PAUSE before and during a batch, STATUS while arriving and
              streaming.
 config       CAPACITY and EXPERT_BASE written during one batch, then during an overlap of a streaming and
              an arriving batch, each batch checked with its own latched values and the counters read
              after each completion.
-malformed    ``tlast`` on beat 0 of tokens 37, 0, 600, 1,023 and 3, batches of 1,024 tokens without
-             ``tlast``, back to back with well-formed batches, and the error flags and their W1C.
+malformed    ``tlast`` on beat 0 of tokens 37, 0, 600, 1,023 and 3, and the error flags and their W1C.
+             Overruns followed by tails of 1, 2, 7, 100, 2,055 and 2,101 beats, each followed by a
+             batch, which must start in the cycle after the tail's ``tlast`` beat at least once. STATUS,
+             BATCH_COUNT and TOKEN_COUNT after each, with ERR_OVERLONG cleared in the middle of the
+             2,101-beat tail while CONTROL.PAUSE holds it for 500 cycles. Core resets from the overrun
+             beat to the cycle after a 3-beat tail's ``tlast`` beat, each followed by a batch.
 corners      C = 1, N = 1, decreasing scores over fewer than C tokens (first and after a full batch),
              N = 62 and 63, ties, signed zeros, NaNs and infinities, 1,024 / 100 / 1,024 tokens, and
              EXPERT_BASE = 0xF0 so that expert IDs wrap.
@@ -92,8 +103,8 @@
              random duty cycles, register traffic, one core reset and one register-port reset.
 ============ ==========================================================================================
 
-All twelve runs together take about 22 s in the simulator on the RTL of functional ECO 1, and the workload's largest
-batch takes 9,222 cycles.
+All twelve runs together take about 24 s in the simulator on the RTL of functional ECO 2 at 1.0 GHz, and the
+workload's largest batch takes 9,263 cycles.
 
 Limits
 ------
@@ -104,6 +115,11 @@
 batch. Entries of a token are expected in increasing local expert order, which differs from global order only when
 EXPERT_BASE makes the IDs wrap. The bench does not run the scan chains.
 
+A core reset in every cycle of an overrun's drop would need about 1,400 overruns at C = 1, because the tail waits that
+long for the overrun batch's heaps. The ``malformed`` run therefore resets in every cycle of the first 16 after the
+overrun beat and from 8 cycles before the tail's first beat to the cycle after its ``tlast`` beat, and in every 32nd
+cycle of the wait in between, 70 resets in all.
+
 Five mutants of sign-off's draw over the whole design survive the bench. By the reasoning in the table none of them
 changes an output in functional operation, but none is proved by a tool, and sign-off's own proofs ran out of time.
 The twelve runs were run on sign-off's mutated netlist with each of them switched on, and every output, sampled at
--- a/tb/gate/xprop_tb.sv
+++ b/tb/gate/xprop_tb.sv
@@ -11,7 +11,7 @@
   localparam realtime STROBE = 0.1;
   localparam int IDLE_CYCLES = 600;
   localparam int REPORT_LIMIT = 20;
-  localparam logic [31:0] ID_VALUE = 32'h45430801;
+  localparam logic [31:0] ID_VALUE = 32'h45430802;
 
   logic clk_core = 1'b0;
   logic clk_reg = 1'b0;
--- a/tb/rosetown_ecr_tb.sv
+++ b/tb/rosetown_ecr_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [7:0] ADDR_BATCH_COUNT = 8'h14;
   localparam logic [7:0] ADDR_BATCH_CYCLES = 8'h18;
   localparam logic [7:0] ADDR_TOKEN_COUNT = 8'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4543_0801;
+  localparam logic [31:0] ID_VALUE = 32'h4543_0802;
 
   localparam int SWEEP = 0;
   localparam int INPUT = 1;
@@ -223,6 +223,7 @@
     longint first_output_edge;
     bit input_done;
     bit output_started;
+    bit after_tail;
 
     function out_beat_t beat(int candidate, int index);
       case (candidate)
@@ -269,6 +270,18 @@
   longint first_edges [$];
   bit quiet_batches = 0;
 
+  // Overrun tail
+  bit tail_drop = 0;
+  bit tail_after = 0;
+  int overruns = 0;
+  int tails_ended = 0;
+  int tail_length = 0;
+  longint tail_beats = 0;
+  longint overrun_edge = -100000;
+  longint tail_first_edge = -100000;
+  longint tail_end_edge = -100000;
+  longint tail_next_gap = 0;
+
   int sink_ready_percent = 100;
   bit sink_stall = 0;
   bit sink_stall_on_output = 0;
@@ -368,6 +381,12 @@
       else accept_input();
     end
 
+    if (checks_on && rst_core_n && core_edges == overrun_edge + 2 && s_axis_tready)
+      fail("s_axis_tready high in the second cycle after an overrun beat");
+    if (checks_on && rst_core_n && tail_drop && tail_length > 0 && s_axis_tvalid && !s_axis_tready &&
+        !model_control[0] && !control_alt_valid)
+      fail($sformatf("overrun tail beat %0d held with CONTROL.PAUSE clear", tail_length));
+
     if (!rst_core_n) begin
       if (send_batch != null) source_dead = 1;
       send_batch = null;
@@ -402,12 +421,19 @@
   task automatic accept_input();
     live_batch record;
     input_beats++;
+    if (tail_drop) begin
+      drop_input();
+      return;
+    end
     if (send_index == 0) begin
       if (model_control[0] && !control_alt_valid) fail("batch started while CONTROL.PAUSE is set");
       record = new;
       record.batch = send_batch;
       record.number = batches_started++;
       record.first_edge = core_edges;
+      record.after_tail = tail_after;
+      if (tail_after) tail_next_gap = core_edges - tail_end_edge;
+      tail_after = 0;
       record.next_beat = 0;
       latch_config(record);
       expect_queue.push_back(record);
@@ -423,7 +449,13 @@
         arriving.last_input_edge = core_edges;
       end
       if (send_batch.cut_beat0) error_event(2, 1);
-      if (send_batch.no_tlast) error_event(1, 1);
+      if (send_batch.no_tlast) begin
+        error_event(1, 1);
+        overruns++;
+        overrun_edge = core_edges;
+        tail_drop = 1;
+        tail_length = 0;
+      end
       arriving = null;
       send_batch = null;
       source_gap = source_gap_max > 0 ? random_range(0, source_gap_max) : 0;
@@ -432,6 +464,36 @@
     end
   endtask
 
+  // Every beat after an overrun, up to and including the next one with tlast, is dropped
+  task automatic drop_input();
+    if (model_control[0] && !control_alt_valid)
+      fail($sformatf("overrun tail beat %0d accepted while CONTROL.PAUSE is set", tail_length));
+    if (tail_length == 0) tail_first_edge = core_edges;
+    tail_length++;
+    tail_beats++;
+    if (send_batch.beat_last(send_index)) begin
+      if (verbose)
+        $display("%0t ps: overrun tail of %0d beats ends, %0d cycles after the overrun beat", $time, tail_length,
+                 core_edges - overrun_edge);
+      tail_drop = 0;
+      tail_after = 1;
+      tails_ended++;
+      tail_end_edge = core_edges;
+    end
+    if (send_index == send_batch.input_beats() - 1) begin
+      send_batch = null;
+      source_gap = source_gap_max > 0 ? random_range(0, source_gap_max) : 0;
+    end else begin
+      send_index++;
+    end
+  endtask
+
+  // Text added to failures once an overrun has been seen, since the design may have taken its tail as batches
+  function automatic string overrun_note();
+    if (overruns == 0) return "";
+    return $sformatf(" (after %0d overruns, %0d overrun tail beats dropped)", overruns, tail_beats);
+  endfunction
+
   // Output stream
   logic prev_m_valid = 0;
   logic prev_m_ready = 0;
@@ -483,7 +545,7 @@
     bit batch_end;
     output_beats++;
     if (expect_queue.size() == 0) begin
-      fail($sformatf("output beat with no batch outstanding: %s", describe(seen)));
+      fail($sformatf("output beat with no batch outstanding%s: %s", overrun_note(), describe(seen)));
       return;
     end
     record = expect_queue[0];
@@ -507,9 +569,10 @@
       int c = 0;
       for (int i = 0; i < record.candidates; i++)
         if (record.length(i) > record.next_beat) c = i;
-      fail($sformatf("batch %0d (%s, %0d tokens, C %0d, base %0d) beat %0d\n    expected %s\n    seen     %s",
+      fail($sformatf("batch %0d (%s, %0d tokens, C %0d, base %0d) beat %0d%s\n    expected %s\n    seen     %s",
                      record.number, record.batch.label, record.batch.tokens, record.capacity[c], record.base[c],
-                     record.next_beat, describe(record.beat(c, record.next_beat)), describe(seen)));
+                     record.next_beat, record.after_tail ? ", the first batch after an overrun tail" : "",
+                     describe(record.beat(c, record.next_beat)), describe(seen)));
       for (int i = 0; i < record.candidates; i++) record.alive[i] = 1;
     end
 
@@ -528,8 +591,8 @@
     for (int i = record.candidates - 1; i >= 0; i--)
       if (record.alive[i]) c = i;
     if (record.next_beat != record.length(c))
-      fail($sformatf("batch %0d ended after %0d beats, expected %0d", record.number, record.next_beat,
-                     record.length(c)));
+      fail($sformatf("batch %0d ended after %0d beats, expected %0d%s", record.number, record.next_beat,
+                     record.length(c), overrun_note()));
     done.edge_index = core_edges;
     done.tokens = record.batch.tokens;
     done.cycles = core_edges - record.first_edge;
@@ -546,7 +609,7 @@
   always @(posedge clk_core) begin
     if (checks_on && rst_core_n && (expect_queue.size() > 0 || send_batch != null) &&
         core_edges - last_progress_edge > STALL_LIMIT && !sink_stall && model_control[0] == 0) begin
-      fail($sformatf("no stream progress for %0d cycles", STALL_LIMIT));
+      fail($sformatf("no stream progress for %0d cycles%s", STALL_LIMIT, overrun_note()));
       finish_run();
     end
     if (expect_queue.size() == 0 && send_batch == null) last_progress_edge = core_edges;
@@ -764,7 +827,7 @@
       return;
     end
     if (addr[7:2] == 0) begin
-      if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
+      if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
       return;
     end
     if (resets_before != core_resets && reg_ack_near_core_reset) return;
@@ -815,7 +878,8 @@
     for (int f = 0; f < 3; f++)
       if (!error_unknown[f] && error_event_edge[f] < request_edge - 300) begin
         if (value[ERR_CAPACITY + f] != model_error[f])
-          fail($sformatf("STATUS reads %h, error flag %0d expected %0d", value, ERR_CAPACITY + f, model_error[f]));
+          fail($sformatf("STATUS reads %h, error flag %0d expected %0d%s", value, ERR_CAPACITY + f, model_error[f],
+                         overrun_note()));
       end else if (error_event_edge[f] < request_edge - 300) begin
         model_error[f] = value[ERR_CAPACITY + f];
         error_unknown[f] = 0;
@@ -842,7 +906,7 @@
         ADDR_TOKEN_COUNT[7:2]: wanted = high == 0 ? "0" : $sformatf("%0d", completions[high-1].tokens);
         default: wanted = high == 0 ? "0" : $sformatf("%0d", completions[high-1].cycles);
       endcase
-      fail($sformatf("register %h reads %0d, expected %s", addr, value, wanted));
+      fail($sformatf("register %h reads %0d, expected %s%s", addr, value, wanted, overrun_note()));
     end
   endfunction
 
@@ -891,8 +955,8 @@
         reg_read(command.addr, value, done);
         if (command.compare && !done) fail($sformatf("read of %h dropped", command.addr));
         else if (command.compare && (value & command.mask) !== (command.wanted & command.mask))
-          fail($sformatf("register %h reads %h, expected %h under mask %h", command.addr, value, command.wanted,
-                         command.mask));
+          fail($sformatf("register %h reads %h, expected %h under mask %h%s", command.addr, value, command.wanted,
+                         command.mask, overrun_note()));
       end
       if (verbose)
         $display("%0t ps: register %s %h data %h %s", $time, command.we ? "write" : "read", command.addr,
@@ -928,6 +992,8 @@
     expect_queue.delete();
     arriving = null;
     streaming = null;
+    tail_drop = 0;
+    tail_after = 0;
     model_reset();
     if (reg_active && reg_active_we) begin
       if (reg_active_addr[7:2] == ADDR_CAPACITY[7:2] && capacity_ok(reg_active_data)) begin
@@ -1106,6 +1172,8 @@
     $display("summary %s: %0d input beats, %0d output beats checked, %0d batches started, %0d completed, %0d register accesses, %0d core resets, %0d register resets",
              test_name, input_beats, output_beats, batches_started, batches_done, register_accesses, core_resets,
              reg_resets);
+    if (overruns > 0)
+      $display("overruns: %0d, %0d tails ended, %0d tail beats dropped", overruns, tails_ended, tail_beats);
     if (core_resets > 1)
       $display("core resets: %0d with an input beat offered and %0d with an output beat pending at the asserting edge, table sweep %0d to %0d cycles",
                resets_input_offered, resets_output_pending, sweep_min, sweep_max);
@@ -1114,8 +1182,11 @@
     $finish;
   endtask
 
+  // The time limit, 2 ms by default; a longer run outside the bench's list may give +time_limit_ns
   initial begin
-    #2000000;
+    longint time_limit_ns = 2000000;
+    void'($value$plusargs("time_limit_ns=%d", time_limit_ns));
+    #(time_limit_ns * 1.0);
     fail("time limit reached");
     finish_run();
   end
@@ -1499,7 +1570,94 @@
     return batch;
   endfunction
 
+  // Beats of an overrun tail up to its tlast. An odd length ends on what would be beat 0 of a token.
+  function automatic ecr_batch tail_part(int beats, string label);
+    ecr_batch batch = random_batch((beats + 1) / 2, label);
+    batch.cut_beat0 = beats % 2;
+    return batch;
+  endfunction
+
+  // Overrun, its tail, and a batch that must start in step with the sender
+  task automatic send_overrun(int beats, int next_tokens);
+    string length = $sformatf("%0d-beat", beats);
+    int rest = beats;
+    send(overlong_batch($sformatf("overrun before a %s tail", length)));
+    while (rest > 2048) begin
+      send(overlong_batch($sformatf("%s overrun tail, no tlast", length)));
+      rest -= 2048;
+    end
+    send(tail_part(rest, $sformatf("%s overrun tail", length)));
+    send(random_batch(next_tokens, $sformatf("after a %s overrun tail", length)));
+  endtask
+
+  task automatic check_tail(int beats);
+    if (tail_length != beats)
+      fail($sformatf("model dropped an overrun tail of %0d beats, %0d sent", tail_length, beats));
+  endtask
+
+  // Core resets during an overrun's drop, each followed by a batch. Every cycle from the overrun beat to the one
+  // after the tail's tlast beat would take about 1,400 overruns at C = 1, most of them in the wait for the heaps, so
+  // the bench's run samples that wait every 32 cycles and takes every cycle at either end of it. The plusarg
+  // +drop_reset_stride=1 takes every cycle of the drop (a run of its own, outside the bench's list).
+  task automatic overrun_reset_sweep();
+    real fractions [4] = '{0.1, 0.6, 0.35, 0.85};
+    ecr_batch overrun = overlong_batch("overrun before a core reset");
+    ecr_batch tail = tail_part(3, "3-beat overrun tail");
+    int cycles [$];
+    int first_beat;
+    int last_beat;
+    int overruns_before;
+    int in_tail = 0;
+    int stride = 32;
+
+    // Timeline without a reset
+    set_capacity(1);
+    send(overrun);
+    send(tail);
+    send(random_batch(2, "after a 3-beat overrun tail"));
+    wait_settled();
+    check_tail(3);
+    first_beat = int'(tail_first_edge - overrun_edge);
+    last_beat = int'(tail_end_edge - overrun_edge);
+    $display("overrun tail of 3 beats dropped at edges %0d to %0d after the overrun beat", first_beat, last_beat);
+
+    void'($value$plusargs("drop_reset_stride=%d", stride));
+    if (stride < 1) stride = 1;
+    for (int cycle = 0; cycle <= last_beat; cycle++)
+      if (cycle < 16 || cycle >= first_beat - 8 || cycle % stride == 0) cycles.push_back(cycle);
+
+    foreach (cycles[i]) begin
+      overruns_before = overruns;
+      set_capacity(1);
+      send(overrun);
+      send(tail);
+      wait (overruns > overruns_before);
+      repeat (cycles[i]) @(posedge clk_core);
+      #(fractions[i % 4] * core_period);
+      if (verbose)
+        $display("%0t ps: core reset in cycle %0d after the overrun beat, %0d tail beats dropped", $time, cycles[i],
+                 tail_length);
+
+      if (tail_length > 0) in_tail++;
+
+      // The sender is reset with the block
+      assert_core_reset();
+      send_queue.delete();
+      #(4.0 * core_period);
+      release_core_reset();
+      send(random_batch(2, $sformatf("after a core reset in cycle %0d of an overrun's drop", cycles[i])));
+      wait_idle();
+    end
+    $display("%0d core resets in cycles 0 to %0d after an overrun beat, %0d of them after a tail beat, each followed by a batch",
+             cycles.size(), last_beat, in_tail);
+  endtask
+
   task automatic run_malformed();
+    int lengths [3] = '{1, 2, 7};
+    int count;
+    int in_step = 0;
+    longint dropped;
+
     send(cut_batch(37, "tlast on beat 0 of token 37"));
     send(random_batch(100, "after beat-0 tlast"));
     wait_settled();
@@ -1518,29 +1676,76 @@
     wait_settled();
     read_expect(ADDR_TOKEN_COUNT, 601);
 
+    // The batch after an overrun is its tail
     send(overlong_batch("no tlast"));
-    send(random_batch(50, "after overlong"));
+    send(random_batch(50, "100-beat overrun tail"));
+    send(random_batch(30, "after a 100-beat overrun tail"));
     wait_settled();
+    check_tail(100);
+    read_expect(ADDR_BATCH_COUNT, 7);
+    read_expect(ADDR_TOKEN_COUNT, 30);
     read_expect(ADDR_STATUS, 32'h600, 32'h700);
     write(ADDR_STATUS, 32'h400);
     read_expect(ADDR_STATUS, 32'h200, 32'h700);
     write(ADDR_STATUS, 32'h200);
     read_expect(ADDR_STATUS, 0);
 
+    // Short tails, with the next batch offered in the cycle after the tail's tlast beat
+    foreach (lengths[i]) begin
+      count = batches_done;
+      send_overrun(lengths[i], 20 + i);
+      wait_settled();
+      check_tail(lengths[i]);
+      if (tail_next_gap == 1) in_step++;
+      $display("overrun tail of %0d beats dropped at edges %0d to %0d after the overrun beat, next batch %0d cycles later",
+               lengths[i], tail_first_edge - overrun_edge, tail_end_edge - overrun_edge, tail_next_gap);
+      read_expect(ADDR_STATUS, 32'h200, 32'h700);
+      read_expect(ADDR_BATCH_COUNT, count + 2);
+      read_expect(ADDR_TOKEN_COUNT, 20 + i);
+      write(ADDR_STATUS, 32'h200);
+      read_expect(ADDR_STATUS, 0);
+    end
+    if (in_step == 0) fail("no batch after an overrun tail started in the cycle after the tail's tlast beat");
+
+    // PAUSE and a W1C of ERR_OVERLONG in the middle of a tail longer than a batch
+    count = batches_done;
+    send_overrun(2101, 64);
+    wait (tail_drop && tail_length >= 100);
+    write(ADDR_CONTROL, 1);
+    dropped = tail_beats;
+    wait_cycles(500);
+    if (tail_beats != dropped) fail("overrun tail beats accepted while CONTROL.PAUSE is set");
+    if (!tail_drop || !s_axis_tvalid) fail("overrun tail not offered while CONTROL.PAUSE is set");
+    write(ADDR_STATUS, 32'h200);
+    read_expect(ADDR_STATUS, 0, 32'h700);
+    $display("overrun tail paused after %0d of 2101 beats", tail_length);
+    write(ADDR_CONTROL, 0);
+    wait_settled();
+    check_tail(2101);
+    read_expect(ADDR_STATUS, 0, 32'h700);
+    read_expect(ADDR_BATCH_COUNT, count + 2);
+    read_expect(ADDR_TOKEN_COUNT, 64);
+
     source_valid_percent = 70;
     sink_ready_percent = 60;
     send(cut_batch(1023, "tlast on beat 0 of token 1023"));
     send(overlong_batch("no tlast"));
-    send(overlong_batch("no tlast"));
-    send(cut_batch(3, "tlast on beat 0 of token 3"));
+    send(overlong_batch("2,055-beat overrun tail, no tlast"));
+    send(cut_batch(3, "2,055-beat overrun tail, tlast on beat 0 of token 3"));
+    send(random_batch(40, "after a 2,055-beat overrun tail"));
     wait_settled();
+    check_tail(2055);
     read_expect(ADDR_STATUS, 32'h600, 32'h700);
-    read_expect(ADDR_TOKEN_COUNT, 4);
+    read_expect(ADDR_TOKEN_COUNT, 40);
     write(ADDR_STATUS, 32'h700);
     read_expect(ADDR_STATUS, 0);
     send(random_batch(200, "well formed"));
     wait_settled();
     read_expect(ADDR_STATUS, 0);
+
+    source_valid_percent = 100;
+    sink_ready_percent = 100;
+    overrun_reset_sweep();
   endtask
 
   function automatic ecr_batch decreasing_batch(int tokens, string label);
