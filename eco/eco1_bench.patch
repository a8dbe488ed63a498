--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,16 +24,18 @@
 * that no stream beat is accepted at a ``clk_core`` edge while ``rst_core_n`` is low, that ``s_axis_tready`` and
   ``m_axis_tvalid`` are low 10 ps after it falls, and that no input beat is accepted within 250 cycles of its release
   (the table sweep),
-* that ``reg_ack`` is low 10 ps after ``rst_reg_n`` falls, never high during that reset, and never high without a
-  request (which also holds it to one cycle),
+* that ``reg_ack`` is low 10 ps after ``rst_reg_n`` or ``rst_core_n`` falls and stays low until that reset ends, and
+  that it is never high without a request (which also holds it to one cycle),
 * that ``m_axis_tvalid`` and the beat hold while the sink stalls, and that ``scan_out`` is 0,
 * register reads against a register model. BATCH_COUNT, TOKEN_COUNT and BATCH_CYCLES must match a batch completed
   between 16 cycles before the request and the acknowledge. BATCH_CYCLES is the difference of the edge counts at the
   first input beat and the last output beat. STATUS must show INPUT while a batch is arriving, OUTPUT while one is
   streaming, SWEEP within 200 cycles of a core reset, all phases clear 1,000 cycles after the last batch, BUSY as the
   OR of the phases, and the error flags once 300 cycles have passed since their last change,
-* that a write still pending when a core reset asserts, and acknowledged after it ends, has been carried out. A write
-  acknowledged during the reset, or within three ``clk_reg`` cycles after it ends, may read back either value,
+* that an access acknowledged at least 3 ns after a core reset began took effect after that reset, so a write reads
+  back its own value and a read returns the value after the reset. An access acknowledged less than 3 ns after the
+  reset began may show either state. Release 1.0 could acknowledge a write up to three ``clk_reg`` cycles after the
+  reset ended and still lose it, and fails the ``reset_min`` run,
 * a progress watchdog (40,000 cycles without a stream transfer while work is pending) and a 2 ms time limit.
 
 Runs
@@ -57,8 +59,12 @@
 reset_reg    Ten register-port resets at sub-cycle offsets during writes and reads in cycles 1 to 10 of
              the handshake, with stream traffic running, each followed by an access as the reset ends.
 reset_min    Minimum-length resets (four periods of the core clock, 20 ns on the register port), core,
-             register and both together, from random states under traffic. Then each of the three in
-             every cycle of a register write, from its request to six cycles past its acknowledge.
+             register and both together, from random states under traffic. A minimum-length core reset
+             in every ``clk_core`` cycle of a CAPACITY write and of an EXPERT_BASE read, from the cycle in
+             which ``reg_req`` rises to six cycles past the acknowledge. Each access must get exactly one
+             acknowledge in the 20 idle ``clk_reg`` cycles that follow, and is then read back. Then each
+             of the three resets in every ``clk_reg`` cycle of a register write, from its request to six
+             cycles past its acknowledge.
 registers    Reset values, read-write bits, unlisted bits, ignored address bits, read-only and unmapped
              writes, out-of-range CAPACITY (0, 64, 0x100, 0x8000003F, all ones, 0x10025), W1C of set and
              clear flags, counters, CONTROL.PAUSE before and during a batch, STATUS while arriving and
@@ -83,8 +89,8 @@
              random duty cycles, register traffic, one core reset and one register-port reset.
 ============ ==========================================================================================
 
-All twelve runs together take about 21 s in the simulator on the current RTL, and the workload's largest batch
-takes 9,222 cycles.
+All twelve runs together take about 22 s in the simulator on the RTL of functional ECO 1, and the workload's largest
+batch takes 9,222 cycles.
 
 Limits
 ------
--- a/tb/rosetown_ecr_tb.sv
+++ b/tb/rosetown_ecr_tb.sv
@@ -29,6 +29,9 @@
   localparam int BATCH_CYCLES_LIMIT = 10000;
   localparam int STALL_LIMIT = 40000;
 
+  // A core reset that begins at least this long before a clk_reg edge is seen by the acknowledge at that edge
+  localparam real ACK_RESET_BOUND = 3.0;
+
   // The inversion engine may still sweep the unused slices of a short batch after its last beat
   localparam int SETTLE_CYCLES = 1000;
 
@@ -295,6 +298,7 @@
   int reg_resets = 0;
   longint core_release_edge = -100000;
   realtime core_release_time = 0;
+  realtime core_assert_time = 0;
   bit sweep_measuring = 0;
   int resets_input_offered = 0;
   int resets_output_pending = 0;
@@ -553,8 +557,12 @@
     #0.01;
     if (checks_on && (s_axis_tready !== 0 || m_axis_tvalid !== 0))
       fail("s_axis_tready or m_axis_tvalid still high just after core reset asserted");
+    if (checks_on && reg_ack !== 0) fail("reg_ack still high just after core reset asserted");
   end
 
+  always @(posedge reg_ack)
+    if (checks_on && !rst_core_n && $realtime - core_assert_time >= 0.01) fail("reg_ack rose during core reset");
+
   always @(negedge rst_reg_n) begin
     #0.01;
     if (checks_on && reg_ack !== 0) fail("reg_ack still high just after register reset asserted");
