// Weighted round-robin arbiter. Eligibility of every SQ is registered from the list, CQ,
// credit and builder state, and the grant is chosen from it in the next cycle. The queue last
// served keeps the grant for up to its weight of consecutive chunks, then the next eligible
// queue in index order takes over. Grants are at least four cycles apart, so the eligibility
// behind a grant always comes from the state after the previous grant.
module rsch_arbiter #(
  parameter int NUM_SQ = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [NUM_SQ-1:0]   q_nonempty,
  input  logic [NUM_SQ-1:0]   q_head_last,
  input  logic [6*NUM_SQ-1:0] q_head_slot,
  input  logic [63:0]         cq_space,
  input  logic                credit_ok,
  input  logic                builder_room,
  input  logic                ctrl_enable,
  input  logic [4*NUM_SQ-1:0] sq_weight,
  input  logic [6*NUM_SQ-1:0] sq_cq,

  output logic                pop_valid,
  output logic [5:0]          pop_sq,
  output logic                rsv_valid,
  output logic [5:0]          rsv_cq,

  output logic                grant_valid,
  output logic [5:0]          grant_sq,
  output logic [5:0]          grant_slot,
  output logic [5:0]          grant_cq,
  output logic                grant_last
);

  logic [NUM_SQ-1:0] eligible_next;
  logic [NUM_SQ-1:0] eligible;
  logic [NUM_SQ-1:0] last_onehot;
  logic [5:0]        last_sq;
  logic [NUM_SQ-1:0] after_last;
  logic [3:0]        count;
  logic [3:0]        last_weight;
  logic              keep_allowed;
  logic [1:0]        granted_earlier;

  logic [NUM_SQ-1:0] upper;
  logic              any_eligible;
  logic              any_upper;
  logic              keep;
  logic [NUM_SQ-1:0] upper_first;
  logic [NUM_SQ-1:0] any_first;
  logic [NUM_SQ-1:0] grant_onehot;
  logic              grant;
  logic [5:0]        chosen_slot;
  logic [5:0]        chosen_cq;

  // Lowest set bit, first among groups of eight, then within the group
  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [NUM_SQ-1:0] lowest(input logic [NUM_SQ-1:0] bits);
    logic [63:0]       padded;
    logic [7:0]        group_any;
    logic [7:0]        group_first;
    logic [7:0]        member_first;
    logic [NUM_SQ-1:0] first;
    padded = 64'(bits);
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |padded[group * 8 +: 8];
    end
    group_first = lowest_of_eight(group_any);
    for (int s = 0; s < NUM_SQ; s++) begin
      member_first = lowest_of_eight(padded[s / 8 * 8 +: 8]);
      first[s] = member_first[s % 8] && group_first[s / 8];
    end
    return first;
  endfunction

  // Eligibility
  always_comb begin
    for (int s = 0; s < NUM_SQ; s++) begin
      eligible_next[s] = q_nonempty[s]
                      && sq_weight[4 * s +: 4] != 4'd0
                      && (!q_head_last[s] || cq_space[sq_cq[6 * s +: 6]])
                      && credit_ok
                      && builder_room
                      && ctrl_enable;
    end
  end

  // Registered with the eligibility, the queues after the one last served, and whether that
  // queue keeps the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
      upper <= '0;
      any_eligible <= 1'b0;
      any_upper <= 1'b0;
      keep <= 1'b0;
    end
    else begin
      eligible <= eligible_next;
      upper <= eligible_next & after_last;
      any_eligible <= |eligible_next;
      any_upper <= |(eligible_next & after_last);
      keep <= keep_allowed && |(eligible_next & last_onehot);
    end
  end

  // Round-robin state helpers
  // The state changes only with a grant and grants are spaced, so these are registered from it.
  always_comb begin
    last_weight = 4'd0;
    for (int s = 0; s < NUM_SQ; s++) begin
      last_weight = last_weight | (sq_weight[4 * s +: 4] & {4{last_onehot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SQ; s++) begin
      after_last[s] <= last_sq < 6'(s);
    end
    keep_allowed <= count < last_weight;
  end

  // Grant
  // A grant needs eligibility registered after the previous grant has reached the lists, the
  // CQ free counts and the builder's count. The lists show a pop from the third cycle after
  // its grant.
  assign upper_first = lowest(upper);
  assign any_first = lowest(eligible);
  assign grant_onehot = keep ? last_onehot : (any_upper ? upper_first : any_first);
  assign grant = any_eligible && !grant_valid && granted_earlier == 2'b00;

  always_comb begin
    pop_sq = 6'd0;
    chosen_slot = 6'd0;
    chosen_cq = 6'd0;
    for (int s = 0; s < NUM_SQ; s++) begin
      if (grant_onehot[s]) begin
        pop_sq = pop_sq | 6'(s);
      end
      chosen_slot = chosen_slot | (q_head_slot[6 * s +: 6] & {6{grant_onehot[s]}});
      chosen_cq = chosen_cq | (sq_cq[6 * s +: 6] & {6{grant_onehot[s]}});
    end
  end

  assign pop_valid = grant;
  assign rsv_valid = grant && |(grant_onehot & q_head_last);
  assign rsv_cq = chosen_cq;

  // Round-robin state
  always_ff @(posedge clk) begin
    if (rst) begin
      last_onehot <= NUM_SQ'(1) << (NUM_SQ - 1);
      last_sq <= 6'(NUM_SQ - 1);
      count <= 4'hf;
    end
    else if (grant) begin
      last_onehot <= grant_onehot;
      last_sq <= pop_sq;
      count <= keep ? count + 4'd1 : 4'd1;
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      granted_earlier <= 2'b00;
    end
    else begin
      grant_valid <= grant;
      granted_earlier <= {granted_earlier[0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_sq <= pop_sq;
      grant_slot <= chosen_slot;
      grant_cq <= chosen_cq;
      grant_last <= rsv_valid;
    end
  end

endmodule
