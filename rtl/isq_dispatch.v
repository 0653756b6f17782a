// Dispatch queue and stall

module isq_dispatch (
  input              clk,
  input              rst_n,

  // Rename
  input              disp_valid,
  input              disp_thread,
  input  [3:0]       disp_uop_valid,
  input  [3:0]       disp_agu,
  input  [3:0]       disp_fast,
  input  [31:0]      disp_src1_tag,
  input  [31:0]      disp_src2_tag,
  input  [31:0]      disp_dst_tag,
  input  [3:0]       disp_src1_valid,
  input  [3:0]       disp_src2_valid,
  input  [3:0]       disp_dst_valid,
  input  [19:0]      disp_src1_arch,
  input  [19:0]      disp_src2_arch,
  input  [19:0]      disp_dst_arch,
  input  [31:0]      disp_rob,
  input  [155:0]     disp_payload,
  input              flush_valid,
  input              flush_thread,
  input              flush_all,
  input  [7:0]       flush_rob,
  output reg [1:0]   stall,

  // Decide stage
  input              admit,
  input              guard,
  input  [1:0]       cap_full,
  input              caps_loaded,
  input  [7:0]       room0,
  input  [7:0]       room1,

  // Decide group
  output             group_thread,
  output [3:0]       group_live,
  output [3:0]       group_agu,
  output [3:0]       group_fast,
  output [31:0]      group_src1_tag,
  output [3:0]       group_src1_valid,
  output [31:0]      group_src2_tag,
  output [3:0]       group_src2_valid,
  output [5:0]       group_producer1,
  output [5:0]       group_producer2,
  output [31:0]      group_dst_tag,
  output [3:0]       group_dst_valid,
  output [19:0]      group_dst_arch,
  output [31:0]      group_rob,
  output [155:0]     group_payload,

  // Queue entries and the next decide group, for the steering lookups
  output [3:0]       entry_written,
  output [79:0]      entry_src1_arch,
  output [79:0]      entry_src2_arch,
  output [1:0]       queued_thread,
  output [7:0]       queued_entry,
  output [1:0]       takes_incoming,

  // Registered flush
  output reg         flush_apply,
  output reg         flush_thread_q,
  output reg         flush_all_q,
  output reg [7:0]   flush_rob_q,

  // Event counters
  output             accept,
  output             accept_thread,
  output [2:0]       accept_count
);

  // Entry fields
  localparam AGU = 0;
  localparam FAST = 4;
  localparam SRC1_TAG = 8;
  localparam SRC1_VALID = 40;
  localparam SRC1_ARCH = 44;
  localparam SRC2_TAG = 64;
  localparam SRC2_VALID = 96;
  localparam SRC2_ARCH = 100;
  localparam DST_TAG = 120;
  localparam DST_VALID = 152;
  localparam DST_ARCH = 156;
  localparam ROB = 176;
  localparam PAYLOAD = 208;
  localparam MATCH1 = 364;
  localparam MATCH2 = 370;
  localparam WIDTH = 376;

  // ROB index strictly younger than the flush point
  function younger;
    input [7:0] rob;
    input [7:0] limit;
    reg   [7:0] distance;
    begin
      distance = rob - limit;
      younger = (distance != 8'd0) & ~distance[7];
    end
  endfunction

  // Highest live lower slot among the matching ones
  // Pair (s, r) of a slot s and a lower slot r sits at bit s*(s-1)/2 + r.
  function [5:0] producers;
    input [5:0] match;
    input [2:0] live;
    begin
      producers[0] = match[0] & live[0];
      producers[2] = match[2] & live[1];
      producers[1] = match[1] & live[0] & ~producers[2];
      producers[5] = match[5] & live[2];
      producers[4] = match[4] & live[1] & ~producers[5];
      producers[3] = match[3] & live[0] & ~producers[5] & ~producers[4];
    end
  endfunction

  // Flush input register
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_apply <= 1'b0;
    end else begin
      flush_apply <= flush_valid;
    end
  end

  always @(posedge clk) begin
    if (flush_valid) begin
      flush_thread_q <= flush_thread;
      flush_all_q <= flush_all;
      flush_rob_q <= flush_rob;
    end
  end

  // Accept a group
  assign accept = disp_valid & ~stall[disp_thread] & |disp_uop_valid;
  assign accept_thread = disp_thread;
  assign accept_count = {2'b00, disp_uop_valid[0]} + {2'b00, disp_uop_valid[1]}
                      + {2'b00, disp_uop_valid[2]} + {2'b00, disp_uop_valid[3]};

  // Match sources against lower destinations
  wire [5:0] incoming_match1;
  wire [5:0] incoming_match2;

  genvar s;
  genvar r;
  generate
    for (s = 1; s < 4; s = s + 1) begin : g_match_slot
      for (r = 0; r < s; r = r + 1) begin : g_match_lower
        localparam integer PAIR = s * (s - 1) / 2 + r;
        wire writes = disp_dst_valid[r];

        assign incoming_match1[PAIR] = disp_src1_valid[s] & writes
                                     & (disp_dst_tag[r*8 +: 8] == disp_src1_tag[s*8 +: 8]);
        assign incoming_match2[PAIR] = disp_src2_valid[s] & writes
                                     & (disp_dst_tag[r*8 +: 8] == disp_src2_tag[s*8 +: 8]);
      end
    end
  endgenerate

  wire [WIDTH-1:0] incoming = {
    incoming_match2,
    incoming_match1,
    disp_payload,
    disp_rob,
    disp_dst_arch,
    disp_dst_valid,
    disp_dst_tag,
    disp_src2_arch,
    disp_src2_valid,
    disp_src2_tag,
    disp_src1_arch,
    disp_src1_valid,
    disp_src1_tag,
    disp_fast,
    disp_agu};

  // Queue entries
  // Entries 0 and 1 hold thread 0, entries 2 and 3 thread 1. Entries never
  // move: each thread has a head pointer, and the incoming group is written
  // into the entry of its thread that does not hold the head.
  reg  [15:0]        entry_valid;
  reg  [15:0]        entry_removed;
  reg  [4*WIDTH-1:0] entry_group;
  reg  [1:0]         head_pointer;

  wire [3:0]  incoming_hit;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_incoming
      assign incoming_hit[s] = flush_valid & (flush_thread == disp_thread)
                             & (flush_all | younger(disp_rob[s*8 +: 8], flush_rob));
    end
  endgenerate

  // Per-thread queue state
  wire [7:0]  head_live;
  wire [7:0]  skid_live;
  wire [1:0]  head_stays;
  wire [1:0]  skid_stays;
  wire [1:0]  accepted;
  wire [3:0]  entry_open;

  reg         decide_thread;
  wire [3:0]  decide_live;

  genvar t;
  genvar e;
  generate
    for (t = 0; t < 2; t = t + 1) begin : g_thread
      wire [3:0] head_valid = head_pointer[t] ? entry_valid[(2*t+1)*4 +: 4] : entry_valid[(2*t)*4 +: 4];
      wire [3:0] head_removed = head_pointer[t] ? entry_removed[(2*t+1)*4 +: 4] : entry_removed[(2*t)*4 +: 4];
      wire [3:0] skid_valid = head_pointer[t] ? entry_valid[(2*t)*4 +: 4] : entry_valid[(2*t+1)*4 +: 4];
      wire [3:0] skid_removed = head_pointer[t] ? entry_removed[(2*t)*4 +: 4] : entry_removed[(2*t+1)*4 +: 4];

      assign head_live[t*4 +: 4] = head_valid & ~head_removed;
      assign skid_live[t*4 +: 4] = skid_valid & ~skid_removed;

      // Advance the thread's queue
      assign accepted[t] = accept & (disp_thread == t);
      assign head_stays[t] = |head_live[t*4 +: 4] & ~(admit & (decide_thread == t));
      assign skid_stays[t] = |skid_live[t*4 +: 4];

      always @(posedge clk) begin
        if (!rst_n) begin
          head_pointer[t] <= 1'b0;
        end else begin
          head_pointer[t] <= head_pointer[t] ^ ~head_stays[t];
        end
      end

      for (e = 2*t; e < 2*t + 2; e = e + 1) begin : g_entry
        localparam [0:0] POSITION = e[0];
        wire             is_head = (head_pointer[t] == POSITION);
        wire             written = accepted[t] & ~is_head;
        wire [31:0]      entry_rob = entry_group[e*WIDTH + ROB +: 32];
        wire [3:0]       live = entry_valid[e*4 +: 4] & ~entry_removed[e*4 +: 4];
        wire [3:0]       hit;

        // Mark the slots of the flush presented now, applied in the next cycle
        for (s = 0; s < 4; s = s + 1) begin : g_slot
          assign hit[s] = flush_valid & (flush_thread == t)
                        & (flush_all | younger(entry_rob[s*8 +: 8], flush_rob));
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            entry_valid[e*4 +: 4] <= 4'd0;
            entry_removed[e*4 +: 4] <= 4'd0;
          end else if (written) begin
            entry_valid[e*4 +: 4] <= disp_uop_valid;
            entry_removed[e*4 +: 4] <= incoming_hit;
          end else begin
            entry_valid[e*4 +: 4] <= (is_head & ~head_stays[t]) ? 4'd0 : live;
            entry_removed[e*4 +: 4] <= hit;
          end
        end

        // Load the incoming group into an empty entry that is not the head
        // whether or not the group is accepted, so the enables come from flops
        // and not from the dispatch ports. An accepted group always finds the
        // entry of its thread empty.
        assign entry_open[e] = ~is_head & ~|entry_valid[e*4 +: 4];

        always @(posedge clk) begin
          if (entry_open[e]) begin
            entry_group[e*WIDTH +: WIDTH] <= incoming;
          end
        end

        assign entry_written[e] = written;
        assign entry_src1_arch[e*20 +: 20] = entry_group[e*WIDTH + SRC1_ARCH +: 20];
        assign entry_src2_arch[e*20 +: 20] = entry_group[e*WIDTH + SRC2_ARCH +: 20];
      end
    end
  endgenerate

  // Acceptance order of the groups of the two threads
  // Bit 2*i+j is set when entry i of thread 0 was accepted before entry j of
  // thread 1. A group accepted now is younger than every group queued.
  reg  [3:0] order;
  wire [1:0] written_pointer = ~head_pointer;

  always @(posedge clk) begin : p_order
    integer i;
    integer j;
    for (i = 0; i < 2; i = i + 1) begin
      for (j = 0; j < 2; j = j + 1) begin
        if (accepted[0] & (written_pointer[0] == i[0])) begin
          order[2*i+j] <= 1'b0;
        end else if (accepted[1] & (written_pointer[1] == j[0])) begin
          order[2*i+j] <= 1'b1;
        end
      end
    end
  end

  // Sort four bits into a thermometer code
  function [3:0] at_least;
    input [3:0] bits;
    begin
      at_least[0] = |bits;
      at_least[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                  | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
      at_least[2] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                  | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
      at_least[3] = &bits;
    end
  endfunction

  // Add two thermometer codes of up to four
  function [7:0] add_counts;
    input [3:0] first;
    input [3:0] second;
    integer i;
    integer k;
    begin
      add_counts = {4'd0, first | second};
      for (i = 0; i < 4; i = i + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          add_counts[i+k+1] = add_counts[i+k+1] | (first[i] & second[k]);
        end
      end
    end
  endfunction

  // Choose the next decide thread
  // The choice is worked out among the queued groups for both outcomes of
  // this cycle's admission. The incoming group matters only when it becomes
  // its thread's head group, and then it is the youngest head group, so it
  // can only replace the queued choice. The admission and the dispatch ports,
  // which settle late, select at the end. held(t) is from the start of this
  // cycle, so the choice takes no result of this cycle's select.
  wire [3:0] incoming_at_least = at_least(disp_uop_valid);
  wire [3:0] queue_full;

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_outcome
      wire [1:0] stays;
      wire [1:0] holds;
      wire [1:0] pointer;
      wire [1:0] blocked;
      wire [1:0] incoming_over;

      for (t = 0; t < 2; t = t + 1) begin : g_thread_outcome
        wire [7:0] room = (t == 0) ? room0 : room1;
        wire [3:0] valid;

        // Micro-ops admitted for the thread in this outcome
        // The count is added to the group's size rather than shifted out of
        // the room, because the room settles late and the count is a flop.
        wire [3:0] admitted = ((a == 1) & (decide_thread == t)) ? at_least(decide_live) : 4'd0;

        // Head group of the thread at the start of the next cycle
        assign stays[t] = |head_live[t*4 +: 4] & ~((a == 1) & (decide_thread == t));
        assign holds[t] = stays[t] | skid_stays[t];
        assign pointer[t] = head_pointer[t] ^ ~stays[t];
        assign valid = stays[t] ? head_live[t*4 +: 4] : skid_live[t*4 +: 4];

        // Cap-blocked: held(t), the admitted and the group's micro-ops exceed the cap
        assign blocked[t] = holds[t] & |(add_counts(at_least(valid), admitted) & ~room);
        assign incoming_over[t] = |(add_counts(incoming_at_least, admitted) & ~room);
      end

      // Try the other thread after a group that is not admitted
      // A group that waits for rows or free FIFOs would otherwise keep the
      // other thread's head group out of the decide stage for as long as it
      // waits. The other thread is skipped when it is cap-blocked.
      wire retry = (a == 0) & |decide_live & ~guard;

      // The older head group goes first unless only its thread is cap-blocked
      wire older_thread = ~order[{pointer[0], pointer[1]}];
      wire pass_over = blocked[older_thread] & ~blocked[~older_thread];
      wire switches = retry & ~blocked[~decide_thread];
      wire thread = &holds ? (switches ? ~decide_thread : older_thread ^ pass_over)
                  : holds[0] ? 1'b0
                  : holds[1] ? 1'b1
                  : decide_thread;
      wire head = pointer[thread];

      // An accepted group that becomes its thread's head group
      wire joins = accept & ~holds[disp_thread];
      wire incoming_blocked = incoming_over[disp_thread];
      wire other_goes = holds[~disp_thread] & ~((blocked[~disp_thread] | retry) & ~incoming_blocked);

      assign queued_thread[a] = thread;
      assign queued_entry[a*4 +: 4] = {thread & head, thread & ~head, ~thread & head, ~thread & ~head};
      assign takes_incoming[a] = joins & ~other_goes;

      // Two groups of a thread, or three in all, at the start of the next cycle
      wire [1:0] two = (stays & skid_stays) | (holds & accepted);
      wire [1:0] any = holds | accepted;
      wire       three = (two[0] & any[1]) | (two[1] & any[0]);

      assign queue_full[a*2 +: 2] = two | {2{three}};
    end
  endgenerate

  wire       from_ports = admit ? takes_incoming[1] : takes_incoming[0];
  wire [3:0] queued_select = admit ? queued_entry[7:4] : queued_entry[3:0];
  wire       next_thread = from_ports ? disp_thread : (admit ? queued_thread[1] : queued_thread[0]);
  wire [3:0] next_entry = from_ports ? {disp_thread & written_pointer[1], disp_thread & ~written_pointer[1],
                                        ~disp_thread & written_pointer[0], ~disp_thread & ~written_pointer[0]}
                                     : queued_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      decide_thread <= 1'b0;
    end else begin
      decide_thread <= next_thread;
    end
  end

  // Entry of the decide group
  // Every field of the decide group is read through this select, its live
  // slots and producers too. The flush presented with the group is already
  // held in the entry's removed bits, so the dispatch ports reach only the
  // entries and this register.
  reg [3:0] decide_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      decide_entry <= 4'b0001;
    end else begin
      decide_entry <= next_entry;
    end
  end

  // Copies of the decide entry for the steering loads
  // Each copy flips the bits where the next entry differs from the decide
  // entry, so synthesis keeps it apart from the register and the other
  // copies, and each drives only its own fields.
  // Each source tag of each slot has its own copy.
  reg [3:0]  live_entry;
  reg [3:0]  writes_entry;
  reg [15:0] source1_entry;
  reg [15:0] source2_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      live_entry <= 4'b0001;
      writes_entry <= 4'b0001;
      source1_entry <= {4{4'b0001}};
      source2_entry <= {4{4'b0001}};
    end else begin
      live_entry <= live_entry ^ next_entry ^ decide_entry;
      writes_entry <= writes_entry ^ next_entry ^ decide_entry;
      source1_entry <= source1_entry ^ {4{next_entry ^ decide_entry}};
      source2_entry <= source2_entry ^ {4{next_entry ^ decide_entry}};
    end
  end

  // Read the decide group
  reg [3:0]  read_live;
  reg [5:0]  read_producer1;
  reg [5:0]  read_producer2;
  reg [35:0] read_source1;
  reg [35:0] read_source2;

  always @(*) begin : p_read
    integer k;
    integer slot;
    reg [3:0] live;
    read_live = 4'd0;
    read_producer1 = 6'd0;
    read_producer2 = 6'd0;
    read_source1 = 36'd0;
    read_source2 = 36'd0;
    for (k = 0; k < 4; k = k + 1) begin
      live = entry_valid[k*4 +: 4] & ~entry_removed[k*4 +: 4];
      read_live = read_live | ({4{live_entry[k]}} & live);
      read_producer1 = read_producer1
                     | ({6{live_entry[k]}} & producers(entry_group[k*WIDTH + MATCH1 +: 6], live[2:0]));
      read_producer2 = read_producer2
                     | ({6{live_entry[k]}} & producers(entry_group[k*WIDTH + MATCH2 +: 6], live[2:0]));
      for (slot = 0; slot < 4; slot = slot + 1) begin
        read_source1[32 + slot] = read_source1[32 + slot]
                                | (source1_entry[slot*4 + k] & entry_group[k*WIDTH + SRC1_VALID + slot]);
        read_source2[32 + slot] = read_source2[32 + slot]
                                | (source2_entry[slot*4 + k] & entry_group[k*WIDTH + SRC2_VALID + slot]);
        read_source1[slot*8 +: 8] = read_source1[slot*8 +: 8]
                                  | ({8{source1_entry[slot*4 + k]}} & entry_group[k*WIDTH + SRC1_TAG + slot*8 +: 8]);
        read_source2[slot*8 +: 8] = read_source2[slot*8 +: 8]
                                  | ({8{source2_entry[slot*4 + k]}} & entry_group[k*WIDTH + SRC2_TAG + slot*8 +: 8]);
      end
    end
  end

  assign decide_live = read_live;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_field_slot
      reg  [38:0] payload;
      reg  [17:0] fields;
      reg  [5:0]  writes;

      always @(*) begin : p_fields
        integer k;
        payload = 39'd0;
        fields = 18'd0;
        writes = 6'd0;
        for (k = 0; k < 4; k = k + 1) begin
          payload = payload | ({39{decide_entry[k]}} & entry_group[k*WIDTH + PAYLOAD + s*39 +: 39]);
          fields = fields | ({18{decide_entry[k]}} & {
            entry_group[k*WIDTH + AGU + s],
            entry_group[k*WIDTH + FAST + s],
            entry_group[k*WIDTH + DST_TAG + s*8 +: 8],
            entry_group[k*WIDTH + ROB + s*8 +: 8]});
          writes = writes | ({6{writes_entry[k]}} & {
            entry_group[k*WIDTH + DST_VALID + s],
            entry_group[k*WIDTH + DST_ARCH + s*5 +: 5]});
        end
      end

      assign group_payload[s*39 +: 39] = payload;
      assign group_agu[s] = fields[17];
      assign group_fast[s] = fields[16];
      assign group_dst_valid[s] = writes[5];
      assign group_dst_arch[s*5 +: 5] = writes[0 +: 5];
      assign group_dst_tag[s*8 +: 8] = fields[8 +: 8];
      assign group_rob[s*8 +: 8] = fields[0 +: 8];
    end
  endgenerate

  // Stall
  // Three groups in all stall both threads, so an accepted group never has
  // more than two groups ahead of it.
  wire [1:0] next_full = admit ? queue_full[3:2] : queue_full[1:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 2'b11;
    end else begin
      stall <= {2{~caps_loaded | guard}} | next_full | cap_full;
    end
  end

  // Decide group fields
  assign group_thread = decide_thread;
  assign group_live = decide_live;
  assign group_src1_tag = read_source1[0 +: 32];
  assign group_src1_valid = read_source1[32 +: 4];
  assign group_src2_tag = read_source2[0 +: 32];
  assign group_src2_valid = read_source2[32 +: 4];
  assign group_producer1 = read_producer1;
  assign group_producer2 = read_producer2;

endmodule
