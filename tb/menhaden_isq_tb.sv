// MENHADEN-ISQ top-level testbench

`timescale 1ns/1ps

`ifndef ISQ_NUM_FIFOS
`define ISQ_NUM_FIFOS 12
`endif

module menhaden_isq_tb;

  localparam int NUM_FIFOS = `ISQ_NUM_FIFOS;
  localparam int SLOTS = 4;
  localparam int PORTS = 6;
  localparam int TAGS = 192;
  localparam int ARCH_REGS = 32;
  localparam int ROB_LIMIT = 120;
  localparam int REMOVED_SIZE = 256;
  localparam int QUEUE_SIZE = 64;
  localparam int RAW_WAKES = 16;
  localparam int NEVER = 32'h3fff_ffff;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Group shapes of the traffic generator
  localparam int SHAPE_SLOTS = 0;
  localparam int SHAPE_CHAIN = 1;
  localparam int SHAPE_PAIR = 2;
  localparam int SHAPE_SPREAD = 3;

  localparam logic [11:0] REG_CONFIG = 12'h000;
  localparam logic [11:0] REG_CAP0 = 12'h004;
  localparam logic [11:0] REG_CAP1 = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_COUNTERS = 12'h010;

  // Design inputs
  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic          disp_valid;
  logic          disp_thread;
  logic [3:0]    disp_uop_valid;
  logic [3:0]    disp_agu;
  logic [3:0]    disp_fast;
  logic [31:0]   disp_src1_tag;
  logic [31:0]   disp_src2_tag;
  logic [31:0]   disp_dst_tag;
  logic [3:0]    disp_src1_valid;
  logic [3:0]    disp_src2_valid;
  logic [3:0]    disp_dst_valid;
  logic [19:0]   disp_src1_arch;
  logic [19:0]   disp_src2_arch;
  logic [19:0]   disp_dst_arch;
  logic [31:0]   disp_rob;
  logic [155:0]  disp_payload;
  logic          flush_valid;
  logic          flush_thread;
  logic          flush_all;
  logic [7:0]    flush_rob;
  logic [3:0]    wake_valid;
  logic [31:0]   wake_tag;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;

  // Design outputs
  wire [1:0]     stall;
  wire [5:0]     iss_valid;
  wire [5:0]     iss_thread;
  wire [47:0]    iss_dst_tag;
  wire [47:0]    iss_src1_tag;
  wire [47:0]    iss_src2_tag;
  wire [5:0]     iss_dst_valid;
  wire [5:0]     iss_src1_valid;
  wire [5:0]     iss_src2_valid;
  wire [275:0]   iss_payload;
  wire [31:0]    apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire [7:0]     scan_out;

  // Model outputs
  wire [1:0]     model_stall;
  wire [5:0]     model_iss_valid;
  wire [5:0]     model_iss_thread;
  wire [47:0]    model_iss_dst_tag;
  wire [47:0]    model_iss_src1_tag;
  wire [47:0]    model_iss_src2_tag;
  wire [5:0]     model_iss_dst_valid;
  wire [5:0]     model_iss_src1_valid;
  wire [5:0]     model_iss_src2_valid;
  wire [275:0]   model_iss_payload;
  wire [31:0]    model_apb_prdata;
  wire           model_apb_pready;
  wire           model_apb_pslverr;
  wire [5:0]       payload_defined;
  wire [5:0]       iss_qualified;
  wire [5:0][15:0] iss_age_cycles;

  menhaden_isq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_thread(disp_thread),
    .disp_uop_valid(disp_uop_valid),
    .disp_agu(disp_agu),
    .disp_fast(disp_fast),
    .disp_src1_tag(disp_src1_tag),
    .disp_src2_tag(disp_src2_tag),
    .disp_dst_tag(disp_dst_tag),
    .disp_src1_valid(disp_src1_valid),
    .disp_src2_valid(disp_src2_valid),
    .disp_dst_valid(disp_dst_valid),
    .disp_src1_arch(disp_src1_arch),
    .disp_src2_arch(disp_src2_arch),
    .disp_dst_arch(disp_dst_arch),
    .disp_rob(disp_rob),
    .disp_payload(disp_payload),
    .flush_valid(flush_valid),
    .flush_thread(flush_thread),
    .flush_all(flush_all),
    .flush_rob(flush_rob),
    .stall(stall),
    .iss_valid(iss_valid),
    .iss_thread(iss_thread),
    .iss_dst_tag(iss_dst_tag),
    .iss_src1_tag(iss_src1_tag),
    .iss_src2_tag(iss_src2_tag),
    .iss_dst_valid(iss_dst_valid),
    .iss_src1_valid(iss_src1_valid),
    .iss_src2_valid(iss_src2_valid),
    .iss_payload(iss_payload),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  isq_model model (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .disp_valid(disp_valid),
    .disp_thread(disp_thread),
    .disp_uop_valid(disp_uop_valid),
    .disp_agu(disp_agu),
    .disp_fast(disp_fast),
    .disp_src1_tag(disp_src1_tag),
    .disp_src2_tag(disp_src2_tag),
    .disp_dst_tag(disp_dst_tag),
    .disp_src1_valid(disp_src1_valid),
    .disp_src2_valid(disp_src2_valid),
    .disp_dst_valid(disp_dst_valid),
    .disp_src1_arch(disp_src1_arch),
    .disp_src2_arch(disp_src2_arch),
    .disp_dst_arch(disp_dst_arch),
    .disp_rob(disp_rob),
    .disp_payload(disp_payload),
    .flush_valid(flush_valid),
    .flush_thread(flush_thread),
    .flush_all(flush_all),
    .flush_rob(flush_rob),
    .stall(model_stall),
    .iss_valid(model_iss_valid),
    .iss_thread(model_iss_thread),
    .iss_dst_tag(model_iss_dst_tag),
    .iss_src1_tag(model_iss_src1_tag),
    .iss_src2_tag(model_iss_src2_tag),
    .iss_dst_valid(model_iss_dst_valid),
    .iss_src1_valid(model_iss_src1_valid),
    .iss_src2_valid(model_iss_src2_valid),
    .iss_payload(model_iss_payload),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(model_apb_prdata),
    .apb_pready(model_apb_pready),
    .apb_pslverr(model_apb_pslverr),
    .payload_defined(payload_defined),
    .iss_qualified(iss_qualified),
    .iss_age_cycles(iss_age_cycles)
  );

  // Micro-op as rename sees it, before tags are assigned
  typedef struct packed {
    logic        valid;
    logic        agu;
    logic        fast;
    logic        src1_valid;
    logic        src2_valid;
    logic        dst_valid;
    logic [4:0]  src1_arch;
    logic [4:0]  src2_arch;
    logic [4:0]  dst_arch;
    logic [31:0] immediate;
    logic [6:0]  opcode;
    logic        force_dst;
    logic [7:0]  forced_tag;
    logic        hold_wake;
    logic [15:0] latency;
    logic        keep_unused;
  } spec_t;

  // Micro-op in flight, indexed by thread and ROB index
  typedef struct packed {
    logic [31:0] id;
    logic        thread;
    logic [1:0]  slot;
    logic [2:0]  port;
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
    logic [7:0]  old_tag;
    logic [7:0]  rob;
    logic [38:0] payload;
    logic [31:0] accept_cycle;
    logic        issued;
    logic [31:0] issue_cycle;
    logic        hold_wake;
    logic        wake_pending;
    logic [31:0] wake_due;
    logic        woken;
    logic [15:0] latency;
    logic [31:0] removed_cycle;
  } record_t;

  // Run control
  string       test_name;
  int          seed;
  real         clk_period_ns;
  int          cycle;
  int          pclk_cycle;
  event        step_done;
  logic        core_seen_reset;
  logic        apb_seen_reset;
  int          core_reset_edges;
  int          apb_reset_edges;
  int          core_edges;
  logic        next_edge_acts;
  int          reset_hold_cycles;
  logic        reset_release_pending;
  logic [31:0] rng_state;

  // Rename state
  logic [7:0]  arch_map [2][ARCH_REGS];
  logic [7:0]  free_list [TAGS];
  int          free_head;
  int          free_count;
  logic        tag_free [TAGS];
  int          tag_selectable [TAGS];
  logic [7:0]  rob_head [2];
  logic [7:0]  rob_tail [2];
  record_t     rob_entry [2][128];
  record_t     removed [REMOVED_SIZE];
  logic        removed_valid [REMOVED_SIZE];
  int          removed_next;
  int          next_id;

  // Directed groups, one queue a thread
  spec_t       queue_ops [2][QUEUE_SIZE][SLOTS];
  logic        queue_force [2][QUEUE_SIZE];
  int          queue_head [2];
  int          queue_tail [2];
  logic        last_thread;

  // Requests from the test sequence to the cycle step
  logic        flush_request;
  logic        flush_request_thread;
  logic        flush_request_all;
  logic [7:0]  flush_request_rob;
  int          raw_wake_cycle [RAW_WAKES];
  logic [7:0]  raw_wake_tag [RAW_WAKES];
  logic        raw_wake_valid [RAW_WAKES];

  // Traffic profile, in percent
  logic        traffic_on;
  logic [1:0]  traffic_threads;
  int          p_group;
  int          p_slot;
  int          p_agu;
  int          p_load;
  int          p_lea;
  int          p_mul;
  int          p_branch;
  int          p_chain;
  int          p_chain_src2;
  int          p_in_group;
  int          p_src2;
  int          p_flush;
  int          p_flush_all;
  int          p_flush_recent;
  int          p_extra_wake;
  int          latency_min;
  int          latency_max;
  int          p_miss;
  int          miss_min;
  int          miss_max;
  logic        agu_pair_burst;
  int          burst_length;
  int          burst_gap;
  int          group_shape;
  int          favoured_thread;

  // Event counts for the counter registers
  logic [31:0] count_disp [2];
  logic [31:0] count_iss [2];
  logic [31:0] count_stall [2];
  logic [31:0] count_flush [2];
  logic        flush_in_flight;
  logic        flush_in_flight_thread;

  // Last issue fields, for the hold check
  logic [5:0]   hold_thread;
  logic [47:0]  hold_dst_tag;
  logic [47:0]  hold_src1_tag;
  logic [47:0]  hold_src2_tag;
  logic [5:0]   hold_dst_valid;
  logic [5:0]   hold_src1_valid;
  logic [5:0]   hold_src2_valid;
  logic [275:0] hold_payload;
  logic         hold_known;
  logic         last_edge_in_reset;

  // Statistics and figures
  int          accepted_uops;
  int          accepted_groups [2];
  int          issued_uops;
  int          removed_issues;
  int          qualified_checked;
  int          worst_qualified_age;
  int          qualified_by_age [8];
  int          contention_worst;
  logic        contention_measure;
  int          last_accept_cycle;
  logic [7:0]  last_accept_rob;
  logic        recent_group;
  logic        recent_thread;
  logic [7:0]  recent_rob;

  // Presented group, for the pins
  logic        group_thread;
  record_t     group_record [SLOTS];
  logic [3:0]  group_valid;

  // Wakeups of this cycle
  int          wakes_this_cycle;
  logic [3:0]  next_wake_valid;
  logic [31:0] next_wake_tag;

  //--------------------------------------------------------------------------
  // Helpers

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int in_flight(input logic thread);
    return int'(8'(rob_tail[thread] - rob_head[thread]));
  endfunction

  function automatic logic rob_younger(input logic [7:0] rob, input logic [7:0] boundary);
    logic [7:0] distance;
    distance = rob - boundary;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  function automatic int port_of(input logic [1:0] slot, input logic agu);
    return agu ? 4 + int'(slot) / 2 : int'(slot);
  endfunction

  function automatic spec_t empty_spec();
    spec_t spec;
    spec = '0;
    return spec;
  endfunction

  // Fast ALU micro-op reading one register and writing another
  function automatic spec_t alu_op(input int src, input int dst);
    spec_t spec;
    spec = '0;
    spec.valid = 1'b1;
    spec.fast = 1'b1;
    spec.src1_valid = src >= 0;
    spec.src1_arch = src >= 0 ? 5'(src) : 5'd0;
    spec.dst_valid = dst >= 0;
    spec.dst_arch = dst >= 0 ? 5'(dst) : 5'd0;
    spec.opcode = 7'h13;
    return spec;
  endfunction

  // Load with its wakeup held until the test releases it
  function automatic spec_t held_load(input int src, input int dst);
    spec_t spec;
    spec = alu_op(src, dst);
    spec.agu = 1'b1;
    spec.fast = 1'b0;
    spec.opcode = 7'h03;
    spec.hold_wake = 1'b1;
    return spec;
  endfunction

  //--------------------------------------------------------------------------
  // Bench state

  task automatic clear_rename();
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < ARCH_REGS; a++)
        arch_map[t][a] = 8'(t * ARCH_REGS + a);
      rob_head[t] = '0;
      rob_tail[t] = '0;
      for (int r = 0; r < 128; r++)
        rob_entry[t][r] = '0;
    end
    free_head = 0;
    free_count = TAGS - 2 * ARCH_REGS;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_free[tag] = tag >= 2 * ARCH_REGS;
      tag_selectable[tag] = 0;
      free_list[tag] = '0;
    end
    for (int k = 0; k < free_count; k++)
      free_list[k] = 8'(2 * ARCH_REGS + k);
    for (int k = 0; k < REMOVED_SIZE; k++) begin
      removed[k] = '0;
      removed_valid[k] = 1'b0;
    end
    removed_next = 0;
    for (int k = 0; k < RAW_WAKES; k++) begin
      raw_wake_valid[k] = 1'b0;
      raw_wake_cycle[k] = 0;
      raw_wake_tag[k] = '0;
    end
    flush_request = 1'b0;
    flush_in_flight = 1'b0;
    flush_in_flight_thread = 1'b0;
    for (int t = 0; t < 2; t++) begin
      count_disp[t] = '0;
      count_iss[t] = '0;
      count_stall[t] = '0;
      count_flush[t] = '0;
    end
  endtask

  task automatic init_bench();
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    disp_valid = 1'b0;
    disp_thread = 1'b0;
    disp_uop_valid = '0;
    disp_agu = '0;
    disp_fast = '0;
    disp_src1_tag = '0;
    disp_src2_tag = '0;
    disp_dst_tag = '0;
    disp_src1_valid = '0;
    disp_src2_valid = '0;
    disp_dst_valid = '0;
    disp_src1_arch = '0;
    disp_src2_arch = '0;
    disp_dst_arch = '0;
    disp_rob = '0;
    disp_payload = '0;
    flush_valid = 1'b0;
    flush_thread = 1'b0;
    flush_all = 1'b0;
    flush_rob = '0;
    wake_valid = '0;
    wake_tag = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    cycle = 0;
    pclk_cycle = 0;
    core_seen_reset = 1'b0;
    core_resets = 0;
    pclk_edges_after_reset = 0;
    apb_seen_reset = 1'b0;
    core_edges = 0;
    next_edge_acts = 1'b0;
    reset_hold_cycles = 0;
    reset_release_pending = 1'b0;
    next_id = 1;
    last_thread = 1'b0;
    for (int t = 0; t < 2; t++) begin
      queue_head[t] = 0;
      queue_tail[t] = 0;
      accepted_groups[t] = 0;
    end
    traffic_on = 1'b0;
    traffic_threads = 2'b11;
    agu_pair_burst = 1'b0;
    burst_length = 3;
    burst_gap = 5;
    hold_known = 1'b0;
    hold_thread = '0;
    hold_dst_tag = '0;
    hold_src1_tag = '0;
    hold_src2_tag = '0;
    hold_dst_valid = '0;
    hold_src1_valid = '0;
    hold_src2_valid = '0;
    hold_payload = '0;
    last_edge_in_reset = 1'b1;
    accepted_uops = 0;
    issued_uops = 0;
    removed_issues = 0;
    qualified_checked = 0;
    worst_qualified_age = 0;
    for (int k = 0; k < 8; k++)
      qualified_by_age[k] = 0;
    contention_worst = 0;
    contention_measure = 1'b0;
    last_accept_cycle = -1;
    last_accept_rob = '0;
    group_thread = 1'b0;
    group_valid = '0;
    for (int s = 0; s < SLOTS; s++)
      group_record[s] = '0;
    wakes_this_cycle = 0;
    next_wake_valid = '0;
    next_wake_tag = '0;
    set_profile_quiet();
    clear_rename();
  endtask

  task automatic set_profile_quiet();
    p_group = 0;
    p_slot = 0;
    p_agu = 0;
    p_load = 0;
    p_lea = 0;
    p_mul = 0;
    p_branch = 0;
    p_chain = 0;
    p_chain_src2 = 0;
    p_in_group = 0;
    p_src2 = 0;
    p_flush = 0;
    p_flush_all = 0;
    p_flush_recent = 0;
    p_extra_wake = 0;
    latency_min = 1;
    latency_max = 3;
    p_miss = 0;
    miss_min = 20;
    miss_max = 40;
    group_shape = SHAPE_SLOTS;
    favoured_thread = -1;
  endtask

  // Sustained four-wide traffic, every micro-op extending its slot's chain
  task automatic set_profile_workload();
    set_profile_quiet();
    p_group = 100;
    p_slot = 100;
    p_agu = 22;
    p_load = 55;
    p_lea = 45;
    p_mul = 5;
    p_branch = 0;
    p_chain = 100;
    p_src2 = 15;
    latency_min = 1;
    latency_max = 2;
  endtask

  // Irregular traffic with flushes and misses
  task automatic set_profile_random();
    set_profile_quiet();
    p_group = 75;
    p_slot = 70;
    p_agu = 35;
    p_load = 50;
    p_lea = 20;
    p_mul = 15;
    p_branch = 10;
    p_chain = 50;
    p_chain_src2 = 40;
    p_in_group = 20;
    p_src2 = 50;
    p_flush = 3;
    p_flush_all = 25;
    p_flush_recent = 30;
    p_extra_wake = 5;
    latency_min = 1;
    latency_max = 6;
    p_miss = 4;
    miss_min = 20;
    miss_max = 90;
  endtask

  //--------------------------------------------------------------------------
  // Clocks and edge bookkeeping

  // Judge outputs only after three edges in reset, because a synchronizer
  // that starts released from a random state resets the logic one edge late
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges < 3 ? core_reset_edges + 1 : 3;
      core_seen_reset <= core_seen_reset || core_reset_edges >= 2;
      core_edges <= 0;
    end else if (core_edges < 3) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    if (!presetn) begin
      apb_reset_edges <= apb_reset_edges < 3 ? apb_reset_edges + 1 : 3;
      apb_seen_reset <= apb_seen_reset || apb_reset_edges >= 2;
    end
  end

  //--------------------------------------------------------------------------
  // Output comparison

  task automatic compare_field(input string name, input int port, input logic [63:0] design_value,
                               input logic [63:0] model_value);
    if (design_value !== model_value)
      fail($sformatf("%s port %0d: design %0h, model %0h", name, port, design_value, model_value));
  endtask

  task automatic compare_core_outputs();
    if (stall !== model_stall)
      fail($sformatf("stall: design %b, model %b", stall, model_stall));
    for (int p = 0; p < PORTS; p++) begin
      compare_field("iss_valid", p, 64'(iss_valid[p]), 64'(model_iss_valid[p]));
      compare_field("iss_thread", p, 64'(iss_thread[p]), 64'(model_iss_thread[p]));
      compare_field("iss_dst_tag", p, 64'(iss_dst_tag[p*8 +: 8]), 64'(model_iss_dst_tag[p*8 +: 8]));
      compare_field("iss_src1_tag", p, 64'(iss_src1_tag[p*8 +: 8]), 64'(model_iss_src1_tag[p*8 +: 8]));
      compare_field("iss_src2_tag", p, 64'(iss_src2_tag[p*8 +: 8]), 64'(model_iss_src2_tag[p*8 +: 8]));
      compare_field("iss_dst_valid", p, 64'(iss_dst_valid[p]), 64'(model_iss_dst_valid[p]));
      compare_field("iss_src1_valid", p, 64'(iss_src1_valid[p]), 64'(model_iss_src1_valid[p]));
      compare_field("iss_src2_valid", p, 64'(iss_src2_valid[p]), 64'(model_iss_src2_valid[p]));
      if (payload_defined[p])
        compare_field("iss_payload", p, 64'(iss_payload[p*46 +: 46]), 64'(model_iss_payload[p*46 +: 46]));
    end
  endtask

  always @(negedge pclk) begin
    if (apb_seen_reset) begin
      if (apb_prdata !== model_apb_prdata || apb_pready !== model_apb_pready ||
          apb_pslverr !== model_apb_pslverr)
        fail($sformatf("APB pclk cycle %0d: design prdata %h pready %b pslverr %b, model prdata %h pready %b pslverr %b",
                       pclk_cycle, apb_prdata, apb_pready, apb_pslverr, model_apb_prdata,
                       model_apb_pready, model_apb_pslverr));
      if (!apb_pready && (apb_prdata != '0 || apb_pslverr))
        fail($sformatf("APB pclk cycle %0d: prdata %h pslverr %b outside a completing cycle",
                       pclk_cycle, apb_prdata, apb_pslverr));
    end
  end

  // Check that idle issue ports hold their fields, and read zero after reset
  task automatic check_issue_hold();
    if (last_edge_in_reset) begin
      if (iss_valid != '0 || iss_thread != '0 || iss_dst_tag != '0 || iss_src1_tag != '0 ||
          iss_src2_tag != '0 || iss_dst_valid != '0 || iss_src1_valid != '0 || iss_src2_valid != '0)
        fail("issue outputs other than iss_payload are not zero after a reset edge");
      hold_thread = '0;
      hold_dst_tag = '0;
      hold_src1_tag = '0;
      hold_src2_tag = '0;
      hold_dst_valid = '0;
      hold_src1_valid = '0;
      hold_src2_valid = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!iss_valid[p] && hold_known) begin
        if (iss_thread[p] != hold_thread[p] || iss_dst_tag[p*8 +: 8] != hold_dst_tag[p*8 +: 8] ||
            iss_src1_tag[p*8 +: 8] != hold_src1_tag[p*8 +: 8] ||
            iss_src2_tag[p*8 +: 8] != hold_src2_tag[p*8 +: 8] ||
            iss_dst_valid[p] != hold_dst_valid[p] || iss_src1_valid[p] != hold_src1_valid[p] ||
            iss_src2_valid[p] != hold_src2_valid[p])
          fail($sformatf("port %0d changed its issue fields while iss_valid is 0", p));
        if (payload_defined[p] && iss_payload[p*46 +: 46] != hold_payload[p*46 +: 46])
          fail($sformatf("port %0d changed iss_payload while iss_valid is 0", p));
      end
      hold_thread[p] = iss_thread[p];
      hold_dst_tag[p*8 +: 8] = iss_dst_tag[p*8 +: 8];
      hold_src1_tag[p*8 +: 8] = iss_src1_tag[p*8 +: 8];
      hold_src2_tag[p*8 +: 8] = iss_src2_tag[p*8 +: 8];
      hold_dst_valid[p] = iss_dst_valid[p];
      hold_src1_valid[p] = iss_src1_valid[p];
      hold_src2_valid[p] = iss_src2_valid[p];
      hold_payload[p*46 +: 46] = iss_payload[p*46 +: 46];
    end
    hold_known = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Issue bus scoreboard

  function automatic int find_removed(input logic thread, input logic [6:0] rob7);
    int found;
    found = -1;
    for (int k = 0; k < REMOVED_SIZE; k++)
      if (removed_valid[k] && removed[k].thread == thread && removed[k].rob[6:0] == rob7)
        if (found < 0 || removed[k].removed_cycle > removed[found].removed_cycle)
          found = k;
    return found;
  endfunction

  function automatic logic fields_match(input record_t entry, input int p);
    return iss_thread[p] == entry.thread &&
           iss_dst_tag[p*8 +: 8] == entry.dst_tag && iss_dst_valid[p] == entry.dst_valid &&
           iss_src1_tag[p*8 +: 8] == entry.src1_tag && iss_src1_valid[p] == entry.src1_valid &&
           iss_src2_tag[p*8 +: 8] == entry.src2_tag && iss_src2_valid[p] == entry.src2_valid &&
           iss_payload[p*46 +: 46] == {entry.rob[6:0], entry.payload};
  endfunction

  task automatic check_ready(input record_t entry, input int p);
    if (entry.src1_valid && tag_selectable[entry.src1_tag] > cycle - 1)
      fail($sformatf("port %0d issued thread %0d ROB %0d before source 1 (tag %0d) was ready",
                     p, entry.thread, entry.rob, entry.src1_tag));
    if (entry.src2_valid && tag_selectable[entry.src2_tag] > cycle - 1)
      fail($sformatf("port %0d issued thread %0d ROB %0d before source 2 (tag %0d) was ready",
                     p, entry.thread, entry.rob, entry.src2_tag));
  endtask

  function automatic int draw_latency(input record_t entry);
    if (entry.latency != 0)
      return int'(entry.latency);
    if (chance(p_miss))
      return random_range(miss_min, miss_max);
    return random_range(latency_min, latency_max);
  endfunction

  task automatic process_issue_bus();
    for (int p = 0; p < PORTS; p++) begin
      if (iss_valid[p]) begin : issue_port
        logic        thread;
        logic [6:0]  rob7;
        int          age;
        thread = iss_thread[p];
        rob7 = iss_payload[p*46 + 39 +: 7];
        issued_uops++;
        count_iss[thread] = count_iss[thread] + 1;
        if (in_flight(thread) > 0 && 8'(rob_entry[thread][rob7].rob - rob_head[thread]) < 8'(in_flight(thread)) &&
            rob_entry[thread][rob7].id != '0 && !rob_entry[thread][rob7].issued) begin : live_entry
          record_t entry;
          entry = rob_entry[thread][rob7];
          if (entry.port != 3'(p))
            fail($sformatf("thread %0d ROB %0d issued on port %0d, expected port %0d",
                           thread, entry.rob, p, entry.port));
          if (!fields_match(entry, p))
            fail($sformatf("thread %0d ROB %0d on port %0d: tags, valid bits or payload differ from dispatch",
                           thread, entry.rob, p));
          check_ready(entry, p);
          age = cycle - int'(entry.accept_cycle);
          if (iss_qualified[p]) begin
            qualified_checked++;
            if (age > worst_qualified_age)
              worst_qualified_age = age;
            qualified_by_age[age < 7 ? age : 7]++;
            if (age > 6)
              fail($sformatf("thread %0d ROB %0d qualified for the 6-cycle bound but issued %0d cycles after acceptance",
                             thread, entry.rob, age));
            if (int'(iss_age_cycles[p]) != age)
              fail($sformatf("model age %0d differs from the bench's %0d on port %0d",
                             iss_age_cycles[p], age, p));
          end
          if (contention_measure && entry.agu && entry.slot < 2 && age > contention_worst)
            contention_worst = age;
          entry.issued = 1'b1;
          entry.issue_cycle = 32'(cycle);
          if (entry.dst_valid && entry.fast)
            tag_selectable[entry.dst_tag] = cycle;
          if (entry.dst_valid && !entry.fast && !entry.hold_wake) begin
            entry.wake_pending = 1'b1;
            entry.wake_due = 32'(cycle + draw_latency(entry));
          end
          rob_entry[thread][rob7] = entry;
        end else begin : other_entry
          int k;
          k = find_removed(thread, rob7);
          if (k < 0)
            fail($sformatf("port %0d issued thread %0d ROB %0d, which is not waiting", p, thread, rob7));
          if (!fields_match(removed[k], p))
            fail($sformatf("port %0d issued thread %0d ROB %0d with fields of no waiting micro-op",
                           p, thread, rob7));
          if (removed[k].issued)
            fail($sformatf("thread %0d ROB %0d issued twice", thread, rob7));
          if (cycle > int'(removed[k].removed_cycle) + 1)
            fail($sformatf("thread %0d ROB %0d issued in cycle %0d, after the flush of cycle %0d removed it",
                           thread, rob7, cycle, removed[k].removed_cycle));
          if (int'(removed[k].port) != p)
            fail($sformatf("removed thread %0d ROB %0d issued on port %0d, expected %0d",
                           thread, rob7, p, removed[k].port));
          check_ready(removed[k], p);
          removed[k].issued = 1'b1;
          removed_issues++;
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Execution side: wakeups and commit

  task automatic add_wake(input logic [7:0] tag);
    if (wakes_this_cycle >= 4)
      fail("bench tried to send more than four wakeups in a cycle");
    next_wake_valid[wakes_this_cycle] = 1'b1;
    next_wake_tag[wakes_this_cycle*8 +: 8] = tag;
    wakes_this_cycle++;
  endtask

  task automatic send_wakes();
    int    best_thread;
    int    best_index;
    int    best_due;
    for (int k = 0; k < RAW_WAKES; k++)
      if (raw_wake_valid[k] && raw_wake_cycle[k] == cycle && wakes_this_cycle < 4) begin
        add_wake(raw_wake_tag[k]);
        raw_wake_valid[k] = 1'b0;
      end
    while (wakes_this_cycle < 4) begin
      best_thread = -1;
      best_index = 0;
      best_due = NEVER;
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < in_flight(1'(t)); k++) begin : scan
          logic [6:0] index;
          index = 7'(rob_head[t] + 8'(k));
          if (rob_entry[t][index].wake_pending && int'(rob_entry[t][index].wake_due) <= cycle &&
              int'(rob_entry[t][index].wake_due) < best_due) begin
            best_thread = t;
            best_index = int'(index);
            best_due = int'(rob_entry[t][index].wake_due);
          end
        end
      if (best_thread < 0)
        break;
      add_wake(rob_entry[best_thread][best_index].dst_tag);
      rob_entry[best_thread][best_index].wake_pending = 1'b0;
      rob_entry[best_thread][best_index].woken = 1'b1;
      tag_selectable[rob_entry[best_thread][best_index].dst_tag] = cycle + 1;
      // Repeat a wakeup now and then, which must have no effect
      if (wakes_this_cycle < 4 && chance(p_extra_wake))
        add_wake(rob_entry[best_thread][best_index].dst_tag);
    end

    // Wake the tag of an issued fast producer, which is ready already
    if (wakes_this_cycle < 4 && chance(p_extra_wake)) begin : ready_tag
      logic       thread;
      logic [6:0] index;
      thread = 1'(random_below(2));
      if (in_flight(thread) > 0) begin
        index = 7'(rob_head[thread] + 8'(random_below(in_flight(thread))));
        if (rob_entry[thread][index].issued && rob_entry[thread][index].fast && rob_entry[thread][index].dst_valid)
          add_wake(rob_entry[thread][index].dst_tag);
      end
    end
  endtask

  task automatic free_tag(input logic [7:0] tag);
    if (tag_free[tag])
      fail($sformatf("bench freed tag %0d twice", tag));
    tag_free[tag] = 1'b1;
    free_list[(free_head + free_count) % TAGS] = tag;
    free_count++;
  endtask

  task automatic commit();
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 4 && in_flight(1'(t)) > 0; n++) begin : commit_one
        record_t entry;
        entry = rob_entry[t][rob_head[t][6:0]];
        if (!entry.issued || entry.issue_cycle > 32'(cycle))
          break;
        if (entry.dst_valid && !entry.fast && !entry.woken)
          break;
        if (entry.dst_valid)
          free_tag(entry.old_tag);
        rob_entry[t][rob_head[t][6:0]].id = '0;
        rob_head[t] = rob_head[t] + 8'd1;
      end
  endtask

  task automatic release_wake(input logic thread, input logic [7:0] rob);
    record_t entry;
    entry = rob_entry[thread][rob[6:0]];
    if (entry.id == '0 || !entry.hold_wake)
      fail($sformatf("bench has no held load at thread %0d ROB %0d", thread, rob));
    rob_entry[thread][rob[6:0]].hold_wake = 1'b0;
    if (entry.issued) begin
      rob_entry[thread][rob[6:0]].wake_pending = 1'b1;
      rob_entry[thread][rob[6:0]].wake_due = 32'(cycle + 1);
    end
  endtask

  task automatic release_all_wakes();
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < in_flight(1'(t)); k++) begin : scan
        logic [6:0] index;
        index = 7'(rob_head[t] + 8'(k));
        if (rob_entry[t][index].hold_wake)
          release_wake(1'(t), rob_entry[t][index].rob);
      end
  endtask

  //--------------------------------------------------------------------------
  // Rename and dispatch

  function automatic logic [7:0] take_tag(input logic force_tag, input logic [7:0] wanted);
    logic [7:0] tag;
    if (force_tag) begin
      for (int k = 0; k < free_count; k++)
        if (free_list[(free_head + k) % TAGS] == wanted) begin
          free_list[(free_head + k) % TAGS] = free_list[free_head];
          free_list[free_head] = wanted;
        end
      if (free_list[free_head] != wanted || !tag_free[wanted])
        return 8'hFF;
    end
    tag = free_list[free_head];
    free_head = (free_head + 1) % TAGS;
    free_count--;
    tag_free[tag] = 1'b0;
    return tag;
  endfunction

  // Rename a group; with commit_group 0 only the pin values are formed
  task automatic rename_group(input logic thread, input spec_t ops [SLOTS], input logic commit_group);
    logic [7:0] map_copy [ARCH_REGS];
    logic [7:0] rob;
    for (int a = 0; a < ARCH_REGS; a++)
      map_copy[a] = arch_map[thread][a];
    rob = rob_tail[thread];
    group_thread = thread;
    group_valid = '0;
    for (int s = 0; s < SLOTS; s++) begin : rename_slot
      record_t entry;
      spec_t   spec;
      spec = ops[s];
      entry = '0;
      if (spec.valid) begin
        group_valid[s] = 1'b1;
        entry.thread = thread;
        entry.slot = 2'(s);
        entry.agu = spec.agu;
        entry.fast = spec.fast;
        entry.port = 3'(port_of(2'(s), spec.agu));
        entry.src1_valid = spec.src1_valid;
        entry.src2_valid = spec.src2_valid;
        entry.dst_valid = spec.dst_valid;
        entry.src1_tag = spec.src1_valid ? map_copy[spec.src1_arch] : 8'(random_below(TAGS));
        entry.src2_tag = spec.src2_valid ? map_copy[spec.src2_arch] : 8'(random_below(TAGS));
        entry.src1_arch = spec.src1_arch;
        entry.src2_arch = spec.src2_arch;
        entry.dst_arch = spec.dst_arch;
        entry.rob = rob;
        entry.payload = {spec.immediate ^ random32(), spec.opcode};
        if (!spec.src1_valid)
          entry.src1_arch = 5'(random_below(32));
        if (!spec.src2_valid)
          entry.src2_arch = 5'(random_below(32));
        if (!spec.dst_valid && !spec.keep_unused)
          entry.dst_arch = 5'(random_below(32));
        entry.hold_wake = spec.hold_wake;
        entry.latency = spec.latency;
        entry.accept_cycle = 32'(cycle);
        if (spec.dst_valid) begin
          entry.old_tag = map_copy[spec.dst_arch];
          if (commit_group) begin
            entry.dst_tag = take_tag(spec.force_dst, spec.forced_tag);
            if (entry.dst_tag == 8'hFF)
              fail($sformatf("tag %0d is not free for a directed case", spec.forced_tag));
            tag_selectable[entry.dst_tag] = NEVER;
          end else begin
            entry.dst_tag = free_list[(free_head + s) % TAGS];
          end
          map_copy[spec.dst_arch] = entry.dst_tag;
        end else begin
          entry.dst_tag = 8'(random_below(TAGS));
        end
        if (commit_group) begin
          entry.id = 32'(next_id);
          next_id++;
          rob_entry[thread][rob[6:0]] = entry;
        end
        rob = rob + 8'd1;
      end else begin
        // Fill an empty slot with arbitrary fields
        entry.agu = 1'(random_below(2));
        entry.fast = 1'(random_below(2));
        entry.src1_valid = 1'(random_below(2));
        entry.src2_valid = 1'(random_below(2));
        entry.dst_valid = 1'(random_below(2));
        entry.src1_tag = 8'(random_below(256));
        entry.src2_tag = 8'(random_below(256));
        entry.dst_tag = 8'(random_below(256));
        entry.src1_arch = 5'(random_below(32));
        entry.src2_arch = 5'(random_below(32));
        entry.dst_arch = 5'(random_below(32));
        entry.rob = 8'(random_below(256));
        entry.payload = {random32(), 7'(random_below(128))};
      end
      group_record[s] = entry;
    end
    if (commit_group) begin
      for (int a = 0; a < ARCH_REGS; a++)
        arch_map[thread][a] = map_copy[a];
      rob_tail[thread] = rob;
    end
  endtask

  function automatic int group_size(input spec_t ops [SLOTS]);
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++)
      if (ops[s].valid)
        n++;
    return n;
  endfunction

  function automatic logic group_fits(input logic thread, input spec_t ops [SLOTS]);
    int dsts;
    dsts = 0;
    for (int s = 0; s < SLOTS; s++)
      if (ops[s].valid && ops[s].dst_valid)
        dsts++;
    return free_count >= dsts + 4 && in_flight(thread) + group_size(ops) <= ROB_LIMIT;
  endfunction

  // Fast ALU group whose slot 0 reads a register that no group of the shape
  // writes, so groups are independent. In a chain each slot reads the slot
  // below it; in a pair only slot 1 reads slot 0. A spread group has no
  // dependence at all, and slots 1 to 3 are used with p_slot percent.
  task automatic shaped_group(output spec_t ops [SLOTS]);
    for (int s = 0; s < SLOTS; s++) begin
      if (s == 0 || group_shape == SHAPE_CHAIN || (group_shape == SHAPE_PAIR && s == 1))
        ops[s] = alu_op(s == 0 ? random_range(26, 31) : 7 + s, 8 + s);
      else
        ops[s] = alu_op(random_range(26, 31), 8 + s);
      ops[s].immediate = random32();
      if (group_shape == SHAPE_SPREAD && s > 0)
        ops[s].valid = chance(p_slot);
    end
  endtask

  // Random group for the traffic profile
  task automatic random_group(output spec_t ops [SLOTS]);
    logic burst;
    if (group_shape != SHAPE_SLOTS) begin
      shaped_group(ops);
      return;
    end
    burst = agu_pair_burst && ((cycle % (burst_length + burst_gap)) < burst_length);
    for (int s = 0; s < SLOTS; s++) begin : slot_op
      spec_t spec;
      int    kind;
      spec = '0;
      if (chance(p_slot) || burst) begin
        spec.valid = 1'b1;
        spec.immediate = random32();
        spec.src1_arch = 5'(random_range(1, 31));
        spec.src2_arch = 5'(random_range(1, 31));
        spec.dst_arch = 5'(random_range(8, 31));
        spec.src1_valid = 1'b1;
        spec.src2_valid = chance(p_src2);
        kind = random_below(100);
        if (burst && s < 2) begin
          // Independent address micro-ops, two a cycle in slot pair 0
          spec.agu = 1'b1;
          spec.fast = 1'b1;
          spec.dst_valid = 1'b1;
          spec.src1_arch = 5'(random_range(26, 31));
          spec.src2_valid = 1'b0;
          spec.dst_arch = 5'(random_range(16, 25));
          spec.opcode = 7'h17;
        end else if (agu_pair_burst && s < 2) begin
          spec.fast = 1'b1;
          spec.dst_valid = 1'b1;
          spec.src1_arch = 5'(1 + s);
          spec.dst_arch = 5'(1 + s);
          spec.opcode = 7'h33;
        end else if (!agu_pair_burst && kind < p_agu) begin
          spec.agu = 1'b1;
          kind = random_below(100);
          if (kind < p_load) begin
            spec.dst_valid = 1'b1;
            spec.opcode = 7'h03;
          end else if (kind < p_load + p_lea) begin
            spec.fast = 1'b1;
            spec.dst_valid = 1'b1;
            spec.opcode = 7'h17;
          end else begin
            spec.src2_valid = 1'b1;
            spec.opcode = 7'h23;
          end
        end else begin
          kind = random_below(100);
          if (kind < p_mul) begin
            spec.dst_valid = 1'b1;
            spec.opcode = 7'h3B;
          end else if (kind < p_mul + p_branch) begin
            spec.src2_valid = 1'b1;
            spec.opcode = 7'h63;
          end else begin
            spec.fast = 1'b1;
            spec.dst_valid = 1'b1;
            spec.opcode = 7'h33;
          end
        end
        // Extend the slot's chain, which keeps appending to one FIFO
        if (!burst && spec.dst_valid && chance(p_chain)) begin
          // Carry some chains on source 2, so that source 1 is read from the
          // ready table when the micro-op moves up into its FIFO's head
          if (p_chain_src2 > 0 && chance(p_chain_src2)) begin
            spec.src2_valid = 1'b1;
            spec.src2_arch = 5'(1 + s);
          end else begin
            spec.src1_arch = 5'(1 + s);
          end
          spec.dst_arch = 5'(1 + s);
        end
        // Read the slot below, so that this micro-op appends behind it
        if (!burst && s > 0 && ops[s-1].valid && ops[s-1].dst_valid && chance(p_in_group))
          spec.src1_arch = ops[s-1].dst_arch;
        // Keep the burst's source registers unwritten
        if (agu_pair_burst && spec.dst_arch > 5'd25)
          spec.dst_arch = 5'(random_range(8, 25));
        // Unused sources and destinations carry arbitrary fields
        if (!spec.src2_valid)
          spec.src2_arch = 5'(random_below(32));
      end
      ops[s] = spec;
    end
  endtask

  task automatic record_acceptance(input logic thread);
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++)
      if (group_valid[s])
        n++;
    accepted_uops += n;
    accepted_groups[thread]++;
    count_disp[thread] = count_disp[thread] + 32'(n);
    last_accept_cycle = cycle;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (group_valid[s])
        last_accept_rob = group_record[s].rob;
  endtask

  task automatic drive_group(input logic present);
    disp_valid = present;
    disp_thread = group_thread;
    disp_uop_valid = present ? group_valid : 4'(random_below(16));
    for (int s = 0; s < SLOTS; s++) begin
      disp_agu[s] = group_record[s].agu;
      disp_fast[s] = group_record[s].fast;
      disp_src1_tag[s*8 +: 8] = group_record[s].src1_tag;
      disp_src2_tag[s*8 +: 8] = group_record[s].src2_tag;
      disp_dst_tag[s*8 +: 8] = group_record[s].dst_tag;
      disp_src1_valid[s] = group_record[s].src1_valid;
      disp_src2_valid[s] = group_record[s].src2_valid;
      disp_dst_valid[s] = group_record[s].dst_valid;
      disp_src1_arch[s*5 +: 5] = group_record[s].src1_arch;
      disp_src2_arch[s*5 +: 5] = group_record[s].src2_arch;
      disp_dst_arch[s*5 +: 5] = group_record[s].dst_arch;
      disp_rob[s*8 +: 8] = group_record[s].rob;
      disp_payload[s*39 +: 39] = group_record[s].payload;
    end
  endtask

  // Choose, rename and present this cycle's group
  task automatic dispatch();
    spec_t ops [SLOTS];
    logic  thread;
    logic  found;
    logic  force_present;
    logic  accepted;
    found = 1'b0;
    force_present = 1'b0;
    thread = !last_thread;
    for (int k = 0; k < 2 && !found; k++) begin
      logic t;
      t = k == 0 ? thread : !thread;
      if (queue_head[t] != queue_tail[t]) begin
        force_present = queue_force[t][queue_head[t] % QUEUE_SIZE];
        for (int s = 0; s < SLOTS; s++)
          ops[s] = queue_ops[t][queue_head[t] % QUEUE_SIZE][s];
        if ((!stall[t] || force_present) && group_fits(t, ops)) begin
          thread = t;
          found = 1'b1;
        end
      end
    end
    if (!found && traffic_on && chance(p_group)) begin
      if (favoured_thread >= 0)
        thread = 1'(favoured_thread);
      for (int k = 0; k < 2 && !found; k++) begin
        logic t;
        t = k == 0 ? thread : !thread;
        if (traffic_threads[t] && !stall[t] && queue_head[t] == queue_tail[t]) begin
          random_group(ops);
          if (group_size(ops) > 0 && group_fits(t, ops)) begin
            thread = t;
            found = 1'b1;
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++)
      group_record[s] = '0;
    group_valid = '0;
    if (!found) begin
      // Idle dispatch pins carry arbitrary values
      for (int s = 0; s < SLOTS; s++) begin
        group_record[s].src1_tag = 8'(random_below(256));
        group_record[s].src2_tag = 8'(random_below(256));
        group_record[s].dst_tag = 8'(random_below(256));
        group_record[s].rob = 8'(random_below(256));
        group_record[s].payload = {random32(), 7'(random_below(128))};
        group_record[s].src1_valid = 1'(random_below(2));
        group_record[s].dst_valid = 1'(random_below(2));
        group_record[s].agu = 1'(random_below(2));
      end
      group_thread = 1'(random_below(2));
      drive_group(1'b0);
      return;
    end

    accepted = !stall[thread] && next_edge_acts && group_size(ops) > 0;
    rename_group(thread, ops, accepted);
    if (accepted) begin
      record_acceptance(thread);
      last_thread = thread;
      if (queue_head[thread] != queue_tail[thread])
        queue_head[thread]++;
    end
    drive_group(1'b1);
  endtask

  // Group being built by a directed case
  spec_t       group_ops [SLOTS];

  // Queue the directed group in group_ops for a thread
  task automatic push_group(input logic thread, input logic force_present);
    if (queue_tail[thread] - queue_head[thread] >= QUEUE_SIZE)
      fail("directed group queue overflow");
    for (int s = 0; s < SLOTS; s++)
      queue_ops[thread][queue_tail[thread] % QUEUE_SIZE][s] = group_ops[s];
    queue_force[thread][queue_tail[thread] % QUEUE_SIZE] = force_present;
    queue_tail[thread]++;
  endtask

  //--------------------------------------------------------------------------
  // Flush

  task automatic remove_entries(input logic thread, input logic all, input logic [7:0] keep_rob);
    while (in_flight(thread) > 0) begin : remove_one
      logic [7:0] index;
      record_t    entry;
      index = rob_tail[thread] - 8'd1;
      entry = rob_entry[thread][index[6:0]];
      if (!all && !rob_younger(entry.rob, keep_rob))
        break;
      if (entry.dst_valid) begin
        arch_map[thread][entry.dst_arch] = entry.old_tag;
        free_tag(entry.dst_tag);
      end
      entry.removed_cycle = 32'(cycle);
      removed[removed_next] = entry;
      removed_valid[removed_next] = 1'b1;
      removed_next = (removed_next + 1) % REMOVED_SIZE;
      rob_entry[thread][index[6:0]].id = '0;
      rob_tail[thread] = index;
    end
  endtask

  task automatic drive_flush();
    logic       present;
    logic       thread;
    logic       all;
    logic [7:0] keep_rob;
    present = 1'b0;
    thread = 1'(random_below(2));
    all = 1'b0;
    keep_rob = 8'(random_below(256));
    if (flush_request) begin
      present = 1'b1;
      thread = flush_request_thread;
      all = flush_request_all;
      keep_rob = flush_request_rob;
      flush_request = 1'b0;
    end else if (traffic_on && chance(p_flush)) begin
      present = 1'b1;
      all = chance(p_flush_all);
      if (recent_group && chance(p_flush_recent)) begin
        // Cut the group accepted at the last edge, which meets it in its write stage
        thread = recent_thread;
        keep_rob = recent_rob + 8'(random_below(3));
      end else if (in_flight(thread) > 0) begin
        keep_rob = rob_head[thread] + 8'(random_below(in_flight(thread) + 1)) - 8'd1;
      end
    end
    if (present && !next_edge_acts)
      present = 1'b0;
    if (present) begin
      remove_entries(thread, all, keep_rob);
      flush_in_flight = 1'b1;
      flush_in_flight_thread = thread;
    end
    flush_valid = present;
    flush_thread = thread;
    flush_all = all;
    flush_rob = keep_rob;
  endtask

  //--------------------------------------------------------------------------
  // Core reset from the cycle step

  task automatic core_reset_begin();
    rst_n = 1'b0;
    clear_rename();
  endtask

  //--------------------------------------------------------------------------
  // Cycle step, at every falling clk edge

  task automatic cycle_step();
    last_edge_in_reset = !rst_n || core_edges < 3;
    if (core_seen_reset) begin
      compare_core_outputs();
      check_issue_hold();
      process_issue_bus();
    end

    // Drive the core reset
    if (reset_hold_cycles > 0) begin
      if (rst_n)
        core_reset_begin();
      reset_hold_cycles--;
      if (reset_hold_cycles == 0)
        reset_release_pending = 1'b1;
    end else if (reset_release_pending) begin
      rst_n = 1'b1;
      reset_release_pending = 1'b0;
    end
    next_edge_acts = rst_n && core_edges >= 2;
    if (!rst_n)
      clear_rename();

    // Count the flush applied at the coming edge
    if (flush_in_flight) begin
      if (next_edge_acts)
        count_flush[flush_in_flight_thread] = count_flush[flush_in_flight_thread] + 1;
      flush_in_flight = 1'b0;
    end

    for (int t = 0; t < 2; t++)
      if (next_edge_acts && stall[t])
        count_stall[t] = count_stall[t] + 1;

    wakes_this_cycle = 0;
    next_wake_valid = '0;
    next_wake_tag = '0;
    for (int k = 0; k < 4; k++)
      next_wake_tag[k*8 +: 8] = 8'(random_below(256));
    if (next_edge_acts) begin
      send_wakes();
      commit();
    end
    recent_group = last_accept_cycle == cycle - 1;
    recent_thread = last_thread;
    recent_rob = last_accept_rob;
    dispatch();
    drive_flush();
    wake_valid = next_wake_valid;
    wake_tag = next_wake_tag;
  endtask

  always @(negedge clk) begin
    cycle_step();
    -> step_done;
  end

  //--------------------------------------------------------------------------
  // Sequence helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(step_done);
  endtask

  task automatic phase(input string name);
    $display("[cycle %0d] %s", cycle, name);
  endtask

  task automatic request_core_reset(input int cycles);
    reset_hold_cycles = cycles;
  endtask

  task automatic wait_stall_clear(input int limit);
    int waited;
    waited = 0;
    while (stall != 2'b00) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("stall still %b after %0d cycles", stall, limit));
    end
  endtask

  function automatic int total_in_flight();
    return in_flight(1'b0) + in_flight(1'b1);
  endfunction

  function automatic int total_groups();
    return accepted_groups[0] + accepted_groups[1];
  endfunction

  function automatic logic queues_empty();
    return queue_head[0] == queue_tail[0] && queue_head[1] == queue_tail[1];
  endfunction

  // The sequence tasks below run in server processes of their own, so that
  // each body is compiled once however often the tests call it.

  event        quiesce_go;
  event        quiesce_done;
  int          quiesce_limit;

  // Stop traffic and wait until every accepted micro-op has issued and committed
  task automatic quiesce(input int limit);
    quiesce_limit = limit;
    -> quiesce_go;
    @(quiesce_done);
  endtask

  initial begin : quiesce_server
    int waited;
    forever begin
      @(quiesce_go);
      traffic_on = 1'b0;
      agu_pair_burst = 1'b0;
      waited = 0;
      while (total_in_flight() > 0 || !queues_empty() || reset_hold_cycles > 0 || reset_release_pending) begin
        release_all_wakes();
        @(step_done);
        waited++;
        if (waited > quiesce_limit) begin
          for (int t = 0; t < 2; t++)
            if (in_flight(1'(t)) > 0)
              $display("oldest of thread %0d: ROB %0d port %0d issued %0d accepted in cycle %0d", t,
                       rob_entry[t][rob_head[t][6:0]].rob, rob_entry[t][rob_head[t][6:0]].port,
                       rob_entry[t][rob_head[t][6:0]].issued, rob_entry[t][rob_head[t][6:0]].accept_cycle);
          fail($sformatf("%0d micro-ops still in flight after %0d cycles (lost or never issued)",
                         total_in_flight(), quiesce_limit));
        end
      end
      repeat (8) @(step_done);
      -> quiesce_done;
    end
  end

  task automatic wait_accepted(input logic thread, input int limit);
    int waited;
    waited = 0;
    while (queue_head[thread] != queue_tail[thread]) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("directed group of thread %0d not accepted within %0d cycles", thread, limit));
    end
  endtask

  task automatic wait_issued(input logic thread, input logic [7:0] rob, input int limit);
    int waited;
    waited = 0;
    while (!rob_entry[thread][rob[6:0]].issued) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("thread %0d ROB %0d not issued within %0d cycles", thread, rob, limit));
    end
  endtask

  // Wait for a micro-op until at most limit cycles after its acceptance
  task automatic expect_issue_within(input logic thread, input logic [7:0] rob, input int limit,
                                     input string name);
    int accepted;
    accepted = int'(rob_entry[thread][rob[6:0]].accept_cycle);
    while (!rob_entry[thread][rob[6:0]].issued && cycle < accepted + limit)
      wait_cycles(1);
    if (!rob_entry[thread][rob[6:0]].issued || int'(rob_entry[thread][rob[6:0]].issue_cycle) > accepted + limit)
      fail($sformatf("%s (thread %0d ROB %0d), accepted in cycle %0d, is not on the issue bus by cycle %0d",
                     name, thread, rob, accepted, accepted + limit));
  endtask

  event        load_go;
  event        load_done;
  logic        load_thread;
  int          load_slot;
  int          load_dst;
  logic [7:0]  load_result;

  // Dispatch a held load and wait until it has issued; returns its ROB index
  task automatic issue_held_load(input logic thread, input int slot, input int dst, output logic [7:0] rob);
    load_thread = thread;
    load_slot = slot;
    load_dst = dst;
    -> load_go;
    @(load_done);
    rob = load_result;
  endtask

  initial begin : load_server
    forever begin
      @(load_go);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      group_ops[load_slot] = held_load(31, load_dst);
      push_group(load_thread, 1'b0);
      wait_accepted(load_thread, 200);
      load_result = last_accept_rob;
      wait_issued(load_thread, load_result, 200);
      -> load_done;
    end
  end

  //--------------------------------------------------------------------------
  // APB master

  real         apb_free_time;
  event        apb_go;
  event        apb_done;
  logic        apb_arg_write;
  logic [11:0] apb_arg_address;
  logic [31:0] apb_arg_data;
  logic        apb_arg_expect_error;
  logic        apb_arg_check_value;
  logic [31:0] apb_arg_value;
  logic [31:0] apb_result;

  // One transfer with its checks; returns the read data
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic expect_error, input logic check_value, input logic [31:0] value,
                            output logic [31:0] read_data);
    apb_arg_write = write;
    apb_arg_address = address;
    apb_arg_data = data;
    apb_arg_expect_error = expect_error;
    apb_arg_check_value = check_value;
    apb_arg_value = value;
    -> apb_go;
    @(apb_done);
    read_data = apb_result;
  endtask

  initial begin : apb_server
    int   waited;
    logic error;
    forever begin
      @(apb_go);
      if ($realtime != apb_free_time)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_arg_write;
      apb_paddr = apb_arg_address;
      apb_pwdata = apb_arg_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (!apb_pready) begin
        @(negedge pclk);
        waited++;
        if (waited > 400)
          fail($sformatf("APB access to %h never completed", apb_arg_address));
      end
      apb_result = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(random_below(4096));
      apb_pwdata = random32();
      apb_free_time = $realtime;
      if (error != apb_arg_expect_error)
        fail($sformatf("APB %s of %h: pslverr %b, expected %b", apb_arg_write ? "write" : "read",
                       apb_arg_address, error, apb_arg_expect_error));
      if ((apb_arg_write || error) && apb_result != '0)
        fail($sformatf("APB %s of %h returned prdata %h", apb_arg_write ? "write" : "read",
                       apb_arg_address, apb_result));
      if (apb_arg_check_value && apb_result != apb_arg_value)
        fail($sformatf("APB read of %h gave %h, expected %h", apb_arg_address, apb_result, apb_arg_value));
      -> apb_done;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    apb_access(1'b1, address, data, expect_error, 1'b0, '0, read_data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, input logic expect_error);
    apb_access(1'b0, address, random32(), expect_error, 1'b0, '0, read_data);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    apb_access(1'b0, address, random32(), 1'b0, 1'b1, value, read_data);
  endtask

  task automatic wait_transfer_closed();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, status, 1'b0);
      tries++;
      if (tries > 50)
        fail("the crossing transfer never closed");
    end while (status[1]);
  endtask

  // Values that the snapshot register may hold, all taken before the last core reset
  logic [31:0] snapshot_values [$];

  function automatic logic earlier_snapshot(input logic [31:0] value);
    foreach (snapshot_values[k])
      if (snapshot_values[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counters();
    logic [31:0] expected [8];
    logic [31:0] value;
    for (int t = 0; t < 2; t++) begin
      expected[0 + t] = count_disp[t];
      expected[2 + t] = count_iss[t];
      expected[4 + t] = count_stall[t];
      expected[6 + t] = count_flush[t];
    end
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      apb_read(REG_COUNTERS + 12'(4 * k), value, 1'b0);
      snapshot_values = '{value};
      if (value != expected[k])
        fail($sformatf("counter at %h reads %0d, the bench counted %0d", REG_COUNTERS + 12'(4 * k),
                       value, expected[k]));
    end
    $display("[cycle %0d] counters: dispatched %0d/%0d, selected %0d/%0d, stalled %0d/%0d, flushes %0d/%0d",
             cycle, count_disp[0], count_disp[1], count_iss[0], count_iss[1], count_stall[0],
             count_stall[1], count_flush[0], count_flush[1]);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic apb_reset_pulse(input int pclk_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (pclk_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic start_both_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(3 * PCLK_PERIOD_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_free_time = -1.0;
    wait_cycles(2);
    reset_hold_cycles = 1;
    wait_cycles(4);
    wait_stall_clear(200);
  endtask

  //--------------------------------------------------------------------------
  // Checks at the end of a run

  task automatic finish_run();
    quiesce(8000);
    $display("[cycle %0d] accepted %0d micro-ops, issued %0d, %0d of them removed in the cycle after a flush",
             cycle, accepted_uops, issued_uops, removed_issues);
    $display("[cycle %0d] 6-cycle bound checked on %0d qualifying micro-ops, worst %0d cycles",
             cycle, qualified_checked, worst_qualified_age);
    $display("[cycle %0d] qualifying micro-ops issued 4, 5 and 6 cycles after acceptance: %0d, %0d, %0d",
             cycle, qualified_by_age[4], qualified_by_age[5], qualified_by_age[6]);
    $display("[cycle %0d] model paths: %0d FIFOs with several appends in a cycle, %0d write-stage micro-ops removed behind a kept append, %0d decide-thread switches past a cap-blocked thread, %0d switches after a group not admitted, %0d cycles with both threads queued",
             cycle, model.paths_multi_append, model.paths_partial_write, model.paths_cap_switch,
             model.paths_retry_switch, model.paths_both_queued);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Shared case builders

  function automatic logic [31:0] clamp_cap(input logic [31:0] value);
    if (value < 32'd4)
      return 32'd4;
    if (value > 32'(NUM_FIFOS))
      return 32'(NUM_FIFOS);
    return value;
  endfunction

  event        probe_go;
  event        probe_done;
  logic        probe_thread;
  int          probe_cap_value;

  // Hold four FIFOs of a thread and check the stall that its cap gives
  task automatic probe_cap(input logic thread, input int cap);
    probe_thread = thread;
    probe_cap_value = cap;
    -> probe_go;
    @(probe_done);
  endtask

  initial begin : probe_server
    logic [7:0] rob;
    logic       expected;
    forever begin
      @(probe_go);
      quiesce(3000);
      issue_held_load(probe_thread, 1, 20, rob);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(20, 21 + s);
      push_group(probe_thread, 1'b0);
      wait_accepted(probe_thread, 100);
      wait_cycles(6);
      expected = 4 + 4 > probe_cap_value;
      if (stall[probe_thread] != expected || stall[!probe_thread] != 1'b0)
        fail($sformatf("with four FIFOs held by thread %0d and its cap at %0d, stall is %b", probe_thread,
                       probe_cap_value, stall));
      $display("[cycle %0d] thread %0d holds four FIFOs under cap %0d, stall %b as expected", cycle,
               probe_thread, probe_cap_value, stall);
      release_wake(probe_thread, rob);
      quiesce(3000);
      -> probe_done;
    end
  end

  task automatic start_traffic_random();
    set_profile_random();
    traffic_threads = 2'b11;
    traffic_on = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // workload: throughput figures and power activity

  // With 16 FIFOs: per thread and port one chain of eight fast micro-ops
  // behind the thread's load, 96 in all. Each group carries at most one op
  // of an address port chain, so no chain op depends on a lower slot of its
  // own group.
  task automatic build_full_backlog();
    for (int k = 0; k < 12; k++) begin
      /* verilator unroll_disable */
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < SLOTS; s++) begin : chain_op
          int port;
          int chain_index;
          if (s < 2)
            port = (k < 8 && (k % 2) == s) ? 4 : s;
          else
            port = (k < 8 && (k % 2) == s - 2) ? 5 : s;
          chain_index = port >= 4 ? k : (k < 8 ? k / 2 : k - 4);
          group_ops[s] = alu_op(chain_index == 0 ? 20 : 1 + port, 1 + port);
          group_ops[s].agu = port >= 4;
        end
        push_group(1'(t), 1'b0);
      end
    end
  endtask

  // Below 16 FIFOs the twelve chain FIFOs would leave fewer than the four
  // free FIFOs that a four-wide group needs, so eight FIFOs hold the backlog.
  // Thread 1 queues two chains of eight on each address port; thread 0
  // queues one chain of eight on each ALU port and extends those chains by
  // one group a cycle from the cycle after the wakeup.
  task automatic build_small_backlog();
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(k == 0 ? 20 : 1 + s, 1 + s);
      push_group(1'b0, 1'b0);
      for (int s = 0; s < SLOTS; s++) begin
        group_ops[s] = alu_op(k == 0 ? 20 : 5 + s, 5 + s);
        group_ops[s].agu = 1'b1;
      end
      push_group(1'b1, 1'b0);
    end
  endtask

  task automatic extend_small_backlog();
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(1 + s, 1 + s);
      push_group(1'b0, 1'b0);
    end
  endtask

  task automatic test_workload();
    int          start_cycle;
    int          start_uops;
    int          release_cycle;
    int          base;
    logic [7:0]  load_rob [2];
    real         figure;

    phase("workload: warm-up, both threads four wide");
    set_profile_workload();
    traffic_threads = 2'b11;
    traffic_on = 1'b1;
    wait_cycles(150);

    phase("workload: steady dispatch, measured over 1200 cycles");
    start_cycle = cycle;
    start_uops = accepted_uops;
    wait_cycles(1200);
    figure = real'(accepted_uops - start_uops) / real'(cycle - start_cycle);
    $display("FIGURE dispatch_per_cycle %0.3f", figure);

    phase("workload: backlog of dependent chains behind one load a thread");
    quiesce(3000);
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    issue_held_load(1'b1, 1, 20, load_rob[1]);
    if (NUM_FIFOS >= 16)
      build_full_backlog();
    else
      build_small_backlog();
    wait_accepted(1'b0, 200);
    wait_accepted(1'b1, 200);
    wait_cycles(8);
    $display("[cycle %0d] %0d micro-ops wait behind the two loads", cycle, total_in_flight() - 2);

    phase("workload: one wakeup cycle releases the backlog");
    release_wake(1'b0, load_rob[0]);
    release_wake(1'b1, load_rob[1]);
    release_cycle = cycle + 1;
    wait_cycles(1);
    if (NUM_FIFOS < 16)
      extend_small_backlog();
    wait_cycles(1);
    base = issued_uops;
    wait_cycles(16);
    figure = real'(issued_uops - base) / 16.0;
    $display("[cycle %0d] %0d micro-ops issued in cycles %0d to %0d", cycle, issued_uops - base,
             release_cycle + 2, release_cycle + 17);
    $display("FIGURE issue_per_cycle %0.3f", figure);

    phase("workload: contention, two address micro-ops a cycle in slot pair 0");
    quiesce(3000);
    set_profile_workload();
    agu_pair_burst = 1'b1;
    burst_length = 3;
    burst_gap = 5;
    contention_worst = 0;
    contention_measure = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_on = 1'b0;
    agu_pair_burst = 1'b0;
    quiesce(3000);
    contention_measure = 1'b0;
    $display("FIGURE contention_latency %0d", contention_worst);

    // Dependent micro-ops of one group must append behind their producer,
    // else each claims a FIFO of its own and dispatch falls below four
    for (int shape = SHAPE_PAIR; shape >= SHAPE_CHAIN; shape--) begin
      /* verilator unroll_disable */
      phase($sformatf("workload: groups with %0s, both threads, measured over 500 cycles",
                      shape == SHAPE_PAIR ? "one dependent pair" : "a chain through all four slots"));
      set_profile_quiet();
      p_group = 100;
      group_shape = shape;
      traffic_threads = 2'b11;
      traffic_on = 1'b1;
      wait_cycles(50);
      start_cycle = cycle;
      start_uops = accepted_uops;
      wait_cycles(500);
      figure = real'(accepted_uops - start_uops) / real'(cycle - start_cycle);
      $display("FIGURE %0s_dispatch_per_cycle %0.3f", shape == SHAPE_PAIR ? "pair" : "chain", figure);
      if (figure < 4.0)
        fail($sformatf("%0.3f micro-ops dispatched a cycle with dependent micro-ops in each group, expected 4.0",
                       figure));
      quiesce(3000);
    end

    phase("workload: mixed traffic with stores, branches, flushes and misses");
    start_traffic_random();
    p_group = 90;
    p_slot = 85;
    p_chain = 75;
    wait_cycles(600);
  endtask

  //--------------------------------------------------------------------------
  // random: traffic with both kinds of flush

  task automatic set_caps(input int cap0, input int cap1);
    phase($sformatf("random: caps set to %0d and %0d in mid-traffic", cap0, cap1));
    apb_write(REG_CAP0, 32'(cap0), 1'b0);
    apb_write(REG_CAP1, 32'(cap1), 1'b0);
  endtask

  // Low caps make every FIFO claim visible on stall, so the runs spend
  // about half their time under caps of 4 to 8
  task automatic test_random();
    int low;
    low = 4 + seed % 3;

    phase($sformatf("random: mixed traffic with flushes, seed %0d", seed));
    start_traffic_random();
    wait_cycles(1500);

    set_caps(low, low + 2);
    wait_cycles(1000);

    phase("random: load-heavy traffic with long misses and flushes");
    start_traffic_random();
    p_agu = 50;
    p_load = 70;
    p_src2 = 70;
    latency_min = 3;
    latency_max = 10;
    p_miss = 15;
    miss_min = 30;
    miss_max = 120;
    p_flush = 6;
    wait_cycles(1000);
    set_caps(NUM_FIFOS, NUM_FIFOS);
    wait_cycles(1000);

    phase("random: flush-heavy traffic");
    start_traffic_random();
    p_flush = 15;
    p_flush_all = 30;
    wait_cycles(800);

    phase("random: deep chains behind long misses, cut by partial flushes");
    start_traffic_random();
    p_group = 100;
    p_slot = 90;
    p_chain = 100;
    p_agu = 30;
    p_load = 70;
    p_miss = 30;
    miss_min = 12;
    miss_max = 40;
    p_flush = 10;
    p_flush_all = 5;
    wait_cycles(800);

    phase("random: dense cross-FIFO dependences");
    start_traffic_random();
    p_chain = 20;
    p_src2 = 85;
    p_miss = 10;
    wait_cycles(600);
    set_caps(low + 3, low);
    wait_cycles(800);

    phase("random: sparse groups, single thread at a time");
    start_traffic_random();
    p_group = 40;
    traffic_threads = 2'b01;
    wait_cycles(400);
    traffic_threads = 2'b10;
    wait_cycles(400);

    phase("random: counters against the bench's counts");
    quiesce(6000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // core_reset: rst_n alone

  // pclk edges since rst_n last rose, counted like the core-in-reset flag
  int core_resets;
  int pclk_edges_after_reset;

  always @(negedge rst_n)
    core_resets <= core_resets + 1;

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      pclk_edges_after_reset <= 0;
    else if (pclk_edges_after_reset < 1000)
      pclk_edges_after_reset <= pclk_edges_after_reset + 1;

  // Return at the pclk edge after which the next setup phase meets edge n
  task automatic wait_pclk_edge_after_reset(input int edge_number);
    wait (rst_n && pclk_edges_after_reset >= edge_number - 1);
    if (pclk_edges_after_reset != edge_number - 1)
      fail($sformatf("APB case missed pclk edge %0d after the core reset", edge_number));
  endtask

  int first_clear_cycle;

  task automatic watch_first_clear();
    first_clear_cycle = -1;
    while (rst_n)
      wait_cycles(1);
    while (first_clear_cycle < 0) begin
      wait_cycles(1);
      if (rst_n && core_edges >= 3 && !stall[0])
        first_clear_cycle = cycle;
    end
  endtask

  int hold_accept_cycle;

  // Present a group during the reset, held until stall[0] drops
  task automatic hold_group_through_reset();
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(26 + s, 8 + s);
    hold_accept_cycle = -1;
    while (rst_n)
      wait_cycles(1);
    push_group(1'b0, 1'b1);
    wait_accepted(1'b0, 400);
    hold_accept_cycle = last_accept_cycle;
  endtask

  task automatic core_reset_case(input int pulse_cycles, input int apb_case, input logic [31:0] cap_write,
                                 input logic [11:0] cap_address);
    logic [31:0] value;
    int          resets_before;
    phase($sformatf("core reset: %0d-cycle rst_n pulse in mid-traffic, APB case %0d", pulse_cycles, apb_case));
    start_traffic_random();
    p_group = 100;
    p_flush = 1;
    wait_cycles(120);
    resets_before = core_resets;
    fork
      begin
        // Case 0 asserts rst_n while a counter read waits for its snapshot,
        // before the core can take it
        if (apb_case == 0) begin
          @(posedge apb_psel);
          @(posedge pclk);
        end
        wait_cycles(1);
        request_core_reset(pulse_cycles);
      end
      watch_first_clear();
      hold_group_through_reset();
      begin
        if (apb_case == 0)
          apb_read(REG_COUNTERS + 12'h4, value, 1'b1);
        wait (core_resets != resets_before);
        if (apb_case == 1) begin
          apb_read(REG_COUNTERS, value, 1'b1);
          apb_read(REG_STATUS, value, 1'b0);
          if (!value[0])
            fail("STATUS does not show the core in reset");
          if (rst_n)
            fail("the reads meant for the core reset ended after it");
        end
        if (apb_case == 2) begin
          // Setup phase at the fourth pclk edge, where the flag is still set
          wait_pclk_edge_after_reset(4);
          apb_write(cap_address, cap_write, 1'b1);
        end else begin
          // Setup phase at the fifth pclk edge, the first with the flag clear
          wait_pclk_edge_after_reset(5);
          if (apb_case == 3)
            apb_expect(cap_address, clamp_cap(cap_write));
          else
            apb_write(cap_address, cap_write, 1'b0);
        end
      end
    join
    wait_accepted(1'b0, 400);
    if (first_clear_cycle < 0 || hold_accept_cycle != first_clear_cycle)
      fail($sformatf("the group held through the reset was accepted in cycle %0d, stall[0] first 0 in cycle %0d",
                     hold_accept_cycle, first_clear_cycle));
    $display("[cycle %0d] group held through the reset accepted in cycle %0d, the first with stall[0] = 0",
             cycle, hold_accept_cycle);
    wait_stall_clear(400);
  endtask

  task automatic test_core_reset();
    int          pulse [4];
    int          apb_case [4];
    logic [31:0] cap_value [4];
    logic [11:0] cap_address [4];
    int          cap0 [4];
    int          cap1 [4];
    // Pulses of 3, 60, 2 and 5 cycles after 1, 2, 3 and 4 cap writes
    pulse = '{3, 60, 2, 5};
    apb_case = '{0, 1, 2, 3};
    cap_value = '{32'd7, 32'd6, 32'd4, 32'd6};
    cap_address = '{REG_CAP1, REG_CAP0, REG_CAP0, REG_CAP0};
    cap0 = '{5, 6, 6, 6};
    cap1 = '{7, 7, NUM_FIFOS, NUM_FIFOS};

    phase("core reset: program CAP0 = 5");
    apb_write(REG_CAP0, 32'd5, 1'b0);
    wait_transfer_closed();
    for (int k = 0; k < 4; k++) begin
      /* verilator unroll_disable */
      /* verilator unroll_disable */
      if (k == 2) begin
        phase("core reset: next pulse with a cap transfer open");
        apb_write(REG_CAP1, 32'd16, 1'b0);
      end
      core_reset_case(pulse[k], apb_case[k], cap_value[k], cap_address[k]);
      probe_cap(1'b0, cap0[k]);
      probe_cap(1'b1, cap1[k]);
    end

    phase("core reset: counters restart from the last reset");
    quiesce(4000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // core_reset: rst_n falls while a counter read waits

  // pclk edges since rst_n fell in a waiting-read case
  int   edges_after_fall;
  logic read_waiting;
  event read_setup;

  always @(posedge pclk)
    if (edges_after_fall >= 0 && edges_after_fall < 1000)
      edges_after_fall <= edges_after_fall + 1;

  // Drop rst_n offset_ps before edge edge_number of a waiting counter read,
  // counted from the edge that ends its setup phase. Behind a cap write the
  // read first waits in PEND.
  task automatic waiting_read_case(input logic behind_write, input int edge_number, input int offset_ps,
                                   input int pulse_ps, input int follow_up, input logic [31:0] cap_write);
    logic [31:0] expected;
    logic [31:0] value;
    logic        error;
    int          done_edge;
    int          waited;
    string       state;
    real         clk_reference;
    real         fall_time;
    real         fall_phase;
    if (behind_write)
      state = "PEND behind a cap write";
    else
      state = "ACK";
    phase($sformatf("core reset: rst_n falls %0d ps before edge %0d of a counter read waiting in %0s, %0d ps pulse",
                    offset_ps, edge_number, state, pulse_ps));
    start_traffic_random();
    wait_cycles(40);
    quiesce(4000);
    wait_transfer_closed();
    expected = count_disp[0];
    edges_after_fall = -1;
    read_waiting = 1'b0;
    fork
      begin
        // Start so that rst_n falls while clk is low, because the cycle step
        // judges a reset at the falling clk edge
        @(negedge clk);
        clk_reference = $realtime;
        do begin
          @(negedge pclk);
          fall_time = $realtime + (behind_write ? 2.0 : 0.0) * PCLK_PERIOD_NS + PCLK_PERIOD_NS / 2.0 +
                      real'(edge_number) * PCLK_PERIOD_NS - real'(offset_ps) / 1000.0;
          fall_phase = (fall_time - clk_reference) -
                       clk_period_ns * $floor((fall_time - clk_reference) / clk_period_ns);
        end while (fall_phase < 0.05 || fall_phase > clk_period_ns / 2.0 - 0.05);

        // Drive the bus directly, so that either outcome can be judged
        if (behind_write) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = REG_CAP1;
          apb_pwdata = 32'(NUM_FIFOS);
          @(negedge pclk);
          apb_penable = 1'b1;
          if (!apb_pready || apb_pslverr)
            fail("the cap write ahead of the counter read did not end in its first access cycle");
          @(negedge pclk);
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = REG_COUNTERS;
        -> read_setup;
        @(negedge pclk);
        apb_penable = 1'b1;
        read_waiting = 1'b1;
        waited = 0;
        while (!apb_pready) begin
          @(negedge pclk);
          waited++;
          if (waited > 40)
            fail("the counter read never completed after rst_n fell");
        end
        done_edge = edges_after_fall;
        value = apb_prdata;
        error = apb_pslverr;
        read_waiting = 1'b0;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_free_time = $realtime;
      end
      begin
        // Drop rst_n alone at the chosen offset
        @(read_setup);
        repeat (edge_number) @(posedge pclk);
        #((PCLK_PERIOD_NS * 1000.0 - real'(offset_ps)) / 1000.0);
        if (!read_waiting || apb_pready || clk || $realtime - fall_time > 0.002 || fall_time - $realtime > 0.002)
          fail("the counter read was not waiting when rst_n fell, or clk was high");
        rst_n = 1'b0;
        edges_after_fall = 0;
        #(real'(pulse_ps) / 1000.0);
        rst_n = 1'b1;
      end
    join

    // The flag sets at the second edge after rst_n falls, so the read ends by the third
    $display("[cycle %0d] counter read ended at pclk edge %0d after rst_n fell, pslverr %b, prdata %0d",
             cycle, done_edge, error, value);
    if (done_edge < 1 || done_edge > 3)
      fail($sformatf("counter read ended at pclk edge %0d after rst_n fell, expected 1 to 3", done_edge));
    if (error != (done_edge == 3))
      fail($sformatf("counter read ended at pclk edge %0d with pslverr %b", done_edge, error));
    // The core takes no request after a reset before it has seen req low, so
    // a read that ends normally returns a snapshot taken before the reset:
    // its own, or an earlier one when the core never served it
    if (!error && value != expected && !earlier_snapshot(value))
      fail($sformatf("counter read returned %0d, the bench counted %0d before the reset and %0d after it",
                     value, expected, count_disp[0]));
    if (!error)
      snapshot_values = '{value};
    else
      snapshot_values.push_back(expected);

    // Access in the first pclk cycle after the flag clears
    wait_pclk_edge_after_reset(5);
    if (follow_up == 0) begin
      apb_write(REG_CAP0, cap_write, 1'b0);
      apb_expect(REG_CAP0, clamp_cap(cap_write));
    end else if (follow_up == 1) begin
      apb_expect(REG_COUNTERS, count_disp[0]);
      snapshot_values = '{count_disp[0]};
    end else begin
      apb_read(REG_STATUS, value, 1'b0);
      if (value[0])
        fail("STATUS shows the core in reset after the flag cleared");
    end
    wait_transfer_closed();
    wait_stall_clear(400);
  endtask

  // Drop rst_n offset_ps after the setup edge of a cap write, for pulse_ps.
  // The core may take the write before the reset but must not take it again
  // after the reset, so stall holds 11 until the resend from the fifth pclk
  // edge after rst_n rises, and the resend leaves the written cap in the core.
  task automatic cap_write_pulse_case(input int offset_ps, input int pulse_ps, input logic [31:0] cap_write);
    int waited;
    phase($sformatf("core reset: rst_n falls %0d ps after the setup edge of a cap write, %0d ps pulse",
                    offset_ps, pulse_ps));
    start_traffic_random();
    wait_cycles(40);
    quiesce(4000);
    wait_transfer_closed();
    fork
      apb_write(REG_CAP0, cap_write, 1'b0);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && !apb_penable));
        #(real'(offset_ps) / 1000.0);

        // Fall early in a low phase of clk, because the cycle step judges a
        // reset at the falling clk edge
        @(negedge clk);
        #0.1;
        rst_n = 1'b0;
        #(real'(pulse_ps) / 1000.0);
        rst_n = 1'b1;
      end
    join
    while (!rst_n)
      wait_cycles(1);
    waited = 0;
    while (stall == 2'b11 || core_edges < 3) begin
      wait_cycles(1);
      waited++;
      if (waited > 400)
        fail("stall never cleared after the core reset");
    end
    $display("[cycle %0d] stall %b first after pclk edge %0d from the rise of rst_n", cycle, stall,
             pclk_edges_after_reset);
    if (pclk_edges_after_reset < 5)
      fail($sformatf("stall cleared by pclk edge %0d after rst_n rose, before the caps were sent again",
                     pclk_edges_after_reset));
    probe_cap(1'b0, int'(clamp_cap(cap_write)));
  endtask

  task automatic test_apb_core_reset();
    logic        behind_write [14];
    int          edge_number [14];
    int          offset_ps [14];
    int          pulse_ps [14];
    int          follow_up [14];
    int          write_offset_ps [6];
    int          write_pulse_ps [6];
    int          write_cap [6];
    // Offsets of 10 ps before an edge, 10 ps after one and in between, with
    // pulses shorter and longer than a pclk period. The last six fall after
    // the core has served the read and end before the APB side sees the
    // acknowledge, with pulses of 3 to 20 ns.
    behind_write = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    edge_number = '{1, 2, 2, 1, 1, 3, 3, 2, 2, 2, 2, 2, 2, 2};
    offset_ps = '{10, 10, 9990, 4990, 10, 10, 10, 5000, 9000, 7000, 5000, 3000, 8000, 6000};
    pulse_ps = '{3000, 30000, 3000, 5000, 3000, 20000, 3000, 60000, 3000, 4000, 6000, 8000, 12000, 16000};
    follow_up = '{0, 1, 2, 0, 1, 2, 1, 0, 2, 0, 1, 2, 0, 1};
    for (int k = 0; k < 14; k++) begin
      /* verilator unroll_disable */
      waiting_read_case(behind_write[k], edge_number[k], offset_ps[k], pulse_ps[k], follow_up[k],
                        32'(5 + k % 3));
    end

    // Pulses of 3 to 20 ns around the point where the core takes a cap write.
    // Caps on both sides of 8 let the probe tell them apart.
    write_offset_ps = '{1000, 5000, 9000, 5000, 15000, 2000};
    write_pulse_ps = '{3000, 8000, 12000, 20000, 3000, 16000};
    write_cap = '{9, 5, 12, 6, 8, 7};
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      cap_write_pulse_case(write_offset_ps[k], write_pulse_ps[k], 32'(write_cap[k]));
    end
    apb_write(REG_CAP0, 32'd6, 1'b0);
    wait_transfer_closed();

    phase("core reset: caps written in the first cycle after the flag cleared reach the core");
    probe_cap(1'b0, 6);
    probe_cap(1'b1, NUM_FIFOS);
  endtask

  //--------------------------------------------------------------------------
  // apb_reset: presetn alone

  task automatic test_apb_reset();
    int          accepted_before;
    phase("APB reset: lower CAP0 to 4");
    apb_write(REG_CAP0, 32'd4, 1'b0);
    wait_transfer_closed();
    probe_cap(1'b0, 4);

    phase("APB reset: presetn pulse in mid-traffic");
    start_traffic_random();
    p_group = 100;
    wait_cycles(100);
    accepted_before = accepted_uops;
    @(negedge pclk);
    presetn = 1'b0;
    // A setup phase during the reset is ignored
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CAP0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) begin
      @(negedge pclk);
      if (apb_pready)
        fail("apb_pready rose for an access made during the APB reset");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    apb_free_time = -1.0;

    // An access in the first cycle after the reset ends
    @(posedge pclk);
    @(posedge pclk);
    apb_expect(REG_CAP0, 32'(NUM_FIFOS));
    if (accepted_uops == accepted_before)
      fail("the core accepted nothing during the APB reset");
    wait_transfer_closed();
    $display("[cycle %0d] default caps landed while the core ran", cycle);
    probe_cap(1'b0, NUM_FIFOS);

    phase("APB reset: cap writes in the first cycles after a second pulse");
    start_traffic_random();
    wait_cycles(50);
    apb_reset_pulse(2);
    apb_free_time = -1.0;
    @(posedge pclk);
    @(posedge pclk);
    // The core-in-reset flag reads set for two more edges, so the first write
    // fails and the next, in the first cycle after the flag clears, lands
    apb_write(REG_CAP1, 32'd5, 1'b1);
    apb_write(REG_CAP1, 32'd5, 1'b0);
    wait_transfer_closed();
    probe_cap(1'b1, 5);
    probe_cap(1'b0, NUM_FIFOS);

    phase("APB reset: counters survive an APB reset");
    quiesce(4000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // apb: register file

  task automatic test_apb();
    logic [31:0] values [16];
    logic [31:0] value;
    logic [11:0] bad [6];

    phase("APB: reset values");
    apb_expect(REG_CONFIG, 32'(NUM_FIFOS));
    apb_expect(REG_CAP0, 32'(NUM_FIFOS));
    apb_expect(REG_CAP1, 32'(NUM_FIFOS));
    apb_expect(REG_STATUS, 32'd0);

    phase("APB: cap clamp over the whole 32-bit value");
    values = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'(NUM_FIFOS - 1), 32'(NUM_FIFOS),
               32'(NUM_FIFOS + 1), 32'd31, 32'd32, 32'd36, 32'h100, 32'h8000_0004, 32'hFFFF_FFFF,
               32'h0001_0008};
    for (int k = 0; k < 16; k++) begin
      /* verilator unroll_disable */
      apb_write(k % 2 == 0 ? REG_CAP0 : REG_CAP1, values[k], 1'b0);
      if (k == 0) begin
        apb_read(REG_STATUS, value, 1'b0);
        if (value != 32'd2)
          fail($sformatf("STATUS reads %h right after a cap write, expected a transfer open", value));
      end
      apb_expect(k % 2 == 0 ? REG_CAP0 : REG_CAP1, clamp_cap(values[k]));
    end

    phase("APB: address bits 1:0 are ignored");
    apb_write(12'h005, 32'd7, 1'b0);
    apb_expect(12'h007, 32'd7);
    apb_write(12'h00B, 32'd9, 1'b0);
    apb_expect(12'h00A, 32'd9);
    apb_expect(12'h003, 32'(NUM_FIFOS));

    phase("APB: bad addresses and writes to read-only registers");
    bad = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      apb_read(bad[k], value, 1'b1);
      apb_write(bad[k], random32(), 1'b1);
    end
    apb_write(REG_CONFIG, 32'd3, 1'b1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      apb_write(REG_COUNTERS + 12'(4 * k), 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_CONFIG, 32'(NUM_FIFOS));
    apb_expect(REG_CAP0, 32'd7);

    phase("APB: cap write while a transfer is open");
    wait_transfer_closed();
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    apb_write(REG_CAP0, 32'd5, 1'b0);
    apb_write(REG_CAP1, 32'd6, 1'b0);
    apb_expect(REG_CAP0, 32'd5);
    apb_expect(REG_CAP1, 32'd6);
    wait_transfer_closed();
    probe_cap(1'b0, 5);
    probe_cap(1'b1, 6);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    apb_write(REG_CAP1, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();

    phase("APB: counter reads during traffic");
    start_traffic_random();
    wait_cycles(100);
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      apb_read(REG_COUNTERS + 12'(4 * k), value, 1'b0);
    end
    wait_cycles(200);

    phase("APB: every counter against the bench's count");
    quiesce(6000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // limits: DR-01 and DR-04, full FIFOs and rows

  task automatic test_limits();
    logic [7:0] load_rob [2];
    logic [7:0] keep_rob;
    logic [7:0] first_rob;
    int         groups_before;
    int         groups_capped;
    real        figure;

    phase("limits: four-wide groups of waiting micro-ops fill every FIFO (DR-01)");
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    for (int g = 0; g < 6; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(20, 8 + 4 * g + s);
      push_group(1'b0, 1'b0);
    end
    wait_cycles(40);
    if (stall[0] != 1'b1)
      fail("thread 0 is not stalled with every FIFO waiting");
    $display("[cycle %0d] %0d groups accepted, stall %b", cycle, accepted_groups[0], stall);
    release_wake(1'b0, load_rob[0]);
    quiesce(3000);

    phase("limits: waiting chains of both threads in every FIFO");
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    issue_held_load(1'b1, 1, 20, load_rob[1]);
    for (int g = 0; g < 10; g++) begin
      /* verilator unroll_disable */
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = alu_op(g == 0 ? 20 : 1 + s, 1 + s);
        push_group(1'(t), 1'b0);
      end
    end
    for (int g = 0; g < 12; g++) begin
      /* verilator unroll_disable */
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = empty_spec();
        group_ops[g % 4] = alu_op(20, 12 + g % 4);
        push_group(1'(t), 1'b0);
      end
    end
    wait_cycles(120);
    if (stall != 2'b11)
      fail($sformatf("stall is %b with every FIFO holding a waiting chain", stall));
    $display("[cycle %0d] stall 11 with %0d micro-ops waiting", cycle, total_in_flight());
    release_wake(1'b0, load_rob[0]);
    release_wake(1'b1, load_rob[1]);
    quiesce(3000);

    phase("limits: flushes into FIFOs full of waiting chains");
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      issue_held_load(1'b0, 1, 20, load_rob[0]);
      issue_held_load(1'b1, 1, 20, load_rob[1]);
      for (int g = 0; g < 12; g++) begin
        /* verilator unroll_disable */
        for (int t = 0; t < 2; t++) begin
          for (int s = 0; s < SLOTS; s++)
            group_ops[s] = alu_op(g == 0 ? 20 : 1 + s, 1 + s);
          group_ops[(g + round) % 4].agu = 1'b1;
          push_group(1'(t), 1'b0);
        end
      end
      wait_cycles(60);
      // Keep the load and a share of its waiting chains in each thread
      for (int t = 0; t < 2; t++) begin
        /* verilator unroll_disable */
        flush_request_thread = 1'(t);
        flush_request_all = 1'b0;
        flush_request_rob = rob_head[t] + 8'(in_flight(1'(t)) * (round + t + 1) / 5);
        flush_request = 1'b1;
        wait_cycles(2 + round);
      end
      wait_cycles(20);
      release_wake(1'b0, load_rob[0]);
      release_wake(1'b1, load_rob[1]);
      quiesce(3000);
    end

    phase("limits: payload rows of bank 0 exhausted");
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    for (int g = 0; g < 40; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      group_ops[0] = alu_op(g == 0 ? 20 : 1, 1);
      push_group(1'b0, 1'b0);
    end
    wait_cycles(80);
    if (stall != 2'b01)
      fail($sformatf("stall is %b with the rows of bank 0 exhausted by thread 0", stall));

    // Thread 1 needs no bank 0 row, so its groups pass thread 0's waiting one
    first_rob = rob_tail[1];
    for (int g = 0; g < 4; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      group_ops[2] = alu_op(27, 9);
      group_ops[3] = alu_op(28, 10);
      push_group(1'b1, 1'b0);
    end
    wait_accepted(1'b1, 40);
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      expect_issue_within(1'b1, first_rob + 8'(k), 6, "thread 1 micro-op beside a group waiting for a bank 0 row");
    end
    wait_cycles(2);
    if (stall != 2'b01)
      fail($sformatf("stall is %b once thread 1's groups have issued beside thread 0's wait for a bank 0 row",
                     stall));
    $display("[cycle %0d] thread 1 issued beside thread 0's group waiting for a bank 0 row, stall %b", cycle,
             stall);
    release_wake(1'b0, load_rob[0]);
    quiesce(3000);

    phase("limits: cap lowered below the current holding in mid-traffic (DR-04)");
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(20, 8 + 4 * g + s);
      push_group(1'b0, 1'b0);
    end
    wait_accepted(1'b0, 100);
    start_traffic_random();
    p_flush = 0;
    p_group = 100;
    apb_write(REG_CAP0, 32'd4, 1'b0);
    wait_transfer_closed();
    for (int k = 0; k < 40; k++) begin
      /* verilator unroll_disable */
      wait_cycles(1);
      if (!stall[0])
        fail("thread 0 dispatches while it holds more FIFOs than its lowered cap");
    end
    $display("[cycle %0d] thread 0 stalls above its lowered cap", cycle);
    release_wake(1'b0, load_rob[0]);
    quiesce(4000);
    if (stall != 2'b00)
      fail("stall stays set after thread 0 drained");
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();

    phase("limits: thread 0 waits at its cap of 4, thread 1 dispatches a group a cycle");
    apb_write(REG_CAP0, 32'd4, 1'b0);
    wait_transfer_closed();
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(20, 21 + 4 * g + s);
      push_group(1'b0, 1'b0);
    end
    wait_accepted(1'b0, 20);
    if (rob_entry[0][7'(rob_tail[0] - 8'd4)].accept_cycle != rob_entry[0][7'(rob_tail[0] - 8'd8)].accept_cycle + 1)
      fail("thread 0 did not place its two waiting groups in consecutive cycles");
    // Thread 1 extends one chain a slot, so it holds four FIFOs and its cap allows every group
    set_profile_quiet();
    p_group = 100;
    p_slot = 100;
    p_chain = 100;
    traffic_threads = 2'b10;
    traffic_on = 1'b1;
    wait_cycles(20);
    groups_before = accepted_groups[1];
    wait_cycles(300);
    figure = real'(accepted_groups[1] - groups_before) / 300.0;
    $display("FIGURE capped_other_thread_groups_per_cycle %0.3f", figure);
    if (figure < 1.0)
      fail($sformatf("thread 1 placed %0d groups in 300 cycles while thread 0 waited at its cap",
                     accepted_groups[1] - groups_before));
    traffic_on = 1'b0;
    release_wake(1'b0, load_rob[0]);
    quiesce(3000);

    // A group counts as cap-blocked with the micro-ops that the flush left
    // in it, so the decide stage turns back to thread 0 once two fit
    phase("limits: a flush cuts thread 0's capped group until it fits under the cap");
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = s < 2 ? alu_op(20, 21 + s) : empty_spec();
    push_group(1'b0, 1'b0);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(20, 23 + s);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 20);
    keep_rob = last_accept_rob + 8'd1;

    // Resume thread 1's chains, then cut thread 0's waiting group to two
    traffic_on = 1'b1;
    wait_cycles(20);
    request_flush(1'b0, 1'b0, keep_rob);
    wait_cycles(20);
    traffic_on = 1'b0;
    release_wake(1'b0, load_rob[0]);
    quiesce(3000);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();

    phase("limits: thread 0 at cap 4 and thread 1 at the full count, both sending chains");
    apb_write(REG_CAP0, 32'd4, 1'b0);
    apb_write(REG_CAP1, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
    set_profile_quiet();
    p_group = 100;
    group_shape = SHAPE_CHAIN;
    traffic_threads = 2'b11;
    traffic_on = 1'b1;
    wait_cycles(30);
    groups_before = accepted_groups[1];
    groups_capped = accepted_groups[0];
    wait_cycles(600);
    // Rename offers a group every cycle, so every cycle must take one
    figure = real'(accepted_groups[0] - groups_capped + accepted_groups[1] - groups_before) / 600.0;
    $display("[cycle %0d] thread 0 placed %0d groups and thread 1 %0d groups in 600 cycles, %0.3f groups a cycle",
             cycle, accepted_groups[0] - groups_capped, accepted_groups[1] - groups_before, figure);
    if (figure < 0.99)
      fail($sformatf("%0.3f groups a cycle beside capped thread 0, expected one a cycle", figure));
    traffic_on = 1'b0;
    group_shape = SHAPE_SLOTS;
    quiesce(3000);

    // The decide stage counts the group that it admits in a cycle against the
    // cap. Without that count thread 0 looks unblocked in the cycle after each
    // of its admissions, and the decide stage spends that cycle on its next
    // group while thread 1 waits. Thread 0's four FIFOs are held for two
    // cycles after each admission and counted for one more, so it places one
    // group in four cycles and thread 1 two, which is 0.75 groups a cycle.
    // The old count gives two groups in three cycles.
    phase("limits: thread 0 at cap 4 and favoured by rename, both sending independent groups (DR-22)");
    set_profile_quiet();
    p_group = 100;
    p_slot = 100;
    group_shape = SHAPE_SPREAD;
    favoured_thread = 0;
    traffic_threads = 2'b11;
    traffic_on = 1'b1;
    wait_cycles(30);
    groups_before = accepted_groups[1];
    groups_capped = accepted_groups[0];
    wait_cycles(600);
    figure = real'(accepted_groups[0] - groups_capped + accepted_groups[1] - groups_before) / 600.0;
    $display("[cycle %0d] thread 0 placed %0d groups and thread 1 %0d groups in 600 cycles", cycle,
             accepted_groups[0] - groups_capped, accepted_groups[1] - groups_before);
    $display("FIGURE capped_favoured_groups_per_cycle %0.3f", figure);
    if (figure < 0.74)
      fail($sformatf("%0.3f groups a cycle with thread 0 capped and favoured, expected 0.75", figure));
    traffic_on = 1'b0;
    set_profile_quiet();
    quiesce(3000);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();

    phase("limits: random traffic at the lowered caps");
    apb_write(REG_CAP0, 32'd4, 1'b0);
    apb_write(REG_CAP1, 32'd5, 1'b0);
    start_traffic_random();
    wait_cycles(400);
    quiesce(4000);
  endtask

  //--------------------------------------------------------------------------
  // seq_guard: DR-03

  task automatic test_seq_guard();
    logic [7:0] load_rob;
    logic [7:0] rob_x;
    logic [7:0] rob_y;
    logic [7:0] load_x;
    logic [7:0] load_y;
    int         base;
    int         groups_at_guard;
    int         blocked_from;
    int         cycle_x;
    int         cycle_y;
    int         target;

    phase("sequence guard: thread 0 head waits on a load miss");
    issue_held_load(1'b0, 1, 20, load_rob);

    // Hold FIFOs 0 to 4 for a while, so that the blocked head lands in FIFO 5
    issue_held_load(1'b0, 1, 19, load_x);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(19, 8 + s);
    push_group(1'b0, 1'b0);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    group_ops[0] = alu_op(19, 12);
    push_group(1'b0, 1'b0);

    // The second micro-op follows into the head from the FIFO body with the
    // same sequence number, so the guard holds one cycle longer
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    group_ops[0] = alu_op(20, 21);
    group_ops[1] = alu_op(21, 22);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    blocked_from = cycle;
    wait_cycles(4);
    release_wake(1'b0, load_x);
    base = accepted_groups[1];

    phase("sequence guard: thread 1 dispatches a group a cycle");
    set_profile_quiet();
    p_group = 100;
    p_slot = 40;
    traffic_threads = 2'b10;
    traffic_on = 1'b1;
    groups_at_guard = -1;
    while (groups_at_guard < 0) begin
      wait_cycles(1);
      if (stall[1]) begin
        groups_at_guard = accepted_groups[1] - base;
      end
      if (cycle - blocked_from > 2000)
        fail("the sequence guard never stalled thread 1");
    end
    $display("[cycle %0d] thread 1 stalled after %0d groups behind the blocked head", cycle, groups_at_guard);
    if (groups_at_guard < 499 || groups_at_guard > 502)
      fail($sformatf("thread 1 stalled after %0d groups, expected the guard at 500 groups", groups_at_guard));
    while (cycle - blocked_from < 650) begin
      if (stall != 2'b11)
        fail($sformatf("stall %b while the guard holds", stall));
      wait_cycles(1);
    end
    $display("[cycle %0d] head blocked for %0d cycles, stall held at 11", cycle, cycle - blocked_from);

    phase("sequence guard: the load returns and dispatch resumes");
    release_wake(1'b0, load_rob);
    wait_cycles(1);
    wait_stall_clear(50);
    base = accepted_groups[1];
    wait_cycles(20);
    if (accepted_groups[1] == base)
      fail("thread 1 does not dispatch after the guard released");

    phase("sequence guard: age order across the sequence-number wrap");
    // Every accepted group is admitted once, so the group count gives gseq
    target = (total_groups() / 1024) * 1024 + 1010;
    if (target < total_groups())
      target += 1024;
    while (total_groups() < target) begin
      wait_cycles(1);
      if (cycle - blocked_from > 4000)
        fail("group count never reached the wrap");
    end
    quiesce(2000);
    // Both heads wait on r6, which the thread 1 traffic never writes
    issue_held_load(1'b0, 1, 6, load_x);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    group_ops[0] = alu_op(6, 7);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    rob_x = last_accept_rob;
    $display("[cycle %0d] older head at group number %0d", cycle, (total_groups() - 1) % 1024);
    target = (total_groups() / 1024 + 1) * 1024 + 8;
    traffic_on = 1'b1;
    while (total_groups() < target)
      wait_cycles(1);
    traffic_on = 1'b0;
    issue_held_load(1'b1, 1, 6, load_y);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    group_ops[0] = alu_op(6, 7);
    push_group(1'b1, 1'b0);
    wait_accepted(1'b1, 100);
    rob_y = last_accept_rob;
    $display("[cycle %0d] younger head at group number %0d", cycle, (total_groups() - 1) % 1024);
    if ((total_groups() - 1) % 1024 > 100)
      fail("the younger head did not land after the wrap");
    wait_cycles(10);
    release_wake(1'b0, load_x);
    release_wake(1'b1, load_y);
    wait_issued(1'b0, rob_x, 50);
    wait_issued(1'b1, rob_y, 50);
    cycle_x = int'(rob_entry[0][rob_x[6:0]].issue_cycle);
    cycle_y = int'(rob_entry[1][rob_y[6:0]].issue_cycle);
    if (cycle_x >= cycle_y)
      fail($sformatf("the head from before the wrap issued in cycle %0d, the younger one in %0d", cycle_x, cycle_y));
    $display("[cycle %0d] across the wrap the older head issued in cycle %0d, the younger in %0d", cycle,
             cycle_x, cycle_y);
  endtask

  //--------------------------------------------------------------------------
  // directed: DR-02, DR-11, DR-12 and the 6-cycle bound

  task automatic test_directed();
    logic [7:0] load_rob;
    logic [7:0] rob_h;
    logic [7:0] rob_n;
    logic [7:0] tag;
    int         wake_cycle;
    int         checked_before;
    int         paths_before;
    int         k;

    phase("directed: DR-02, p40 freed with its ready bit set");
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    // Thread 1 maps r8 to p40 after reset: rewrite r8 twice, the second time into p40
    group_ops[0] = alu_op(-1, 8);
    push_group(1'b1, 1'b0);
    quiesce(500);
    group_ops[0] = alu_op(-1, 8);
    group_ops[0].force_dst = 1'b1;
    group_ops[0].forced_tag = 8'd40;
    push_group(1'b1, 1'b0);
    quiesce(500);
    group_ops[0] = alu_op(-1, 8);
    push_group(1'b1, 1'b0);
    quiesce(500);
    if (!tag_free[40])
      fail("p40 did not return to the free list");

    phase("directed: DR-02, slot 0 loads into p40 and slot 1 reads it");
    group_ops[0] = held_load(31, 10);
    group_ops[0].force_dst = 1'b1;
    group_ops[0].forced_tag = 8'd40;
    group_ops[1] = alu_op(10, 11);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    load_rob = last_accept_rob;
    wait_cycles(15);
    if (rob_entry[0][7'(load_rob + 8'd1)].issued)
      fail("slot 1 issued before the load into p40 returned");
    release_wake(1'b0, load_rob);
    quiesce(500);

    phase("directed: DR-02, fast producer into p40 and its in-group reader");
    group_ops[0] = alu_op(-1, 10);
    group_ops[1] = empty_spec();
    push_group(1'b0, 1'b0);
    quiesce(500);
    group_ops[0] = alu_op(-1, 12);
    group_ops[0].force_dst = 1'b1;
    group_ops[0].forced_tag = 8'd40;
    group_ops[1] = alu_op(12, 13);
    group_ops[2] = alu_op(12, 14);
    group_ops[2].src2_valid = 1'b1;
    group_ops[2].src2_arch = 5'd12;
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    load_rob = last_accept_rob;
    quiesce(500);
    if (rob_entry[0][7'(load_rob + 8'd1)].issue_cycle <= rob_entry[0][load_rob[6:0]].issue_cycle)
      fail("the in-group reader of p40 issued with its producer");

    phase("directed: DR-11, a flush removes the next entry of a head that issues");
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    issue_held_load(1'b0, 1, 20, load_rob);
    group_ops[0] = alu_op(20, 1);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    rob_h = last_accept_rob;
    group_ops[0] = alu_op(1, 1);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    rob_n = last_accept_rob;
    wait_cycles(6);
    release_wake(1'b0, load_rob);
    flush_request_thread = 1'b0;
    flush_request_all = 1'b0;
    flush_request_rob = rob_h;
    flush_request = 1'b1;
    wake_cycle = cycle + 1;
    wait_issued(1'b0, rob_h, 20);
    if (int'(rob_entry[0][rob_h[6:0]].issue_cycle) != wake_cycle + 2)
      fail($sformatf("surviving head issued in cycle %0d, expected %0d", rob_entry[0][rob_h[6:0]].issue_cycle,
                     wake_cycle + 2));
    wait_cycles(10);
    k = find_removed(1'b0, rob_n[6:0]);
    if (k < 0)
      fail("the bench did not record the removed entry");
    if (removed[k].issued)
      fail("the removed entry issued");
    $display("[cycle %0d] head issued in cycle %0d, removed entry never issued", cycle, wake_cycle + 2);
    start_traffic_random();
    p_flush = 0;
    wait_cycles(60);
    quiesce(1000);

    // Append a chain of four behind its waiting producer in one cycle, then
    // flush it in its write stage, keeping only its first kept + 1 micro-ops
    for (int kept = 0; kept < 3; kept++) begin
      /* verilator unroll_disable */
      phase($sformatf("directed: a flush in the write stage keeps %0d of four appends to one FIFO", kept + 1));
      paths_before = model.paths_partial_write;
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      issue_held_load(1'b0, 1, 20, load_rob);
      group_ops[0] = alu_op(20, 1);
      push_group(1'b0, 1'b0);
      wait_accepted(1'b0, 100);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(1 + s, 2 + s);
      push_group(1'b0, 1'b0);
      wait_accepted(1'b0, 100);
      request_flush(1'b0, 1'b0, last_accept_rob + 8'(kept));
      wait_cycles(6);
      if (model.paths_partial_write == paths_before)
        fail("the flush did not meet the chain in its write stage");
      release_wake(1'b0, load_rob);
      quiesce(500);
    end

    // Slot 1 takes the eighth entry of the FIFO, so slot 2 claims a FIFO and
    // slot 3 appends behind it there
    phase("directed: a chain in one group overflows its producer's FIFO");
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    issue_held_load(1'b0, 1, 20, load_rob);
    for (int g = 0; g < 6; g++) begin
      /* verilator unroll_disable */
      group_ops[0] = alu_op(g == 0 ? 20 : 1, 1);
      push_group(1'b0, 1'b0);
    end
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(1 + s, 2 + s);
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    wait_cycles(6);
    release_wake(1'b0, load_rob);
    quiesce(500);

    phase("directed: DR-12, wakeup in the cycle that allocates the same tag");
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
    tag = free_list[free_head];
    group_ops[0] = held_load(31, 14);
    group_ops[0].force_dst = 1'b1;
    group_ops[0].forced_tag = tag;
    push_group(1'b0, 1'b0);
    wait_accepted(1'b0, 100);
    load_rob = last_accept_rob;
    raw_wake_tag[0] = tag;
    raw_wake_cycle[0] = last_accept_cycle + 1;
    raw_wake_valid[0] = 1'b1;
    group_ops[0] = alu_op(14, 15);
    push_group(1'b0, 1'b0);
    wait_cycles(20);
    if (!rob_entry[0][load_rob[6:0]].issued)
      fail("the load did not issue");
    if (rob_entry[0][7'(load_rob + 8'd1)].issued)
      fail("the consumer issued on a wakeup that met the tag's allocation");
    $display("[cycle %0d] tag %0d stays not ready after a wakeup in its allocation cycle", cycle, tag);
    release_wake(1'b0, load_rob);
    quiesce(500);

    phase("directed: 6-cycle bound, ready micro-ops into empty FIFOs");
    checked_before = qualified_checked;
    worst_qualified_age = 0;
    for (int g = 0; g < 40; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(26 + s, 8 + (g % 4) * 4 + s);
      if (g % 3 == 0)
        group_ops[g % 4].agu = 1'b1;
      push_group(1'(g % 2), 1'b0);
    end
    quiesce(1000);
    if (qualified_checked - checked_before < 100)
      fail($sformatf("only %0d micro-ops qualified for the 6-cycle bound", qualified_checked - checked_before));
    $display("[cycle %0d] %0d qualifying micro-ops, worst acceptance-to-issue latency %0d cycles", cycle,
             qualified_checked - checked_before, worst_qualified_age);

    // A few FIFOs wait on a load while both threads keep presenting groups,
    // so the decide stage runs short of FIFOs now and then and accepted
    // groups queue behind others. At most two groups may be ahead of one.
    phase("directed: both threads alternate groups while FIFOs run short");
    checked_before = qualified_by_age[5] + qualified_by_age[6];
    for (int trial = 0; trial < 6; trial++) begin
      /* verilator unroll_disable */
      quiesce(1000);
      issue_held_load(1'(trial % 2), 1, 20, load_rob);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = s <= trial % 3 ? alu_op(20, 21 + s) : empty_spec();
      push_group(1'(trial % 2), 1'b0);
      wait_accepted(1'(trial % 2), 100);
      set_profile_quiet();
      p_group = 100;
      p_slot = 60 + 8 * trial;
      group_shape = SHAPE_SPREAD;
      traffic_threads = 2'b11;
      traffic_on = 1'b1;
      wait_cycles(150);
      traffic_on = 1'b0;
      release_wake(1'(trial % 2), load_rob);
    end
    quiesce(1000);
    group_shape = SHAPE_SLOTS;
    $display("[cycle %0d] qualifying micro-ops issued 5 and 6 cycles after acceptance so far: %0d and %0d", cycle,
             qualified_by_age[5], qualified_by_age[6]);
    if (qualified_by_age[6] == 0)
      fail("no qualifying micro-op waited behind two groups");

    // Slots 1 and 2 of a group, slot 2 reading slot 1, append to one FIFO
    // together. Once that FIFO holds eight, slot 1 of the next group must
    // claim a second FIFO, which the stall under a cap of 5 shows.
    phase("directed: chains of slots 1 and 2 fill one FIFO to eight entries");
    quiesce(1000);
    apb_write(REG_CAP0, 32'd5, 1'b0);
    wait_transfer_closed();
    issue_held_load(1'b0, 1, 20, load_rob);
    for (int g = 0; g < 5; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      if (g == 0) begin
        group_ops[0] = alu_op(20, 1);
      end else if (g < 4) begin
        group_ops[1] = alu_op(1, 1);
        group_ops[2] = alu_op(1, 1);
      end else begin
        group_ops[0] = alu_op(1, 1);
        group_ops[1] = alu_op(1, 1);
      end
      push_group(1'b0, 1'b0);
    end
    wait_accepted(1'b0, 100);
    wait_cycles(6);
    if (stall[0] != 1'b1)
      fail("thread 0 does not stall at cap 5 with a full FIFO and a second one claimed");
    $display("[cycle %0d] one FIFO holds eight micro-ops and a second was claimed, stall %b", cycle, stall);
    release_wake(1'b0, load_rob);
    quiesce(1000);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
    directed_decide_loop();
  endtask

  //--------------------------------------------------------------------------
  // directed: decide-stage loop

  task automatic clear_group();
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = empty_spec();
  endtask

  // Present the directed group in the next cycle and check that it is taken
  task automatic present_group(input logic thread, input string name);
    push_group(thread, 1'b0);
    wait_cycles(1);
    if (last_accept_cycle != cycle || queue_head[thread] != queue_tail[thread])
      fail($sformatf("%s of thread %0d was not accepted in cycle %0d", name, thread, cycle));
  endtask

  task automatic expect_stall(input logic thread, input logic value, input string reason);
    if (stall[thread] != value)
      fail($sformatf("stall[%0d] is %b, expected %b: %s", thread, stall[thread], value, reason));
  endtask

  task automatic expect_issue(input logic thread, input logic [7:0] rob, input int expected, input string name);
    record_t entry;
    entry = rob_entry[thread][rob[6:0]];
    if (!entry.issued)
      fail($sformatf("%s (thread %0d ROB %0d) not on the issue bus by cycle %0d, expected in cycle %0d",
                     name, thread, rob, cycle, expected));
    else if (int'(entry.issue_cycle) != expected)
      fail($sformatf("%s (thread %0d ROB %0d) on the issue bus in cycle %0d, expected %0d",
                     name, thread, rob, entry.issue_cycle, expected));
  endtask

  // Load L and its reader P share a FIFO of thread 1, L issues and P stays as
  // head and tail. A flush presented in cycle start + 4 invalidates thread 1's
  // steering entries at the end of start + 5, so group C, presented in
  // start + 5 and decided in start + 6, must claim a second FIFO. A flush of
  // thread 0 leaves the entries, and C appends behind P.
  task automatic decide_flush_case(input logic flushed_thread);
    logic [7:0] load_rob;
    logic [7:0] rob_p;
    logic       claims;
    int         start;

    phase($sformatf("directed: thread %0d flush while thread 1's next group reads a steered register",
                    flushed_thread));
    quiesce(1000);
    claims = flushed_thread;

    clear_group();
    group_ops[0] = held_load(-1, 9);
    group_ops[1] = alu_op(9, 5);
    present_group(1'b1, "group L, P");
    start = cycle;
    load_rob = last_accept_rob;
    rob_p = load_rob + 8'd1;

    // Flush in start + 4, with L on the issue bus
    wait_cycles(3);
    request_flush(flushed_thread, 1'b0, rob_p);
    wait_cycles(1);
    expect_issue(1'b1, load_rob, start + 4, "load L");

    // Group C reads x5, the destination of P
    clear_group();
    group_ops[0] = alu_op(5, 6);
    present_group(1'b1, "group C");

    // Held count 1 or 2 from start + 7 shows in stall[1] one cycle later
    wait_cycles(2);
    expect_stall(1'b1, 1'b0, "thread 1 holds one FIFO before C is decided");
    wait_cycles(1);
    if (claims) begin
      expect_stall(1'b1, 1'b1, "C must claim a FIFO after the flush invalidated x5");
      $display("[cycle %0d] group C claimed a second FIFO, stall[1] %b", cycle, stall[1]);
    end else begin
      expect_stall(1'b1, 1'b0, "C must append behind P after a flush of the other thread");
      $display("[cycle %0d] group C appended behind P, stall[1] %b", cycle, stall[1]);
    end
    release_wake(1'b1, load_rob);
    quiesce(500);
  endtask

  // Group C waits in the queue behind group B, which its cap holds back for
  // one cycle, while a flush that keeps both is applied. B is admitted in the
  // flush cycle, so its own entries stand, and C must not find x5.
  task automatic decide_flush_queued_case();
    logic [7:0] load_rob;
    logic [7:0] rob_b;
    int         start;

    phase("directed: thread 1 flush while group C waits in the queue behind a cap-blocked group");
    quiesce(1000);

    // X holds a FIFO until start + 3
    clear_group();
    group_ops[0] = alu_op(-1, 20);
    present_group(1'b1, "group X");
    start = cycle;

    clear_group();
    group_ops[0] = held_load(-1, 9);
    group_ops[1] = alu_op(9, 5);
    present_group(1'b1, "group L, P");
    load_rob = last_accept_rob;

    // B is a chain of four in one FIFO, refused in start + 3 at 2 + 4 > 5
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(s == 0 ? -1 : 20 + s, 21 + s);
    present_group(1'b1, "group B");
    rob_b = last_accept_rob;

    // C comes with the flush, which keeps it
    clear_group();
    group_ops[0] = alu_op(5, 6);
    request_flush(1'b1, 1'b0, rob_b + 8'd4);
    present_group(1'b1, "group C");

    // B is admitted in the flush cycle and drains in start + 9
    wait_cycles(7);
    expect_issue(1'b1, rob_b, start + 7, "slot 0 of group B");
    expect_issue(1'b1, rob_b + 8'd3, start + 10, "slot 3 of group B");
    expect_stall(1'b1, 1'b1, "thread 1 holds three FIFOs in start + 9");
    wait_cycles(1);
    expect_stall(1'b1, 1'b1, "C must have claimed a FIFO, so thread 1 still holds two");
    $display("[cycle %0d] queued group C claimed a FIFO, stall[1] %b", cycle, stall[1]);
    release_wake(1'b1, load_rob);
    quiesce(500);
  endtask

  // Group G of thread 0 is refused at its cap in two cycles and admitted in
  // the third. Its refused decisions must not bypass its own write of x5 into
  // its lookup of x5, so slot 0 still appends behind P and group H fits.
  task automatic decide_refused_case();
    logic [7:0] load_rob;
    logic [7:0] rob_f;
    logic [7:0] rob_z;
    logic [7:0] rob_g;
    logic [7:0] rob_h;
    int         start;

    phase("directed: a group refused at its cap, then admitted, with a register it both reads and writes");
    quiesce(1000);
    apb_write(REG_CAP0, 32'd4, 1'b0);
    wait_transfer_closed();
    issue_held_load(1'b0, 1, 20, load_rob);
    wait_cycles(2);

    // Thread 1 holds FIFOs 0 and 1 while Z is decided
    clear_group();
    group_ops[0] = alu_op(-1, 12);
    group_ops[1] = alu_op(-1, 13);
    present_group(1'b1, "group F");
    rob_f = last_accept_rob;
    start = cycle;

    // P and R wait on the load in FIFOs 2 and 4, Q drains FIFO 3 in start + 4
    clear_group();
    group_ops[0] = alu_op(20, 5);
    group_ops[1] = alu_op(-1, 7);
    group_ops[2] = alu_op(20, 8);
    present_group(1'b0, "group Z");
    rob_z = last_accept_rob;

    clear_group();
    group_ops[0] = alu_op(5, 6);
    group_ops[1] = alu_op(9, 5);
    present_group(1'b0, "group G");
    rob_g = last_accept_rob;

    clear_group();
    group_ops[0] = alu_op(-1, 10);
    present_group(1'b0, "group H");
    rob_h = last_accept_rob;

    // G is admitted in start + 5, H in start + 6
    wait_cycles(6);
    expect_issue(1'b1, rob_f, start + 4, "slot 0 of group F");
    expect_issue(1'b0, rob_z + 8'd1, start + 5, "Q");
    expect_issue(1'b0, rob_g + 8'd1, start + 8, "slot 1 of group G");
    expect_issue(1'b0, rob_h, start + 9, "group H");
    if (rob_entry[0][rob_g[6:0]].issued)
      fail("slot 0 of group G issued ahead of P");
    $display("[cycle %0d] G admitted after two refusals with slot 0 behind P, H admitted next", cycle);
    release_wake(1'b0, load_rob);
    quiesce(500);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
  endtask

  // Slots 0 and 1 of group N both write x5 into FIFOs of their own, and group
  // M reads x5 in the next cycle. Only slot 1's FIFO has x5's tag at its tail,
  // so M appends there and thread 0 keeps two FIFOs under a cap of 6.
  task automatic decide_double_writer_case();
    logic [7:0] load_rob;

    phase("directed: two slots write x5 and the next group reads it");
    quiesce(1000);
    apb_write(REG_CAP0, 32'd6, 1'b0);
    wait_transfer_closed();
    issue_held_load(1'b0, 1, 20, load_rob);
    wait_cycles(2);

    clear_group();
    group_ops[0] = alu_op(20, 5);
    group_ops[1] = alu_op(20, 5);
    present_group(1'b0, "group N");

    clear_group();
    group_ops[0] = alu_op(5, 6);
    present_group(1'b0, "group M");
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      wait_cycles(1);
      expect_stall(1'b0, 1'b0, "M must append behind slot 1 of N, so thread 0 holds two FIFOs");
    end
    $display("[cycle %0d] M appended behind the higher writer of x5, stall[0] clear", cycle);
    release_wake(1'b0, load_rob);
    quiesce(500);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
  endtask

  // The reader's thread holds P1, writer of its x5, alone in a FIFO. The
  // other thread writes its own x5 in the cycle before the reader's group M
  // is decided, and M must still append behind P1.
  task automatic decide_other_thread_case(input logic reader);
    logic [7:0] load_rob;

    phase($sformatf("directed: thread %0d writes x5 in the cycle before thread %0d reads it", !reader, reader));
    quiesce(1000);
    apb_write(reader ? REG_CAP1 : REG_CAP0, 32'd5, 1'b0);
    wait_transfer_closed();
    issue_held_load(reader, 1, 20, load_rob);
    wait_cycles(2);

    clear_group();
    group_ops[0] = alu_op(20, 5);
    present_group(reader, "group P1");
    wait_cycles(3);

    clear_group();
    group_ops[0] = alu_op(-1, 5);
    present_group(!reader, "group N");

    clear_group();
    group_ops[0] = alu_op(5, 6);
    present_group(reader, "group M");
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      wait_cycles(1);
      expect_stall(reader, 1'b0, "M must append behind P1 of its own thread");
    end
    $display("[cycle %0d] thread %0d appended behind its own writer of x5, stall clear", cycle, reader);
    release_wake(reader, load_rob);
    quiesce(500);
    apb_write(reader ? REG_CAP1 : REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
  endtask

  // A flush presented with group G keeps ROB 16 and older, so it removes
  // slot 0 (ROB 143) and keeps slot 1 (ROB 144, 128 after 16). Slot 1's source
  // is then not in-group, and its tag is ready, so it issues in A + 4.
  task automatic decide_removed_producer_case();
    logic [7:0] tag;
    logic [7:0] rob_g;
    int         ready_cycle;
    int         start;
    int         n;
    record_t    entry;

    phase("directed: a flush with the group removes slot 0 and keeps its reader in slot 1");
    quiesce(1000);

    // Bring thread 0's ROB index to 143
    while (rob_tail[0] != 8'd143) begin
      /* verilator unroll_disable */
      n = int'(8'(8'd143 - rob_tail[0]));
      clear_group();
      for (int s = 0; s < SLOTS && s < n; s++)
        group_ops[s] = alu_op(-1, -1);
      push_group(1'b0, 1'b0);
      wait_accepted(1'b0, 100);
    end
    quiesce(1000);

    // Pick a free tag whose ready bit is set, tag 40 if it is
    tag = 8'hFF;
    for (int k = 0; k < free_count; k++) begin
      logic [7:0] candidate;
      candidate = free_list[(free_head + k) % TAGS];
      if (tag_selectable[candidate] < cycle && (tag == 8'hFF || candidate == 8'd40))
        tag = candidate;
    end
    if (tag == 8'hFF)
      fail("no free tag with its ready bit set");
    ready_cycle = tag_selectable[tag];

    clear_group();
    group_ops[0] = alu_op(-1, 10);
    group_ops[0].force_dst = 1'b1;
    group_ops[0].forced_tag = tag;
    group_ops[1] = alu_op(10, 11);
    request_flush(1'b0, 1'b0, 8'd16);
    present_group(1'b0, "group G");
    start = cycle;
    rob_g = last_accept_rob;
    if (rob_g != 8'd143)
      fail($sformatf("slot 0 of group G has ROB %0d, expected 143", rob_g));

    // Remove slot 0 from the bench's ROB by hand, because the bench removes
    // from the tail and stops at slot 1, which the flush keeps
    entry = rob_entry[0][rob_g[6:0]];
    arch_map[0][entry.dst_arch] = entry.old_tag;
    free_tag(entry.dst_tag);
    tag_selectable[tag] = ready_cycle;
    entry.removed_cycle = 32'(cycle);
    removed[removed_next] = entry;
    removed_valid[removed_next] = 1'b1;
    removed_next = (removed_next + 1) % REMOVED_SIZE;
    rob_entry[0][rob_g[6:0]].id = '0;
    rob_head[0] = rob_g + 8'd1;

    wait_cycles(4);
    expect_issue(1'b0, rob_g + 8'd1, start + 4, "slot 1 of group G, reading tag of removed slot 0");
    $display("[cycle %0d] ROB 144 read tag %0d of removed ROB 143 and issued in cycle %0d", cycle, tag, start + 4);
    quiesce(500);
  endtask

  task automatic directed_decide_loop();
    apb_write(REG_CAP1, 32'd5, 1'b0);
    wait_transfer_closed();
    decide_flush_case(1'b1);
    decide_flush_case(1'b0);
    decide_flush_queued_case();
    apb_write(REG_CAP1, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
    decide_refused_case();
    decide_double_writer_case();
    decide_other_thread_case(1'b1);
    decide_other_thread_case(1'b0);
    decide_removed_producer_case();
  endtask


  //--------------------------------------------------------------------------
  // sweep: steering entries, payload rows and FIFO positions under flushes

  task automatic request_flush(input logic thread, input logic all, input logic [7:0] keep_rob);
    flush_request_thread = thread;
    flush_request_all = all;
    flush_request_rob = keep_rob;
    flush_request = 1'b1;
  endtask

  // Register written by slot s in step k of a steering round. The eight
  // registers of a slot start at 8 * s + 7 * (round / 2), so that over ten
  // rounds every register is written by every slot in a step before the last.
  function automatic int steering_register(input int round, input int s, input int k);
    return (8 * s + 7 * (round / 2) + k) % 32;
  endfunction

  // Step k of the four chains, one a slot, the first step reading the load
  task automatic steering_group(input int round, input int k, input int load_register);
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(k == 0 ? load_register : steering_register(round, s, k - 1),
                            steering_register(round, s, k));
  endtask

  // Micro-ops without sources or destination, whose unused dst_arch names
  // the register that the next slot's chain wrote in step k
  task automatic unnamed_group(input int round, input int k);
    for (int s = 0; s < SLOTS; s++) begin
      group_ops[s] = alu_op(-1, -1);
      group_ops[s].dst_arch = 5'(steering_register(round, (s + 1) % 4, k));
      group_ops[s].keep_unused = 1'b1;
    end
  endtask

  // Each thread builds four chains of eight behind its held load, so the
  // thread that starts the round holds exactly four FIFOs once its chains
  // are complete, and under caps of 8 a fifth FIFO raises its stall bit.
  // Between two steps of a chain it sends a group whose unused destination
  // fields name the chain registers, the other thread writes the same
  // registers, and flushes of the other thread invalidate that thread's
  // steering entries.
  task automatic sweep_steering();
    logic [7:0] load_rob [2];
    logic       first;
    int         load_register;

    phase("sweep: caps of 8, every architectural register written from every slot");
    apb_write(REG_CAP0, 32'd8, 1'b0);
    apb_write(REG_CAP1, 32'd8, 1'b0);
    wait_transfer_closed();
    for (int round = 0; round < 10; round++) begin
      /* verilator unroll_disable */
      first = 1'(round % 2);
      // Pick a load register that no first step writes
      load_register = (7 * (round / 2) + 4) % 32;
      quiesce(1000);
      issue_held_load(first, 1, load_register, load_rob[first]);
      issue_held_load(!first, 1, load_register, load_rob[!first]);
      steering_group(round, 0, load_register);
      push_group(first, 1'b0);
      wait_accepted(first, 100);
      unnamed_group(round, 0);
      push_group(first, 1'b0);
      for (int k = 0; k < 8; k++) begin
        /* verilator unroll_disable */
        steering_group(round, k, load_register);
        push_group(!first, 1'b0);
        if (k < 7) begin
          unnamed_group(round, k);
          push_group(!first, 1'b0);
          steering_group(round, k + 1, load_register);
          push_group(first, 1'b0);
        end
        if (k < 6) begin
          unnamed_group(round, k + 1);
          push_group(first, 1'b0);
        end
      end

      // Flush the other thread now and then, its load included
      for (int n = 0; n < 6; n++) begin
        /* verilator unroll_disable */
        wait_cycles(4);
        request_flush(!first, 1'b1, 8'(random_below(256)));
      end
      wait_accepted(1'b0, 300);
      wait_accepted(1'b1, 300);
      wait_cycles(8);
      if (stall != 2'b00)
        fail($sformatf("stall %b with four chains of eight a thread under caps of 8, round %0d", stall, round));
      release_wake(first, load_rob[first]);
    end
    quiesce(1000);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    apb_write(REG_CAP1, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
  endtask

  // Rows are claimed lowest first, so one thread's chains of 32 in two
  // slots hold every row of two banks in age order. The micro-ops on rows
  // of one parity (odd or even count of ones in the row number) wait on a
  // second load, issue when it returns and free their rows. A later chain
  // claims those rows and a flush removes it, so every removed row differs
  // in any one bit from a kept and older row. A last chain claims every free
  // row, so a row that the flush failed to free stalls admission, and a row
  // freed while held is overwritten before its payload is read.
  task automatic sweep_rows();
    logic [7:0] load_rob [2];
    logic [7:0] fill_rob;
    logic       thread;
    logic       parity;
    logic       early;
    logic       started [2];
    int         pair;

    for (int pass = 0; pass < 4; pass++) begin
      /* verilator unroll_disable */
      pair = pass % 2;
      parity = 1'(pass / 2);
      thread = 1'((pass + pass / 2) % 2);
      phase($sformatf("sweep: thread %0d fills banks %0d and %0d, rows of %0s parity freed and refilled, then flushed",
                      thread, pair, pair + 2, parity ? "odd" : "even"));
      quiesce(1000);
      issue_held_load(thread, 1, 20, load_rob[0]);
      issue_held_load(thread, 1, 21, load_rob[1]);
      started = '{1'b0, 1'b0};
      for (int row = 0; row < 32; row++) begin
        /* verilator unroll_disable */
        early = 1'($countones(row) % 2) == parity;
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = empty_spec();
        group_ops[pair] = alu_op(started[early] ? 1 + early : 20 + early, 1 + early);
        group_ops[pair + 2] = alu_op(started[early] ? 3 + early : 20 + early, 3 + early);
        started[early] = 1'b1;
        push_group(thread, 1'b0);
      end
      wait_accepted(thread, 200);
      fill_rob = rob_tail[thread] - 8'd1;
      wait_cycles(4);

      // Free the rows of one parity
      release_wake(thread, load_rob[1]);
      wait_issued(thread, fill_rob - 8'(parity ? 0 : 2), 100);
      wait_cycles(2);

      // Claim them again, then flush those claims
      for (int g = 0; g < 16; g++) begin
        /* verilator unroll_disable */
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = empty_spec();
        group_ops[pair] = alu_op(g == 0 ? 1 : 5, 5);
        group_ops[pair + 2] = alu_op(g == 0 ? 3 : 6, 6);
        push_group(thread, 1'b0);
      end
      wait_accepted(thread, 200);
      wait_cycles(4);
      request_flush(thread, 1'b0, fill_rob);
      wait_cycles(3);

      // Claim every free row
      for (int g = 0; g < 16; g++) begin
        /* verilator unroll_disable */
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = empty_spec();
        group_ops[pair] = alu_op(g == 0 ? 1 : 7, 7);
        group_ops[pair + 2] = alu_op(g == 0 ? 3 : 8, 8);
        push_group(thread, 1'b0);
      end
      wait_accepted(thread, 200);
      wait_cycles(6);
      release_wake(thread, load_rob[0]);
    end

    phase("sweep: both threads in every bank, flush_all of thread 1, refill");
    quiesce(1000);
    issue_held_load(1'b0, 1, 20, load_rob[0]);
    issue_held_load(1'b1, 1, 20, load_rob[1]);
    for (int g = 0; g < 8; g++) begin
      /* verilator unroll_disable */
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = alu_op(g == 0 ? 20 : 1 + s, 1 + s);
        push_group(1'(t), 1'b0);
      end
    end
    wait_accepted(1'b0, 200);
    wait_accepted(1'b1, 200);
    wait_cycles(4);
    request_flush(1'b1, 1'b1, 8'(random_below(256)));
    wait_cycles(3);
    issue_held_load(1'b1, 1, 20, load_rob[1]);
    for (int g = 0; g < 8; g++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(g == 0 ? 20 : 1 + s, 1 + s);
      push_group(1'b1, 1'b0);
    end
    wait_accepted(1'b1, 200);
    wait_cycles(6);
    release_wake(1'b0, load_rob[0]);
    release_wake(1'b1, load_rob[1]);
    quiesce(1000);
  endtask

  // Micro-op n of a chain over registers base to base + 2. One source, by
  // turns source 1 and source 2, reads micro-op n - 1 and the other reads
  // micro-op n - 2, which has issued by the time this one moves up into
  // its head, so that source is found in the ready table.
  function automatic spec_t linked_op(input int n, input int base, input int first_source);
    spec_t spec;
    int    link;
    int    older;
    link = n == 0 ? first_source : base + (n + 2) % 3;
    older = base + (n + 1) % 3;
    spec = alu_op(link, base + n % 3);
    if (n >= 2) begin
      spec.src2_valid = 1'b1;
      spec.src2_arch = 5'(older);
      if (n % 2 == 1) begin
        spec.src1_arch = 5'(older);
        spec.src2_arch = 5'(link);
      end
    end
    return spec;
  endfunction

  // Thread 1 holds the four lowest FIFOs, so the chain of thread 0 claims
  // the others in turn, the highest last. In each FIFO the chain ends at a
  // body position with a flush of one of three kinds: applied in the cycle
  // that writes that position and removing the entry, applied then and
  // removing nothing, or applied later and removing the stored entry.
  // Appends to the highest FIFO wait until thread 1 drains, because
  // admission needs a free FIFO for every micro-op of the group.
  task automatic sweep_fifos();
    logic [7:0] load_rob [2];
    logic [7:0] keep_rob;
    int         step;
    int         walk;
    int         cut;
    int         kind;
    int         slot;

    phase("sweep: a chain walks every FIFO, cut by a flush at each body position");
    walk = NUM_FIFOS - 4;
    for (int round = 0; round < 14; round++) begin
      /* verilator unroll_disable */
      quiesce(1000);
      issue_held_load(1'b1, 1, 20, load_rob[1]);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = alu_op(20, 8 + s);
      push_group(1'b1, 1'b0);
      wait_accepted(1'b1, 100);
      issue_held_load(1'b0, 1, 20, load_rob[0]);
      step = 0;
      for (int i = 0; i < walk; i++) begin
        /* verilator unroll_disable */
        cut = (i + round) % 7;
        kind = (i + round) % 3;
        slot = (i + round) % 4;
        for (int k = 0; k <= cut + 1; k++) begin
          /* verilator unroll_disable */
          for (int s = 0; s < SLOTS; s++)
            group_ops[s] = empty_spec();
          group_ops[slot] = linked_op(step, 1, 20);
          push_group(1'b0, 1'b0);
          step++;
          if (k == 0 || k == cut)
            wait_accepted(1'b0, 100);
          if (k == 0 && i == walk - 1) begin
            release_wake(1'b1, load_rob[1]);
            wait_cycles(8);
          end
        end
        wait_accepted(1'b0, 100);
        keep_rob = last_accept_rob - 8'd1;
        if (kind == 1)
          keep_rob = last_accept_rob + 8'd1;
        if (kind == 2)
          wait_cycles(3);
        request_flush(1'b0, 1'b0, keep_rob);
        if (kind != 1)
          step--;
        wait_cycles(3);
      end
      wait_cycles(4);
      release_wake(1'b0, load_rob[0]);
    end
    quiesce(1000);
  endtask

  // Occupants waiting on held loads fill the FIFOs below f, one more each
  // step, so that a multiply of thread 0 and the chain behind it claim FIFO
  // f. The chain grows while its first micro-op waits for the multiply,
  // then drains one a cycle while it still grows, so appends meet a leaving
  // head with a body behind it. Thread 1 holds the lower FIFOs, and thread
  // 0 the rest from its own load, which is issued only then so that the
  // earlier chains commit and return their tags. The highest FIFO is left
  // out, because an append needs a free FIFO.
  task automatic sweep_rolling();
    logic [7:0] load_rob [2];
    logic       thread;
    int         slot;

    phase("sweep: chains that drain while they grow, in every FIFO but the highest");
    quiesce(1000);
    issue_held_load(1'b1, 1, 20, load_rob[1]);
    for (int f = 0; f < NUM_FIFOS - 1; f++) begin
      /* verilator unroll_disable */
      slot = f % 4;
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      group_ops[slot] = alu_op(-1, 11);
      group_ops[slot].fast = 1'b0;
      group_ops[slot].opcode = 7'h3B;
      group_ops[slot].latency = 16'(1 + f % 4);
      push_group(1'b0, 1'b0);
      for (int n = 1; n <= 14; n++) begin
        /* verilator unroll_disable */
        group_ops[slot] = linked_op(n, 11, 11);
        push_group(1'b0, 1'b0);
      end
      wait_accepted(1'b0, 100);
      wait_issued(1'b0, last_accept_rob, 100);
      wait_cycles(2);

      // Hold FIFO f from now on
      thread = f < 9;
      if (f == 9)
        issue_held_load(1'b0, 1, 20, load_rob[0]);
      group_ops[slot] = alu_op(20, 10);
      push_group(thread, 1'b0);
      wait_accepted(thread, 100);
      wait_cycles(2);
    end
    release_wake(1'b1, load_rob[1]);
    release_wake(1'b0, load_rob[0]);
    quiesce(1000);
  endtask

  // Every group reads eight registers, one from each source position, and
  // writes one, so each register is rewritten every 32 groups of its thread
  // and read from every position in between. Together the groups allocate
  // every tag, and every micro-op claims an empty FIFO, so it becomes a head
  // with the readiness found at the decide stage.
  task automatic sweep_tags();
    int   step [2];
    logic thread;

    phase("sweep: every tag read from every source position");
    quiesce(1000);
    step = '{0, 0};
    for (int g = 0; g < 200; g++) begin
      /* verilator unroll_disable */
      thread = 1'(g % 2);
      for (int s = 0; s < SLOTS; s++) begin
        group_ops[s] = alu_op((step[thread] + 8 * s) % 32, -1);
        group_ops[s].src2_valid = 1'b1;
        group_ops[s].src2_arch = 5'((step[thread] + 8 * s + 4) % 32);
      end
      group_ops[step[thread] % 4].dst_valid = 1'b1;
      group_ops[step[thread] % 4].dst_arch = 5'(step[thread] % 32);
      push_group(thread, 1'b0);
      step[thread]++;
      if (g % 40 == 39) begin
        wait_accepted(1'b0, 200);
        wait_accepted(1'b1, 200);
      end
    end
    quiesce(1000);
  endtask

  // Thread 1 holds FIFOs 0 to f - 1 behind its held load, so a multiply of
  // thread 0 in slot r claims FIFO f and writes register 12. The next group,
  // presented in the cycle that the first is decided, reads register 12 in
  // slot s from source 1 or 2 and appends to FIFO f. It writes register 13,
  // and a third group appends behind it after reading that entry from the
  // steering table two cycles later. Thread 0 then never holds more than one
  // FIFO, so under a cap of 5 its stall bit stays clear. The same pattern
  // runs for every writer slot, reader slot and source, and for f from 8 up.
  task automatic sweep_bypass();
    logic [7:0] load_rob;
    logic [7:0] last_rob;
    int         last_fifo;
    int         extra;
    int         watched;

    phase("sweep: steering entries read in the cycle after their write, into FIFOs 8 and up");
    quiesce(1000);
    apb_write(REG_CAP0, 32'd5, 1'b0);
    wait_transfer_closed();

    // Thread 1 fills at most twelve FIFOs with three groups, and a FIFO above
    // f stays free, where a wrong claim would land
    last_fifo = NUM_FIFOS - 2 < 12 ? NUM_FIFOS - 2 : 12;
    for (int fifo = 8; fifo <= last_fifo; fifo++) begin
      /* verilator unroll_disable */
      quiesce(1000);

      // Fill FIFOs 0 to fifo - 1 with waiting micro-ops of thread 1
      issue_held_load(1'b1, 1, 20, load_rob);
      for (int g = 0; g < 3; g++) begin
        /* verilator unroll_disable */
        extra = g < 2 ? 4 : fifo - 8;
        for (int s = 0; s < SLOTS; s++)
          group_ops[s] = s < extra ? alu_op(20, 8 + 4 * g + s) : empty_spec();
        if (extra > 0)
          push_group(1'b1, 1'b0);
      end
      wait_accepted(1'b1, 100);
      wait_cycles(4);

      for (int writer = 0; writer < SLOTS; writer++) begin
        /* verilator unroll_disable */
        for (int reader = 0; reader < 2 * SLOTS; reader++) begin
          /* verilator unroll_disable */
          for (int s = 0; s < SLOTS; s++)
            group_ops[s] = empty_spec();
          group_ops[writer] = alu_op(-1, 12);
          group_ops[writer].fast = 1'b0;
          group_ops[writer].opcode = 7'h3B;
          group_ops[writer].latency = 16'd8;
          push_group(1'b0, 1'b0);

          // Read register 12 from source 1, or from source 2 on odd steps
          group_ops[writer] = empty_spec();
          group_ops[reader / 2] = alu_op(reader % 2 == 0 ? 12 : -1, 13);
          if (reader % 2 == 1) begin
            group_ops[reader / 2].src2_valid = 1'b1;
            group_ops[reader / 2].src2_arch = 5'd12;
          end
          push_group(1'b0, 1'b0);
          wait_accepted(1'b0, 20);
          last_rob = last_accept_rob;
          if (rob_entry[0][last_rob[6:0]].accept_cycle != rob_entry[0][7'(last_rob - 8'd1)].accept_cycle + 1)
            fail("thread 0 did not place the writer and the reader in consecutive cycles");
          wait_cycles(2);
          group_ops[reader / 2] = empty_spec();
          group_ops[0] = alu_op(13, 14);
          push_group(1'b0, 1'b0);

          // Watch the stall bit until the third micro-op has issued
          wait_accepted(1'b0, 20);
          last_rob = last_accept_rob;
          watched = 0;
          while (!rob_entry[0][last_rob[6:0]].issued || watched < 8) begin
            if (stall[0])
              fail($sformatf("thread 0 stalls under cap 5 with FIFO %0d, writer slot %0d, reader slot %0d, source %0d",
                             fifo, writer, reader / 2, 1 + reader % 2));
            wait_cycles(1);
            watched++;
            if (watched > 30)
              fail($sformatf("thread 0 ROB %0d not issued within 30 cycles", last_rob));
          end
        end
      end
      $display("[cycle %0d] FIFO %0d: 32 appends one cycle after the steering entry's write, stall clear", cycle, fifo);
      release_wake(1'b1, load_rob);
    end
    quiesce(1000);
    apb_write(REG_CAP0, 32'(NUM_FIFOS), 1'b0);
    wait_transfer_closed();
  endtask

  // Wake every tag on every wakeup lane, each ahead of a consumer that reads
  // it from the ready table. Filler wakeups of a ready tag push the loads'
  // wakeups to higher lanes.
  task automatic sweep_wake_lanes();
    logic [TAGS-1:0] covered [4];
    int              remaining;
    int              rounds;
    int              shift;
    int              best;
    int              gain;
    logic            thread;
    logic            have_filler;
    logic [7:0]      filler;
    logic [7:0]      first_rob;
    logic [7:0]      load_tag [SLOTS];
    int              load_arch [SLOTS];

    phase("sweep: every tag woken on every wakeup lane, then read from the ready table");
    quiesce(1000);
    for (int k = 0; k < 4; k++)
      covered[k] = '0;
    remaining = 4 * TAGS;
    have_filler = 1'b0;
    filler = '0;
    rounds = 0;
    while (remaining > 0 && rounds < 600) begin
      /* verilator unroll_disable */
      thread = 1'(rounds % 2);

      // Pick the lane shift that wakes the most new pairs
      shift = 0;
      best = -1;
      for (int j = 0; j < (have_filler ? 4 : 1); j++) begin
        gain = 0;
        for (int s = 0; s < SLOTS; s++)
          if (!covered[(s + j) % 4][free_list[(free_head + s) % TAGS]])
            gain++;
        if (gain > best) begin
          best = gain;
          shift = j;
        end
      end

      // Issue four held loads without sources
      for (int s = 0; s < SLOTS; s++) begin
        load_arch[s] = (rounds / 2 * SLOTS + s) % 32;
        group_ops[s] = held_load(-1, load_arch[s]);
      end
      push_group(thread, 1'b0);
      wait_accepted(thread, 200);
      first_rob = last_accept_rob;
      for (int s = 0; s < SLOTS; s++) begin
        wait_issued(thread, first_rob + 8'(s), 200);
        load_tag[s] = rob_entry[thread][7'(first_rob + 8'(s))].dst_tag;
      end

      // Release their wakeups behind the fillers
      for (int k = 0; k < shift; k++) begin
        raw_wake_tag[k] = filler;
        raw_wake_cycle[k] = cycle + 1;
        raw_wake_valid[k] = 1'b1;
      end
      for (int s = 0; s < SLOTS; s++)
        release_wake(thread, first_rob + 8'(s));

      // Note the lane of each wakeup as driven
      for (int n = 0; n < 3; n++) begin
        wait_cycles(1);
        for (int k = 0; k < 4; k++)
          for (int s = 0; s < SLOTS; s++)
            if (wake_valid[k] && wake_tag[k*8 +: 8] == load_tag[s] && !covered[k][load_tag[s]]) begin
              covered[k][load_tag[s]] = 1'b1;
              remaining--;
            end
      end

      // Read the four tags from the table
      wait_cycles(2);
      for (int s = 0; s < SLOTS; s++)
        group_ops[s] = empty_spec();
      group_ops[0] = alu_op(load_arch[0], -1);
      group_ops[0].src2_valid = 1'b1;
      group_ops[0].src2_arch = 5'(load_arch[1]);
      group_ops[1] = alu_op(load_arch[2], -1);
      group_ops[1].src2_valid = 1'b1;
      group_ops[1].src2_arch = 5'(load_arch[3]);
      push_group(thread, 1'b0);

      filler = load_tag[0];
      have_filler = 1'b1;
      rounds++;
    end
    quiesce(1000);
    if (remaining > 0)
      fail($sformatf("%0d lane and tag pairs never woken after %0d rounds", remaining, rounds));
    $display("[cycle %0d] every tag woken on each of the 4 lanes in %0d rounds", cycle, rounds);
  endtask

  task automatic test_sweep();
    sweep_steering();
    sweep_bypass();
    sweep_rows();
    sweep_fifos();
    sweep_rolling();
    sweep_tags();
    sweep_wake_lanes();
  endtask

  //--------------------------------------------------------------------------
  // decide_thread: the other thread's groups beside a head group that waits

  // Present the other thread's groups beside the waiting head group G1. G2
  // comes two cycles after G1 and is decided in the next cycle. G3 to G5
  // come in consecutive cycles, and G1 is tried between them, so they are
  // on the issue bus 4, 5 and 6 cycles after acceptance.
  task automatic pass_waiting_group(input logic waiting, input logic [7:0] rob_g1, input string reason);
    logic [7:0] rob_g2;
    logic [7:0] rob_first;
    int         checked_before;
    int         accepted;
    record_t    entry;

    checked_before = qualified_checked;
    wait_cycles(1);
    clear_group();
    group_ops[1] = alu_op(27, 21);
    present_group(!waiting, "group G2");
    rob_g2 = last_accept_rob;
    expect_issue_within(!waiting, rob_g2, 6, $sformatf("G2 beside a group %s", reason));
    entry = rob_entry[!waiting][rob_g2[6:0]];
    if (entry.issued)
      $display("[cycle %0d] G2 of thread %0d on the issue bus %0d cycles after acceptance, beside a group %s",
               cycle, !waiting, entry.issue_cycle - entry.accept_cycle, reason);

    // Present G3 to G5 in consecutive cycles, one micro-op each on slots 1 to 3
    wait_cycles(2);
    rob_first = rob_tail[!waiting];
    for (int g = 0; g < 3; g++) begin
      /* verilator unroll_disable */
      clear_group();
      group_ops[1 + g] = alu_op(28 + g, 22 + g);
      push_group(!waiting, 1'b0);
    end
    wait_accepted(!waiting, 10);
    accepted = int'(rob_entry[!waiting][rob_first[6:0]].accept_cycle);
    for (int g = 0; g < 3; g++) begin
      /* verilator unroll_disable */
      expect_issue_within(!waiting, rob_first + 8'(g), 6, $sformatf("G%0d beside a group %s", 3 + g, reason));
      entry = rob_entry[!waiting][7'(rob_first + 8'(g))];
      if (int'(entry.accept_cycle) != accepted + g)
        fail($sformatf("G%0d accepted in cycle %0d, expected %0d", 3 + g, entry.accept_cycle, accepted + g));
      if (entry.issue_cycle != entry.accept_cycle + 32'(4 + g))
        fail($sformatf("G%0d accepted in cycle %0d is on the issue bus in cycle %0d, expected %0d", 3 + g,
                       entry.accept_cycle, entry.issue_cycle, entry.accept_cycle + 32'(4 + g)));
    end
    $display("[cycle %0d] G3 to G5 on the issue bus 4, 5 and 6 cycles after acceptance", cycle);

    if (rob_entry[waiting][rob_g1[6:0]].issued)
      fail($sformatf("G1 of thread %0d issued although it waits for a resource", waiting));
    if (qualified_checked - checked_before != 4)
      fail($sformatf("the 6-cycle check counted %0d of the 4 micro-ops of G2 to G5",
                     qualified_checked - checked_before));
  endtask

  // The waiting thread holds every row of bank 0 with four chains of eight
  // behind its load, and its group G1 on slot 0 waits for a row
  task automatic row_wait_case(input logic waiting);
    logic [7:0] load_rob;
    logic [7:0] rob_g1;

    phase($sformatf("decide_thread: thread %0d waits for a bank 0 row, thread %0d presents groups", waiting,
                    !waiting));
    quiesce(1000);
    issue_held_load(waiting, 3, 20, load_rob);
    for (int chain = 0; chain < 4; chain++)
      for (int k = 0; k < 8; k++) begin
        /* verilator unroll_disable */
        clear_group();
        group_ops[0] = alu_op(k == 0 ? 20 : 1 + chain, 1 + chain);
        push_group(waiting, 1'b0);
      end
    wait_accepted(waiting, 100);
    wait_cycles(4);

    clear_group();
    group_ops[0] = alu_op(26, 8);
    present_group(waiting, "group G1");
    rob_g1 = last_accept_rob;
    pass_waiting_group(waiting, rob_g1, "waiting for a bank 0 row");

    release_wake(waiting, load_rob);
    wait_issued(waiting, rob_g1, 100);
    quiesce(1000);
  endtask

  // Claim FIFOs with micro-ops that read the held load's register 20
  task automatic hold_fifos(input logic thread, input int count);
    for (int g = 0; 4 * g < count; g++) begin
      /* verilator unroll_disable */
      clear_group();
      for (int s = 0; s < SLOTS && 4 * g + s < count; s++)
        group_ops[s] = alu_op(20, 8 + 4 * g + s);
      push_group(thread, 1'b0);
    end
    wait_accepted(thread, 100);
  endtask

  // The waiting thread holds six FIFOs and the other thread all but eight,
  // so two are free and G1, four independent micro-ops, waits for two more
  task automatic fifo_wait_case(input logic waiting);
    logic [7:0] load_rob [2];
    logic [7:0] rob_g1;

    phase($sformatf("decide_thread: thread %0d waits for free FIFOs, thread %0d presents groups", waiting,
                    !waiting));
    quiesce(1000);
    issue_held_load(!waiting, 1, 20, load_rob[!waiting]);
    hold_fifos(!waiting, NUM_FIFOS - 8);
    issue_held_load(waiting, 1, 20, load_rob[waiting]);
    hold_fifos(waiting, 6);
    wait_cycles(4);

    clear_group();
    for (int s = 0; s < SLOTS; s++)
      group_ops[s] = alu_op(26 + s, 16 + s);
    present_group(waiting, "group G1");
    rob_g1 = last_accept_rob;
    pass_waiting_group(waiting, rob_g1, "waiting for free FIFOs");

    release_wake(waiting, load_rob[waiting]);
    wait_issued(waiting, rob_g1, 100);
    release_wake(!waiting, load_rob[!waiting]);
    quiesce(1000);
  endtask

  // The run goes on with the random run's traffic at its own seed, so that
  // the bench keeps to the twelve runs that sign-off allows
  task automatic test_decide_thread();
    for (int waiting = 0; waiting < 2; waiting++) begin
      /* verilator unroll_disable */
      row_wait_case(1'(waiting));
      fifo_wait_case(1'(waiting));
    end
  endtask

  //--------------------------------------------------------------------------
  // Run selection

  initial begin : main
    real watchdog_ns;
    init_bench();
    apb_free_time = -1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    if (clk_period_ns < 0.5 || clk_period_ns > 20.0)
      fail($sformatf("period_ns %f out of range", clk_period_ns));
    watchdog_ns = 60000.0 * clk_period_ns;
    $display("menhaden_isq_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns, NUM_FIFOS %0d",
             test_name, seed, clk_period_ns, PCLK_PERIOD_NS, NUM_FIFOS);

    fork
      forever #(clk_period_ns / 2.0) clk = !clk;
      begin
        // Offset pclk by an odd number of picoseconds so no edge meets a clk edge
        #2.503;
        forever begin
          pclk = !pclk;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
      end
    join_none

    start_both_resets();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "core_reset": begin test_core_reset(); test_apb_core_reset(); end
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "limits": test_limits();
      "seq_guard": test_seq_guard();
      "directed": test_directed();
      "decide_thread": begin test_decide_thread(); test_random(); end
      "sweep": test_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
