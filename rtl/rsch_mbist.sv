// Memory BIST sequencer. A start runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
// r0) over three groups of macros in turn, one operation a cycle, broadcast from registers to the
// collars of the group's wrappers. Each collar checks its own read data a cycle later and keeps a
// sticky fail flag, which this unit gathers into the mbist_fail port register.
module rsch_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [20:0] mbist_fail,
  output logic        bist_mode,
  output logic [20:0] bist_en,
  output logic [7:0]  bist_addr,
  output logic        bist_we,
  output logic        bist_re,
  output logic        bist_wbit,
  output logic        bist_rbit,
  output logic        bist_clear,
  input  logic [20:0] bist_fail
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] GAP = 2'd2;

  // Macros of each group, by BIST index
  localparam logic [20:0] GROUP_PAGE_CONTEXT = 21'h03ff00;
  localparam logic [20:0] GROUP_STAGING = 21'h0c00ff;
  localparam logic [20:0] GROUP_CQ_STATE = 21'h100000;

  logic       mode_q;
  logic       start_q;
  logic       start;
  logic [1:0] state;
  logic [1:0] group;
  logic [2:0] element;
  logic       phase;
  logic [7:0] addr;
  logic       gap_count;
  logic       finish;

  logic [1:0] next_state;
  logic [1:0] next_group;
  logic [2:0] next_element;
  logic       next_phase;
  logic [7:0] next_addr;
  logic       next_gap_count;

  logic [7:0] last_addr;
  logic       down;
  logic       two_ops;
  logic       at_end;
  logic [2:0] following;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
      mbist_fail <= '0;
    end
    else begin
      mode_q <= mbist_mode;
      start_q <= mbist_start;
      mbist_fail <= start ? 21'd0 : bist_fail;
    end
  end

  // The collar select comes straight from the static mode pin, so that case analysis holds it in
  // every mode and no register drives the muxes on the macro pins.
  assign bist_mode = mbist_mode;
  assign start = mode_q && start_q;

  // Address range and direction of the current element
  assign last_addr = (group == 2'd0) ? 8'd255 : 8'd63;
  assign down = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign at_end = down ? addr == 8'd0 : addr == last_addr;
  assign following = element + 3'd1;

  // Next operation
  always_comb begin
    next_state = state;
    next_group = group;
    next_element = element;
    next_phase = phase;
    next_addr = addr;
    next_gap_count = gap_count;
    finish = 1'b0;

    if (!mode_q) begin
      next_state = IDLE;
    end
    else if (start) begin
      next_state = RUN;
      next_group = 2'd0;
      next_element = 3'd0;
      next_phase = 1'b0;
      next_addr = 8'd0;
    end
    else if (state == RUN) begin
      if (two_ops && !phase) begin
        next_phase = 1'b1;
      end
      else begin
        next_phase = 1'b0;
        if (!at_end) begin
          next_addr = down ? addr - 8'd1 : addr + 8'd1;
        end
        else if (element == 3'd5) begin
          next_state = GAP;
          next_gap_count = 1'b0;
        end
        else begin
          next_element = following;
          next_addr = (following == 3'd3 || following == 3'd4) ? last_addr : 8'd0;
        end
      end
    end
    else if (state == GAP) begin
      next_gap_count = 1'b1;
      if (gap_count) begin
        if (group == 2'd2) begin
          next_state = IDLE;
          finish = 1'b1;
        end
        else begin
          next_state = RUN;
          next_group = group + 2'd1;
          next_element = 3'd0;
          next_phase = 1'b0;
          next_addr = 8'd0;
        end
      end
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      group <= 2'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 8'd0;
      gap_count <= 1'b0;
    end
    else begin
      state <= next_state;
      group <= next_group;
      element <= next_element;
      phase <= next_phase;
      addr <= next_addr;
      gap_count <= next_gap_count;
    end
  end

  // Broadcast registers, decoded from the next operation
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= '0;
      bist_addr <= 8'd0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_wbit <= 1'b0;
      bist_rbit <= 1'b0;
    end
    else begin
      bist_addr <= next_addr;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_wbit <= 1'b0;
      bist_rbit <= 1'b0;
      bist_en <= '0;
      if (next_state == RUN) begin
        case (next_group)
          2'd0: bist_en <= GROUP_PAGE_CONTEXT;
          2'd1: bist_en <= GROUP_STAGING;
          default: bist_en <= GROUP_CQ_STATE;
        endcase
        bist_we <= next_element == 3'd0 || (next_element != 3'd5 && next_phase);
        bist_re <= next_element == 3'd5 || (next_element != 3'd0 && !next_phase);
        bist_wbit <= (next_element == 3'd1 || next_element == 3'd3) && next_phase;
        bist_rbit <= next_element == 3'd2 || next_element == 3'd4;
      end
    end
  end

  // The reset also clears the collars' fail flags
  assign bist_clear = rst || start;

  // Done
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
    end
    else if (start) begin
      mbist_done <= 1'b0;
    end
    else if (finish) begin
      mbist_done <= 1'b1;
    end
  end

endmodule
