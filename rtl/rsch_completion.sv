// Completion builder. Head, tail, phase and size of each CQ share one word of the CQ state macro,
// so entry builds, head doorbells and APB accesses all pass one two-stage read-modify-write
// pipeline, in that priority. Stage 2 forwards its new word to the request behind it when both
// are for one CQ. Entry addresses, their header formats and freed entry counts are finished from
// registers in stage 3, and free counts, kept in flops, take a doorbell's entries in stage 4.
module rsch_completion #(
  parameter int NUM_SQ = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  req_id,

  input  logic         rsv_valid,
  input  logic [5:0]   rsv_cq,
  output logic [63:0]  cq_space,

  input  logic         cpl_req_valid,
  input  logic [5:0]   cpl_req_cq,
  input  logic [5:0]   cpl_req_sq,
  input  logic [6:0]   cpl_req_tag,
  input  logic [15:0]  cpl_req_cid,
  input  logic [31:0]  cpl_req_dw0,
  input  logic [14:0]  cpl_req_status,

  output logic         entry_valid,
  output logic [255:0] entry_beat,
  output logic [6:0]   entry_tag,
  input  logic         entry_pop,

  input  logic         dbl_valid,
  input  logic [5:0]   dbl_cq,
  input  logic [15:0]  dbl_head,
  output logic         dbl_ready,

  input  logic         sqh_we,
  input  logic [5:0]   sqh_sq,
  input  logic [15:0]  sqh_head,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  // Registers are word aligned, so address bits 1:0 are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cfg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic         cfg_rdata_valid,
  output logic [31:0]  cfg_rdata,

  output logic         bad_doorbell,

  input  logic         bist_mode,
  input  logic         bist_en_cq_base,
  input  logic         bist_en_cq_state,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_wbit,
  input  logic         bist_rbit,
  input  logic         bist_clear,
  output logic         bist_fail_cq_base,
  output logic         bist_fail_cq_state
);

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [2:0] REGION_BASE = 3'd1;
  localparam logic [2:0] REGION_SIZE = 3'd4;
  localparam logic [2:0] REGION_POINTER = 3'd5;
  localparam logic [2:0] REGION_FREE = 3'd6;

  // Entry fields, packed for the entry FIFO
  localparam int ADDRESS = 0;
  localparam int DW0 = ADDRESS + 62;
  localparam int SQ = DW0 + 32;
  localparam int SQ_HEAD = SQ + 6;
  localparam int CID = SQ_HEAD + 16;
  localparam int PHASE = CID + 16;
  localparam int STATUS = PHASE + 1;
  localparam int TAG = STATUS + 15;
  localparam int FMT = TAG + 7;
  localparam int ENTRY_WIDTH = FMT + 1;

  logic [15:0]  sq_head_table [NUM_SQ];
  logic [15:0]  sq_head_read;

  // Stage 1
  logic         take_entry;
  logic         take_doorbell;
  logic         take_config;
  logic         take_any;
  logic [2:0]   config_region;
  logic         config_base;
  logic [5:0]   config_cq;
  logic [5:0]   request_cq;

  // Stage 2
  logic         s2_valid;
  logic [1:0]   s2_kind;
  logic [5:0]   s2_cq;
  logic [15:0]  s2_head;
  logic [5:0]   s2_sq;
  logic [6:0]   s2_tag;
  logic [15:0]  s2_cid;
  logic [31:0]  s2_dw0;
  logic [14:0]  s2_status;
  logic [15:0]  s2_sq_head;
  logic         s2_write;
  logic [2:0]   s2_region;
  logic         s2_high;
  logic [31:0]  s2_wdata;
  logic         forward_hit;
  logic [63:0]  forward_word;
  logic [63:0]  state_rdata;
  logic [63:0]  base_rdata;
  logic [63:0]  word;
  logic [15:0]  head;
  logic [15:0]  tail;
  logic         phase;
  logic [15:0]  size;
  logic         wrap;
  logic         head_accept;
  logic         state_wen;
  logic [63:0]  state_wdata;
  logic         base_wen;
  logic [63:0]  base_wmask;
  logic         size_write;
  logic [31:0]  read_value;

  // Stage 3
  logic         s3_entry;
  logic         s3_doorbell;
  logic         s3_set;
  logic [5:0]   s3_cq;
  logic [15:0]  s3_new_head;
  logic [15:0]  s3_old_head;
  logic [15:0]  s3_size;
  logic [15:0]  s3_tail;
  logic [63:2]  s3_base;
  logic [FMT-1:DW0] s3_fields;
  logic [16:0]  address_low;
  logic [63:20] address_high;
  logic         base_high_zero;
  logic         base_high_ones;
  logic         base_middle_ones;
  logic         address_fmt;
  logic [ENTRY_WIDTH-1:0] s3_job;
  logic [16:0]  difference;
  logic [15:0]  difference_wrapped;
  logic [15:0]  freed;

  // Stage 4 and free counts
  logic         s4_update;
  logic         s4_set;
  logic [5:0]   s4_cq;
  logic [15:0]  s4_value;
  logic [15:0]  s4_base;
  logic [15:0]  free_count [64];
  logic [15:0]  free_next [64];
  logic         reserve_q;
  logic [5:0]   reserve_cq_q;
  logic         same_cq;
  logic [15:0]  update_base;
  logic [15:0]  update_sum;
  logic [15:0]  update_less_one;
  logic [15:0]  update_value;
  logic         update_nonzero;
  logic         update_above_one;
  logic [15:0]  decrement_value;

  logic         fifo_valid;
  logic [ENTRY_WIDTH-1:0] fifo_head;

  // Sum of a, b and carry in, with the carry out in bit 16
  // The carries come from a parallel prefix, because the plain adder of synthesis is a ripple
  // chain too slow behind the macro read.
  function automatic logic [16:0] add16(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] carry_group;
    logic [15:0] propagate_group;
    int          span;
    generate_bits = (a & b) | ((a ^ b) & {15'd0, carry_in});
    propagate_bits = a ^ b;
    carry_group = generate_bits;
    propagate_group = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      span = 1 << level;
      carry_group = carry_group | (propagate_group & (carry_group << span));
      propagate_group = propagate_group & ((propagate_group << span) | 16'((1 << span) - 1));
    end
    add16 = {carry_group[15], propagate_bits ^ {carry_group[14:0], carry_in}};
  endfunction

  // a < b, from the borrow of a - b
  function automatic logic lower(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry_group;
    logic [15:0] propagate_group;
    int          span;
    carry_group = (a & ~b) | {15'd0, !(a[0] ^ b[0])};
    propagate_group = ~(a ^ b);
    for (int level = 0; level < 4; level++) begin
      span = 1 << level;
      carry_group = carry_group | (propagate_group & (carry_group << span));
      propagate_group = propagate_group & ((propagate_group << span) | 16'((1 << span) - 1));
    end
    lower = !carry_group[15];
  endfunction

  // a + 1, each bit flipped when all bits below it are one
  function automatic logic [15:0] increment16(input logic [15:0] a);
    logic [15:0] ones;
    int          span;
    ones = a;
    for (int level = 0; level < 4; level++) begin
      span = 1 << level;
      ones = ones & ((ones << span) | 16'((1 << span) - 1));
    end
    increment16 = a ^ {ones[14:0], 1'b1};
  endfunction

  // a - 1, each bit flipped when all bits below it are zero
  function automatic logic [15:0] decrement16(input logic [15:0] a);
    logic [15:0] zeros;
    int          span;
    zeros = ~a;
    for (int level = 0; level < 4; level++) begin
      span = 1 << level;
      zeros = zeros & ((zeros << span) | 16'((1 << span) - 1));
    end
    decrement16 = a ^ {zeros[14:0], 1'b1};
  endfunction

  // Per-SQ head table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < NUM_SQ; s++) begin
        sq_head_table[s] <= 16'd0;
      end
    end
    else begin
      for (int s = 0; s < NUM_SQ; s++) begin
        if (sqh_we && sqh_sq == 6'(s)) begin
          sq_head_table[s] <= sqh_head;
        end
      end
    end
  end

  always_comb begin
    sq_head_read = 16'd0;
    for (int s = 0; s < NUM_SQ; s++) begin
      if (cpl_req_sq == 6'(s)) begin
        sq_head_read = sq_head_table[s];
      end
    end
  end

  // Stage 1, one request a cycle with entries first
  assign take_entry = cpl_req_valid;
  assign take_doorbell = dbl_valid && !cpl_req_valid;
  assign take_config = cfg_valid && !cpl_req_valid && !dbl_valid;
  assign take_any = take_entry || take_doorbell || take_config;
  assign dbl_ready = !cpl_req_valid;
  assign cfg_ready = !cpl_req_valid && !dbl_valid;

  // CQ_BASE takes 0x200 to 0x3FC, the other CQ registers 0x100 each
  assign config_base = cfg_addr[11:9] == 3'b001;
  assign config_region = config_base ? REGION_BASE : cfg_addr[10:8];
  assign config_cq = config_base ? cfg_addr[8:3] : cfg_addr[7:2];

  always_comb begin
    if (take_entry) begin
      request_cq = cpl_req_cq;
    end
    else if (take_doorbell) begin
      request_cq = dbl_cq;
    end
    else begin
      request_cq = config_cq;
    end
  end

  rsch_rf_64x64 u_cq_state (
    .clk        (clk),
    .ren        (take_any),
    .raddr      (request_cq),
    .rdata      (state_rdata),
    .wen        (state_wen),
    .waddr      (s2_cq),
    .wdata      (state_wdata),
    .wmask      ({64{1'b1}}),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en_cq_state),
    .bist_addr  (bist_addr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_wbit  (bist_wbit),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_cq_state)
  );

  rsch_rf_64x64 u_cq_base (
    .clk        (clk),
    .ren        (take_entry || (take_config && config_base)),
    .raddr      (request_cq),
    .rdata      (base_rdata),
    .wen        (base_wen),
    .waddr      (s2_cq),
    .wdata      ({s2_wdata, s2_wdata}),
    .wmask      (base_wmask),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en_cq_base),
    .bist_addr  (bist_addr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_wbit  (bist_wbit),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_cq_base)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      forward_hit <= 1'b0;
    end
    else begin
      s2_valid <= take_any;
      forward_hit <= take_any && state_wen && request_cq == s2_cq;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      s2_cq <= request_cq;
      s2_kind <= take_entry ? KIND_ENTRY : (take_doorbell ? KIND_DOORBELL : KIND_CONFIG);
      s2_head <= dbl_head;
      s2_write <= cfg_write;
      s2_region <= config_region;
      s2_high <= cfg_addr[2];
      s2_wdata <= cfg_wdata;
    end
    if (take_entry) begin
      s2_sq <= cpl_req_sq;
      s2_tag <= cpl_req_tag;
      s2_cid <= cpl_req_cid;
      s2_dw0 <= cpl_req_dw0;
      s2_status <= cpl_req_status;
      s2_sq_head <= sq_head_read;
    end
    if (state_wen) begin
      forward_word <= state_wdata;
    end
  end

  // Stage 2 word, from the macro or forwarded from the write a cycle earlier
  assign word = forward_hit ? forward_word : state_rdata;
  assign head = word[15:0];
  assign tail = word[31:16];
  assign phase = word[32];
  assign size = word[63:48];

  // Tail advance
  assign wrap = tail == size;

  // Doorbell check
  // The new head must lie from the head to the tail, going round the queue.
  always_comb begin
    if (!lower(tail, head)) begin
      head_accept = !lower(s2_head, head) && !lower(tail, s2_head);
    end
    else begin
      head_accept = (!lower(s2_head, head) || !lower(tail, s2_head)) && !lower(size, s2_head);
    end
  end

  assign size_write = s2_kind == KIND_CONFIG && s2_write && s2_region == REGION_SIZE;

  always_comb begin
    state_wen = 1'b0;
    state_wdata = word;
    if (s2_valid) begin
      case (s2_kind)
        KIND_ENTRY: begin
          state_wen = 1'b1;
          state_wdata[31:16] = wrap ? 16'd0 : increment16(tail);
          state_wdata[32] = phase ^ wrap;
        end
        KIND_DOORBELL: begin
          state_wen = head_accept;
          state_wdata[15:0] = s2_head;
        end
        default: begin
          state_wen = size_write;
          state_wdata = {s2_wdata[15:0], 15'd0, 1'b1, 16'd0, 16'd0};
        end
      endcase
    end
  end

  assign base_wen = s2_valid && s2_kind == KIND_CONFIG && s2_write && s2_region == REGION_BASE;
  assign base_wmask = s2_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Configuration reads
  always_comb begin
    case (s2_region)
      REGION_BASE: read_value = s2_high ? base_rdata[63:32] : base_rdata[31:0];
      REGION_SIZE: read_value = {16'd0, size};
      REGION_POINTER: read_value = {tail, head};
      REGION_FREE: read_value = {15'd0, phase, free_count[s2_cq]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata_valid <= 1'b0;
      bad_doorbell <= 1'b0;
      s3_entry <= 1'b0;
      s3_doorbell <= 1'b0;
      s3_set <= 1'b0;
    end
    else begin
      cfg_rdata_valid <= s2_valid && s2_kind == KIND_CONFIG;
      bad_doorbell <= s2_valid && s2_kind == KIND_DOORBELL && !head_accept;
      s3_entry <= s2_valid && s2_kind == KIND_ENTRY;
      s3_doorbell <= s2_valid && s2_kind == KIND_DOORBELL && head_accept;
      s3_set <= s2_valid && size_write;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_kind == KIND_CONFIG) begin
      cfg_rdata <= s2_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_cq <= s2_cq;
      s3_new_head <= s2_kind == KIND_CONFIG ? s2_wdata[15:0] : s2_head;
      s3_old_head <= head;
      s3_size <= size;
    end
    if (s2_valid && s2_kind == KIND_ENTRY) begin
      s3_tail <= tail;
      s3_base <= base_rdata[63:2];
      s3_fields[DW0 +: 32] <= s2_dw0;
      s3_fields[SQ +: 6] <= s2_sq;
      s3_fields[SQ_HEAD +: 16] <= s2_sq_head;
      s3_fields[CID +: 16] <= s2_cid;
      s3_fields[PHASE] <= phase;
      s3_fields[STATUS +: 15] <= s2_status;
      s3_fields[TAG +: 7] <= s2_tag;
    end
  end

  // Stage 3 entry address, CQ_BASE + 16 * tail
  always_comb begin
    logic [63:20] ones;
    int           span;
    address_low = add16(s3_base[19:4], s3_tail, 1'b0);
    ones = s3_base[63:20];
    for (int level = 0; level < 6; level++) begin
      span = 1 << level;
      ones = ones & ((ones << span) | 44'((64'd1 << span) - 64'd1));
    end
    address_high = s3_base[63:20] ^ ({ones[62:20], 1'b1} & {44{address_low[16]}});
  end

  // Entry header format, fmt[0], set for an address at or above 4 GB
  // The carry into bit 20 decides it, so bits 63:32 of the sum are not waited for.
  assign base_high_zero = s3_base[63:32] == 32'd0;
  assign base_high_ones = s3_base[63:32] == 32'hFFFF_FFFF;
  assign base_middle_ones = s3_base[31:20] == 12'hFFF;
  assign address_fmt = address_low[16] && base_middle_ones ? !base_high_ones : !base_high_zero;

  assign s3_job = {address_fmt, s3_fields, address_high, address_low[15:0], s3_base[3:2]};

  // verilator lint_off PINCONNECTEMPTY
  rsch_tlp_job_queue #(
    .WIDTH (ENTRY_WIDTH)
  ) u_entry_fifo (
    .clk              (clk),
    .rst              (rst),
    .push             (s3_entry),
    .push_data        (s3_job),
    .pop              (entry_pop),
    .head_valid       (fifo_valid),
    .head_data        (fifo_head),
    .popped_head_data ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign entry_valid = fifo_valid;
  assign entry_tag = fifo_head[TAG +: 7];
  assign entry_beat[31:0] = {2'b01, fifo_head[FMT], 5'b00000, 14'd0, 10'd4};
  assign entry_beat[63:32] = {req_id, 8'h00, 4'hF, 4'hF};
  assign entry_beat[95:64] = fifo_head[ADDRESS + 30 +: 32];
  assign entry_beat[127:96] = {fifo_head[ADDRESS +: 30], 2'd0};
  assign entry_beat[159:128] = fifo_head[DW0 +: 32];
  assign entry_beat[191:160] = 32'd0;
  assign entry_beat[223:192] = {10'd0, fifo_head[SQ +: 6], fifo_head[SQ_HEAD +: 16]};
  assign entry_beat[255:224] = {fifo_head[STATUS +: 15], fifo_head[PHASE], fifo_head[CID +: 16]};

  // Entries a doorbell frees, (new head - old head) mod (size + 1)
  assign difference = add16(s3_new_head, ~s3_old_head, 1'b1);
  assign difference_wrapped = 16'(add16(difference[15:0], s3_size, 1'b1));
  assign freed = difference[16] ? difference[15:0] : difference_wrapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
    end
    else begin
      s4_update <= s3_doorbell || s3_set;
    end
  end

  // The count an update starts from is taken a stage early, with the updates of that cycle
  always_ff @(posedge clk) begin
    if (s3_doorbell || s3_set) begin
      s4_set <= s3_set;
      s4_cq <= s3_cq;
      s4_value <= s3_set ? s3_new_head : freed;
      if (s4_update && s4_cq == s3_cq) begin
        s4_base <= update_value;
      end
      else if (reserve_q && reserve_cq_q == s3_cq) begin
        s4_base <= decrement_value;
      end
      else begin
        s4_base <= free_count[s3_cq];
      end
    end
  end

  // Stage 4 free counts
  // A reservation is applied to its count a cycle after the grant, from a register, and shows in
  // cq_space at once through the test for more than one free entry. Grants are at least two
  // cycles apart, so at most one reservation is waiting. A CQ_SIZE write replaces the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_q <= 1'b0;
    end
    else begin
      reserve_q <= rsv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsv_valid) begin
      reserve_cq_q <= rsv_cq;
    end
  end

  assign same_cq = reserve_q && reserve_cq_q == s4_cq;
  assign update_base = s4_set ? 16'd0 : s4_base;
  assign update_sum = 16'(add16(update_base, s4_value, 1'b0));
  assign update_less_one = 16'(add16(~(update_base ^ s4_value), {update_base[14:0] | s4_value[14:0], 1'b0}, 1'b0));
  assign update_value = same_cq && !s4_set ? update_less_one : update_sum;
  assign update_nonzero = update_value != 16'd0;
  assign update_above_one = update_value[15:1] != 15'd0;
  assign decrement_value = decrement16(free_count[reserve_cq_q]);

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      free_next[c] = free_count[c];
      if (s4_update && s4_cq == 6'(c)) begin
        free_next[c] = update_value;
      end
      else if (reserve_q && reserve_cq_q == 6'(c)) begin
        free_next[c] = decrement_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 64; c++) begin
        free_count[c] <= 16'd0;
        cq_space[c] <= 1'b0;
      end
    end
    else begin
      for (int c = 0; c < 64; c++) begin
        free_count[c] <= free_next[c];
        if (s4_update && s4_cq == 6'(c)) begin
          cq_space[c] <= rsv_valid && rsv_cq == 6'(c) ? update_above_one : update_nonzero;
        end
        else if ((reserve_q && reserve_cq_q == 6'(c)) || (rsv_valid && rsv_cq == 6'(c))) begin
          cq_space[c] <= free_count[c][15:1] != 15'd0;
        end
        else begin
          cq_space[c] <= free_count[c] != 16'd0;
        end
      end
    end
  end

endmodule
