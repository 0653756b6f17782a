// Starvation guard unit testbench

`timescale 1ns/1ps

module guard_unit_tb;
  localparam N = 4;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [N-1:0] head_thread = 0;
  reg [N*3-1:0] head_port = 0;
  reg flush_valid_in = 1'b0;
  reg flush_thread_in = 1'b0;
  reg flush_apply = 1'b0;
  reg flush_thread = 1'b0;
  reg [N-1:0] ready_drive = 0;
  reg [N-1:0] grant_drive = 0;

  wire [N-1:0] grant;
  wire [N-1:0] head_flushed;
  wire [5:0] rd_en;
  wire [29:0] rd_row;
  wire [1:0] rd_upper;
  wire [2:0] issue_count0;
  wire [2:0] issue_count1;
  wire [5:0] iss_valid;
  wire [5:0] iss_thread;
  wire [47:0] iss_dst_tag;
  wire [5:0] iss_dst_valid;
  wire [47:0] iss_src1_tag;
  wire [5:0] iss_src1_valid;
  wire [47:0] iss_src2_tag;
  wire [5:0] iss_src2_valid;

  isq_issue_core #(.NUM_FIFOS(N)) dut (
    .clk(clk), .rst_n(rst_n),
    .head_valid({N{1'b1}}), .head_thread(head_thread),
    .head_src1_tag({N*8{1'b0}}), .head_src1_valid({N{1'b0}}),
    .head_src2_tag({N*8{1'b0}}), .head_src2_valid({N{1'b0}}),
    .head_dst_tag({N*8{1'b0}}), .head_dst_valid({N{1'b0}}),
    .head_fast({N{1'b0}}), .head_port(head_port), .head_upper({N{1'b0}}),
    .head_row({N*5{1'b0}}),
    .refill_src1_tag({N*8{1'b0}}), .refill_src1_valid({N{1'b0}}), .refill_src1_table({N{1'b0}}),
    .refill_src2_tag({N*8{1'b0}}), .refill_src2_valid({N{1'b0}}), .refill_src2_table({N{1'b0}}),
    .refill_from_body({N{1'b0}}), .refill_from_write({N{1'b0}}),
    .refill_slot({4*N{1'b0}}), .write_src1_tag(32'd0), .write_src2_tag(32'd0),
    .write_ready1(4'd0), .write_ready2(4'd0), .write_open1(4'd0), .write_open2(4'd0),
    .refill_older_head({N*N{1'b0}}), .refill_same_head({N*N{1'b0}}),
    .refill_older_refill({N*N{1'b0}}), .refill_same_refill({N*N{1'b0}}),
    .flush_hit_head({N{1'b0}}), .flush_hit_refill({N{1'b0}}),
    .decide_src1_tag(32'd0), .decide_src2_tag(32'd0),
    .flush_valid_in(flush_valid_in), .flush_thread_in(flush_thread_in),
    .flush_apply(flush_apply), .flush_thread(flush_thread),
    .wake_valid(4'd0), .wake_tag(32'd0),
    .grant(grant), .head_flushed(head_flushed), .rd_en(rd_en), .rd_row(rd_row), .rd_upper(rd_upper),
    .issue_count0(issue_count0), .issue_count1(issue_count1),
    .iss_valid(iss_valid), .iss_thread(iss_thread), .iss_dst_tag(iss_dst_tag), .iss_dst_valid(iss_dst_valid),
    .iss_src1_tag(iss_src1_tag), .iss_src1_valid(iss_src1_valid),
    .iss_src2_tag(iss_src2_tag), .iss_src2_valid(iss_src2_valid)
  );

  // Replace the ready bits and the grant with free inputs
  initial begin
    force dut.head_ready = ready_drive;
    force dut.grant = grant_drive;
  end

  always #5 clk = ~clk;

  // Reference state from the rule: the last eight cycles' waits
  reg [7:0] history0 = 0;
  reg [7:0] history1 = 0;
  reg [1:0] favoured;
  reg [1:0] waits;
  reg [1:0] waits_last = 0;
  reg [1:0] applied;

  integer seed = 1;
  integer cycles = 200000;
  integer mismatches = 0;
  integer checked = 0;
  integer favour_cycles = 0;
  integer favour_idle = 0;
  integer both_held = 0;
  integer break_rule = 0;
  integer victim = 0;
  integer trace = 0;
  integer cycle = 0;
  integer reset_cycles = 0;
  reg started = 1'b0;

  function integer pick(input integer limit);
    pick = {$random(seed)} % limit;
  endfunction

  // Choose one grant per port from the candidates, losing the victim where possible
  task choose_grant(input [N-1:0] candidates, input integer lose_thread, input integer lose_percent);
    integer p, f, count, choice, others;
    reg [N-1:0] on_port;
    begin
      grant_drive = 0;
      for (p = 0; p < 2; p = p + 1) begin
        on_port = 0;
        others = 0;
        for (f = 0; f < N; f = f + 1) begin
          if (candidates[f] && head_port[f*3 +: 3] == p) begin
            on_port[f] = 1'b1;
            if (head_thread[f] != lose_thread) others = others + 1;
          end
        end
        if (on_port != 0) begin
          if (others > 0 && pick(100) < lose_percent) begin
            for (f = 0; f < N; f = f + 1)
              if (on_port[f] && head_thread[f] == lose_thread) on_port[f] = 1'b0;
          end
          count = 0;
          for (f = 0; f < N; f = f + 1) count = count + on_port[f];
          choice = pick(count);
          for (f = 0; f < N; f = f + 1) begin
            if (on_port[f]) begin
              if (choice == 0) grant_drive[f] = 1'b1;
              choice = choice - 1;
            end
          end
        end
      end
    end
  endtask

  // Drive one cycle and compare the guard with the reference
  task step(input rst_value, input flush_valid, input flush_which, input [N-1:0] ready,
            input integer lose_thread, input integer lose_percent, input hold_back, input one_port);
    reg [N-1:0] candidates;
    reg [1:0] holds;
    reg [1:0] selected;
    integer f;
    begin
      @(negedge clk);
      rst_n = rst_value;
      flush_valid_in = flush_valid;
      flush_thread_in = flush_which;
      ready_drive = ready;
      for (f = 0; f < N; f = f + 1) head_port[f*3 +: 3] = one_port ? 0 : pick(2);

      applied[0] = flush_apply & ~flush_thread;
      applied[1] = flush_apply & flush_thread;
      favoured[0] = (&history0) & ~applied[0];
      favoured[1] = (&history1) & ~applied[1];

      // Hold the other thread off while one is favoured
      candidates = ready;
      for (f = 0; f < N; f = f + 1)
        if (favoured[head_thread[f] ? 0 : 1]) candidates[f] = 1'b0;
      choose_grant(candidates, lose_thread, lose_percent);

      // Break the rule on request to show the counter wrap
      if (hold_back && favoured != 0) grant_drive = 0;

      holds = 0;
      selected = 0;
      for (f = 0; f < N; f = f + 1) begin
        if (ready[f]) holds[head_thread[f]] = 1'b1;
        if (grant_drive[f]) selected[head_thread[f]] = 1'b1;
      end
      waits = holds & ~selected & ~applied;

      #1;
      if (started) begin
        checked = checked + 1;
        if (favoured == 2'b11) begin
          mismatches = mismatches + 1;
          $display("ERROR cycle %0d both threads favoured in reference", cycle);
        end
        if (favoured != 0) favour_cycles = favour_cycles + 1;
        if (favoured != 0 && (favoured & selected) == 0) favour_idle = favour_idle + 1;
        if (holds == 2'b11) both_held = both_held + 1;
        if (dut.favour !== favoured || dut.waited !== waits_last) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10)
            $display("MISMATCH cycle %0d rst_n=%b favour rtl=%b ref=%b waited rtl=%b ref=%b count0=%0d count1=%0d history0=%b history1=%b",
                     cycle, rst_n, dut.favour, favoured, dut.waited, waits_last,
                     dut.wait_count0, dut.wait_count1, history0, history1);
        end
      end
      if (trace)
        $display("cycle %0d rst_n=%b ready=%b thread=%b grant=%b flush_in=%b/%0d applied=%b waits=%b favour rtl=%b ref=%b count_now0=%0d favour_due=%b",
                 cycle, rst_n, ready, head_thread, grant_drive, flush_valid, flush_which, applied,
                 waits, dut.favour, favoured, dut.count_now0, dut.favour_due);

      @(posedge clk);
      #0;
      if (!rst_value) begin
        started = 1'b1;
        reset_cycles = reset_cycles + 1;
        waits = 0;
      end
      history0 = {history0[6:0], waits[0]};
      history1 = {history1[6:0], waits[1]};
      waits_last = rst_value ? waits : 2'b00;
      flush_apply = flush_valid;
      flush_thread = flush_which;
      cycle = cycle + 1;
    end
  endtask

  // Run one directed starvation case with an event at a given offset
  // kind 0: flush of the victim, 1: flush of the other thread, 2: core reset
  task directed(input integer victim_thread, input integer kind, input integer offset, input integer length);
    integer k;
    reg [N-1:0] ready;
    begin
      head_thread[0] = victim_thread;
      head_thread[1] = ~victim_thread;
      head_thread[2] = ~victim_thread;
      head_thread[3] = victim_thread;
      for (k = -2; k < 30; k = k + 1) begin
        ready = 4'b0111;
        step(!(kind == 2 && k >= offset && k < offset + length),
             (kind < 2 && k == offset),
             (kind == 0) ? victim_thread : ~victim_thread,
             (k < 0) ? 4'b0000 : ready, victim_thread, 100, 1'b0, 1'b1);
      end
    end
  endtask

  integer k, kind, offset, length, t, mode;
  reg [N-1:0] ready;
  reg hold_back;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    hold_back = $test$plusargs("hold_back");
    $display("guard_unit: seed %0d, %0d cycles, hold_back %0d", seed, cycles, hold_back);

    // Hold reset for two edges
    step(1'b0, 1'b0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    step(1'b0, 1'b0, 1'b0, 0, 0, 0, 1'b0, 1'b0);

    // Directed events at every offset
    $display("directed: flushes and resets at offsets -1 to 12, both victims");
    for (t = 0; t < 2; t = t + 1)
      for (kind = 0; kind < 3; kind = kind + 1)
        for (offset = -1; offset <= 12; offset = offset + 1)
          for (length = 1; length <= (kind == 2 ? 2 : 1); length = length + 1)
            directed(t, kind, offset, length);
    $display("directed: done, checked %0d cycles, mismatches %0d", checked, mismatches);

    // Random episodes with a changing victim
    $display("random: %0d cycles", cycles);
    for (k = 0; k < cycles; k = k + 1) begin
      if (k % 64 == 0) begin
        victim = pick(2);
        mode = pick(4);
        for (t = 0; t < N; t = t + 1) head_thread[t] = pick(2);
        head_thread[0] = victim;
      end
      if (k % 50000 == 0 && k > 0)
        $display("random: %0d cycles, %0d favoured, mismatches %0d", k, favour_cycles, mismatches);
      ready = $random(seed);
      if (mode == 0) ready = ready | 4'b0001;
      step(pick(1000) >= 4, pick(100) < (mode == 3 ? 15 : 3), pick(2), ready, victim,
           (mode == 1) ? 80 : 98, hold_back && pick(100) < 50, mode == 0 || mode == 2);
    end

    $display("summary: checked %0d cycles, reset cycles %0d, favoured %0d, favoured without issue %0d, both threads ready %0d",
             checked, reset_cycles, favour_cycles, favour_idle, both_held);
    if (mismatches == 0) $display("GUARD UNIT PASS");
    else $display("GUARD UNIT FAIL: %0d mismatching cycles", mismatches);
    $finish;
  end
endmodule
