// East sender of the TLP builder. It walks the job queue head one beat at a time: the header
// beat of a chunk's first TLP, its body beats, the second TLP of a split, and the completion
// entry after a command's last chunk. The description of the next beat, including one-hot
// selects for every output dword, is registered ahead, so the header and realignment mux into the
// east port register is a single AND-OR level. Those selects depend on the header format, 3DW or
// 4DW, of the job or entry to be sent, so while a first header or an entry waits they are formed
// again every cycle. A header beat is loaded only in the cycle the credit unit passes its check,
// and any beat only when the registered tlp_ready allows it.
module rsch_tlp_sender (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  req_id,

  input  logic         job_valid,
  input  logic [31:0]  job_head1_dw2,
  input  logic [31:2]  job_head1_dw3,
  input  logic [31:0]  job_head2_dw2,
  input  logic [31:12] job_head2_dw3,
  input  logic [6:0]   job_length1,
  input  logic [5:0]   job_length2,
  input  logic [4:0]   job_credits1,
  input  logic [4:0]   job_credits2,
  input  logic [2:0]   job_last_dw1,
  input  logic [2:0]   job_last_dw2,
  input  logic         job_split,
  input  logic         job_single1,
  input  logic [5:0]   job_split_dword,
  input  logic         job_command_last,
  input  logic [1:0]   job_attr,
  input  logic         job_fmt1,
  input  logic         job_fmt2,
  output logic         job_pop,
  input  logic         job_popped_fmt1,
  input  logic         job_push_fmt1,

  input  logic [2:0]   buffer_count,
  input  logic [255:0] buffer_beat0,
  input  logic [255:0] buffer_beat1,
  output logic         buffer_pop,
  output logic         buffer_pop_early,

  input  logic         entry_valid,
  input  logic [255:0] entry_beat,
  input  logic [6:0]   entry_tag,
  output logic         entry_pop,

  output logic         debit_valid,
  output logic [4:0]   debit_pd,
  input  logic         debit_ok,

  output logic         chunk_done,
  output logic         retire_valid,
  output logic [6:0]   retire_tag,

  input  logic         tlp_ready,
  output logic         tlp_valid,
  output logic [255:0] tlp_data,
  output logic         tlp_sop,
  output logic         tlp_eop,
  output logic [2:0]   tlp_last_dw
);

  localparam logic [1:0] KIND_HEAD1 = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_HEAD2 = 2'd2;
  localparam logic [1:0] KIND_ENTRY = 2'd3;

  // Dword positions in the chunk of the beat to send next
  logic [1:0]  kind;
  logic [6:0]  start;
  logic [6:0]  last;
  logic [6:0]  window;
  logic [2:0]  rotate;
  logic [2:0]  last_dw;
  logic        split_first;
  logic        command_last;
  logic        need_beat1;
  logic        pop_beat0;
  logic        end_of_tlp;

  logic [1:0]  next_kind;
  logic [6:0]  next_start;
  logic [6:0]  next_last;
  logic [6:0]  next_window;
  logic [2:0]  next_rotate;
  logic [2:0]  next_last_dw;
  logic        next_split_first;
  logic        next_command_last;
  logic [2:0]  next_info;

  // One-hot source selects of the east port register, per output dword
  // The header selects cover dwords 0 to 2, and dword 3 of a 4DW header. entry_beat holds the
  // entry in the 4DW layout, so a 3DW entry takes its dwords 3 to 7 one dword lower.
  logic        select_head1;
  logic        select_head1_dw3;
  logic        select_head2;
  logic        select_head2_dw3;
  logic        select_entry;
  logic        select_entry_4dw;
  logic        select_entry_3dw;
  logic [7:0]  select_beat0 [8];
  logic [7:0]  select_beat1 [8];
  logic        next_select_head1;
  logic        next_select_head1_dw3;
  logic        next_select_head2;
  logic        next_select_head2_dw3;
  logic        next_select_entry;
  logic        next_select_entry_4dw;
  logic        next_select_entry_3dw;
  logic [7:0]  next_select_beat0 [8];
  logic [7:0]  next_select_beat1 [8];
  logic        hold_select_head1_dw3;
  logic        hold_select_entry_4dw;
  logic        hold_select_entry_3dw;
  logic [7:0]  hold_select_beat0 [8];

  // Header formats, fmt[0], of the next job at the queue head and of the entry
  logic        head_fmt_hold;
  logic        head_fmt_next;
  logic        entry_fmt;
  logic        entry_valid_q;

  logic        ready_q;
  logic        header_kind;
  logic        available;
  logic        attempt;
  logic        load;
  logic        beat_eop;
  logic [2:0]  beat_last_dw;
  logic [31:0] head1 [4];
  logic [31:0] head2 [4];
  logic [31:0] out_dword [8];
  logic [255:0] out_beat;
  logic        data_clk;
  logic        valid_q;

  // Whether a beat needs buffer entry 1, frees entry 0 and ends its TLP
  // The beat carries chunk dwords window - 4 to window + 3, a header beat those from the first on.
  // The first dword of a TLP is in dword 3 or 4 of its header beat, so window is first + 1 behind
  // a 3DW header and first behind a 4DW header.
  function automatic logic [2:0] beat_info(input logic [6:0] first_dword,
                                           input logic [6:0] last_dword,
                                           input logic [6:0] window_dword,
                                           input logic       header_beat);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] high_next;
    low = header_beat ? first_dword : window_dword - 7'd4;
    high = window_dword + 7'd3 < last_dword ? window_dword + 7'd3 : last_dword;
    high_next = high + 7'd1;
    beat_info[2] = high >> 3 != low >> 3;
    beat_info[1] = high_next >> 3 != low >> 3;
    beat_info[0] = window_dword + 7'd3 >= last_dword;
  endfunction

  // One-hot source of an output dword: dwords 0 to 7 of buffer entry 0, then 8 to 15 of entry 1
  function automatic logic [15:0] payload_select(input logic [3:0] index);
    payload_select = 16'd1 << index;
  endfunction

  // East ready register
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else if (!test_mode) begin
      ready_q <= tlp_ready;
    end
  end

  // Load decision
  assign header_kind = kind != KIND_BODY;

  always_comb begin
    case (kind)
      KIND_HEAD1: available = job_valid && buffer_count != 3'd0;
      KIND_ENTRY: available = entry_valid && entry_valid_q;
      default: available = buffer_count != 3'd0 && (!need_beat1 || buffer_count >= 3'd2);
    endcase
  end

  assign attempt = ready_q && available;
  assign load = attempt && (!header_kind || debit_ok);

  assign debit_valid = attempt && header_kind;

  always_comb begin
    case (kind)
      KIND_HEAD1: debit_pd = job_credits1;
      KIND_HEAD2: debit_pd = job_credits2;
      default: debit_pd = 5'd1;
    endcase
  end

  always_comb begin
    case (kind)
      KIND_HEAD1: beat_eop = job_single1;
      KIND_ENTRY: beat_eop = 1'b1;
      default: beat_eop = end_of_tlp;
    endcase
  end

  always_comb begin
    case (kind)
      KIND_HEAD1: beat_last_dw = job_last_dw1;
      KIND_ENTRY: beat_last_dw = {2'b11, entry_fmt};
      default: beat_last_dw = last_dw;
    endcase
  end

  assign buffer_pop = load && kind != KIND_HEAD1 && kind != KIND_ENTRY && pop_beat0;
  assign buffer_pop_early = ready_q && kind == KIND_BODY && pop_beat0 && available;
  assign job_pop = load && ((kind == KIND_HEAD1 && !job_split) || kind == KIND_HEAD2);
  assign entry_pop = load && kind == KIND_ENTRY;

  // A chunk is done after its last data beat, or after its entry for a command's last chunk
  assign chunk_done = load && (kind == KIND_ENTRY
                               || (end_of_tlp && !command_last
                                   && (kind == KIND_HEAD2 || (kind == KIND_BODY && !split_first))));

  // Next beat
  always_comb begin
    next_kind = KIND_HEAD1;
    next_start = start;
    next_last = last;
    next_window = window + 7'd8;
    next_rotate = rotate;
    next_last_dw = last_dw;
    next_split_first = split_first;
    next_command_last = command_last;
    case (kind)
      KIND_HEAD1: begin
        next_command_last = job_command_last;
        next_kind = KIND_BODY;
        next_start = 7'd0;
        next_last = job_split ? {1'b0, job_split_dword} - 7'd1 : 7'd63;
        next_window = job_fmt1 ? 7'd8 : 7'd9;
        next_rotate = job_fmt1 ? 3'd4 : 3'd5;
        next_last_dw = job_last_dw1;
        next_split_first = job_split;
      end
      KIND_BODY,
      KIND_HEAD2: begin
        if (!end_of_tlp) begin
          next_kind = KIND_BODY;
        end
        else if (command_last && !split_first) begin
          next_kind = KIND_ENTRY;
        end
      end
      default: begin
        next_kind = KIND_HEAD1;
      end
    endcase

    // Second TLP of a split, right after the first
    if ((kind == KIND_HEAD1 && job_single1) || (kind == KIND_BODY && end_of_tlp && split_first)) begin
      next_kind = KIND_HEAD2;
      next_start = {1'b0, job_split_dword};
      next_last = 7'd63;
      next_window = {1'b0, job_split_dword} + {6'd0, !job_fmt2};
      next_rotate = job_split_dword[2:0] + (job_fmt2 ? 3'd4 : 3'd5);
      next_last_dw = job_last_dw2;
      next_split_first = 1'b0;
    end
  end

  assign next_info = beat_info(next_start, next_last, next_window, next_kind == KIND_HEAD2);

  // Header formats
  // A second TLP's header beat pops its job, so the job behind it, or the one pushed now, comes
  // to the head. The entry format is fmt[0] of the entry header.
  assign head_fmt_hold = job_valid ? job_fmt1 : job_push_fmt1;
  assign head_fmt_next = kind == KIND_HEAD2 ? job_popped_fmt1 : head_fmt_hold;
  assign entry_fmt = entry_beat[29];

  // Next selects
  // Output dword q of a body beat takes dword rotate + q of entries 0 and 1. A header beat has its
  // TLP's first dword in dword 3 or 4, and takes its payload from entry 0 on.
  always_comb begin
    logic        next_fmt;
    logic [2:0]  next_first;
    logic [15:0] source;
    next_fmt = next_kind == KIND_HEAD1 ? head_fmt_next : job_fmt2;
    next_first = next_kind == KIND_HEAD1 ? 3'd0 : job_split_dword[2:0];
    next_select_head1 = next_kind == KIND_HEAD1;
    next_select_head1_dw3 = next_kind == KIND_HEAD1 && head_fmt_next;
    next_select_head2 = next_kind == KIND_HEAD2;
    next_select_head2_dw3 = next_kind == KIND_HEAD2 && job_fmt2;
    next_select_entry = next_kind == KIND_ENTRY;
    next_select_entry_4dw = next_kind == KIND_ENTRY && entry_fmt;
    next_select_entry_3dw = next_kind == KIND_ENTRY && !entry_fmt;
    for (int q = 0; q < 8; q++) begin
      source = 16'd0;
      if (next_kind == KIND_BODY) begin
        source = payload_select(4'(q) + {1'b0, next_rotate});
      end
      else if (next_kind != KIND_ENTRY && (q >= 4 || (q == 3 && !next_fmt))) begin
        source = payload_select(4'(q) + {1'b0, next_first} - (next_fmt ? 4'd4 : 4'd3));
      end
      next_select_beat0[q] = source[7:0];
      next_select_beat1[q] = source[15:8];
    end
  end

  // Held selects
  // A waiting first header takes the format of the job at the head in the next cycle, and a waiting
  // entry that of the entry at the head.
  always_comb begin
    hold_select_head1_dw3 = select_head1_dw3;
    hold_select_entry_4dw = select_entry_4dw;
    hold_select_entry_3dw = select_entry_3dw;
    for (int q = 0; q < 8; q++) begin
      hold_select_beat0[q] = select_beat0[q];
    end
    if (kind == KIND_HEAD1) begin
      hold_select_head1_dw3 = head_fmt_hold;
      for (int q = 0; q < 8; q++) begin
        hold_select_beat0[q] = 8'd0;
        if (q >= 4 || (q == 3 && !head_fmt_hold)) begin
          hold_select_beat0[q] = 8'd1 << (3'(q) - (head_fmt_hold ? 3'd4 : 3'd3));
        end
      end
    end
    if (kind == KIND_ENTRY) begin
      hold_select_entry_4dw = entry_fmt;
      hold_select_entry_3dw = !entry_fmt;
    end
  end

  // Beat state
  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= KIND_HEAD1;
      select_head1 <= 1'b1;
      select_head1_dw3 <= 1'b1;
      select_head2 <= 1'b0;
      select_head2_dw3 <= 1'b0;
      select_entry <= 1'b0;
      select_entry_4dw <= 1'b0;
      select_entry_3dw <= 1'b0;
      for (int q = 0; q < 8; q++) begin
        select_beat0[q] <= q >= 4 ? 8'd1 << ((q + 4) % 8) : 8'd0;
        select_beat1[q] <= 8'd0;
      end
    end
    else if (load) begin
      kind <= next_kind;
      select_head1 <= next_select_head1;
      select_head1_dw3 <= next_select_head1_dw3;
      select_head2 <= next_select_head2;
      select_head2_dw3 <= next_select_head2_dw3;
      select_entry <= next_select_entry;
      select_entry_4dw <= next_select_entry_4dw;
      select_entry_3dw <= next_select_entry_3dw;
      for (int q = 0; q < 8; q++) begin
        select_beat0[q] <= next_select_beat0[q];
        select_beat1[q] <= next_select_beat1[q];
      end
    end
    else begin
      select_head1_dw3 <= hold_select_head1_dw3;
      select_entry_4dw <= hold_select_entry_4dw;
      select_entry_3dw <= hold_select_entry_3dw;
      for (int q = 0; q < 8; q++) begin
        select_beat0[q] <= hold_select_beat0[q];
      end
    end
  end

  // Entry selects follow the entry at the head a cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end
    else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      start <= next_start;
      last <= next_last;
      window <= next_window;
      rotate <= next_rotate;
      last_dw <= next_last_dw;
      split_first <= next_split_first;
      command_last <= next_command_last;
      need_beat1 <= next_info[2];
      pop_beat0 <= next_info[1];
      end_of_tlp <= next_info[0];
    end
  end

  // Header dwords
  assign head1[0] = {2'b01, job_fmt1, 5'b00000, 10'd0, job_attr, 2'd0, 3'd0, job_length1};
  assign head1[1] = {req_id, 8'h00, job_length1 == 7'd1 ? 4'h0 : 4'hF, 4'hF};
  assign head1[2] = job_head1_dw2;
  assign head1[3] = {job_head1_dw3, 2'b00};
  assign head2[0] = {2'b01, job_fmt2, 5'b00000, 10'd0, job_attr, 2'd0, 4'd0, job_length2};
  assign head2[1] = {req_id, 8'h00, job_length2 == 6'd1 ? 4'h0 : 4'hF, 4'hF};
  assign head2[2] = job_head2_dw2;
  assign head2[3] = {job_head2_dw3, 12'h000};

  // Header and realignment mux
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      if (q < 2) begin
        out_dword[q] = {32{select_entry}} & entry_beat[32*q +: 32];
      end
      else begin
        out_dword[q] = {32{select_entry_4dw}} & entry_beat[32*q +: 32];
      end
      if (q >= 2 && q < 7) begin
        out_dword[q] = out_dword[q] | ({32{select_entry_3dw}} & entry_beat[32*(q < 7 ? q + 1 : 7) +: 32]);
      end
      if (q < 3) begin
        out_dword[q] = out_dword[q] | ({32{select_head1}} & head1[q < 3 ? q : 0]);
        out_dword[q] = out_dword[q] | ({32{select_head2}} & head2[q < 3 ? q : 0]);
      end
      if (q == 3) begin
        out_dword[q] = out_dword[q] | ({32{select_head1_dw3}} & head1[3]);
        out_dword[q] = out_dword[q] | ({32{select_head2_dw3}} & head2[3]);
      end
      for (int j = 0; j < 8; j++) begin
        out_dword[q] = out_dword[q] | ({32{select_beat0[q][j]}} & buffer_beat0[32*j +: 32]);
        if (j < q) begin
          out_dword[q] = out_dword[q] | ({32{select_beat1[q][j]}} & buffer_beat1[32*j +: 32]);
        end
      end
      out_beat[32*q +: 32] = out_dword[q];
    end
  end

  // East port registers
  rsch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (attempt),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tlp_data <= out_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tlp_sop <= 1'b0;
      tlp_eop <= 1'b0;
      tlp_last_dw <= 3'd0;
    end
    else if (attempt) begin
      tlp_sop <= header_kind;
      tlp_eop <= beat_eop;
      tlp_last_dw <= beat_last_dw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      retire_valid <= 1'b0;
    end
    else begin
      valid_q <= load;
      retire_valid <= entry_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      retire_tag <= entry_tag;
    end
  end

  assign tlp_valid = valid_q & ~test_mode;

endmodule
