--- a/rtl/isq_issue_core.v
+++ b/rtl/isq_issue_core.v
@@ -53,6 +53,12 @@
   input  [31:0]                    decide_src1_tag,
   input  [31:0]                    decide_src2_tag,
 
+  // Flush, as presented and as applied
+  input                            flush_valid_in,
+  input                            flush_thread_in,
+  input                            flush_apply,
+  input                            flush_thread,
+
   input  [3:0]                     wake_valid,
   input  [31:0]                    wake_tag,
 
@@ -107,6 +113,16 @@
   reg  [NUM_FIFOS-1:0]           head_ready1;
   reg  [NUM_FIFOS-1:0]           head_ready2;
   reg  [NUM_FIFOS-1:0]           head_flushed_q;
+  reg  [1:0]                     held_q;
+  reg  [1:0]                     issued_q;
+  reg  [2:0]                     wait_count0;
+  reg  [2:0]                     wait_count1;
+  reg  [1:0]                     favour_due;
+  // Keep the favour as a net, so that the ECO builds it once and each
+  // head's mask reads it
+  (* keep *) wire [1:0]          favour;
+  wire [NUM_FIFOS-1:0]           head_ready;
+  wire [NUM_FIFOS-1:0]           held_off;
   wire [NUM_FIFOS*NUM_FIFOS-1:0] block;
   wire [NUM_FIFOS-1:0]           keep;
   wire [5:0]                     port_thread;
@@ -117,7 +133,13 @@
   // Eligibility
   (* keep *) wire [NUM_FIFOS-1:0] head_eligible;
 
-  assign head_eligible = head_ready1 & head_ready2 & ~head_flushed_q;
+  assign head_ready = head_ready1 & head_ready2 & ~head_flushed_q;
+
+  // Hold off the other thread's heads while one thread is favoured
+  // The favour is one gate behind flops (see the starvation guard below), so
+  // the mask reaches this AND with the ready bits early in the cycle.
+  assign held_off = (head_thread & {NUM_FIFOS{favour[0]}}) | (~head_thread & {NUM_FIFOS{favour[1]}});
+  assign head_eligible = head_ready & ~held_off;
 
   // Oldest eligible head of each port
   // block[j*NUM_FIFOS+i] is set when head j is older than head i and shares