@@ -579,7 +587,7 @@
   longint reg_ack_edge = 0;
   realtime reg_ack_time = 0;
   realtime reg_release_time = 0;
-  bit reg_ack_in_core_reset = 0;
+  bit reg_ack_near_core_reset = 0;
 
   task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done);
@@ -613,9 +621,7 @@
         done = 1;
         reg_ack_edge = core_edges;
         reg_ack_time = $realtime;
-        // The acknowledge of a write done just before a core reset can surface through the
-        // synchronizers up to three register cycles after the reset ends, so that window counts too
-        reg_ack_in_core_reset = !rst_core_n || (core_resets > 1 && $realtime - core_release_time <= 3 * REG_PERIOD);
+        reg_ack_near_core_reset = $realtime - core_assert_time < ACK_RESET_BOUND;
         #(REG_SKEW);
         reg_req = 0;
         break;
@@ -660,8 +666,9 @@
 
     reg_access(1, addr, data, unused, done);
 
-    // A write still pending at a core reset is carried out after it, and one acknowledged during it may be undone
-    if (done && (resets_before == core_resets || !reg_ack_in_core_reset)) begin
+    // A write acknowledged after a core reset took effect after it, unless the reset began less than 3 ns before the
+    // acknowledge
+    if (done && (resets_before == core_resets || !reg_ack_near_core_reset)) begin
       apply_write(addr, data);
     end else if (done) begin
       apply_write(addr, data);
@@ -760,7 +767,7 @@
       if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
       return;
     end
-    if (resets_before != core_resets && reg_ack_in_core_reset) return;
+    if (resets_before != core_resets && reg_ack_near_core_reset) return;
 
     case (addr[7:2])
       ADDR_CONTROL[7:2]: begin
@@ -912,6 +919,7 @@
     if (verbose)
       $display("%0t ps: core reset asserted, s_axis_tvalid %0d, m_axis_tvalid %0d, %0d batches live", $time,
                s_axis_tvalid, m_axis_tvalid, expect_queue.size());
+    core_assert_time = $realtime;
     rst_core_n = 0;
     core_resets++;
     sweep_measuring = 0;
@@ -1807,6 +1815,141 @@
     endcase
   endtask
 
