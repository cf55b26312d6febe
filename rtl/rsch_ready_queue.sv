// Ready queue. Complete chunks are linked in one list per SQ, with head, tail and the head's
// last-chunk flag per SQ and a next pointer per slot, all in flops. The next pointer of a slot
// carries the last-chunk flag of the slot it points to, so a pop reads the new head and its
// flag in one lookup. Descriptor bodies are written to the descriptor macro on link and read
// by the TLP builder.
module rsch_ready_queue #(
  parameter int NUM_SQ = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                link_valid,
  input  logic [5:0]          link_slot,
  input  logic [5:0]          link_sq,
  input  logic [30:0]         link_desc,

  input  logic                pop_valid,
  input  logic [5:0]          pop_sq,

  output logic [NUM_SQ-1:0]   q_nonempty,
  output logic [NUM_SQ-1:0]   q_head_last,
  output logic [6*NUM_SQ-1:0] q_head_slot,

  input  logic                desc_ren,
  input  logic [5:0]          desc_raddr,
  output logic [63:0]         desc_rdata,

  input  logic                bist_mode,
  input  logic                bist_en,
  input  logic [7:0]          bist_addr,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic                bist_wbit,
  input  logic                bist_rbit,
  input  logic                bist_clear,
  output logic                bist_fail
);

  localparam int SQ_BITS = $clog2(NUM_SQ);

  logic [5:0]  head [NUM_SQ];
  logic [5:0]  tail [NUM_SQ];
  logic [5:0]  next_slot [64];
  logic [63:0] next_last;

  logic        popping;
  logic [5:0]  popping_sq;
  logic        applying;
  logic [5:0]  applying_sq;
  logic [5:0]  applying_head;
  logic [SQ_BITS-1:0] link_index;
  logic        link_last;

  // Pop in two steps
  // The popped list's head is registered in the cycle after the grant, and the list takes its
  // successor a cycle later, which keeps the two slot lookups in separate cycles. The arbiter's
  // grants are at least four cycles apart, so the lists show a pop before the next eligibility
  // is registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      popping <= 1'b0;
      applying <= 1'b0;
    end
    else begin
      popping <= pop_valid;
      applying <= popping;
    end
  end

  always_ff @(posedge clk) begin
    popping_sq <= pop_sq;
    applying_sq <= popping_sq;
    applying_head <= head[popping_sq[SQ_BITS-1:0]];
  end

  // Link at the tail
  assign link_index = link_sq[SQ_BITS-1:0];
  assign link_last = link_desc[15];

  always_ff @(posedge clk) begin
    if (link_valid && q_nonempty[link_index]) begin
      next_slot[tail[link_index]] <= link_slot;
      next_last[tail[link_index]] <= link_last;
    end
  end

  // Per-SQ lists
  // A list holds one chunk when its head is its tail. A link goes to the head of a list that
  // is empty after this cycle's pop.
  for (genvar s = 0; s < NUM_SQ; s++) begin : queue
    logic link_here;
    logic pop_here;
    logic single;
    logic link_to_empty;

    assign link_here = link_valid && link_sq == 6'(s);
    assign pop_here = applying && applying_sq == 6'(s);
    assign single = head[s] == tail[s];
    assign link_to_empty = !q_nonempty[s] || (pop_here && single);

    always_ff @(posedge clk) begin
      if (rst) begin
        q_nonempty[s] <= 1'b0;
      end
      else if (link_here && link_to_empty) begin
        q_nonempty[s] <= 1'b1;
      end
      else if (pop_here && single) begin
        q_nonempty[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (link_here && link_to_empty) begin
        head[s] <= link_slot;
        q_head_last[s] <= link_last;
      end
      else if (pop_here) begin
        head[s] <= next_slot[applying_head];
        q_head_last[s] <= next_last[applying_head];
      end
    end

    always_ff @(posedge clk) begin
      if (link_here) begin
        tail[s] <= link_slot;
      end
    end

    assign q_head_slot[6 * s +: 6] = head[s];
  end

  // Descriptor macro
  rsch_rf_64x64 u_descriptors (
    .clk        (clk),
    .ren        (desc_ren),
    .raddr      (desc_raddr),
    .rdata      (desc_rdata),
    .wen        (link_valid),
    .waddr      (link_slot),
    .wdata      ({33'd0, link_desc}),
    .wmask      ({64{1'b1}}),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_addr  (bist_addr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_wbit  (bist_wbit),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
