// Issue scheduler reference model

`timescale 1ns/1ps

`ifndef ISQ_NUM_FIFOS
`define ISQ_NUM_FIFOS 12
`endif

module isq_model #(
  parameter int NUM_FIFOS = `ISQ_NUM_FIFOS
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,

  input  logic           disp_valid,
  input  logic           disp_thread,
  input  logic [3:0]     disp_uop_valid,
  input  logic [3:0]     disp_agu,
  input  logic [3:0]     disp_fast,
  input  logic [31:0]    disp_src1_tag,
  input  logic [31:0]    disp_src2_tag,
  input  logic [31:0]    disp_dst_tag,
  input  logic [3:0]     disp_src1_valid,
  input  logic [3:0]     disp_src2_valid,
  input  logic [3:0]     disp_dst_valid,
  input  logic [19:0]    disp_src1_arch,
  input  logic [19:0]    disp_src2_arch,
  input  logic [19:0]    disp_dst_arch,
  input  logic [31:0]    disp_rob,
  input  logic [155:0]   disp_payload,
  input  logic           flush_valid,
  input  logic           flush_thread,
  input  logic           flush_all,
  input  logic [7:0]     flush_rob,
  output logic [1:0]     stall,

  output logic [5:0]     iss_valid,
  output logic [5:0]     iss_thread,
  output logic [47:0]    iss_dst_tag,
  output logic [47:0]    iss_src1_tag,
  output logic [47:0]    iss_src2_tag,
  output logic [5:0]     iss_dst_valid,
  output logic [5:0]     iss_src1_valid,
  output logic [5:0]     iss_src2_valid,
  output logic [275:0]   iss_payload,
  input  logic [3:0]     wake_valid,
  input  logic [31:0]    wake_tag,

  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // Testbench-only outputs, not ports of the design. They change at the clk
  // edge together with iss_valid and refer to the micro-op on port p.
  // payload_defined[p]: port p has issued since time zero, so iss_payload
  // of p is defined. iss_qualified[p]: the micro-op claimed an empty FIFO,
  // both its sources were ready when it became the head, no older eligible
  // head stood on its port in that first head cycle, and its group waited
  // in the queue only behind other groups, one cycle for each. In every
  // cycle of that wait the decide stage either admitted an older group of
  // the same thread, or worked for the first time in this wait on a group
  // of the other thread, which was older and admitted, or was tried while
  // the sequence guard was inactive and the waiting thread had not been
  // cap-blocked in the cycle before.
  // iss_age_cycles[p]: cycles from the cycle in which it was accepted to the
  // cycle in which it is on the issue bus.
  output logic [5:0]       payload_defined,
  output logic [5:0]       iss_qualified,
  output logic [5:0][15:0] iss_age_cycles
);

  localparam int SLOTS = 4;
  localparam int PORTS = 6;
  localparam int FIFO_DEPTH = 8;
  localparam int BODY_DEPTH = 7;
  localparam int ROWS = 32;
  localparam int ARCH_REGS = 32;
  localparam int GUARD_DISTANCE = 500;
  localparam int COUNTERS = 8;

  typedef struct packed {
    logic        thread;
    logic [1:0]  slot;
    logic        agu;
    logic        fast;
    logic [7:0]  src1_tag;
    logic [7:0]  src2_tag;
    logic [7:0]  dst_tag;
    logic        src1_valid;
    logic        src2_valid;
    logic        dst_valid;
    logic [4:0]  src1_arch;
    logic [4:0]  src2_arch;
    logic [4:0]  dst_arch;
    logic [7:0]  rob;
    logic [38:0] payload;
    logic [31:0] accept_cycle;
    logic [31:0] decide_cycle;
    logic [9:0]  seq;
    logic [4:0]  row;
    logic [4:0]  fifo;
    logic        ready1;
    logic        ready2;
    logic        claimed;
    logic        held_back;
  } uop_t;

  // Reset synchronizers and the core-in-reset flag
  logic [1:0] core_reset_sync;
  logic [1:0] apb_reset_sync;
  logic [1:0] core_flag_sync;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_reset_sync <= 2'b00;
    else
      apb_reset_sync <= {apb_reset_sync[0], 1'b1};

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      core_flag_sync <= 2'b00;
    else
      core_flag_sync <= {core_flag_sync[0], 1'b1};

  // Crossing registers, pclk side
  logic       xfer_req;
  logic       xfer_op;
  logic [2:0] xfer_index;
  logic [4:0] apb_cap [2];

  // Crossing registers, clk side
  logic        req_meta;
  logic        req_sync;
  logic        xfer_ack;
  logic [31:0] snapshot;
  logic [1:0]  req_fresh;
  logic        xfer_armed;

  // Core state
  logic [31:0] cycle;

  // Dispatch queue by thread, entry 0 the thread's head group
  uop_t        queue_uop [2][2][SLOTS];
  logic [3:0]  queue_live [2][2];
  logic        queue_held_back [2][2];
  logic [31:0] queue_other_seen [2][2];
  int          queue_count [2];
  logic        decide_thread;
  logic        cap_blocked_last [2];

  logic        flush_applied;
  logic        flush_applied_thread;
  logic        flush_applied_all;
  logic [7:0]  flush_applied_rob;

  logic        ready_table [256];
  logic        steer_valid [2][ARCH_REGS];
  logic [4:0]  steer_fifo [2][ARCH_REGS];

  int          fifo_count [NUM_FIFOS];
  logic        fifo_thread [NUM_FIFOS];
  logic        fifo_tail_valid [NUM_FIFOS];
  logic [7:0]  fifo_tail_tag [NUM_FIFOS];
  logic        head_valid [NUM_FIFOS];
  uop_t        head_uop [NUM_FIFOS];
  uop_t        body_uop [NUM_FIFOS][BODY_DEPTH];
  int          body_count [NUM_FIFOS];

  logic        write_valid [SLOTS];
  uop_t        write_uop [SLOTS];

  logic [ROWS-1:0] row_free [SLOTS];
  logic [45:0] ram_a [SLOTS][ROWS];
  logic [45:0] ram_b [SLOTS][ROWS];

  logic [9:0]  gseq;
  logic        guard_active;
  logic [4:0]  core_cap [2];
  logic        caps_loaded;
  logic [31:0] counter [COUNTERS];

  // Path counts for the testbench
  int          paths_multi_append;
  int          paths_partial_write;
  int          paths_cap_switch;
  int          paths_retry_switch;
  int          paths_both_queued;

  // Start in reset, with no payload defined
  initial begin
    paths_multi_append = 0;
    paths_partial_write = 0;
    paths_cap_switch = 0;
    paths_retry_switch = 0;
    paths_both_queued = 0;
    core_reset_sync = 2'b00;
    apb_reset_sync = 2'b00;
    core_flag_sync = 2'b00;
    cycle = '0;
    payload_defined = '0;
    iss_payload = '0;
  end

  // Micro-op helpers
  function automatic logic rob_younger(logic [7:0] rob, logic [7:0] boundary);
    logic [7:0] distance;
    distance = rob - boundary;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  function automatic logic flush_removes(uop_t uop);
    return flush_applied && uop.thread == flush_applied_thread &&
           (flush_applied_all || rob_younger(uop.rob, flush_applied_rob));
  endfunction

  function automatic int port_of(uop_t uop);
    return uop.agu ? 4 + int'(uop.slot) / 2 : int'(uop.slot);
  endfunction

  function automatic logic is_older(uop_t a, uop_t b);
    logic [9:0] distance;
    distance = b.seq - a.seq;
    if (distance != 10'd0)
      return distance <= 10'd511;
    return a.slot < b.slot;
  endfunction

  function automatic logic [45:0] payload_word(uop_t uop);
    return {uop.rob[6:0], uop.payload};
  endfunction

  // Core domain
  always @(posedge clk) begin : core_cycle
    logic        core_in_reset;
    logic        eligible [NUM_FIFOS];
    logic        selected [NUM_FIFOS];
    int          port_winner [PORTS];
    uop_t        winner_uop [PORTS];
    logic        set_tag [256];
    int          held [2];
    int          free_fifos;

    logic        accept;
    logic        admitted;
    logic        group_thread;
    logic        live [SLOTS];
    int          live_count;
    logic        rows_available;
    logic        decided [SLOTS];
    uop_t        decided_uop [SLOTS];
    logic        claim_taken [NUM_FIFOS];
    int          steered [NUM_FIFOS];
    int          tail_slot [NUM_FIFOS];
    logic        cap_blocked [2];
    logic        older_thread;

    uop_t        contents [FIFO_DEPTH + 1];
    int          length;
    logic [ROWS-1:0] row_release [SLOTS];
    logic [45:0] read_word [PORTS];
    int          write_kept;
    logic [1:0]  next_stall;
    logic [31:0] counter_before [COUNTERS];

    core_in_reset = !core_reset_sync[1];
    cycle = cycle + 1;

    if (core_in_reset) begin
      for (int t = 0; t < 2; t++) begin
        queue_count[t] = 0;
        queue_live[t][0] = '0;
        queue_live[t][1] = '0;
      end
      decide_thread = 1'b0;
      cap_blocked_last = '{1'b0, 1'b0};
      flush_applied = 1'b0;
      flush_applied_thread = 1'b0;
      flush_applied_all = 1'b0;
      flush_applied_rob = '0;
      for (int tag = 0; tag < 256; tag++)
        ready_table[tag] = 1'b1;
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < ARCH_REGS; a++) begin
          steer_valid[t][a] = 1'b0;
          steer_fifo[t][a] = '0;
        end
      for (int f = 0; f < NUM_FIFOS; f++) begin
        fifo_count[f] = 0;
        fifo_thread[f] = 1'b0;
        fifo_tail_valid[f] = 1'b0;
        fifo_tail_tag[f] = '0;
        head_valid[f] = 1'b0;
        body_count[f] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        write_valid[s] = 1'b0;
        row_free[s] = '1;
      end
      gseq = '0;
      guard_active = 1'b0;
      core_cap[0] = '0;
      core_cap[1] = '0;
      caps_loaded = 1'b0;
      for (int k = 0; k < COUNTERS; k++)
        counter[k] = '0;

      req_meta <= 1'b0;
      req_sync <= 1'b0;
      xfer_ack <= 1'b0;
      req_fresh <= 2'b00;
      xfer_armed <= 1'b0;
      stall <= 2'b11;
      iss_valid <= '0;
      iss_thread <= '0;
      iss_dst_tag <= '0;
      iss_src1_tag <= '0;
      iss_src2_tag <= '0;
      iss_dst_valid <= '0;
      iss_src1_valid <= '0;
      iss_src2_valid <= '0;
      iss_qualified <= '0;
      iss_age_cycles <= '0;
    end else begin

      // Check the FIFO bookkeeping
      for (int f = 0; f < NUM_FIFOS; f++) begin
        length = int'(head_valid[f]) + body_count[f];
        for (int s = 0; s < SLOTS; s++)
          if (write_valid[s] && int'(write_uop[s].fifo) == f)
            length++;
        if (length != fifo_count[f])
          $error("isq_model: FIFO %0d count %0d but %0d micro-ops held", f, fifo_count[f], length);
        if (body_count[f] > 0 && !head_valid[f])
          $error("isq_model: FIFO %0d has a body but no head", f);
      end

      // Select the oldest eligible head per port
      for (int f = 0; f < NUM_FIFOS; f++) begin
        eligible[f] = head_valid[f] && head_uop[f].ready1 && head_uop[f].ready2 &&
                      !flush_removes(head_uop[f]);
        selected[f] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_winner[p] = -1;
        for (int f = 0; f < NUM_FIFOS; f++)
          if (eligible[f] && port_of(head_uop[f]) == p) begin
            if (port_winner[p] < 0) begin
              port_winner[p] = f;
            end else begin
              if (!is_older(head_uop[f], head_uop[port_winner[p]]) &&
                  !is_older(head_uop[port_winner[p]], head_uop[f]))
                $error("isq_model: heads of FIFOs %0d and %0d have no age order", f, port_winner[p]);
              if (is_older(head_uop[f], head_uop[port_winner[p]]))
                port_winner[p] = f;
            end
          end
        winner_uop[p] = '0;
        if (port_winner[p] >= 0) begin
          selected[port_winner[p]] = 1'b1;
          winner_uop[p] = head_uop[port_winner[p]];
        end
      end

      // Collect the tags set in this cycle
      for (int tag = 0; tag < 256; tag++)
        set_tag[tag] = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (port_winner[p] >= 0 && head_uop[port_winner[p]].fast && head_uop[port_winner[p]].dst_valid)
          set_tag[head_uop[port_winner[p]].dst_tag] = 1'b1;
      for (int k = 0; k < 4; k++)
        if (wake_valid[k])
          set_tag[wake_tag[k*8 +: 8]] = 1'b1;

      // Evaluate the sequence guard and the FIFO occupancy
      guard_active = 1'b0;
      for (int f = 0; f < NUM_FIFOS; f++)
        if (head_valid[f] && 10'(gseq - head_uop[f].seq) >= 10'(GUARD_DISTANCE))
          guard_active = 1'b1;
      held[0] = 0;
      held[1] = 0;
      free_fifos = 0;
      for (int f = 0; f < NUM_FIFOS; f++)
        if (fifo_count[f] == 0)
          free_fifos++;
        else
          held[fifo_thread[f]]++;

      // Admit the head group of the decide thread
      if (queue_count[0] > 0 && queue_count[1] > 0)
        paths_both_queued++;
      admitted = 1'b0;
      group_thread = decide_thread;
      live_count = 0;
      rows_available = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        live[s] = queue_count[group_thread] > 0 && queue_live[group_thread][0][s] &&
                  !flush_removes(queue_uop[group_thread][0][s]);
        if (live[s]) begin
          live_count++;
          if (row_free[s] == '0)
            rows_available = 1'b0;
        end
      end
      if (queue_count[group_thread] > 0 && live_count > 0 && !guard_active && free_fifos >= live_count &&
          held[group_thread] + live_count <= int'(core_cap[group_thread]) && rows_available)
        admitted = 1'b1;

      // Mark groups that wait for anything but the groups ahead of them
      // A group of the other thread counts once in a wait, because each of
      // its tries adds a cycle and the 6-cycle bound leaves room for two.
      for (int t = 0; t < 2; t++)
        for (int g = 0; g < queue_count[t]; g++)
          if (!(admitted && group_thread == 1'(t) && g == 0)) begin : mark_wait
            logic [31:0] worked;
            logic        behind;
            worked = queue_uop[group_thread][0][0].accept_cycle;
            if (group_thread == 1'(t)) begin
              behind = admitted;
            end else begin
              behind = worked != queue_other_seen[t][g] &&
                       ((admitted && worked < queue_uop[t][g][0].accept_cycle) ||
                        (!guard_active && !cap_blocked_last[t]));
              queue_other_seen[t][g] = worked;
            end
            if (!behind)
              queue_held_back[t][g] = 1'b1;
          end

      // Steer the admitted micro-ops in slot order
      for (int f = 0; f < NUM_FIFOS; f++) begin
        claim_taken[f] = 1'b0;
        steered[f] = 0;
        tail_slot[f] = -1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        decided[s] = 1'b0;
        decided_uop[s] = '0;
        if (admitted && live[s]) begin : steer_slot
          uop_t       uop;
          uop_t       lower_uop;
          logic       source_valid [2];
          logic [7:0] source_tag [2];
          logic [4:0] source_arch [2];
          int         producer [2];
          int         candidate [2];
          int         target;
          logic       claim;

          uop = queue_uop[group_thread][0][s];
          source_valid = '{uop.src1_valid, uop.src2_valid};
          source_tag = '{uop.src1_tag, uop.src2_tag};
          source_arch = '{uop.src1_arch, uop.src2_arch};

          // Find the in-group producer of each source, the highest lower slot
          for (int i = 0; i < 2; i++) begin
            producer[i] = -1;
            for (int lower = 0; lower < s; lower++) begin
              lower_uop = queue_uop[group_thread][0][lower];
              if (source_valid[i] && live[lower] && lower_uop.dst_valid && lower_uop.dst_tag == source_tag[i])
                producer[i] = lower;
            end
          end
          uop.ready1 = !uop.src1_valid ||
                       (producer[0] < 0 && (ready_table[uop.src1_tag] || set_tag[uop.src1_tag]));
          uop.ready2 = !uop.src2_valid ||
                       (producer[1] < 0 && (ready_table[uop.src2_tag] || set_tag[uop.src2_tag]));

          // Find each source's candidate FIFO
          for (int i = 0; i < 2; i++) begin
            candidate[i] = -1;
            if (source_valid[i] && producer[i] >= 0) begin
              if (tail_slot[decided_uop[producer[i]].fifo] == producer[i])
                candidate[i] = int'(decided_uop[producer[i]].fifo);
            end else if (source_valid[i] && steer_valid[group_thread][source_arch[i]]) begin
              candidate[i] = int'(steer_fifo[group_thread][source_arch[i]]);
              if (candidate[i] >= NUM_FIFOS || steered[candidate[i]] != 0 || fifo_count[candidate[i]] == 0 ||
                  fifo_thread[candidate[i]] != group_thread || !fifo_tail_valid[candidate[i]] ||
                  fifo_tail_tag[candidate[i]] != source_tag[i])
                candidate[i] = -1;
            end
            if (candidate[i] >= 0 && fifo_count[candidate[i]] + steered[candidate[i]] >= FIFO_DEPTH)
              candidate[i] = -1;
          end

          claim = 1'b0;
          target = -1;
          if (candidate[0] >= 0) begin
            target = candidate[0];
          end else if (candidate[1] >= 0) begin
            target = candidate[1];
          end else begin
            claim = 1'b1;
            for (int f = NUM_FIFOS - 1; f >= 0; f--)
              if (fifo_count[f] == 0 && !claim_taken[f])
                target = f;
          end
          if (target < 0)
            $error("isq_model: admitted micro-op in slot %0d finds no FIFO", s);

          uop.row = '0;
          for (int r = ROWS - 1; r >= 0; r--)
            if (row_free[s][r])
              uop.row = 5'(r);

          if (target >= 0) begin
            if (claim)
              claim_taken[target] = 1'b1;
            steered[target]++;
            tail_slot[target] = s;
            if (steered[target] == 2)
              paths_multi_append++;
            uop.fifo = 5'(target);
            uop.seq = gseq;
            uop.claimed = claim;
            uop.held_back = queue_held_back[group_thread][0];
            uop.decide_cycle = cycle;
            decided[s] = 1'b1;
            decided_uop[s] = uop;
          end
        end
      end

      // Release rows of selected heads and read their payload
      for (int s = 0; s < SLOTS; s++)
        row_release[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        read_word[p] = '0;
        if (port_winner[p] >= 0) begin : read_payload
          uop_t uop;
          uop = head_uop[port_winner[p]];
          read_word[p] = uop.agu ? ram_b[uop.slot][uop.row] : ram_a[uop.slot][uop.row];
          row_release[uop.slot][uop.row] = 1'b1;
          for (int s = 0; s < SLOTS; s++)
            if (write_valid[s] && write_uop[s].slot == uop.slot && write_uop[s].row == uop.row)
              $error("isq_model: bank %0d row %0d read and written in one cycle", s, uop.row);
        end
      end

      // Update every FIFO from its head, body and write-stage micro-ops
      for (int f = 0; f < NUM_FIFOS; f++) begin
        length = 0;
        if (head_valid[f]) begin
          if (selected[f]) begin
          end else if (flush_removes(head_uop[f])) begin
            row_release[head_uop[f].slot][head_uop[f].row] = 1'b1;
          end else begin
            contents[length] = head_uop[f];
            contents[length].ready1 = head_uop[f].ready1 || set_tag[head_uop[f].src1_tag];
            contents[length].ready2 = head_uop[f].ready2 || set_tag[head_uop[f].src2_tag];
            length++;
          end
        end
        for (int b = 0; b < body_count[f]; b++) begin
          if (flush_removes(body_uop[f][b])) begin
            row_release[body_uop[f][b].slot][body_uop[f][b].row] = 1'b1;
          end else begin
            contents[length] = body_uop[f][b];
            contents[length].ready1 = !body_uop[f][b].src1_valid ||
                                      ready_table[body_uop[f][b].src1_tag] ||
                                      set_tag[body_uop[f][b].src1_tag];
            contents[length].ready2 = !body_uop[f][b].src2_valid ||
                                      ready_table[body_uop[f][b].src2_tag] ||
                                      set_tag[body_uop[f][b].src2_tag];
            length++;
          end
        end
        write_kept = 0;
        for (int s = 0; s < SLOTS; s++)
          if (write_valid[s] && int'(write_uop[s].fifo) == f) begin
            if (flush_removes(write_uop[s])) begin
              row_release[s][write_uop[s].row] = 1'b1;
              if (write_kept > 0)
                paths_partial_write++;
            end else begin
              contents[length] = write_uop[s];
              contents[length].ready1 = write_uop[s].ready1 || set_tag[write_uop[s].src1_tag];
              contents[length].ready2 = write_uop[s].ready2 || set_tag[write_uop[s].src2_tag];
              length++;
              write_kept++;
            end
          end

        head_valid[f] = length > 0;
        if (length > 0)
          head_uop[f] = contents[0];
        body_count[f] = length > 0 ? length - 1 : 0;
        for (int b = 1; b < length; b++)
          body_uop[f][b-1] = contents[b];
        if (body_count[f] > BODY_DEPTH)
          $error("isq_model: FIFO %0d body overflows", f);

        fifo_count[f] = length + steered[f];
        if (fifo_count[f] > FIFO_DEPTH)
          $error("isq_model: FIFO %0d holds %0d micro-ops", f, fifo_count[f]);
        if (steered[f] > 0) begin
          if (claim_taken[f])
            fifo_thread[f] = group_thread;
          fifo_tail_valid[f] = decided_uop[tail_slot[f]].dst_valid;
          fifo_tail_tag[f] = decided_uop[tail_slot[f]].dst_tag;
        end
      end

      // Write the write-stage payloads into both copies
      for (int s = 0; s < SLOTS; s++)
        if (write_valid[s]) begin
          ram_a[s][write_uop[s].row] = payload_word(write_uop[s]);
          ram_b[s][write_uop[s].row] = payload_word(write_uop[s]);
        end

      // Set, then clear, the ready table
      for (int tag = 0; tag < 256; tag++)
        if (set_tag[tag])
          ready_table[tag] = 1'b1;
      for (int s = 0; s < SLOTS; s++)
        if (decided[s] && decided_uop[s].dst_valid)
          ready_table[decided_uop[s].dst_tag] = 1'b0;

      // Invalidate the flushed thread's steering, then record new producers
      if (flush_applied)
        for (int a = 0; a < ARCH_REGS; a++)
          steer_valid[flush_applied_thread][a] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (decided[s] && decided_uop[s].dst_valid) begin
          steer_valid[group_thread][decided_uop[s].dst_arch] = 1'b1;
          steer_fifo[group_thread][decided_uop[s].dst_arch] = decided_uop[s].fifo;
        end

      // Free and claim payload rows
      for (int s = 0; s < SLOTS; s++) begin
        row_free[s] = row_free[s] | row_release[s];
        if (decided[s])
          row_free[s][decided_uop[s].row] = 1'b0;
      end

      // Advance the write stage
      for (int s = 0; s < SLOTS; s++) begin
        write_valid[s] = decided[s];
        write_uop[s] = decided_uop[s];
      end
      if (admitted)
        gseq = gseq + 10'd1;

      // Drive the issue registers
      for (int p = 0; p < PORTS; p++)
        if (port_winner[p] >= 0) begin : issue_port
          uop_t uop;
          uop = winner_uop[p];
          iss_valid[p] <= 1'b1;
          iss_thread[p] <= uop.thread;
          iss_dst_tag[p*8 +: 8] <= uop.dst_tag;
          iss_src1_tag[p*8 +: 8] <= uop.src1_tag;
          iss_src2_tag[p*8 +: 8] <= uop.src2_tag;
          iss_dst_valid[p] <= uop.dst_valid;
          iss_src1_valid[p] <= uop.src1_valid;
          iss_src2_valid[p] <= uop.src2_valid;
          iss_payload[p*46 +: 46] <= read_word[p];
          payload_defined[p] <= 1'b1;
          iss_qualified[p] <= uop.claimed && !uop.held_back && cycle == uop.decide_cycle + 2;
          iss_age_cycles[p] <= 16'(cycle + 1 - uop.accept_cycle);
        end else begin
          iss_valid[p] <= 1'b0;
          iss_qualified[p] <= 1'b0;
        end

      // Drop admitted and emptied groups from the dispatch queue
      for (int t = 0; t < 2; t++) begin
        for (int g = 0; g < queue_count[t]; g++)
          for (int s = 0; s < SLOTS; s++)
            if (queue_live[t][g][s] && flush_removes(queue_uop[t][g][s]))
              queue_live[t][g][s] = 1'b0;
        if (admitted && group_thread == 1'(t))
          queue_live[t][0] = '0;
        for (int g = queue_count[t] - 1; g >= 0; g--)
          if (queue_live[t][g] == '0) begin
            if (g == 0) begin
              queue_uop[t][0] = queue_uop[t][1];
              queue_live[t][0] = queue_live[t][1];
              queue_held_back[t][0] = queue_held_back[t][1];
              queue_other_seen[t][0] = queue_other_seen[t][1];
            end
            queue_live[t][1] = '0;
            queue_count[t]--;
          end
      end

      // Queue an accepted group behind its thread's groups
      accept = disp_valid && !stall[disp_thread] && disp_uop_valid != '0;
      if (accept) begin
        if (queue_count[disp_thread] >= 2)
          $error("isq_model: group accepted while thread %0d has two groups queued", disp_thread);
        else begin
          for (int s = 0; s < SLOTS; s++) begin : capture_slot
            uop_t uop;
            uop = '0;
            uop.thread = disp_thread;
            uop.slot = 2'(s);
            uop.agu = disp_agu[s];
            uop.fast = disp_fast[s];
            uop.src1_tag = disp_src1_tag[s*8 +: 8];
            uop.src2_tag = disp_src2_tag[s*8 +: 8];
            uop.dst_tag = disp_dst_tag[s*8 +: 8];
            uop.src1_valid = disp_src1_valid[s];
            uop.src2_valid = disp_src2_valid[s];
            uop.dst_valid = disp_dst_valid[s];
            uop.src1_arch = disp_src1_arch[s*5 +: 5];
            uop.src2_arch = disp_src2_arch[s*5 +: 5];
            uop.dst_arch = disp_dst_arch[s*5 +: 5];
            uop.rob = disp_rob[s*8 +: 8];
            uop.payload = disp_payload[s*39 +: 39];
            uop.accept_cycle = cycle;
            queue_uop[disp_thread][queue_count[disp_thread]][s] = uop;
          end
          queue_live[disp_thread][queue_count[disp_thread]] = disp_uop_valid;
          queue_held_back[disp_thread][queue_count[disp_thread]] = 1'b0;
          queue_other_seen[disp_thread][queue_count[disp_thread]] = cycle;
          queue_count[disp_thread]++;
        end
      end

      // Register the stall hint
      for (int t = 0; t < 2; t++)
        next_stall[t] = !caps_loaded || queue_count[t] == 2 || queue_count[0] + queue_count[1] == 3 ||
                        held[t] + 4 > int'(core_cap[t]) || guard_active;
      stall <= next_stall;

      // Choose the decide thread
      for (int t = 0; t < 2; t++)
        cap_blocked[t] = queue_count[t] > 0 &&
                         held[t] + (admitted && group_thread == 1'(t) ? live_count : 0) +
                         $countones(queue_live[t][0]) > int'(core_cap[t]);
      if (queue_count[0] > 0 && queue_count[1] > 0) begin
        older_thread = queue_uop[1][0][0].accept_cycle < queue_uop[0][0][0].accept_cycle;
        if (live_count > 0 && !admitted && !guard_active && !cap_blocked[!group_thread]) begin
          decide_thread = !group_thread;
          paths_retry_switch++;
        end else if (cap_blocked[older_thread] && !cap_blocked[!older_thread]) begin
          decide_thread = !older_thread;
          paths_cap_switch++;
        end else begin
          decide_thread = older_thread;
        end
      end else if (queue_count[0] > 0) begin
        decide_thread = 1'b0;
      end else if (queue_count[1] > 0) begin
        decide_thread = 1'b1;
      end

      // Keep the cap-blocked threads for the next cycle's waits
      cap_blocked_last = cap_blocked;

      // Count events, keeping the old values for a snapshot
      for (int k = 0; k < COUNTERS; k++)
        counter_before[k] = counter[k];
      if (accept)
        counter[0 + disp_thread] = counter[0 + disp_thread] + 32'($countones(disp_uop_valid));
      for (int p = 0; p < PORTS; p++)
        if (port_winner[p] >= 0)
          counter[2 + winner_uop[p].thread] = counter[2 + winner_uop[p].thread] + 32'd1;
      for (int t = 0; t < 2; t++)
        if (stall[t])
          counter[4 + t] = counter[4 + t] + 32'd1;
      if (flush_applied)
        counter[6 + flush_applied_thread] = counter[6 + flush_applied_thread] + 32'd1;

      // Serve the crossing from the APB side
      req_meta <= xfer_req;
      req_sync <= req_meta;
      req_fresh <= {req_fresh[0], 1'b1};

      // Serve nothing after a reset until req_sync has shown a sampled 0.
      // The synchronizer's reset value does not count, because the APB side
      // may still hold a request from before a short reset.
      if (req_fresh[1] && !req_sync)
        xfer_armed <= 1'b1;
      if (xfer_armed && req_sync != xfer_ack) begin
        if (!xfer_op) begin
          core_cap[0] = apb_cap[0];
          core_cap[1] = apb_cap[1];
          caps_loaded = 1'b1;
        end else begin
          snapshot <= counter_before[xfer_index];
        end
        xfer_ack <= req_sync;
      end

      // Register the flush for the next cycle
      flush_applied = flush_valid;
      flush_applied_thread = flush_thread;
      flush_applied_all = flush_all;
      flush_applied_rob = flush_rob;
    end
  end

  // APB domain
  typedef enum logic [1:0] {APB_IDLE, APB_PEND, APB_ACK, APB_DONE} apb_state_t;

  localparam logic [9:0] WORD_CONFIG = 10'd0;
  localparam logic [9:0] WORD_CAP0 = 10'd1;
  localparam logic [9:0] WORD_CAP1 = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_LAST = 10'd11;

  apb_state_t  apb_state;
  logic [1:0]  core_flag_stages;
  logic        resend_pending;
  logic        ack_meta;
  logic        ack_sync;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;

  function automatic logic [4:0] clamp_cap(logic [31:0] value);
    if (value < 32'd4)
      return 5'd4;
    if (value > 32'(NUM_FIFOS))
      return 5'(NUM_FIFOS);
    return value[4:0];
  endfunction

  always @(posedge pclk) begin : apb_cycle
    logic       core_flag;
    logic       open;
    logic       may_start;
    logic       evaluate;
    logic       write;
    logic [9:0] word;
    logic [31:0] wdata;

    if (!apb_reset_sync[1]) begin
      apb_state <= APB_IDLE;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      xfer_req <= 1'b0;
      xfer_op <= 1'b0;
      xfer_index <= '0;
      apb_cap[0] <= 5'(NUM_FIFOS);
      apb_cap[1] <= 5'(NUM_FIFOS);
      core_flag_stages <= 2'b00;
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
      resend_pending <= 1'b1;
      access_write <= 1'b0;
      access_word <= '0;
      access_wdata <= '0;
    end else begin
      core_flag = !core_flag_stages[1];
      open = xfer_req != ack_sync;
      may_start = !core_flag && !open && !resend_pending;

      // Synchronize the catcher and the acknowledge
      core_flag_stages <= {core_flag_stages[0], core_flag_sync[1]};
      ack_meta <= xfer_ack;
      ack_sync <= ack_meta;

      // Hold the request low in a core reset, then send the caps again
      if (core_flag) begin
        xfer_req <= 1'b0;
        resend_pending <= 1'b1;
      end else if (!open && resend_pending) begin
        xfer_req <= !xfer_req;
        xfer_op <= 1'b0;
        resend_pending <= 1'b0;
      end

      // Pick the access to evaluate
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      evaluate = 1'b0;
      write = access_write;
      word = access_word;
      wdata = access_wdata;
      if (apb_state == APB_IDLE && apb_psel) begin
        write = apb_pwrite;
        word = apb_paddr[11:2];
        wdata = apb_pwdata;
        access_write <= write;
        access_word <= word;
        access_wdata <= wdata;
        evaluate = 1'b1;
      end else if (apb_state == APB_PEND) begin
        evaluate = 1'b1;
      end

      // Step the access sequence
      case (apb_state)
        APB_IDLE, APB_PEND: begin
          if (evaluate) begin
            if (apb_state == APB_IDLE && !write && word <= WORD_STATUS) begin
              apb_state <= APB_DONE;
              apb_pready <= 1'b1;
              case (word)
                WORD_CONFIG: apb_prdata <= 32'(NUM_FIFOS);
                WORD_CAP0: apb_prdata <= 32'(apb_cap[0]);
                WORD_CAP1: apb_prdata <= 32'(apb_cap[1]);
                default: apb_prdata <= {30'd0, open, core_flag};
              endcase
            end else if (apb_state == APB_IDLE &&
                         (word > WORD_LAST || (write && word != WORD_CAP0 && word != WORD_CAP1))) begin
              apb_state <= APB_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (core_flag) begin
              apb_state <= APB_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (may_start) begin
              xfer_req <= !xfer_req;
              if (write) begin
                apb_cap[word == WORD_CAP1] <= clamp_cap(wdata);
                xfer_op <= 1'b0;
                apb_state <= APB_DONE;
                apb_pready <= 1'b1;
              end else begin
                xfer_op <= 1'b1;
                xfer_index <= 3'(word - 10'd4);
                apb_state <= APB_ACK;
              end
            end else begin
              apb_state <= APB_PEND;
            end
          end
        end
        APB_ACK: begin
          if (core_flag) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!open) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_prdata <= snapshot;
          end
        end
        default: apb_state <= APB_IDLE;
      endcase
    end
  end

endmodule
