// West-port writer. A beat accepted from the buffer manager is registered, gets its chunk slot
// from the tag's open-chunk entry (the first beat of a chunk takes a slot from the free list),
// and waits in a four-beat write buffer whose head register writes bank b of the slot for beat b.
// The head is loaded with the oldest beat for a bank that the staging reader cannot read in the
// next cycle. When beat 7 is written, the chunk's descriptor is linked to the SQ of its tag.
module rsch_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         credits_synced,

  input  logic         bm_valid,
  output logic         bm_ready,
  input  logic [255:0] bm_data,
  input  logic [6:0]   bm_tag,
  input  logic [10:0]  bm_offset,
  input  logic         bm_last,
  input  logic [14:0]  bm_status,

  input  logic         ctx_sq_we,
  input  logic [6:0]   ctx_sq_tag,
  input  logic [5:0]   ctx_sq_index,

  output logic         stg_wr_valid,
  output logic [2:0]   stg_wr_bank,
  output logic [5:0]   stg_wr_slot,
  output logic [255:0] stg_wr_data,
  input  logic         stg_wr_ready,
  input  logic [2:0]   stg_rd_bank,

  output logic         link_valid,
  output logic [5:0]   link_slot,
  output logic [5:0]   link_sq,
  output logic [30:0]  link_desc,

  input  logic         slot_free_valid,
  input  logic [5:0]   slot_free,

  output logic         contract_error,
  output logic [6:0]   free_slots
);

  localparam int QUEUE_DEPTH = 3;

  // One write FIFO entry: the beat, its bank and slot, and the descriptor fields used at beat 7
  typedef struct packed {
    logic [255:0] data;
    logic [2:0]   bank;
    logic [5:0]   slot;
    logic [5:0]   sq;
    logic [14:0]  status;
    logic         last;
    logic [7:0]   chunk;
    logic [6:0]   tag;
  } beat_t;

  logic         port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [6:0]   port_tag;
  logic [10:0]  port_offset;
  logic         port_last;
  logic [14:0]  port_status;
  logic         ready_q;

  logic [127:0] tag_open;
  logic [127:0] tag_present;
  logic [5:0]   tag_slot [128];
  logic [5:0]   tag_sq [128];
  logic [7:0]   group_clk;
  logic [7:0]   group_enable;

  logic         first_beat;
  logic         seventh_beat;
  logic         open_now;
  logic         drop;
  logic         push;
  logic         take;
  logic         close;
  logic [5:0]   beat_slot;

  logic [63:0]  free_mask;
  logic [63:0]  pick_onehot;
  logic [5:0]   pick_slot;
  logic         pick_valid;
  logic [63:0]  freed_onehot;
  logic [63:0]  candidates;
  logic [63:0]  candidate_onehot;
  logic [5:0]   candidate_slot;
  logic [6:0]   free_count;
  logic [6:0]   open_count;

  beat_t        incoming;
  beat_t        queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_older [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_oldest;
  logic [QUEUE_DEPTH-1:0] entry_allowed;
  logic [QUEUE_DEPTH-1:0] entry_clear;
  logic [QUEUE_DEPTH-1:0] entry_preferred;
  logic [QUEUE_DEPTH-1:0] entry_pick;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [2:0]   pair_older;
  logic [1:0]   queue_count;
  logic [2:0]   read_bank_q;
  logic         incoming_allowed;
  logic         incoming_clear;
  logic [2:0]   incoming_distance;
  logic         pick_incoming;
  logic         head_clk;
  logic         head_valid;
  logic         head_free;
  logic         from_queue;
  logic         to_head;
  logic         to_queue;
  logic         pop;
  beat_t        head;
  beat_t        head_next;

  logic [2:0]   fifo_used;
  logic         head_leaves;
  logic [6:0]   slots_needed;

  // Port registers
  assign bm_ready = ready_q & ~test_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else if (!test_mode) begin
      port_valid <= bm_valid & ready_q;
    end
  end

  rsch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (bm_valid & ready_q & ~test_mode),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= bm_data;
    port_tag <= bm_tag;
    port_offset <= bm_offset;
    port_last <= bm_last;
    port_status <= bm_status;
  end

  // Beat classification
  assign first_beat = port_offset[2:0] == 3'd0;
  assign seventh_beat = port_offset[2:0] == 3'd7;
  assign open_now = tag_open[port_tag];

  // A beat that continues no open chunk has no slot, so it is dropped
  assign drop = !first_beat && !open_now;
  assign push = port_valid && !drop;
  assign take = port_valid && first_beat && !open_now;
  assign close = port_valid && seventh_beat && open_now;
  assign beat_slot = open_now ? tag_slot[port_tag] : pick_slot;

  // Per-tag table, clock gated in groups of 16 tags
  for (genvar group = 0; group < 8; group++) begin : tag_group
    logic [15:0] open_bits;
    logic [15:0] present_bits;
    logic [5:0]  slot_bits [16];
    logic [5:0]  sq_bits [16];

    assign group_enable[group] = rst
                              || (port_valid && port_tag[6:4] == group)
                              || (ctx_sq_we && ctx_sq_tag[6:4] == group);

    rsch_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gclk        (group_clk[group])
    );

    for (genvar entry = 0; entry < 16; entry++) begin : tag_entry
      always_ff @(posedge group_clk[group]) begin
        if (rst) begin
          open_bits[entry] <= 1'b0;
          present_bits[entry] <= 1'b0;
        end
        else begin
          if (take && port_tag == 7'(group * 16 + entry)) begin
            open_bits[entry] <= 1'b1;
            slot_bits[entry] <= pick_slot;
          end
          else if (close && port_tag == 7'(group * 16 + entry)) begin
            open_bits[entry] <= 1'b0;
          end

          if (ctx_sq_we && ctx_sq_tag == 7'(group * 16 + entry)) begin
            present_bits[entry] <= 1'b1;
            sq_bits[entry] <= ctx_sq_index;
          end
          else if (port_valid && port_last && port_tag == 7'(group * 16 + entry)) begin
            present_bits[entry] <= 1'b0;
          end
        end
      end

      assign tag_slot[group * 16 + entry] = slot_bits[entry];
      assign tag_sq[group * 16 + entry] = sq_bits[entry];
    end

    assign tag_open[group * 16 +: 16] = open_bits;
    assign tag_present[group * 16 +: 16] = present_bits;
  end

  // Slot free list
  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    return bits & ~below;
  endfunction

  // The next slot is picked a cycle ahead. If no beat takes it, it stays, so the late take
  // only selects between the held pick and the next one.
  assign freed_onehot = slot_free_valid ? 64'd1 << slot_free : 64'd0;
  assign candidates = (free_mask & ~pick_onehot) | freed_onehot;

  // Lowest candidate, first among eight groups of eight, then within the group
  always_comb begin
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [7:0] member_first;
    candidate_onehot = 64'd0;
    candidate_slot = 6'd0;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |candidates[group * 8 +: 8];
    end
    group_first = lowest_of_eight(group_any);
    for (int group = 0; group < 8; group++) begin
      member_first = lowest_of_eight(candidates[group * 8 +: 8]) & {8{group_first[group]}};
      candidate_onehot[group * 8 +: 8] = member_first;
      for (int member = 0; member < 8; member++) begin
        if (member_first[member]) begin
          candidate_slot = candidate_slot | 6'(group * 8 + member);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= {64{1'b1}};
      pick_onehot <= 64'd1;
      pick_slot <= 6'd0;
      pick_valid <= 1'b1;
      free_count <= 7'd64;
      open_count <= 7'd0;
    end
    else begin
      free_mask <= (free_mask & ~(take ? pick_onehot : 64'd0)) | freed_onehot;
      if (take || !pick_valid) begin
        pick_onehot <= candidate_onehot;
        pick_slot <= candidate_slot;
        pick_valid <= |candidates;
      end
      free_count <= free_count - 7'(take) + 7'(slot_free_valid);
      open_count <= open_count + 7'(take) - 7'(close);
    end
  end

  assign free_slots = free_count;

  // Contract check
  always_ff @(posedge clk) begin
    if (rst) begin
      contract_error <= 1'b0;
    end
    else begin
      contract_error <= port_valid
                     && (!tag_present[port_tag]
                      || drop
                      || (port_last && !seventh_beat)
                      || (take && open_count >= 7'd32));
    end
  end

  // Write buffer
  // The head has a register of its own, so the bank pins see a flop rather than a read mux. A
  // beat goes straight to the head when it is the one picked, which keeps the bank write in
  // cycle 2. Up to three more beats wait behind the head, each entry gated.
  assign incoming.data = port_data;
  assign incoming.bank = port_offset[2:0];
  assign incoming.slot = beat_slot;
  assign incoming.sq = tag_sq[port_tag];
  assign incoming.status = port_status;
  assign incoming.last = port_last;
  assign incoming.chunk = port_offset[10:3];
  assign incoming.tag = port_tag;

  assign pop = head_valid && stg_wr_ready;
  assign head_free = !head_valid || pop;

  // Age of the waiting beats
  // pair_older holds, per pair of entries, whether the lower one is older (0 before 1, 0 before
  // 2, 1 before 2). Bit j of entry_older[i] is set when entry j is older than entry i.
  assign entry_older[0] = {!pair_older[1], !pair_older[0], 1'b0};
  assign entry_older[1] = {!pair_older[2], 1'b0, pair_older[0]};
  assign entry_older[2] = {1'b0, pair_older[2], pair_older[1]};

  // Head choice
  // The reader steps at most one bank a cycle, so in the cycle after the head is loaded it reads
  // read_bank_q (its bank of the cycle before) or one of the next two, and a beat for any other
  // bank never waits. The choice uses that registered copy, because the reader's bank comes from
  // the east side and the choice selects every bit of the head. A beat for bank 7 links its
  // chunk, so it goes only when every older beat has gone, which keeps the chunk's other beats
  // and the SQ order ahead of the link. A beat that goes straight from the port register is
  // younger than every entry. The choice treats every valid port beat as pushed, so a dropped beat
  // costs its cycle, and the tag table stays out of the select path.
  always_ff @(posedge clk) begin
    read_bank_q <= stg_rd_bank;
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : entry_choice
    logic [2:0] distance;
    assign distance = queue[entry].bank - read_bank_q;
    assign entry_oldest[entry] = entry_valid[entry] && (entry_valid & entry_older[entry]) == '0;
    assign entry_allowed[entry] = entry_valid[entry] && (queue[entry].bank != 3'd7 || entry_oldest[entry]);
    assign entry_clear[entry] = distance >= 3'd3;
    assign entry_preferred[entry] = entry_allowed[entry] && entry_clear[entry];
  end

  assign incoming_allowed = port_valid && (incoming.bank != 3'd7 || entry_valid == '0);
  assign incoming_distance = incoming.bank - read_bank_q;
  assign incoming_clear = incoming_distance >= 3'd3;

  always_comb begin
    entry_pick = '0;
    pick_incoming = 1'b0;
    if (entry_preferred != '0) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        entry_pick[entry] = entry_preferred[entry] && (entry_preferred & entry_older[entry]) == '0;
      end
    end
    else if (incoming_allowed && incoming_clear) begin
      pick_incoming = 1'b1;
    end
    else if (entry_valid != '0) begin
      entry_pick = entry_oldest;
    end
    else begin
      pick_incoming = 1'b1;
    end
  end

  assign from_queue = head_free && entry_pick != '0;
  assign to_head = head_free && pick_incoming && push;
  assign to_queue = push && !to_head;

  // Flow control keeps a free entry for every beat that does not go to the head
  always_comb begin
    entry_write = '0;
    if (!entry_valid[0]) begin
      entry_write[0] = to_queue;
    end
    else if (!entry_valid[1]) begin
      entry_write[1] = to_queue;
    end
    else begin
      entry_write[2] = to_queue;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : fifo_entry
    rsch_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= incoming;
    end

    assign queue[entry] = stored;
  end

  rsch_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (from_queue || to_head),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // The pick is one-hot, so the head input is an AND-OR of the four sources
  always_comb begin
    head_next = entry_pick == '0 ? incoming : '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_next = head_next | (queue[entry] & {$bits(beat_t){entry_pick[entry]}});
    end
  end

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      entry_valid <= '0;
      pair_older <= 3'd0;
    end
    else begin
      if (head_free) begin
        head_valid <= from_queue || to_head;
      end
      entry_valid <= (entry_valid & ~(from_queue ? entry_pick : '0)) | entry_write;

      // a new entry is younger than the others
      if (entry_write[0]) begin
        pair_older[0] <= 1'b0;
        pair_older[1] <= 1'b0;
      end
      if (entry_write[1]) begin
        pair_older[0] <= 1'b1;
        pair_older[2] <= 1'b0;
      end
      if (entry_write[2]) begin
        pair_older[1] <= 1'b1;
        pair_older[2] <= 1'b1;
      end
    end
  end

  always_comb begin
    queue_count = 2'd0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_count = queue_count + 2'(entry_valid[entry]);
    end
  end

  // Bank write
  assign stg_wr_valid = head_valid;
  assign stg_wr_bank = head.bank;
  assign stg_wr_slot = head.slot;
  assign stg_wr_data = head.data;

  // Descriptor link when beat 7 is written
  assign link_valid = pop && head.bank == 3'd7;
  assign link_slot = head.slot;
  assign link_sq = head.sq;
  assign link_desc = {head.status, head.last, head.chunk, head.tag};

  // Ready for two more beats
  // bm_ready is registered, so the beat now on the pins and the one after it may both still
  // arrive. Both counts assume that every beat in flight is pushed and opens a chunk. A head
  // for a bank other than stg_rd_bank is written in this cycle whatever the reader does, so its
  // place counts as free. That lets one beat wait behind the head without dropping bm_ready,
  // which gives the head choice a second beat to pick from.
  assign head_leaves = head_valid && head.bank != stg_rd_bank;
  assign fifo_used = 3'(head_valid) + 3'(queue_count) + 3'(port_valid) + 3'(ready_q) - 3'(head_leaves);
  assign slots_needed = 7'd2 + 7'(port_valid && first_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= credits_synced && fifo_used <= 3'd3 && free_count >= slots_needed;
    end
  end

endmodule