@@ -236,6 +258,46 @@
   assign issue_count1 = {2'b00, issued1[0]} + {2'b00, issued1[1]} + {2'b00, issued1[2]}
                       + {2'b00, issued1[3]} + {2'b00, issued1[4]} + {2'b00, issued1[5]};
 
+  // Starvation guard
+  // Whether a thread issued is known only after the grant, so each cycle's
+  // wait is registered in two parts, held_q early and issued_q late, and the
+  // count and the favour are formed from them a cycle later. wait_count lags
+  // one cycle behind count_now, the consecutive waits up to the last cycle.
+  // A favoured thread always issues, so a count of 7 either wraps with the
+  // favour set or clears. issued_q takes the per-port issue flags that the
+  // issue count sums. They name a thread's grants only while every granted
+  // head wins exactly one port, which both assertions above check.
+  wire holds0 = |(head_ready & ~head_thread);
+  wire holds1 = |(head_ready & head_thread);
+  wire issues0 = |issued0;
+  wire issues1 = |issued1;
+  wire flush_next0 = flush_valid_in & ~flush_thread_in;
+  wire flush_next1 = flush_valid_in & flush_thread_in;
+  wire [1:0] waited = held_q & ~issued_q;
+  wire [2:0] count_now0 = waited[0] ? wait_count0 + 3'd1 : 3'd0;
+  wire [2:0] count_now1 = waited[1] ? wait_count1 + 3'd1 : 3'd0;
+
+  assign favour = favour_due & ~issued_q;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      held_q <= 2'b00;
+      issued_q <= 2'b00;
+      wait_count0 <= 3'd0;
+      wait_count1 <= 3'd0;
+      favour_due <= 2'b00;
+    end else begin
+      held_q[0] <= holds0 & ~(flush_apply & ~flush_thread);
+      held_q[1] <= holds1 & ~(flush_apply & flush_thread);
+      issued_q[0] <= issues0;
+      issued_q[1] <= issues1;
+      wait_count0 <= count_now0;
+      wait_count1 <= count_now1;
+      favour_due[0] <= holds0 & ~(flush_apply & ~flush_thread) & (count_now0 == 3'd7) & ~flush_next0;
+      favour_due[1] <= holds1 & ~(flush_apply & flush_thread) & (count_now1 == 3'd7) & ~flush_next1;
+    end
+  end
+
   // Heads whose destination is set when granted
   assign producer = head_fast & head_dst_valid;
 
--- a/rtl/menhaden_isq.v
+++ b/rtl/menhaden_isq.v
@@ -465,6 +465,10 @@
     .flush_hit_refill(flush_hit_refill),
     .decide_src1_tag(group_src1_tag),
     .decide_src2_tag(group_src2_tag),
+    .flush_valid_in(flush_valid),
+    .flush_thread_in(flush_thread),
+    .flush_apply(flush_apply),
+    .flush_thread(flush_thread_q),
     .wake_valid(wake_valid),
     .wake_tag(wake_tag),
     .grant(grant),
--- a/tb/isq_model.sv
+++ b/tb/isq_model.sv
@@ -86,6 +86,7 @@
   localparam int ARCH_REGS = 32;
   localparam int GUARD_DISTANCE = 500;
   localparam int COUNTERS = 8;
+  localparam int GUARD_WAITS = 8;
 
   typedef struct packed {
     logic        thread;
@@ -193,6 +194,7 @@
   logic [4:0]  core_cap [2];
   logic        caps_loaded;
   logic [31:0] counter [COUNTERS];
+  int          waited [2];
 
   // Path counts for the testbench
   int          paths_multi_append;
@@ -200,6 +202,7 @@
   int          paths_cap_switch;
   int          paths_retry_switch;
   int          paths_both_queued;
+  int          paths_favoured;
 
   // Start in reset, with no payload defined
   initial begin
@@ -208,6 +211,7 @@
     paths_cap_switch = 0;
     paths_retry_switch = 0;
     paths_both_queued = 0;
+    paths_favoured = 0;
     core_reset_sync = 2'b00;
     apb_reset_sync = 2'b00;
     core_flag_sync = 2'b00;
@@ -248,6 +252,9 @@
   always @(posedge clk) begin : core_cycle
     logic        core_in_reset;
     logic        eligible [NUM_FIFOS];
+    logic        favoured [2];
+    logic        holds [2];
+    logic        issued [2];
     logic        selected [NUM_FIFOS];
     int          port_winner [PORTS];
     uop_t        winner_uop [PORTS];
@@ -318,6 +325,8 @@
       caps_loaded = 1'b0;
       for (int k = 0; k < COUNTERS; k++)
         counter[k] = '0;
+      waited[0] = 0;
+      waited[1] = 0;
 
       req_meta <= 1'b0;
       req_sync <= 1'b0;
@@ -349,7 +358,20 @@
           $error("isq_model: FIFO %0d has a body but no head", f);
       end
 
-      // Select the oldest eligible head per port
+      // Favour a thread that waited in each of the last eight cycles, unless
+      // a flush of it is applied in this one
+      for (int t = 0; t < 2; t++) begin
+        favoured[t] = waited[t] >= GUARD_WAITS && !(flush_applied && flush_applied_thread == 1'(t));
+        if (waited[t] > GUARD_WAITS)
+          $error("isq_model: thread %0d waited %0d cycles in a row", t, waited[t]);
+      end
+      if (favoured[0] && favoured[1])
+        $error("isq_model: both threads favoured");
+      if (favoured[0] || favoured[1])
+        paths_favoured++;
+
+      // Select the oldest eligible head per port, among the favoured
+      // thread's heads alone while one thread is favoured
       for (int f = 0; f < NUM_FIFOS; f++) begin
         eligible[f] = head_valid[f] && head_uop[f].ready1 && head_uop[f].ready2 &&
                       !flush_removes(head_uop[f]);
@@ -358,7 +380,7 @@
       for (int p = 0; p < PORTS; p++) begin
         port_winner[p] = -1;
         for (int f = 0; f < NUM_FIFOS; f++)
-          if (eligible[f] && port_of(head_uop[f]) == p) begin
+          if (eligible[f] && !favoured[!head_uop[f].thread] && port_of(head_uop[f]) == p) begin
             if (port_winner[p] < 0) begin
               port_winner[p] = f;
             end else begin
@@ -376,6 +398,26 @@
         end
       end
 
+      // Count the cycles in which each thread waits
+      for (int t = 0; t < 2; t++) begin
+        holds[t] = 1'b0;
+        issued[t] = 1'b0;
+      end
+      for (int f = 0; f < NUM_FIFOS; f++)
+        if (eligible[f])
+          holds[head_uop[f].thread] = 1'b1;
+      for (int p = 0; p < PORTS; p++)
+        if (port_winner[p] >= 0)
+          issued[winner_uop[p].thread] = 1'b1;
+      for (int t = 0; t < 2; t++) begin
+        if (favoured[t] && !issued[t])
+          $error("isq_model: favoured thread %0d issued nothing", t);
+        if (holds[t] && !issued[t] && !(flush_applied && flush_applied_thread == 1'(t)))
+          waited[t] = waited[t] + 1;
+        else
+          waited[t] = 0;
+      end
+
       // Collect the tags set in this cycle
       for (int tag = 0; tag < 256; tag++)
         set_tag[tag] = 1'b0;
--- a/tb/menhaden_isq_tb.sv
+++ b/tb/menhaden_isq_tb.sv
@@ -1752,6 +1752,7 @@
     $display("[cycle %0d] model paths: %0d FIFOs with several appends in a cycle, %0d write-stage micro-ops removed behind a kept append, %0d decide-thread switches past a cap-blocked thread, %0d switches after a group not admitted, %0d cycles with both threads queued",
              cycle, model.paths_multi_append, model.paths_partial_write, model.paths_cap_switch,
              model.paths_retry_switch, model.paths_both_queued);
+    $display("[cycle %0d] starvation guard: %0d favoured cycles", cycle, model.paths_favoured);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
@@ -4246,6 +4247,365 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Starvation guard
+
+  localparam int GUARD_CHAIN = 20;
+  localparam int GUARD_SIDE = 10;
+  localparam int GUARD_NONE = 0;
+  localparam int GUARD_FLUSH = 1;
+  localparam int GUARD_CORE_RESET = 2;
+  localparam int GUARD_APB_RESET = 3;
+
+  event        guard_go;
+  event        guard_done;
+  logic        guard_thread;
+  int          guard_slot;
+  logic        guard_agu;
+  int          guard_side_slot;
+  logic        guard_side_agu;
+  int          guard_victims;
+  logic        guard_crossed;
+  int          guard_event;
+  int          guard_offset;
+  logic        guard_flush_thread;
+  logic        guard_flush_all;
+  int          guard_favour [2];
+
+  // Cycle offset of micro-op k of a chain that loses the favoured cycles
+  function automatic int guard_chain_offset(input int k);
+    int n;
+    n = 0;
+    for (int t = 0; t < 64; t++)
+      if (t != guard_favour[0] && t != guard_favour[1]) begin
+        if (n == k)
+          return t;
+        n++;
+      end
+    return -1;
+  endfunction
+
+  // Thread guard_thread holds ready heads on the port of slot guard_slot
+  // (guard_agu) behind older chains of the other thread on that port and on
+  // the side port. Every head waits on one of two loads whose wakeups come
+  // in one cycle, so the first chain micro-ops and the held heads become
+  // eligible together. Offsets count from the cycle in which the chains'
+  // first micro-ops are on the issue bus. The favoured cycles guard_favour
+  // are given by the case. With guard_crossed set, each thread instead holds
+  // one head behind a chain of the other, and neither may be favoured.
+  task automatic guard_case(input logic thread, input int slot, input logic agu, input int side_slot,
+                            input logic side_agu, input int victims, input logic crossed, input int kind,
+                            input int offset, input logic flush_thread_sel, input logic flush_all_sel,
+                            input int favour_a, input int favour_b);
+    guard_thread = thread;
+    guard_slot = slot;
+    guard_agu = agu;
+    guard_side_slot = side_slot;
+    guard_side_agu = side_agu;
+    guard_victims = victims;
+    guard_crossed = crossed;
+    guard_event = kind;
+    guard_offset = offset;
+    guard_flush_thread = flush_thread_sel;
+    guard_flush_all = flush_all_sel;
+    guard_favour = '{favour_a, favour_b};
+    -> guard_go;
+    @(guard_done);
+  endtask
+
+  initial begin : guard_server
+    logic [7:0] load_rob [2];
+    logic [7:0] first_rob [2];
+    logic       held;
+    logic       other;
+    int         lane_port;
+    int         side_port;
+    int         chain_length;
+    int         start;
+    int         favoured_before;
+    int         favours;
+    int         lane_count;
+    int         side_count;
+    int         victim_count;
+    int         expected;
+    int         waited;
+    int         case_count [2];
+    logic       pending;
+    record_t    entry;
+
+    forever begin
+      @(guard_go);
+      held = guard_thread;
+      other = !guard_thread;
+      lane_port = port_of(2'(guard_slot), guard_agu);
+      side_port = port_of(2'(guard_side_slot), guard_side_agu);
+      chain_length = guard_crossed ? GUARD_SIDE : GUARD_CHAIN;
+      phase($sformatf("guard: thread %0d held back on port %0d, side port %0d, %0d held heads, crossed %0d, event %0d at offset %0d",
+                      held, lane_port, side_port, guard_victims, guard_crossed, guard_event, guard_offset));
+      quiesce(1000);
+
+      // Issue one load a thread, then queue the chains behind them
+      issue_held_load(other, 1, 20, load_rob[other]);
+      issue_held_load(held, 1, 20, load_rob[held]);
+      first_rob[0] = rob_tail[0];
+      first_rob[1] = rob_tail[1];
+      for (int k = 0; k < chain_length; k++) begin
+        /* verilator unroll_disable */
+        for (int s = 0; s < SLOTS; s++)
+          group_ops[s] = empty_spec();
+        group_ops[guard_slot] = alu_op(k == 0 ? 20 : 1, 1);
+        group_ops[guard_slot].agu = guard_agu;
+        if (!guard_crossed && k < GUARD_SIDE) begin
+          group_ops[guard_side_slot] = alu_op(k == 0 ? 20 : 2, 2);
+          group_ops[guard_side_slot].agu = guard_side_agu;
+        end
+        push_group(other, 1'b0);
+        if (guard_crossed) begin
+          for (int s = 0; s < SLOTS; s++)
+            group_ops[s] = empty_spec();
+          group_ops[guard_side_slot] = alu_op(k == 0 ? 20 : 2, 2);
+          group_ops[guard_side_slot].agu = guard_side_agu;
+          push_group(held, 1'b0);
+        end
+      end
+      wait_accepted(other, 200);
+      wait_accepted(held, 200);
+
+      // Queue the held heads, younger than every chain micro-op
+      for (int v = 0; v < guard_victims; v++) begin
+        /* verilator unroll_disable */
+        for (int s = 0; s < SLOTS; s++)
+          group_ops[s] = empty_spec();
+        group_ops[guard_slot] = alu_op(20, 9 + v);
+        group_ops[guard_slot].agu = guard_agu;
+        push_group(held, 1'b0);
+      end
+      if (guard_crossed) begin
+        for (int s = 0; s < SLOTS; s++)
+          group_ops[s] = empty_spec();
+        group_ops[guard_side_slot] = alu_op(20, 9);
+        group_ops[guard_side_slot].agu = guard_side_agu;
+        push_group(other, 1'b0);
+      end
+      wait_accepted(held, 200);
+      wait_accepted(other, 200);
+      wait_cycles(6);
+
+      // Release both loads in one cycle, the APB reset already under way
+      if (guard_event == GUARD_APB_RESET)
+        fork
+          apb_reset_pulse(3);
+        join_none
+      favoured_before = model.paths_favoured;
+      release_wake(other, load_rob[other]);
+      release_wake(held, load_rob[held]);
+      wait_issued(other, first_rob[other], 40);
+      start = cycle;
+
+      if (guard_event == GUARD_CORE_RESET) begin
+        // Let the reset's first edge close the cycle at the offset
+        wait_cycles(guard_offset - 2);
+        request_core_reset(3);
+        wait_cycles(1);
+        while (!rst_n || reset_release_pending || reset_hold_cycles > 0)
+          wait_cycles(1);
+        wait_stall_clear(400);
+        $display("[cycle %0d] guard: rst_n closed the cycle at offset %0d, stall clear again", cycle,
+                 guard_offset);
+        -> guard_done;
+        continue;
+      end
+
+      if (guard_event == GUARD_FLUSH) begin
+        // A flush requested now is applied in the cycle at the offset
+        wait_cycles(guard_offset - 3);
+        request_flush(guard_flush_thread, guard_flush_all, rob_tail[guard_flush_thread] - 8'd1);
+        wait_cycles(3);
+      end
+
+      if (guard_event == GUARD_APB_RESET) begin
+        wait_cycles(guard_offset);
+        if (presetn)
+          fail("presetn was not low in the cycle of the favour");
+      end
+
+      // Wait until every remaining micro-op of the case has issued
+      for (int t = 0; t < 2; t++) begin
+        case_count[t] = int'(8'(rob_tail[t] - first_rob[t]));
+        if (case_count[t] > 100)
+          case_count[t] = 0;
+      end
+      waited = 0;
+      do begin
+        pending = 1'b0;
+        for (int t = 0; t < 2; t++)
+          for (int k = 0; k < case_count[t]; k++)
+            if (!rob_entry[t][7'(first_rob[t] + 8'(k))].issued)
+              pending = 1'b1;
+        if (pending)
+          wait_cycles(1);
+        waited++;
+        if (waited > 100)
+          fail("guard case: micro-ops still waiting after 100 cycles");
+      end while (pending);
+
+      // Check every chain micro-op and held head against its cycle
+      lane_count = 0;
+      side_count = 0;
+      victim_count = 0;
+      for (int t = 0; t < 2; t++)
+        for (int k = 0; k < case_count[t]; k++) begin
+          entry = rob_entry[t][7'(first_rob[t] + 8'(k))];
+          if (guard_crossed) begin
+            if (k < chain_length) begin
+              expected = k;
+            end else begin
+              expected = GUARD_SIDE;
+              victim_count++;
+            end
+          end else if (t == int'(other) && int'(entry.port) == lane_port) begin
+            expected = guard_chain_offset(lane_count);
+            lane_count++;
+          end else if (t == int'(other)) begin
+            expected = guard_chain_offset(side_count);
+            side_count++;
+          end else begin
+            expected = guard_favour[victim_count];
+            victim_count++;
+          end
+          if (int'(entry.issue_cycle) != start + expected)
+            fail($sformatf("guard case: thread %0d ROB %0d on port %0d issued at offset %0d, expected %0d", t,
+                           entry.rob, entry.port, int'(entry.issue_cycle) - start, expected));
+        end
+      if (guard_crossed)
+        lane_count = 2 * chain_length;
+
+      // A flush of the held thread may remove its heads before the favour
+      favours = int'(guard_favour[0] >= 0) + int'(guard_favour[1] >= 0);
+      if (!guard_crossed)
+        for (int v = victim_count; v < guard_victims; v++) begin : removed_head
+          int k;
+          k = find_removed(held, 7'(first_rob[held] + 8'(v)));
+          if (guard_favour[v] >= 0 || k < 0 || removed[k].issued)
+            fail($sformatf("guard case: held head %0d was removed and expected at offset %0d", v, guard_favour[v]));
+        end
+      if (model.paths_favoured - favoured_before != favours)
+        fail($sformatf("guard case: the model counted %0d favoured cycles, expected %0d",
+                       model.paths_favoured - favoured_before, favours));
+      $display("[cycle %0d] guard: %0d chain and %0d held micro-ops on their cycles, favoured at offsets %0d and %0d",
+               cycle, lane_count + side_count, victim_count, guard_favour[0], guard_favour[1]);
+      -> guard_done;
+    end
+  end
+
+  // Favour by thread and port class, the order among the favoured heads,
+  // flushes around the favour (DR-06) and both threads held back
+  task automatic test_guard();
+    guard_case(1'b0, 0, 1'b0, 3, 1'b1, 2, 1'b0, GUARD_NONE, 0, 1'b0, 1'b0, 8, 17);
+    guard_case(1'b1, 3, 1'b1, 0, 1'b0, 1, 1'b0, GUARD_NONE, 0, 1'b0, 1'b0, 8, -1);
+
+    phase("guard: a flush of the held thread in mid-count clears its counter (DR-06)");
+    guard_case(1'b0, 1, 1'b1, 2, 1'b0, 1, 1'b0, GUARD_FLUSH, 4, 1'b0, 1'b0, 13, -1);
+    phase("guard: a flush of the other thread leaves the count");
+    guard_case(1'b1, 1, 1'b0, 2, 1'b1, 1, 1'b0, GUARD_FLUSH, 4, 1'b0, 1'b0, 8, -1);
+    phase("guard: a flush in the cycle of the favour withdraws it, head kept");
+    guard_case(1'b0, 2, 1'b0, 0, 1'b1, 1, 1'b0, GUARD_FLUSH, 8, 1'b0, 1'b0, 17, -1);
+    phase("guard: a flush in the cycle of the favour withdraws it, head removed (DR-06)");
+    guard_case(1'b1, 0, 1'b0, 3, 1'b0, 1, 1'b0, GUARD_FLUSH, 8, 1'b1, 1'b1, -1, -1);
+
+    phase("guard: both threads hold heads back, each issues every cycle");
+    guard_case(1'b0, 0, 1'b0, 1, 1'b0, 1, 1'b1, GUARD_NONE, 0, 1'b0, 1'b0, -1, -1);
+
+    // One thread's chains on every ALU port are released and extended while
+    // the other sends random ALU traffic with flushes, so the younger thread
+    // is held back again and again, against the model cycle by cycle
+    for (int round = 0; round < 6; round++) begin
+      /* verilator unroll_disable */
+      guard_backlog(1'(round % 2), 4 + 2 * round);
+    end
+  endtask
+
+  event        backlog_go;
+  event        backlog_done;
+  logic        backlog_thread;
+  int          backlog_flush;
+
+  task automatic guard_backlog(input logic thread, input int flush_percent);
+    backlog_thread = thread;
+    backlog_flush = flush_percent;
+    -> backlog_go;
+    @(backlog_done);
+  endtask
+
+  initial begin : backlog_server
+    logic [7:0] load_rob;
+    int         favoured_before;
+    forever begin
+      @(backlog_go);
+      phase($sformatf("guard: thread %0d backlog released into random traffic of thread %0d, %0d%% flushes",
+                      backlog_thread, !backlog_thread, backlog_flush));
+      quiesce(1000);
+      favoured_before = model.paths_favoured;
+      issue_held_load(backlog_thread, 1, 20, load_rob);
+      for (int k = 0; k < 16; k++) begin
+        /* verilator unroll_disable */
+        for (int s = 0; s < SLOTS; s++)
+          group_ops[s] = alu_op(k == 0 ? 20 : 1 + s, 1 + s);
+        push_group(backlog_thread, 1'b0);
+      end
+      wait_accepted(backlog_thread, 200);
+      start_traffic_random();
+      p_agu = 0;
+      p_chain = 20;
+      p_flush = 0;
+      traffic_threads = backlog_thread ? 2'b01 : 2'b10;
+      wait_cycles(10);
+      release_wake(backlog_thread, load_rob);
+
+      // Extend the chains, which keeps every ALU port busy for about forty cycles
+      for (int k = 0; k < 24; k++) begin
+        /* verilator unroll_disable */
+        for (int s = 0; s < SLOTS; s++)
+          group_ops[s] = alu_op(1 + s, 1 + s);
+        push_group(backlog_thread, 1'b0);
+      end
+
+      // Flush only the random thread, now and then all of it
+      for (int k = 0; k < 60; k++) begin
+        /* verilator unroll_disable */
+        wait_cycles(1);
+        if (!flush_request && chance(backlog_flush) && in_flight(!backlog_thread) > 0)
+          request_flush(!backlog_thread, chance(20),
+                        rob_head[!backlog_thread] + 8'(random_below(in_flight(!backlog_thread) + 1)) - 8'd1);
+      end
+      traffic_on = 1'b0;
+      quiesce(1000);
+      $display("[cycle %0d] guard: %0d favoured cycles in this round", cycle,
+               model.paths_favoured - favoured_before);
+      -> backlog_done;
+    end
+  end
+
+  // rst_n in mid-count and in the favoured cycle, then a case right after
+  task automatic test_guard_core_reset();
+    phase("guard: caps back to the full count");
+    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
+    apb_write(REG_CAP1, 32'(NUM_FIFOS), 1'b0);
+    wait_transfer_closed();
+    guard_case(1'b0, 0, 1'b0, 3, 1'b1, 1, 1'b0, GUARD_CORE_RESET, 4, 1'b0, 1'b0, 8, -1);
+    guard_case(1'b1, 2, 1'b0, 1, 1'b1, 1, 1'b0, GUARD_CORE_RESET, 8, 1'b0, 1'b0, 8, -1);
+    guard_case(1'b0, 1, 1'b0, 2, 1'b1, 1, 1'b0, GUARD_NONE, 0, 1'b0, 1'b0, 8, -1);
+  endtask
+
+  // presetn low through the favoured cycle changes nothing in the core
+  task automatic test_guard_apb_reset();
+    guard_case(1'b1, 3, 1'b0, 0, 1'b1, 1, 1'b0, GUARD_APB_RESET, 8, 1'b0, 1'b0, 8, -1);
+    wait (presetn);
+    apb_free_time = -1.0;
+    repeat (2) @(posedge pclk);
+    wait_transfer_closed();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run selection
 
   initial begin : main
@@ -4285,12 +4645,12 @@
     case (test_name)
       "workload": test_workload();
       "random": test_random();
-      "core_reset": begin test_core_reset(); test_apb_core_reset(); end
-      "apb_reset": test_apb_reset();
+      "core_reset": begin test_core_reset(); test_apb_core_reset(); test_guard_core_reset(); end
+      "apb_reset": begin test_apb_reset(); test_guard_apb_reset(); end
       "apb": test_apb();
       "limits": test_limits();
       "seq_guard": test_seq_guard();
-      "directed": test_directed();
+      "directed": begin test_directed(); test_guard(); end
       "decide_thread": begin test_decide_thread(); test_random(); end
       "sweep": test_sweep();
       default: fail($sformatf("unknown test %s", test_name));