+  // Core reset sweep over the clk_core cycles of one access
+  realtime core_edge_time = 0;
+  always @(posedge clk_core) core_edge_time = $realtime;
+
+  int reg_acks = 0;
+  always @(posedge clk_reg) if (reg_ack === 1) reg_acks++;
+
+  // Access with a minimum-length core reset starting in the given clk_core cycle, counted from the one in which
+  // reg_req rises. Returns the start of the reset after the request and the acknowledge after the reset, in ps.
+  task automatic access_across_core_reset(input bit we, input logic [7:0] addr, input logic [31:0] data,
+                                          input int cycle, output logic [31:0] rdata, output longint reset_delay,
+                                          output longint ack_delay);
+    real fractions [4] = '{0.1, 0.6, 0.35, 0.85};
+    realtime request_time = 0;
+    realtime reset_time = 0;
+    bit done;
+    reg_immediate = 0;
+    fork
+      reg_access(we, addr, data, rdata, done);
+      begin
+        realtime start;
+        wait (reg_active);
+        request_time = $realtime;
+        start = core_edge_time + fractions[cycle % 4] * core_period;
+        if (cycle == 0) #(start > $realtime + 0.01 ? start - $realtime : 0.01);
+        else begin
+          repeat (cycle) @(posedge clk_core);
+          #(fractions[cycle % 4] * core_period);
+        end
+        reset_time = $realtime;
+        assert_core_reset();
+        #(4.0 * core_period);
+        release_core_reset();
+      end
+    join
+    reset_delay = longint'((reset_time - request_time) * 1000.0);
+    ack_delay = longint'((reg_ack_time - reset_time) * 1000.0);
+    if (!done) fail($sformatf("access to %h across a core reset dropped", addr));
+  endtask
+
+  // An access acknowledged at least 3 ns after a core reset began shows the state after the reset, one acknowledged
+  // before the reset began the state before it, and one in between either
+  function automatic bit sweep_match(longint ack_delay, logic [31:0] seen, logic [31:0] after_reset,
+                                     logic [31:0] before_reset);
+    if (ack_delay >= longint'(ACK_RESET_BOUND * 1000.0)) return seen === after_reset;
+    if (ack_delay < 0) return seen === before_reset;
+    return seen === after_reset || seen === before_reset;
+  endfunction
+
+  function automatic string sweep_timing(int cycle, longint reset_delay, longint ack_delay);
+    string reset = $sformatf("a core reset starting in cycle %0d (%0d ps after the request)", cycle, reset_delay);
+    if (ack_delay < 0) return $sformatf("%0d ps before %s", -ack_delay, reset);
+    return $sformatf("%0d ps after %s", ack_delay, reset);
+  endfunction
+
+  task automatic core_reset_sweep();
+    int cycles = 0;
+    int acks_after = 0;
+    int acks_before = 0;
+    int acks_near = 0;
+    string failed_writes = "";
+    string failed_reads = "";
+    logic [31:0] value;
+    logic [31:0] base;
+    longint reset_delay;
+    longint ack_delay;
+    int acks;
+    bit done;
+
+    // Cycles from the request to the acknowledge without a reset
+    for (int i = 0; i < 4; i++) begin
+      reg_access(1, ADDR_CAPACITY, 32'(40 + i), value, done);
+      if (reg_ack_edge - reg_request_edge > cycles) cycles = int'(reg_ack_edge - reg_request_edge);
+    end
+    cycles += 6;
+    $display("core reset sweep over cycles 0 to %0d of a CAPACITY write and of an EXPERT_BASE read", cycles);
+
+    // Write, then read back once the port has been idle for longer than a repeated access takes
+    for (int cycle = 0; cycle <= cycles; cycle++) begin
+      logic [31:0] written = 32'(cycle % 62 + 1);
+      acks = reg_acks;
+      access_across_core_reset(1, ADDR_CAPACITY, written, cycle, value, reset_delay, ack_delay);
+      if (ack_delay >= longint'(ACK_RESET_BOUND * 1000.0)) acks_after++;
+      else if (ack_delay < 0) acks_before++;
+      else acks_near++;
+      wait_reg_cycles(20);
+      if (reg_acks - acks != 1)
+        fail($sformatf("CAPACITY write with a core reset in cycle %0d got %0d acknowledges", cycle, reg_acks - acks));
+      reg_access(0, ADDR_CAPACITY, '0, value, done);
+      if (verbose)
+        $display("%0t ps: CAPACITY write of %0d acknowledged %s reads back %0d", $time, written,
+                 sweep_timing(cycle, reset_delay, ack_delay), value);
+      if (!sweep_match(ack_delay, value, written, 63)) begin
+        fail($sformatf("CAPACITY write of %0d acknowledged %s reads back %0d, expected %0d", written,
+                       sweep_timing(cycle, reset_delay, ack_delay), value, ack_delay < 0 ? 63 : written));
+        failed_writes = $sformatf("%s %0d", failed_writes, cycle);
+      end
+      model_capacity = value;
+      capacity_alt_valid = 0;
+    end
+
+    // Read of a value that the reset clears
+    for (int cycle = 0; cycle <= cycles; cycle++) begin
+      base = 32'(8'h80 + 8'(cycle));
+      reg_access(1, ADDR_BASE, base, value, done);
+      wait_reg_cycles(2);
+      acks = reg_acks;
+      access_across_core_reset(0, ADDR_BASE, '0, cycle, value, reset_delay, ack_delay);
+      if (verbose)
+        $display("%0t ps: EXPERT_BASE read acknowledged %s returns %h", $time,
+                 sweep_timing(cycle, reset_delay, ack_delay), value);
+      if (!sweep_match(ack_delay, value, 0, base)) begin
+        fail($sformatf("EXPERT_BASE read acknowledged %s returns %h, expected %h",
+                       sweep_timing(cycle, reset_delay, ack_delay), value, ack_delay < 0 ? base : 0));
+        failed_reads = $sformatf("%s %0d", failed_reads, cycle);
+      end
+      wait_reg_cycles(20);
+      if (reg_acks - acks != 1)
+        fail($sformatf("EXPERT_BASE read with a core reset in cycle %0d got %0d acknowledges", cycle, reg_acks - acks));
+      reg_access(0, ADDR_BASE, '0, value, done);
+      if (value !== 0) begin
+        fail($sformatf("EXPERT_BASE reads %h after a core reset in cycle %0d of a read", value, cycle));
+        failed_reads = $sformatf("%s %0d", failed_reads, cycle);
+      end
+      model_base = value[7:0];
+      base_alt_valid = 0;
+    end
+
+    $display("core reset sweep: writes acknowledged %0d times at least 3 ns after the reset began, %0d times before it, %0d times in between",
+             acks_after, acks_before, acks_near);
+    if (failed_writes != "" || failed_reads != "")
+      $display("core reset sweep failed in cycles, writes:%s, reads:%s", failed_writes == "" ? " none" : failed_writes,
+               failed_reads == "" ? " none" : failed_reads);
+  endtask
+
   task automatic run_reset_min();
     string kind_names [3] = '{"core", "register", "both"};
     int latency;
@@ -1839,6 +1982,9 @@
     latency = int'((core_edges - start_time) * core_period / REG_PERIOD) + 1;
     $display("register access takes about %0d clk_reg cycles", latency);
 
+    // In every clk_core cycle of a write and of a read
+    core_reset_sweep();
+
     // In every cycle of a register write
     for (int kind = 0; kind < 3; kind++)
       for (int k = 0; k <= latency + 6; k++) begin
@@ -1920,6 +2066,7 @@
     // Power-on reset of both domains
     #2.0;
     checks_on = 1;
+    core_assert_time = $realtime;
     rst_core_n = 0;
     rst_reg_n = 0;
     core_resets++;
