// Sequencer with an oversized group, two macros left out and a long address range
module rsch_mbist;

  localparam logic [20:0] GROUP_PAGE_CONTEXT = 21'h07ff00;
  localparam logic [20:0] GROUP_STAGING = 21'h00007f;
  localparam logic [20:0] GROUP_CQ_STATE = 21'h100000;

  assign last_addr = (group == 2'd0) ? 8'd255 : 8'd255;

  always_ff @(posedge clk) begin
    case (next_group)
      2'd0: bist_en <= GROUP_PAGE_CONTEXT;
      2'd1: bist_en <= GROUP_STAGING;
      default: bist_en <= GROUP_CQ_STATE;
    endcase
  end

endmodule
