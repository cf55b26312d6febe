`timescale 1ns/1ps

// RSCH top-level testbench
module rsch_tb;
  import rsch_tb_pkg::*;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] REQ_ID = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SLOTS = 12'h00C;
  localparam logic [11:0] CREDIT_PH = 12'h010;
  localparam logic [11:0] CREDIT_PD = 12'h014;
  localparam logic [11:0] CONFIG = 12'h018;

  // Run control
  string test_name = "random";
  int seed = 1;
  real clk_period = 1.111;
  real pclk_period = 10.0;
  bit failed = 1'b0;
  bit trace = 1'b0;
  int cycle = 0;
  int watchdog_cycles = 150000;
  int stall_limit = 4000;
  int last_activity = 0;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [20:0] mbist_fail;
  logic bm_valid = 1'b0;
  logic bm_ready;
  logic [255:0] bm_data = '0;
  logic [6:0] bm_tag = '0;
  logic [10:0] bm_offset = '0;
  logic bm_last = 1'b0;
  logic [14:0] bm_status = '0;
  logic tlp_valid;
  logic tlp_ready = 1'b0;
  logic [255:0] tlp_data;
  logic tlp_sop;
  logic tlp_eop;
  logic [2:0] tlp_last_dw;
  logic fc_valid = 1'b0;
  logic [11:0] fc_ph_limit = '0;
  logic [15:0] fc_pd_limit = '0;
  logic [11:0] fc_ph_consumed = '0;
  logic [15:0] fc_pd_consumed = '0;
  logic fc_ph_infinite = 1'b0;
  logic fc_pd_infinite = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [1:0] cmd_type = '0;
  logic [6:0] cmd_tag = '0;
  logic [5:0] cmd_index = '0;
  logic [127:0] cmd_data = '0;
  logic cmd_done_valid;
  logic [6:0] cmd_done_tag;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rsch dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bm_valid(bm_valid),
    .bm_ready(bm_ready),
    .bm_data(bm_data),
    .bm_tag(bm_tag),
    .bm_offset(bm_offset),
    .bm_last(bm_last),
    .bm_status(bm_status),
    .tlp_valid(tlp_valid),
    .tlp_ready(tlp_ready),
    .tlp_data(tlp_data),
    .tlp_sop(tlp_sop),
    .tlp_eop(tlp_eop),
    .tlp_last_dw(tlp_last_dw),
    .fc_valid(fc_valid),
    .fc_ph_limit(fc_ph_limit),
    .fc_pd_limit(fc_pd_limit),
    .fc_ph_consumed(fc_ph_consumed),
    .fc_pd_consumed(fc_pd_consumed),
    .fc_ph_infinite(fc_ph_infinite),
    .fc_pd_infinite(fc_pd_infinite),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_type(cmd_type),
    .cmd_tag(cmd_tag),
    .cmd_index(cmd_index),
    .cmd_data(cmd_data),
    .cmd_done_valid(cmd_done_valid),
    .cmd_done_tag(cmd_done_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Random numbers, independent of the simulator's generator
  logic [63:0] prng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32] ^ prng_state[31:0];
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(n));
  endfunction

  function automatic void shuffle(ref int values [$]);
    int j;
    int t;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = random_below(i + 1);
      t = values[i];
      values[i] = values[j];
      values[j] = t;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Configuration as written over APB
  int num_sq = 16;
  logic [15:0] requester_id = '0;
  bit enabled = 1'b0;
  int sq_weight [64];
  int sq_cq [64];
  logic [63:0] cq_base [64];
  int cq_crossing = -1;
  int cq_setups = 0;
  int cq_entries [64];

  // Queue attributes in header order: [1] Relaxed Ordering (DW0 bit 13), [0] No Snoop (bit 12)
  logic [1:0] sq_attr [64];
  logic [1:0] attr_enable = '0;
  logic [1:0] attr_banned [64];
  localparam logic [31:0] SQ_CFG_MASK = 32'h0003_3F0F;

  // Host view of each CQ
  int cq_tail [64];
  bit cq_phase [64];
  int cq_head_host [64];
  int cq_head_rsch [64];
  int cq_outstanding [64];
  bit cq_auto [64];
  bit cq_hold_doorbell [64];
  int cq_consume_at [64];
  int consume_delay_min = 2;
  int consume_delay_max = 40;
  int doorbell_repeat_percent = 0;
  int sq_head_current [64];

  // Commands, tags and host memory
  int generator_live = 16;
  tb_command commands [int];
  int next_uid = 1;
  int cid_owner [int];
  int tag_owner [128];
  bit tag_used [128];
  int tag_pool [$];
  bit tag_lifo = 1'b0;
  int page_owner [longint];
  logic [63:0] page_requests [$];
  int page_low_percent = 50;
  bit dead_page [longint];
  logic [31:0] host_memory [longint];
  int entry_cycles [$];
  int entry_chunks [$];
  int entries_total = 0;

  // Buffer manager
  int bm_mode = 1;
  int bm_gap_percent = 0;
  int bm_open_limit = 32;
  int bm_chunk_gate = -1;
  int bm_window = 0;
  bit bm_keep_offer = 1'b0;
  int bm_offer_uid = -1;
  bit bm_hold = 1'b0;
  int bm_list [$];
  int bm_next = 0;
  int open_chunks = 0;
  int open_chunks_peak = 0;
  int sq_order [64][$];
  int chunks_in = 0;
  int chunks_out = 0;
  bit bm_raw_pending = 1'b0;
  int bm_raw_tag = 0;
  int bm_raw_offset = 0;
  bit bm_raw_last = 1'b0;
  bit east_ignore = 1'b0;

  // Command front end
  typedef struct {
    logic [1:0] kind;
    logic [6:0] tag;
    logic [5:0] index;
    logic [127:0] data;
    int uid;
  } message_t;

  message_t cmd_queue [$];
  message_t held_doorbells [$];
  int cmd_gap_percent = 0;
  bit cmd_offer_in_reset = 1'b0;
  int cmd_waits = 0;
  int doorbell_accept_cycle [$];

  typedef struct {
    int due;
    int cq;
    int head;
  } doorbell_plan_t;

  doorbell_plan_t doorbell_plans [$];

  // Link: consumed counts, advertised limits and the partner's receive buffer
  int link_ph_consumed = 0;
  int link_pd_consumed = 0;
  int adv_ph_limit = 0;
  int adv_pd_limit = 0;
  bit adv_ph_infinite = 1'b0;
  bit adv_pd_infinite = 1'b0;
  int prev_ph_limit = 0;
  int prev_pd_limit = 0;
  bit prev_ph_infinite = 1'b0;
  bit prev_pd_infinite = 1'b0;
  bit partner_manual = 1'b0;
  int partner_ph_cap = 32;
  int partner_pd_cap = 512;
  int partner_delay_min = 4;
  int partner_delay_max = 30;
  bit partner_trickle = 1'b0;
  int partner_ph_freed = 0;
  int partner_pd_freed = 0;
  int partner_pd_trickle = 0;
  int partner_last_due = 0;
  int fc_update_percent = 100;
  int fc_spurious_percent = 2;
  bit fc_suppress = 1'b0;
  int fc_noise_percent = 0;
  bit manual_pending = 1'b0;
  int manual_ph_limit = 0;
  int manual_pd_limit = 0;
  bit manual_ph_infinite = 1'b0;
  bit manual_pd_infinite = 1'b0;

  typedef struct {
    int due;
    int ph;
    int pd;
  } credit_return_t;

  credit_return_t partner_queue [$];

  // East sink
  int ready_drop_percent = 0;
  int ready_burst_max = 4;
  int ready_low_left = 0;
  bit tlp_ready_1 = 1'b0;
  bit tlp_ready_2 = 1'b0;
  bit tlp_open = 1'b0;
  int tlp_length = 0;
  int tlp_beats = 0;
  int tlp_beat_count = 0;
  int tlp_start_cycle = 0;
  logic [31:0] tlp_words [80];
  int tlp_header = 4;
  int format_count [2][2];
  int split_formats_mixed = 0;
  int one_dword_writes [2];
  logic [63:0] first_part_address = '0;
  int done_due_cycle [$];
  int done_due_tag [$];
  int data_tlps = 0;
  int split_tlps = 0;
  int attr_seen [4];
  int attr_chunks_by_sq [64][4];
  int attr_split_pairs = 0;
  int attr_entries_behind = 0;
  int attr_banned_writes = 0;
  int attr_older_values = 0;
  int attr_first_after_reset = -1;
  int hold_uid = -1;
  bit sink_hold = 1'b0;
  int east_sq_log [$];

  // Latency measurement
  bit latency_measure = 1'b0;
  int latency_worst = 0;
  int latency_count = 0;

  // Reset tracking
  int core_low_edges = 0;
  int core_assert_edges = 0;
  bit core_sampled_high = 1'b0;
  int core_high_edges = 0;
  bit models_in_reset = 1'b1;
  bit ready_watch = 1'b0;
  bit bm_ready_seen = 1'b0;
  bit cmd_ready_seen = 1'b0;
  int core_resets = 0;

  // Memory BIST monitor
  bit mbist_start_request = 1'b0;
  bit mbist_running = 1'b0;
  int mbist_start_cycle = 0;
  int mbist_done_cycle = 0;
  int mbist_active_peak = 0;
  logic [20:0] mbist_active_seen = '0;

  // Failure report
  function automatic void dump_state();
    int shown;
    shown = 0;
    $display("  live commands %0d, west chunks %0d, east chunks %0d, cmd queue %0d, open chunks %0d",
             commands.size(), chunks_in, chunks_out, cmd_queue.size(), open_chunks);
    foreach (commands[uid]) begin
      if (shown < 8) begin
        $display("  uid %0d tag %0d sq %0d cq %0d chunks %0d prp1 %h: messages left %0d, west beat %0d, east chunk %0d, second part due %0d, last chunk in %0d",
                 uid, commands[uid].tag, commands[uid].sq, commands[uid].cq, commands[uid].chunks,
                 commands[uid].prp1, commands[uid].messages_left, commands[uid].next_beat,
                 commands[uid].east_chunk, commands[uid].east_second, commands[uid].last_chunk_in);
      end
      shown++;
    end
    $display("  link: ph consumed %h limit %h infinite %0d, pd consumed %h limit %h infinite %0d",
             12'(link_ph_consumed), 12'(adv_ph_limit), adv_ph_infinite,
             16'(link_pd_consumed), 16'(adv_pd_limit), adv_pd_infinite);
  endfunction

  // The first failure is reported by the process below, which keeps this function small where it is inlined
  string fail_reason = "";
  int fail_cycle = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      fail_reason = reason;
      fail_cycle = cycle;
    end
  endfunction

  initial begin
    wait (failed);
    $display("[%0t] cycle %0d: %s", $realtime, fail_cycle, fail_reason);
    dump_state();
    $display("BENCH FAIL %s", fail_reason);
    $finish;
  end

  // Tag pool and mirrors back to reset values
  function automatic void clear_configuration();
    requester_id = '0;
    cq_crossing = -1;
    enabled = 1'b0;
    attr_enable = '0;
    for (int s = 0; s < 64; s++) begin
      sq_weight[s] = 0;
      sq_cq[s] = 0;
      sq_attr[s] = '0;
      attr_banned[s] = '0;
      sq_head_current[s] = 0;
      sq_order[s].delete();
    end
    for (int c = 0; c < 64; c++) begin
      cq_entries[c] = 0;
      cq_base[c] = '0;
      cq_tail[c] = 0;
      cq_phase[c] = 1'b1;
      cq_head_host[c] = 0;
      cq_head_rsch[c] = 0;
      cq_outstanding[c] = 0;
      cq_auto[c] = 1'b1;
      cq_hold_doorbell[c] = 1'b0;
      cq_consume_at[c] = -1;
    end
    tag_pool.delete();
    for (int t = 0; t < 128; t++) begin
      tag_owner[t] = -1;
      tag_used[t] = 1'b0;
      tag_pool.push_back(t);
    end
  endfunction

  // A core reset drops every command, but the link keeps its credit state
  function automatic void reset_models();
    foreach (commands[uid]) begin
      for (int p = 0; p < commands[uid].pages; p++) begin
        dead_page[longint'(commands[uid].page_base[p] >> 12)] = 1'b1;
      end
    end
    commands.delete();
    cid_owner.delete();
    page_owner.delete();
    host_memory.delete();
    bm_list.delete();
    bm_offer_uid = -1;
    open_chunks = 0;
    cmd_queue.delete();
    held_doorbells.delete();
    doorbell_plans.delete();
    create_requests.delete();
    done_due_cycle.delete();
    done_due_tag.delete();
    tlp_open = 1'b0;
    hold_uid = -1;
    sink_hold = 1'b0;
    clear_configuration();
    attr_model_reset();
    core_resets++;
  endfunction

  // CQ room under contract 5
  function automatic int cq_occupancy_host(int c);
    return modulo_difference(cq_tail[c], cq_head_host[c], cq_entries[c]);
  endfunction

  function automatic bit cq_room(int c);
    if (cq_entries[c] == 0) begin
      return 1'b0;
    end
    return cq_outstanding[c] + cq_occupancy_host(c) + 1 <= cq_entries[c] - 1;
  endfunction

  // Host pages
  // Pages below 4 GB lie under 2 GB, since CQs below 4 GB take the range from 2 GB up
  function automatic logic [63:0] new_page();
    logic [63:0] address;
    if (page_requests.size() > 0) begin
      return page_requests.pop_front();
    end
    do begin
      address[63:32] = {1'b0, 31'(random32())};
      address[31:12] = random32();
      address[11:0] = '0;
      if (chance(page_low_percent)) begin
        address[63:31] = '0;
      end
      else if (address[63:33] == 0) begin
        address[33] = 1'b1;
      end
      else if (chance(10)) begin
        address[31:12] = '1;
      end
    end while (page_owner.exists(longint'(address >> 12)) || dead_page.exists(longint'(address >> 12)));
    return address;
  endfunction

  function automatic logic [127:0] junk128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Front end messages
  function automatic void push_message(logic [1:0] kind, int tag, int index, logic [127:0] data, int uid);
    message_t m;
    m.kind = kind;
    m.tag = 7'(tag);
    m.index = 6'(index);
    m.data = data;
    m.uid = uid;
    cmd_queue.push_back(m);
  endfunction

  function automatic void send_doorbell(int c, int head);
    message_t m;
    logic [127:0] data;
    data = junk128();
    data[15:0] = 16'(head);
    m.kind = 2'd2;
    m.tag = 7'(random32());
    m.index = 6'(c);
    m.data = data;
    m.uid = 0;
    if (cq_hold_doorbell[c]) begin
      held_doorbells.push_back(m);
    end
    else begin
      cmd_queue.push_back(m);
    end
  endfunction

  function automatic void release_doorbells();
    while (held_doorbells.size() > 0) begin
      cmd_queue.push_back(held_doorbells.pop_front());
    end
  endfunction

  function automatic void send_sq_head(int s, int value);
    logic [127:0] data;
    data = junk128();
    data[15:0] = 16'(value);
    push_message(2'd3, int'(random32() & 32'h7F), s, data, 0);
  endfunction

  // New command; its context and page pointers are queued on the front end
  function automatic int create_command(int sq, int chunks, int offset, int tag_request = -1, int chunk_limit = -1);
    tb_command c;
    int uid;
    int tag;
    int pick;
    int order [$];
    logic [127:0] data;
    if (chunks < 2 || chunks > 256 || chunks % 2 != 0) begin
      fail($sformatf("bench: command of %0d chunks breaks contract 3", chunks));
    end
    if (tag_pool.size() == 0) begin
      fail("bench: no free tag");
    end
    if (tag_request >= 0) begin
      pick = -1;
      foreach (tag_pool[i]) begin
        if (tag_pool[i] == tag_request) begin
          pick = i;
        end
      end
      if (pick < 0) begin
        fail($sformatf("bench: tag %0d is not free", tag_request));
      end
    end
    else if (tag_lifo) begin
      pick = tag_pool.size() - 1;
    end
    else begin
      pick = random_below(tag_pool.size());
    end
    tag = tag_pool[pick];
    tag_pool.delete(pick);

    // contracts 2, 5 and 6
    if (tag_owner[tag] != -1) begin
      fail($sformatf("bench: tag %0d written before its retirement (contract 2)", tag));
    end
    if (sq >= num_sq) begin
      fail($sformatf("bench: SQ %0d beyond NUM_SQ", sq));
    end
    if (cq_entries[sq_cq[sq]] == 0) begin
      fail($sformatf("bench: SQ %0d maps to CQ %0d, which is not set up (contract 6)", sq, sq_cq[sq]));
    end
    if (!cq_room(sq_cq[sq])) begin
      fail($sformatf("bench: CQ %0d has no entry for another command (contract 5)", sq_cq[sq]));
    end

    uid = next_uid;
    next_uid++;
    c = new(uid, chunks);
    c.tag = tag;
    c.sq = sq;
    c.cq = sq_cq[sq];
    c.cid = uid & 16'hFFFF;
    c.dw0 = random32();
    c.status = 15'(random32());
    c.pages = (offset + chunks * 256 - 1) / 4096 + 1;
    if (chunk_limit >= 0) begin
      c.chunk_limit = chunk_limit;
    end
    for (int p = 0; p < c.pages; p++) begin
      c.page_base[p] = new_page();
      page_owner[longint'(c.page_base[p] >> 12)] = uid * 32 + p;
    end
    c.prp1 = c.page_base[0] | 64'(offset);
    if (cid_owner.exists(c.cid)) begin
      fail("bench: CID reused while live");
    end
    cid_owner[c.cid] = uid;
    tag_owner[tag] = uid;
    tag_used[tag] = 1'b1;
    cq_outstanding[c.cq]++;
    commands[uid] = c;

    // context, then page pointers in random order
    data = junk128();
    data[63:0] = c.prp1;
    data[79:64] = 16'(c.cid);
    data[85:80] = 6'(sq);
    data[127:96] = c.dw0;
    push_message(2'd0, tag, int'(random32() & 32'h3F), data, uid);
    for (int j = 0; j + 1 < c.pages; j++) begin
      order.push_back(j);
    end
    shuffle(order);
    foreach (order[i]) begin
      data = junk128();
      data[63:12] = c.page_base[order[i] + 1][63:12];
      push_message(2'd1, tag, (int'(random32() & 32'h3) << 4) | order[i], data, uid);
    end
    c.messages_left = c.pages;
    bm_list.push_back(uid);
    return uid;
  endfunction

  // Creation requests from the test process, served one a cycle when there is room
  typedef struct {
    int sq;
    int chunks;
    int offset;
    int tag_request;
    int chunk_limit;
    int ticket;
  } create_request_t;

  create_request_t create_requests [$];
  int create_next_ticket = 0;
  int created_uid [int];

  function automatic int post_create(int sq, int chunks, int offset, int tag_request, int chunk_limit);
    create_request_t r;
    r.sq = sq;
    r.chunks = chunks;
    r.offset = offset;
    r.tag_request = tag_request;
    r.chunk_limit = chunk_limit;
    r.ticket = create_next_ticket;
    create_next_ticket++;
    create_requests.push_back(r);
    return r.ticket;
  endfunction

  function automatic void create_step();
    create_request_t r;
    if (create_requests.size() == 0) begin
      return;
    end
    r = create_requests[0];
    if (cq_room(sq_cq[r.sq]) && commands.size() < generator_live && tag_pool.size() > 0
        && (r.tag_request < 0 || tag_owner[r.tag_request] == -1)) begin
      created_uid[r.ticket] = create_command(r.sq, r.chunks, r.offset, r.tag_request, r.chunk_limit);
      void'(create_requests.pop_front());
    end
  endfunction

  // Retirement on cmd_done_valid
  function automatic void retire(int tag);
    tb_command c;
    int uid;
    uid = tag_owner[tag];
    if (uid < 0 || !commands.exists(uid)) begin
      fail($sformatf("cmd_done_tag %0d has no command", tag));
      return;
    end
    c = commands[uid];
    for (int p = 0; p < c.pages; p++) begin
      page_owner.delete(longint'(c.page_base[p] >> 12));
    end
    cid_owner.delete(c.cid);
    commands.delete(uid);
    tag_owner[tag] = -1;
    tag_pool.push_back(tag);
  endfunction

  // The link checks each TLP header against the credits it advertised two cycles earlier, since
  // the inputs and the east outputs are both registered, and then counts it.
  function automatic void link_receive(int length);
    int need;
    need = (length + 3) / 4;
    if (!prev_ph_infinite && !credit_fits(prev_ph_limit, link_ph_consumed, 1, 12)) begin
      fail($sformatf("credits: header overrun, consumed %h limit %h", link_ph_consumed, prev_ph_limit));
    end
    if (!prev_pd_infinite && !credit_fits(prev_pd_limit, link_pd_consumed, need, 16)) begin
      fail($sformatf("credits: data overrun, %0d needed with consumed %h limit %h", need, link_pd_consumed,
                     prev_pd_limit));
    end
    link_ph_consumed = (link_ph_consumed + 1) & 32'hFFF;
    link_pd_consumed = (link_pd_consumed + need) & 32'hFFFF;
    begin
      credit_return_t r;
      r.due = cycle + random_range(partner_delay_min, partner_delay_max);
      if (r.due < partner_last_due) begin
        r.due = partner_last_due;
      end
      partner_last_due = r.due;
      r.ph = 1;
      r.pd = need;
      partner_queue.push_back(r);
    end
  endfunction

  // Partner frees its buffer and advertises limits, the fc_ pins always carrying them
  function automatic void link_step();
    bit send;
    int want_ph;
    int want_pd;
    prev_ph_limit = adv_ph_limit;
    prev_pd_limit = adv_pd_limit;
    prev_ph_infinite = adv_ph_infinite;
    prev_pd_infinite = adv_pd_infinite;
    while (partner_queue.size() > 0 && partner_queue[0].due <= cycle) begin
      partner_ph_freed = partner_ph_freed + partner_queue[0].ph;
      if (partner_trickle) begin
        partner_pd_trickle = partner_pd_trickle + partner_queue[0].pd;
      end
      else begin
        partner_pd_freed = partner_pd_freed + partner_queue[0].pd;
      end
      void'(partner_queue.pop_front());
    end
    if (partner_pd_trickle > 0) begin
      partner_pd_freed++;
      partner_pd_trickle--;
    end

    send = 1'b0;
    if (partner_manual) begin
      if (manual_pending && !fc_suppress) begin
        adv_ph_limit = manual_ph_limit & 32'hFFF;
        adv_pd_limit = manual_pd_limit & 32'hFFFF;
        adv_ph_infinite = manual_ph_infinite;
        adv_pd_infinite = manual_pd_infinite;
        manual_pending = 1'b0;
        send = 1'b1;
      end
    end
    else begin
      want_ph = (partner_ph_freed + partner_ph_cap) & 32'hFFF;
      want_pd = (partner_pd_freed + partner_pd_cap) & 32'hFFFF;
      if ((want_ph != adv_ph_limit || want_pd != adv_pd_limit) && !fc_suppress && chance(fc_update_percent)) begin
        adv_ph_limit = want_ph;
        adv_pd_limit = want_pd;
        send = 1'b1;
      end
    end
    if (!send && !fc_suppress && chance(fc_spurious_percent)) begin
      send = 1'b1;
    end
    fc_valid = send;
    fc_ph_limit = 12'(adv_ph_limit);
    fc_pd_limit = 16'(adv_pd_limit);
    fc_ph_infinite = adv_ph_infinite;
    fc_pd_infinite = adv_pd_infinite;

    // Limits far above the advertised ones, without fc_valid, which RSCH must not take
    if (!send && fc_noise_percent > 0 && chance(fc_noise_percent)) begin
      fc_ph_limit = 12'(adv_ph_limit + random_range(64, 1024));
      fc_pd_limit = 16'(adv_pd_limit + random_range(1024, 16384));
      fc_ph_infinite = random32() & 1;
      fc_pd_infinite = random32() & 1;
    end
    fc_ph_consumed = 12'(link_ph_consumed);
    fc_pd_consumed = 16'(link_pd_consumed);
  endfunction

  // Link state at start: consumed counts, everything returned, limits advertised
  function automatic void link_init(int ph_consumed, int pd_consumed);
    link_ph_consumed = ph_consumed & 32'hFFF;
    link_pd_consumed = pd_consumed & 32'hFFFF;
    partner_ph_freed = link_ph_consumed;
    partner_pd_freed = link_pd_consumed;
    adv_ph_limit = (partner_ph_freed + partner_ph_cap) & 32'hFFF;
    adv_pd_limit = (partner_pd_freed + partner_pd_cap) & 32'hFFFF;
  endfunction

  function automatic void advertise(int ph_limit, int pd_limit, bit ph_infinite, bit pd_infinite);
    manual_ph_limit = ph_limit;
    manual_pd_limit = pd_limit;
    manual_ph_infinite = ph_infinite;
    manual_pd_infinite = pd_infinite;
    manual_pending = 1'b1;
  endfunction

  // Register values as the bench writes them
  function automatic logic [1:0] attr_effective(int s);
    return sq_attr[s] & attr_enable;
  endfunction

  function automatic logic [31:0] sq_cfg_value(int s);
    return {14'd0, sq_attr[s][0], sq_attr[s][1], 2'd0, 6'(sq_cq[s]), 4'd0, 4'(sq_weight[s])};
  endfunction

  function automatic logic [31:0] ctrl_value();
    return {29'd0, attr_enable[0], attr_enable[1], enabled};
  endfunction

  // A write that turns a bit on lifts the ban a drain sequence put on it
  function automatic void attr_allow();
    for (int s = 0; s < 64; s++) begin
      attr_banned[s] = attr_banned[s] & ~attr_effective(s);
    end
  endfunction

  // Attribute reference model. Every CTRL or SQ_CFG write opens a new configuration when it starts
  // on APB. A chunk leaves in grant order with the attributes of the configuration at its grant, so
  // the configurations seen by successive chunks never go back. A chunk may show a configuration
  // only if the write behind it had started before the chunk's header left and CTRL.ENABLE was set
  // in it. Once a write is answered, the chunks granted before it that can still leave are those
  // not finished on the east port, at most four of them and no more than have completed on the
  // west port; every later chunk shows that write or a newer one.
  typedef struct {
    logic [2:0] control;
    logic [127:0] queues;
    int start_cycle;
    int answer_cycle;
    bit answered;
    int done_at_answer;
    int window;
  } attr_config_t;

  attr_config_t attr_configs [$];
  int attr_base = 0;
  int attr_floor = 0;
  int attr_epoch = 0;
  int attr_chunks_west = 0;
  int attr_chunks_started = 0;
  int attr_chunks_done = 0;
  int attr_west_at_pclk = 0;
  int attr_done_at_pclk = 0;
  int attr_write_id = -1;
  int attr_write_index = 0;
  int attr_write_epoch = 0;
  logic [11:0] attr_write_address;
  logic [31:0] attr_write_data;
  attr_config_t attr_write_before;

  // The tags outstanding when the first write of a drain sequence is answered
  int drain_request_id = -1;
  int drain_uids [$];

  always @(posedge pclk) begin
    attr_west_at_pclk = attr_chunks_west;
    attr_done_at_pclk = attr_chunks_done;
  end

  function automatic void attr_model_reset();
    attr_config_t start;
    start.control = '0;
    start.queues = '0;
    start.start_cycle = cycle;
    start.answer_cycle = cycle;
    start.answered = 1'b1;
    start.done_at_answer = 0;
    start.window = 0;
    attr_configs.delete();
    attr_configs.push_back(start);
    attr_base = 0;
    attr_floor = 0;
    attr_epoch++;
    attr_chunks_west = 0;
    attr_chunks_started = 0;
    attr_chunks_done = 0;
    attr_first_after_reset = -1;
  endfunction

  function automatic bit attr_register(logic [11:0] address);
    return address == CTRL || (address >= 12'h100 && address < 12'h100 + 12'(4 * num_sq) && address[1:0] == 2'b00);
  endfunction

  function automatic attr_config_t attr_apply(attr_config_t base, logic [11:0] address, logic [31:0] data);
    attr_config_t next;
    int s;
    next = base;
    if (address == CTRL) begin
      next.control = data[2:0];
    end
    else begin
      s = int'((address - 12'h100) >> 2);
      next.queues[2 * s + 1] = data[16];
      next.queues[2 * s] = data[17];
    end
    return next;
  endfunction

  function automatic logic [1:0] attr_of(attr_config_t v, int s);
    return {v.control[1] & v.queues[2 * s + 1], v.control[2] & v.queues[2 * s]};
  endfunction

  function automatic void attr_write_start(int id, logic [11:0] address, logic [31:0] data);
    attr_config_t next;
    attr_write_before = attr_configs[attr_configs.size() - 1];
    next = attr_apply(attr_write_before, address, data);
    next.start_cycle = cycle;
    next.answered = 1'b0;
    attr_configs.push_back(next);
    attr_write_id = id;
    attr_write_index = attr_base + attr_configs.size() - 1;
    attr_write_epoch = attr_epoch;
    attr_write_address = address;
    attr_write_data = data;
  endfunction

  function automatic void attr_write_end(bit dropped, bit error);
    attr_config_t next;
    int k;
    attr_write_id = -1;
    if (dropped) begin
      fail("bench: a CTRL or SQ_CFG write was dropped by presetn, which the attribute model does not follow");
      return;
    end

    // a write that started before a core reset and still took effect counts from its answer
    if (attr_write_epoch != attr_epoch) begin
      if (!error) begin
        next = attr_apply(attr_configs[attr_configs.size() - 1], attr_write_address, attr_write_data);
        next.start_cycle = cycle;
        next.answer_cycle = cycle;
        next.answered = 1'b1;
        next.done_at_answer = attr_done_at_pclk;
        next.window = 0;
        attr_configs.push_back(next);
      end
      return;
    end
    k = attr_write_index - attr_base;
    if (error) begin
      attr_configs[k].control = attr_write_before.control;
      attr_configs[k].queues = attr_write_before.queues;
    end
    attr_configs[k].answered = 1'b1;
    attr_configs[k].answer_cycle = cycle;
    attr_configs[k].done_at_answer = attr_done_at_pclk;
    attr_configs[k].window = attr_west_at_pclk - attr_done_at_pclk;
    if (attr_configs[k].window > 4) begin
      attr_configs[k].window = 4;
    end
    if (attr_configs[k].window < 0) begin
      attr_configs[k].window = 0;
    end
  endfunction

  // First write of a chunk: its attributes against the configurations it may have been granted under
  function automatic void attr_check_chunk(tb_command c, int chunk, logic [1:0] seen);
    int index;
    int low;
    int high;
    int found;
    string allowed;
    index = attr_chunks_started;
    attr_chunks_started++;
    attr_chunks_by_sq[c.sq][seen]++;
    if (index == 0) begin
      attr_first_after_reset = int'(seen);
    end
    low = attr_floor;
    high = attr_floor - 1;
    for (int k = attr_floor; k < attr_base + attr_configs.size(); k++) begin
      if (attr_configs[k - attr_base].answered
          && index >= attr_configs[k - attr_base].done_at_answer + attr_configs[k - attr_base].window) begin
        low = k;
      end
      if (attr_configs[k - attr_base].start_cycle <= tlp_start_cycle) begin
        high = k;
      end
    end
    found = -1;
    allowed = "";
    for (int k = low; k <= high && found < 0; k++) begin
      if (attr_configs[k - attr_base].control[0]) begin
        if (attr_of(attr_configs[k - attr_base], c.sq) == seen) begin
          found = k;
        end
        allowed = {allowed, $sformatf(" %b", attr_of(attr_configs[k - attr_base], c.sq))};
      end
    end
    if (found < 0) begin
      fail($sformatf("east: chunk %0d of tag %0d from SQ %0d carries attributes %b, allowed:%s (chunk %0d since reset, %0d writes in question, last answered at cycle %0d)",
                     chunk, c.tag, c.sq, seen, allowed == "" ? " none with CTRL.ENABLE set" : allowed, index,
                     high - low + 1, attr_configs[low - attr_base].answer_cycle));
      return;
    end
    if (found < high) begin
      attr_older_values++;
    end
    attr_floor = found;
    while (attr_base < attr_floor) begin
      void'(attr_configs.pop_front());
      attr_base++;
    end
  endfunction

  // Every write of a data TLP
  function automatic void attr_check_write(tb_command c, int chunk, bit first, logic [1:0] seen);
    attr_seen[seen]++;
    if (attr_banned[c.sq] != 0) begin
      attr_banned_writes++;
      if ((seen & attr_banned[c.sq]) != 0) begin
        fail($sformatf("east: chunk %0d of tag %0d from SQ %0d carries attributes %b after a completed drain sequence cleared %b",
                       chunk, c.tag, c.sq, seen, attr_banned[c.sq]));
      end
    end
    if (first) begin
      c.east_attr = seen;
      attr_check_chunk(c, chunk, seen);
    end
    else begin
      if (seen != c.east_attr) begin
        fail($sformatf("east: the two writes of split chunk %0d of tag %0d carry attributes %b and %b", chunk, c.tag,
                       c.east_attr, seen));
      end
      if (seen != 0) begin
        attr_split_pairs++;
      end
    end
  endfunction

  // Completion entry
  function automatic void check_entry(logic [63:0] address);
    int c;
    int index;
    int occupancy;
    int uid;
    int cid;
    bit allowed;
    tb_command cmd;
    logic [31:0] entry [4];
    logic [63:0] offset;
    c = cq_of(address);
    if (tlp_length != 4) begin
      fail($sformatf("east: entry TLP to CQ %0d with length %0d", c, tlp_length));
    end
    offset = address - cq_base[c];
    index = int'(offset >> 4);
    if (offset[3:0] != 0 || index != cq_tail[c]) begin
      fail($sformatf("east: entry of CQ %0d at offset %h, expected slot %0d", c, offset, cq_tail[c]));
    end
    occupancy = modulo_difference(cq_tail[c], cq_head_rsch[c], cq_entries[c]);
    if (occupancy > cq_entries[c] - 2) begin
      fail($sformatf("east: CQ %0d overrun, entry written with %0d of %0d entries unread (head %0d from doorbells)",
                     c, occupancy, cq_entries[c], cq_head_rsch[c]));
    end
    for (int k = 0; k < 4; k++) begin
      entry[k] = tlp_words[tlp_header + k];
    end
    cid = int'(entry[3][15:0]);
    if (!cid_owner.exists(cid)) begin
      fail($sformatf("east: entry in CQ %0d with unknown CID %h", c, cid));
      return;
    end
    uid = cid_owner[cid];
    cmd = commands[uid];
    if (int'(entry[2][31:16]) != cmd.sq || sq_cq[cmd.sq] != c) begin
      fail($sformatf("east: entry of tag %0d names SQ %0d in CQ %0d, expected SQ %0d in CQ %0d",
                     cmd.tag, entry[2][31:16], c, cmd.sq, sq_cq[cmd.sq]));
    end
    if (entry[0] != cmd.dw0 || entry[1] != 0 || entry[3][31:17] != cmd.status || entry[3][16] != cq_phase[c]) begin
      fail($sformatf("east: entry of tag %0d is %h %h %h %h, expected DW0 %h, status %h, phase %0d",
                     cmd.tag, entry[0], entry[1], entry[2], entry[3], cmd.dw0, cmd.status, cq_phase[c]));
    end
    allowed = 1'b0;
    foreach (cmd.sq_head_allowed[i]) begin
      if (cmd.sq_head_allowed[i] == int'(entry[2][15:0])) begin
        allowed = 1'b1;
      end
    end
    if (!allowed) begin
      fail($sformatf("east: entry of tag %0d reports SQ head %0d, the current head of SQ %0d is %0d",
                     cmd.tag, entry[2][15:0], cmd.sq, cmd.sq_head_allowed[cmd.sq_head_allowed.size() - 1]));
    end
    if (cmd.east_chunk != cmd.chunks || cmd.east_second) begin
      fail($sformatf("east: entry of tag %0d before its data (%0d of %0d chunks sent)", cmd.tag, cmd.east_chunk,
                     cmd.chunks));
    end
    if (tlp_words[0][13:12] != 2'b00) begin
      fail($sformatf("east: entry of tag %0d carries attributes %b behind data writes with %b", cmd.tag,
                     tlp_words[0][13:12], cmd.east_attr));
    end
    if (cmd.east_attr == 2'b11) begin
      attr_entries_behind++;
    end

    // every byte of the buffer in host memory
    for (int position = 0; position < cmd.bytes(); position += 4) begin
      longint key;
      key = longint'(cmd.address_of(position) >> 2);
      if (!host_memory.exists(key)) begin
        fail($sformatf("host: byte %0d of tag %0d never written (address %h)", position, cmd.tag,
                       cmd.address_of(position)));
        return;
      end
      if (host_memory[key] != pattern_dword(uid, position)) begin
        fail($sformatf("host: byte %0d of tag %0d holds %h, expected %h", position, cmd.tag, host_memory[key],
                       pattern_dword(uid, position)));
        return;
      end
      host_memory.delete(key);
    end

    cq_tail[c] = (cq_tail[c] + 1) % cq_entries[c];
    if (cq_tail[c] == 0) begin
      cq_phase[c] = !cq_phase[c];
    end
    cq_outstanding[c]--;
    entry_cycles.push_back(cycle);
    entry_chunks.push_back(chunks_out);
    entries_total++;
    done_due_cycle.push_back(cycle + 1);
    done_due_tag.push_back(cmd.tag);
    cmd.entry_seen = 1'b1;
    if (cq_auto[c] && cq_consume_at[c] < 0) begin
      cq_consume_at[c] = cycle + random_range(consume_delay_min, consume_delay_max);
    end
  endfunction

  // Data write
  function automatic void check_data(logic [63:0] address);
    int owner;
    int uid;
    int page;
    int position;
    int chunk;
    int chunk_byte;
    int chunk_offset;
    int first_length;
    bit split;
    tb_command c;
    longint key;
    key = longint'(address >> 12);
    if (dead_page.exists(key)) begin
      fail($sformatf("east: write to %h, the buffer of a command dropped by the core reset", address));
      return;
    end
    if (!page_owner.exists(key)) begin
      fail($sformatf("east: write of %0d dwords to %h, which no command owns", tlp_length, address));
      return;
    end
    owner = page_owner[key];
    uid = owner >> 5;
    page = owner & 31;
    c = commands[uid];
    position = page * 4096 + int'(address[11:0]) - int'(c.prp1[11:0]);
    if (position < 0 || position + 4 * tlp_length > c.bytes()) begin
      fail($sformatf("east: write of %0d dwords to %h lies outside the buffer of tag %0d", tlp_length, address,
                     c.tag));
      return;
    end
    chunk = position / 256;
    chunk_byte = position % 256;
    chunk_offset = (int'(c.prp1[11:0]) + 256 * chunk) % 4096;
    split = chunk_offset + 256 > 4096;
    first_length = split ? (4096 - chunk_offset) / 4 : 64;
    data_tlps++;
    if (tlp_length == 1) begin
      one_dword_writes[address[63:32] == 0]++;
    end

    if (chunk_byte == 0) begin
      if (tlp_length != first_length) begin
        fail($sformatf("east: chunk %0d of tag %0d (page offset %h) sent with %0d dwords, expected %0d", chunk,
                       c.tag, chunk_offset, tlp_length, first_length));
      end
      if (chunk != c.east_chunk || c.east_second) begin
        fail($sformatf("east: chunk %0d of tag %0d out of order, expected chunk %0d (second part due %0d)", chunk,
                       c.tag, c.east_chunk, c.east_second));
      end
      if (sq_order[c.sq].size() == 0 || sq_order[c.sq][0] != uid * 256 + chunk) begin
        fail($sformatf("east: chunk %0d of tag %0d leaves SQ %0d out of west order (%0d chunks of the SQ complete)",
                       chunk, c.tag, c.sq, sq_order[c.sq].size()));
        return;
      end
      void'(sq_order[c.sq].pop_front());
      east_sq_log.push_back(c.sq);
      attr_check_write(c, chunk, 1'b1, tlp_words[0][13:12]);
      if (latency_measure) begin
        int latency;
        latency = tlp_start_cycle - c.chunk_done_cycle[chunk];
        latency_count++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
      if (split) begin
        c.east_second = 1'b1;
        first_part_address = address;
      end
      else begin
        c.east_chunk++;
        chunks_out++;
        attr_chunks_done++;
      end
    end
    else begin
      split_tlps++;
      if (!split || chunk_byte != 4 * first_length || tlp_length != 64 - first_length) begin
        fail($sformatf("east: write of %0d dwords at byte %0d of chunk %0d of tag %0d does not match the 4 KB split",
                       tlp_length, chunk_byte, chunk, c.tag));
      end
      if (!c.east_second || chunk != c.east_chunk) begin
        fail($sformatf("east: second part of chunk %0d of tag %0d out of order", chunk, c.tag));
      end
      attr_check_write(c, chunk, 1'b0, tlp_words[0][13:12]);
      if ((first_part_address[63:32] == 0) != (address[63:32] == 0)) begin
        split_formats_mixed++;
      end
      c.east_second = 1'b0;
      c.east_chunk++;
      chunks_out++;
      attr_chunks_done++;
    end

    for (int i = 0; i < tlp_length; i++) begin
      if (tlp_words[tlp_header + i] != pattern_dword(uid, position + 4 * i)) begin
        fail($sformatf("east: dword %0d of the write to %h (tag %0d byte %0d) is %h, expected %h", i, address, c.tag,
                       position + 4 * i, tlp_words[tlp_header + i], pattern_dword(uid, position + 4 * i)));
        return;
      end
      host_memory[longint'(address >> 2) + i] = tlp_words[tlp_header + i];
    end
  endfunction

  // CQ whose entries cover an address, or -1
  function automatic int cq_of(logic [63:0] address);
    for (int q = 0; q < 64; q++) begin
      if (cq_entries[q] > 0 && address >= cq_base[q] && address < cq_base[q] + 64'(16 * cq_entries[q])) begin
        return q;
      end
    end
    return -1;
  endfunction

  // Header, then data or entry. Below 4 GB the header has three dwords (fmt 3'b010) and a 32-bit
  // address, at or above it four (fmt 3'b011).
  function automatic void check_tlp();
    logic [31:0] h0;
    logic [31:0] h1;
    logic [63:0] address;
    int c;
    h0 = tlp_words[0];
    h1 = tlp_words[1];
    if (h0[31:29] != (tlp_header == 3 ? 3'b010 : 3'b011) || h0[28:24] != 5'd0 || h0[23:14] != 10'd0
        || h0[11:10] != 2'd0) begin
      fail($sformatf("east: header dword 0 is %h", h0));
    end
    if (h1[31:16] != requester_id || h1[15:8] != 8'd0 || h1[3:0] != 4'hF
        || h1[7:4] != (tlp_length == 1 ? 4'h0 : 4'hF)) begin
      fail($sformatf("east: header dword 1 is %h for length %0d, requester ID %h", h1, tlp_length, requester_id));
    end
    if (tlp_words[tlp_header - 1][1:0] != 2'b00) begin
      fail($sformatf("east: header dword %0d is %h", tlp_header - 1, tlp_words[tlp_header - 1]));
    end
    if (tlp_header == 3) begin
      address = {32'd0, tlp_words[2][31:2], 2'b00};
    end
    else begin
      address = {tlp_words[2], tlp_words[3][31:2], 2'b00};
    end
    if (tlp_header == 4 && address[63:32] == 0) begin
      fail($sformatf("east: four-dword header for address %h, below 4 GB", address));
    end
    if (trace) begin
      $display("cycle %0d tlp from %0d length %0d address %h", cycle, tlp_start_cycle, tlp_length, address);
    end
    c = cq_of(address);
    format_count[c >= 0][tlp_header == 3]++;
    if (c >= 0) begin
      check_entry(address);
    end
    else begin
      check_data(address);
    end
  endfunction

  // One beat on the east port
  function automatic void east_beat();
    if (!tlp_ready_2) begin
      fail("east: beat presented without tlp_ready two cycles earlier");
    end
    if (tlp_sop) begin
      if (tlp_open) begin
        fail("east: tlp_sop inside a TLP");
      end
      tlp_length = int'(tlp_data[9:0]);
      if (tlp_length == 0 || tlp_length > 64) begin
        fail($sformatf("east: TLP length %0d", tlp_length));
        return;
      end
      tlp_header = tlp_data[31:29] == 3'b010 ? 3 : 4;
      tlp_beats = (tlp_header + tlp_length + 7) / 8;
      tlp_beat_count = 0;
      tlp_open = 1'b1;
      tlp_start_cycle = cycle;
      link_receive(tlp_length);
      if (hold_uid >= 0) begin
        longint key;
        key = tlp_header == 3 ? longint'(tlp_data[95:76]) : longint'({tlp_data[95:64], tlp_data[127:108]});
        if (page_owner.exists(key) && page_owner[key] >> 5 == hold_uid) begin
          sink_hold = 1'b1;
          hold_uid = -1;
        end
      end
    end
    else if (!tlp_open) begin
      fail("east: beat without tlp_sop outside a TLP");
      return;
    end
    for (int k = 0; k < 8; k++) begin
      tlp_words[tlp_beat_count * 8 + k] = tlp_data[32 * k +: 32];
    end
    tlp_beat_count++;
    last_activity = cycle;
    if (tlp_eop) begin
      if (tlp_beat_count != tlp_beats) begin
        fail($sformatf("east: tlp_eop after %0d beats, length %0d needs %0d", tlp_beat_count, tlp_length, tlp_beats));
      end
      if (int'(tlp_last_dw) != (tlp_header + tlp_length - 1) % 8) begin
        fail($sformatf("east: tlp_last_dw %0d for length %0d", tlp_last_dw, tlp_length));
      end
      tlp_open = 1'b0;
      check_tlp();
    end
    else if (tlp_beat_count >= tlp_beats) begin
      fail($sformatf("east: no tlp_eop on beat %0d of a TLP of length %0d", tlp_beat_count, tlp_length));
    end
  endfunction

  // Buffer manager
  function automatic bit beat_allowed(tb_command c);
    int b;
    b = c.next_beat;
    if (c.messages_left != 0 || b >= c.chunks * 8 || b / 8 >= c.chunk_limit) begin
      return 1'b0;
    end
    if (b % 8 == 0 && (open_chunks >= bm_open_limit || bm_chunk_gate == 0)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int choose_beat();
    int count;
    int candidates [$];
    int i;
    count = bm_list.size();
    if (bm_mode == 0) begin
      for (int j = 0; j < count; j++) begin
        if (beat_allowed(commands[bm_list[j]])) begin
          return j;
        end
      end
      return -1;
    end
    if (bm_mode == 2) begin
      for (int j = 0; j < count; j++) begin
        i = (bm_next + j) % count;
        if (beat_allowed(commands[bm_list[i]])) begin
          return i;
        end
      end
      return -1;
    end
    if (bm_window > 0 && count > bm_window) begin
      count = bm_window;
    end
    for (int j = 0; j < count; j++) begin
      if (beat_allowed(commands[bm_list[j]])) begin
        if (bm_list[j] == bm_offer_uid) begin
          return j;
        end
        candidates.push_back(j);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic void bm_step();
    int pick;
    int b;
    int chunk;
    tb_command c;
    bm_valid = 1'b0;
    if (bm_raw_pending) begin
      bm_valid = 1'b1;
      bm_tag = 7'(bm_raw_tag);
      bm_offset = 11'(bm_raw_offset);
      bm_last = bm_raw_last;
      bm_status = 15'(random32());
      bm_data = {junk128(), junk128()};
      if (bm_ready) begin
        bm_raw_pending = 1'b0;
      end
      return;
    end
    if (bm_hold || bm_list.size() == 0 || chance(bm_gap_percent)) begin
      return;
    end
    pick = choose_beat();
    if (pick < 0) begin
      return;
    end
    c = commands[bm_list[pick]];
    b = c.next_beat;
    bm_valid = 1'b1;
    bm_tag = 7'(c.tag);
    bm_offset = 11'(b);
    bm_last = b == c.chunks * 8 - 1;
    bm_status = bm_last ? c.status : 15'(random32());
    for (int k = 0; k < 8; k++) begin
      bm_data[32 * k +: 32] = pattern_dword(c.uid, 32 * b + 4 * k);
    end
    if (!bm_ready) begin
      bm_offer_uid = bm_keep_offer ? c.uid : -1;
      return;
    end
    bm_offer_uid = -1;

    // beat taken
    last_activity = cycle;
    chunk = b / 8;
    if (b % 8 == 0) begin
      if (c.messages_left != 0) begin
        fail("bench: first beat before the context and page pointers (contract 1)");
      end
      open_chunks++;
      if (open_chunks > 32) begin
        fail("bench: more than 32 partly filled chunks (contract 4)");
      end
      if (open_chunks > open_chunks_peak) begin
        open_chunks_peak = open_chunks;
      end
      if (bm_chunk_gate > 0) begin
        bm_chunk_gate--;
      end
    end
    if (b % 8 == 7) begin
      open_chunks--;
      c.chunk_done_cycle[chunk] = cycle;
      sq_order[c.sq].push_back(c.uid * 256 + chunk);
      chunks_in++;
      attr_chunks_west++;
      if (chunk == c.chunks - 1) begin
        c.last_chunk_in = 1'b1;
        c.sq_head_allowed.delete();
        c.sq_head_allowed.push_back(sq_head_current[c.sq]);
      end
    end
    c.next_beat++;
    if (c.next_beat == c.chunks * 8) begin
      bm_list.delete(pick);
      bm_next = pick;
    end
    else begin
      bm_next = pick + 1;
    end
  endfunction

  // Command front end
  function automatic void accept_message(message_t m);
    int s;
    last_activity = cycle;
    case (m.kind)
      2'd0, 2'd1: begin
        if (!commands.exists(m.uid) || tag_owner[m.tag] != m.uid) begin
          fail($sformatf("bench: message for tag %0d before its retirement (contract 2)", m.tag));
          return;
        end
        commands[m.uid].messages_left--;
        if (m.kind == 2'd0) begin
          commands[m.uid].context_in = 1'b1;
        end
      end
      2'd2: begin
        if (m.uid >= 0) begin
          cq_head_rsch[m.index] = int'(m.data[15:0]);
        end
        doorbell_accept_cycle.push_back(cycle);
      end
      default: begin
        s = int'(m.index);
        sq_head_current[s] = int'(m.data[15:0]);
        foreach (commands[uid]) begin
          if (commands[uid].sq == s && commands[uid].last_chunk_in) begin
            commands[uid].sq_head_allowed.push_back(sq_head_current[s]);
          end
        end
      end
    endcase
  endfunction

  function automatic void cmd_step(bit in_reset);
    message_t m;
    cmd_valid = 1'b0;
    if (cmd_queue.size() == 0) begin
      return;
    end
    if (in_reset ? !cmd_offer_in_reset : chance(cmd_gap_percent)) begin
      return;
    end
    m = cmd_queue[0];
    cmd_valid = 1'b1;
    cmd_type = m.kind;
    cmd_tag = m.tag;
    cmd_index = m.index;
    cmd_data = m.data;
    if (cmd_ready && !in_reset) begin
      void'(cmd_queue.pop_front());
      accept_message(m);
    end
    else if (!in_reset) begin
      cmd_waits++;
    end
  endfunction

  // Host reads its CQs and rings doorbells
  function automatic void host_step();
    for (int c = 0; c < 64; c++) begin
      if (cq_consume_at[c] >= 0 && cycle >= cq_consume_at[c]) begin
        cq_consume_at[c] = -1;
        cq_head_host[c] = cq_tail[c];
        send_doorbell(c, cq_head_host[c]);
        if (chance(doorbell_repeat_percent)) begin
          send_doorbell(c, cq_head_host[c]);
        end
      end
    end
    while (doorbell_plans.size() > 0 && doorbell_plans[0].due <= cycle) begin
      cq_head_host[doorbell_plans[0].cq] = doorbell_plans[0].head;
      send_doorbell(doorbell_plans[0].cq, doorbell_plans[0].head);
      void'(doorbell_plans.pop_front());
    end
  endfunction

  // tlp_ready for this cycle
  function automatic void sink_step();
    bit ready;
    if (sink_hold) begin
      ready = 1'b0;
    end
    else if (ready_low_left > 0) begin
      ready = 1'b0;
      ready_low_left--;
    end
    else if (chance(ready_drop_percent)) begin
      ready = 1'b0;
      ready_low_left = random_below(ready_burst_max);
    end
    else begin
      ready = 1'b1;
    end
    tlp_ready_2 = tlp_ready_1;
    tlp_ready_1 = ready;
    tlp_ready = ready;
  endfunction

  // Test modes
  function automatic void test_mode_step();
    int active;
    if (cycle > 2 && (bm_ready || cmd_ready || tlp_valid)) begin
      fail("test mode: bm_ready, cmd_ready or tlp_valid high");
    end

    // Functional inputs toggle at random, and the port registers must keep them from the macros.
    bm_valid = random32() & 1;
    bm_data = {junk128(), junk128()};
    bm_tag = 7'(random32());
    bm_offset = 11'(random32());
    bm_last = random32() & 1;
    cmd_valid = random32() & 1;
    cmd_type = 2'(random32());
    cmd_tag = 7'(random32());
    cmd_index = 6'(random32());
    cmd_data = junk128();
    fc_valid = random32() & 1;
    fc_ph_limit = 12'(random32());
    fc_pd_limit = 16'(random32());
    tlp_ready = random32() & 1;
    mbist_start = mbist_start_request;
    if (mbist_start_request) begin
      mbist_start_request = 1'b0;
      mbist_running = 1'b1;
      mbist_start_cycle = cycle;
    end

    // Macro enables count from cycle 3 on. In test modes rst_n resets the BIST sequencer at the
    // second rising edge of clk, so the enables at the first two edges follow its power-up state.
    active = 0;
    for (int i = 0; i <= 20; i++) begin
      if (cycle > 2 && rsch_fault_pkg::active[i]) begin
        active++;
        mbist_active_seen[i] = 1'b1;
      end
    end
    if (active > 10) begin
      fail($sformatf("mbist: %0d macros active in one cycle", active));
    end
    if (active > mbist_active_peak) begin
      mbist_active_peak = active;
    end
    if (mbist_running) begin
      if (cycle - mbist_start_cycle >= 4 && cycle - mbist_start_cycle < 100 && (mbist_done || mbist_fail != 0)) begin
        fail("mbist: mbist_start did not clear mbist_done and mbist_fail");
      end
      if (cycle - mbist_start_cycle >= 4 && mbist_done) begin
        mbist_running = 1'b0;
        mbist_done_cycle = cycle;
      end
      else if (cycle - mbist_start_cycle > 6000) begin
        fail("mbist: mbist_done not within 6000 cycles");
      end
    end
  endfunction

  // Core reset
  function automatic void reset_step();
    if (!models_in_reset) begin
      models_in_reset = 1'b1;
      reset_models();
    end
    if (core_low_edges >= 3 && (bm_ready || cmd_ready || tlp_valid || cmd_done_valid)) begin
      fail("reset: bm_ready, cmd_ready, tlp_valid or cmd_done_valid high 3 cycles into the core reset");
    end
    bm_valid = 1'b0;
    create_step();
    cmd_step(1'b1);
    link_step();
    sink_step();
  endfunction

  // cmd_done_valid exactly one cycle after each entry beat
  function automatic void retirement_step();
    if (done_due_cycle.size() > 0 && done_due_cycle[0] == cycle) begin
      if (!cmd_done_valid || int'(cmd_done_tag) != done_due_tag[0]) begin
        fail($sformatf("cmd_done: expected tag %0d one cycle after its entry, got valid %0d tag %0d",
                       done_due_tag[0], cmd_done_valid, cmd_done_tag));
      end
      retire(done_due_tag[0]);
      void'(done_due_cycle.pop_front());
      void'(done_due_tag.pop_front());
    end
    else if (cmd_done_valid) begin
      fail($sformatf("cmd_done: tag %0d retired without its entry in the previous cycle", cmd_done_tag));
    end
  endfunction

  // The bench reads outputs at the falling edge and sets inputs there for the next rising edge
  always @(negedge clk) begin
    cycle_step();
  end

  function automatic void cycle_step();
    cycle++;
    if (failed) begin
      return;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      return;
    end
    if (test_mode) begin
      test_mode_step();
      return;
    end
    if (!rst_n || core_assert_edges < 3) begin
      reset_step();
      return;
    end
    if (models_in_reset) begin
      models_in_reset = 1'b0;
      ready_watch = 1'b1;
      bm_ready_seen = 1'b0;
      cmd_ready_seen = 1'b0;
    end
    if (ready_watch) begin
      bm_ready_seen = bm_ready_seen | bm_ready;
      cmd_ready_seen = cmd_ready_seen | cmd_ready;
      if (bm_ready_seen && cmd_ready_seen) begin
        ready_watch = 1'b0;
      end
      else if (core_high_edges >= 6) begin
        fail("reset: bm_ready and cmd_ready not both high within 6 cycles of the release");
      end
    end

    // East port and retirement. After a contract violation the outcome is undefined, so only the
    // ready rule is checked.
    if (east_ignore) begin
      if (tlp_valid && !tlp_ready_2) begin
        fail("east: beat presented without tlp_ready two cycles earlier");
      end
    end
    else if (tlp_valid) begin
      east_beat();
    end
    if (!east_ignore) begin
      retirement_step();
    end

    // west and north, then host, link and sink
    bm_step();
    create_step();
    cmd_step(1'b0);
    host_step();
    link_step();
    sink_step();
    if (commands.size() > 0 && cycle - last_activity > stall_limit) begin
      fail($sformatf("no progress for %0d cycles", stall_limit));
    end
  endfunction

  // Posedges since rst_n was last seen low at a posedge, and since its last fall. A reset pulse
  // shorter than the synchroniser acts inside the block after the pin has risen again, so the
  // bench keeps its own logic in reset for 3 cycles after every fall.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_assert_edges = core_sampled_high ? 1 : core_assert_edges + 1;
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_assert_edges < 1000) begin
        core_assert_edges++;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    core_sampled_high = rst_n;
  end

  // The simulator leaves the block's combinational logic stale after a pin is written from a
  // class method, until the next clock event. The reset pins act through such logic in test
  // modes, so they are pulled low from module processes there.
  bit scan_core_reset = 1'b0;
  bit scan_apb_reset = 1'b0;

  always @(posedge scan_core_reset) begin
    rst_n = 1'b0;
  end

  always @(posedge scan_apb_reset) begin
    presetn = 1'b0;
  end

  // Every rst_n pulse of the bench lasts at least 3 clk cycles, and every presetn pulse 3 pclk cycles
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    if ($realtime - core_fall_time < 3.0 * clk_period) begin
      fail($sformatf("bench: rst_n pulse of %0.3f ns, under 3 clk cycles", $realtime - core_fall_time));
    end
  end

  always @(negedge presetn) begin
    apb_fall_time = $realtime;
  end

  always @(posedge presetn) begin
    if ($realtime - apb_fall_time < 3.0 * pclk_period) begin
      fail($sformatf("bench: presetn pulse of %0.3f ns, under 3 pclk cycles", $realtime - apb_fall_time));
    end
  end

  // The APB master changes its signals and reads pready at the falling edge of pclk. The test
  // posts requests with their expected outcome and this process checks them, which keeps the
  // test code small where Verilator inlines it.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit check;
    logic [31:0] mask;
    logic [31:0] expected;
    int expect_error;
    bit may_drop;
    string what;
    int id;
  } apb_request_t;

  apb_request_t apb_queue [$];
  apb_request_t apb_current;
  int apb_next_id = 0;
  int apb_finished = 0;
  bit apb_dropped [int];
  logic [31:0] apb_result [int];
  bit apb_error_of [int];
  int apb_phase = 0;
  bit apb_completed = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_accesses = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
  end

  always @(negedge pclk) begin
    apb_step();
  end

  function automatic void apb_finish(bit dropped, logic [31:0] rdata, bit error);
    apb_request_t r;
    r = apb_current;
    apb_finished++;
    if (r.id == attr_write_id) begin
      attr_write_end(dropped, error);
    end
    if (r.id == drain_request_id && !dropped && !error) begin
      drain_uids.delete();
      foreach (commands[uid]) begin
        if (commands[uid].context_in) begin
          drain_uids.push_back(uid);
        end
      end
    end
    if (trace) begin
      $display("[%0t] cycle %0d apb %s %h data %h -> %h error %0d dropped %0d", $realtime, cycle,
               r.write ? "write" : "read ", r.address, r.wdata, rdata, error, dropped);
    end
    if (dropped) begin
      apb_dropped[r.id] = 1'b1;
      if (!r.may_drop) begin
        fail($sformatf("apb: %s dropped", r.what));
      end
      return;
    end
    apb_result[r.id] = rdata;
    apb_error_of[r.id] = error;
    if (r.expect_error == 0 && error) begin
      fail($sformatf("apb: %s answered with pslverr", r.what));
    end
    if (r.expect_error == 1 && !error) begin
      fail($sformatf("apb: %s answered without pslverr", r.what));
    end
    if (r.check && (rdata & r.mask) != (r.expected & r.mask)) begin
      fail($sformatf("apb: %s reads %h, expected %h (mask %h)", r.what, rdata, r.expected, r.mask));
    end
  endfunction

  function automatic void apb_step();
    int previous;
    if (failed) begin
      return;
    end
    if (test_mode) begin
      apb_psel = random32() & 1;
      apb_penable = random32() & 1;
      apb_pwrite = random32() & 1;
      apb_paddr = 12'(random32());
      apb_pwdata = random32();
      return;
    end
    if (!presetn) begin
      if (apb_phase != 0 && !apb_completed) begin
        apb_finish(1'b1, '0, 1'b0);
      end
      apb_phase = 0;
      apb_completed = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_low_edges >= 3 && apb_pready) begin
        fail("apb: pready during presetn");
      end
      return;
    end
    previous = apb_phase;
    if (previous == 1 || (previous == 2 && !apb_completed)) begin
      apb_phase = 2;
    end
    else if (apb_queue.size() > 0) begin
      apb_current = apb_queue.pop_front();
      apb_phase = 1;
      apb_accesses++;
      if (apb_current.write && attr_register(apb_current.address)) begin
        attr_write_start(apb_current.id, apb_current.address, apb_current.wdata);
      end
    end
    else begin
      apb_phase = 0;
    end
    apb_completed = 1'b0;
    apb_psel = apb_phase != 0;
    apb_penable = apb_phase == 2;
    if (apb_phase == 1) begin
      apb_pwrite = apb_current.write;
      apb_paddr = apb_current.address;
      apb_pwdata = apb_current.wdata;
    end
    if (apb_phase != 2 && apb_pready) begin
      fail("apb: pready outside an access phase (one cycle per transfer)");
    end
    if (apb_phase == 2 && apb_pready) begin
      apb_completed = 1'b1;
      apb_finish(1'b0, apb_prdata, apb_pslverr);
    end
  endfunction


  int used_sq [$];
  int used_cq [$];
  bit generator_on = 1'b0;
  int generator_limit = -1;
  int generator_count = 0;
  int generator_chunks_min = 2;
  int generator_chunks_max = 16;
  int generator_big_percent = 0;
  int generator_offset_mode = 1;
  int generator_sq_head_percent = 0;
  int generator_epoch = 0;

  `include "rsch_tb_tests.svh"

  // Main
  initial begin
    int test_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    test_seed = seed;
    for (int i = 0; i < test_name.len(); i++) begin
      test_seed = test_seed * 31 + int'(test_name.getc(i));
    end
    prng_state = {32'(test_seed), 32'h5DEECE66} ^ 64'h9E3779B97F4A7C15;
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    clear_configuration();
    attr_model_reset();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(rsch_tb_sequences::pclk_phase());
        forever begin
          #(pclk_period / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
    rsch_tb_sequences::run_test();
    if (!failed) begin
      $display("summary: %0d cycles, %0d commands, %0d data TLPs (%0d split), %0d entries, %0d APB transfers, %0d core resets",
               cycle, next_uid - 1, data_tlps, split_tlps, entries_total, apb_accesses, core_resets);
      $display("attributes: data writes with 00 %0d, 01 %0d, 10 %0d, 11 %0d; %0d split chunks with attributes, %0d entries behind writes with both, %0d writes under a drain ban, %0d chunks with a value older than the newest write",
               attr_seen[0], attr_seen[1], attr_seen[2], attr_seen[3], attr_split_pairs, attr_entries_behind,
               attr_banned_writes, attr_older_values);
      $display("header formats: data writes 3DW %0d, 4DW %0d; entries 3DW %0d, 4DW %0d; %0d split chunks across 4 GB",
               format_count[0][1], format_count[0][0], format_count[1][1], format_count[1][0], split_formats_mixed);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
