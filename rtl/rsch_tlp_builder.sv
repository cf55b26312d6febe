// TLP builder. Every grant runs through a fixed pipeline that reads the chunk's descriptor, its
// tag's context and both page pointers a 4 KB split may need, then forms the host addresses,
// header formats, split lengths and credits of its one or two memory writes and queues them as a
// job. A write below 4 GB gets a 3DW header and one at or above it a 4DW header. The
// staging reader fetches the chunk's beats ahead of time and the sender turns jobs, staged beats
// and completion entries into east beats. A command's last chunk also asks the completion builder
// for its entry, which the sender sends behind that chunk's last write.
module rsch_tlp_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  req_id,

  input  logic         grant_valid,
  input  logic [5:0]   grant_sq,
  input  logic [5:0]   grant_slot,
  input  logic [5:0]   grant_cq,
  input  logic         grant_last,
  input  logic [1:0]   grant_attr,
  output logic         builder_room,

  output logic         desc_ren,
  output logic [5:0]   desc_raddr,
  // The last flag comes with the grant and bits 63:31 are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  desc_rdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         ctx_we,
  input  logic [6:0]   ctx_tag,
  input  logic [127:0] ctx_data,

  input  logic         pp_we,
  input  logic [6:0]   pp_tag,
  input  logic [3:0]   pp_index,
  input  logic [63:0]  pp_data,
  output logic         pp_ready,

  output logic         stg_rd_valid,
  output logic [2:0]   stg_rd_bank,
  output logic [5:0]   stg_rd_slot,
  input  logic [255:0] stg_rd_data,
  input  logic         stg_rd_data_valid,

  output logic         slot_free_valid,
  output logic [5:0]   slot_free,

  output logic         debit_valid,
  output logic [4:0]   debit_pd,
  input  logic         debit_ok,

  output logic         cpl_req_valid,
  output logic [5:0]   cpl_req_cq,
  output logic [5:0]   cpl_req_sq,
  output logic [6:0]   cpl_req_tag,
  output logic [15:0]  cpl_req_cid,
  output logic [31:0]  cpl_req_dw0,
  output logic [14:0]  cpl_req_status,

  input  logic         entry_valid,
  input  logic [255:0] entry_beat,
  input  logic [6:0]   entry_tag,
  output logic         entry_pop,

  output logic         retire_valid,
  output logic [6:0]   retire_tag,

  input  logic         tlp_ready,
  output logic         tlp_valid,
  output logic [255:0] tlp_data,
  output logic         tlp_sop,
  output logic         tlp_eop,
  output logic [2:0]   tlp_last_dw,

  input  logic         bist_mode,
  input  logic [7:0]   bist_en_page,
  input  logic [1:0]   bist_en_context,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_wbit,
  input  logic         bist_rbit,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail_page,
  output logic [1:0]   bist_fail_context
);

  // Job fields, packed for the job queue
  // Header dwords 2 and 3 hold the address as it goes out, bits 31:2 in dword 2 of a 3DW header.
  localparam int HEAD1_DW2 = 0;
  localparam int HEAD1_DW3 = HEAD1_DW2 + 32;
  localparam int HEAD2_DW2 = HEAD1_DW3 + 30;
  localparam int HEAD2_DW3 = HEAD2_DW2 + 32;
  localparam int LENGTH1 = HEAD2_DW3 + 20;
  localparam int LENGTH2 = LENGTH1 + 7;
  localparam int CREDITS1 = LENGTH2 + 6;
  localparam int CREDITS2 = CREDITS1 + 5;
  localparam int LAST_DW1 = CREDITS2 + 5;
  localparam int LAST_DW2 = LAST_DW1 + 3;
  localparam int SPLIT_DWORD = LAST_DW2 + 3;
  localparam int SPLIT = SPLIT_DWORD + 6;
  localparam int SINGLE1 = SPLIT + 1;
  localparam int COMMAND_LAST = SINGLE1 + 1;
  localparam int ATTR = COMMAND_LAST + 1;
  localparam int FMT1 = ATTR + 2;
  localparam int FMT2 = FMT1 + 1;
  localparam int JOB_WIDTH = FMT2 + 1;

  // Descriptor out, context read (cycle 6)
  logic         s6_valid;
  logic [5:0]   s6_cq;
  logic [5:0]   s6_sq;
  logic         s6_last;
  logic [6:0]   desc_tag;
  logic [7:0]   desc_chunk;
  logic [14:0]  desc_status;
  logic [1:0]   s6_attr;
  logic [1:0]   s7_attr;
  logic [1:0]   s8_attr;
  logic [1:0]   s9_attr;

  // PRP1 is dword aligned, so its bits 1:0 are not used
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  context_low;
  // verilator lint_on UNUSEDSIGNAL

  // Only CID and DW0 are read, since the SQ index comes with the grant
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  context_high;
  // verilator lint_on UNUSEDSIGNAL

  // Context out, page-pointer reads (cycle 7)
  logic         s7_valid;
  logic [5:0]   s7_cq;
  logic [5:0]   s7_sq;
  logic         s7_last;
  logic [6:0]   s7_tag;
  logic [7:0]   s7_chunk;
  logic [14:0]  s7_status;
  logic [16:2]  position;
  logic [4:0]   page;
  logic [2:0]   read_address [2];

  // Pointers out and selected (cycle 8)
  logic         s8_valid;
  logic         s8_last;
  logic [1:0]   s8_pair;
  logic [4:0]   s8_page;
  logic [11:2]  s8_offset;
  logic [63:12] s8_prp1;
  logic [63:0]  page_rdata [8];
  logic [63:0]  pair_rdata [2];
  logic [63:12] base_this;
  logic [63:12] base_next;

  // Split and lengths (cycle 9)
  logic         s9_valid;
  logic         s9_last;
  logic [63:2]  s9_address1;
  logic [63:12] s9_address2;
  logic         s9_split;
  logic [5:0]   s9_split_dword;
  logic [6:0]   length1;
  logic [5:0]   length2;
  logic         fmt1;
  logic         fmt2;

  // Job assembled (cycle 10)
  logic         s10_valid;
  logic [JOB_WIDTH-1:0] s10_job;

  logic         job_valid;
  logic [JOB_WIDTH-1:0] job;
  logic         job_pop;

  // Only the header format of the next job is read
  // verilator lint_off UNUSEDSIGNAL
  logic [JOB_WIDTH-1:0] job_popped;
  // verilator lint_on UNUSEDSIGNAL

  logic [7:0]   page_ce;
  logic [7:0]   page_we;
  logic [7:0]   page_address [8];
  logic         page_write;
  logic [2:0]   page_write_macro;

  logic [2:0]   buffer_count;
  logic [255:0] buffer_beat0;
  logic [255:0] buffer_beat1;
  logic         buffer_pop;
  logic         buffer_pop_early;
  logic         chunk_done;
  logic [2:0]   held;
  logic [2:0]   held_next;

  // Descriptor read from the grant register (cycle 5)
  assign desc_ren = grant_valid;
  assign desc_raddr = grant_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end
    else begin
      s6_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      s6_cq <= grant_cq;
      s6_sq <= grant_sq;
      s6_last <= grant_last;
    end
  end

  // Attributes, sampled once per chunk and carried beside it
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      s6_attr <= grant_attr;
    end
    if (s6_valid) begin
      s7_attr <= s6_attr;
    end
    if (s7_valid) begin
      s8_attr <= s7_attr;
    end
    if (s8_valid) begin
      s9_attr <= s8_attr;
    end
  end

  // Context read by the descriptor's tag (cycle 6)
  assign desc_tag = desc_rdata[6:0];
  assign desc_chunk = desc_rdata[14:7];
  assign desc_status = desc_rdata[30:16];

  rsch_rf_128x64 u_context_low (
    .clk        (clk),
    .ren        (s6_valid),
    .raddr      (desc_tag),
    .rdata      (context_low),
    .wen        (ctx_we),
    .waddr      (ctx_tag),
    .wdata      (ctx_data[63:0]),
    .wmask      ({64{1'b1}}),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en_context[0]),
    .bist_addr  (bist_addr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_wbit  (bist_wbit),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_context[0])
  );

  rsch_rf_128x64 u_context_high (
    .clk        (clk),
    .ren        (s6_valid),
    .raddr      (desc_tag),
    .rdata      (context_high),
    .wen        (ctx_we),
    .waddr      (ctx_tag),
    .wdata      (ctx_data[127:64]),
    .wmask      ({64{1'b1}}),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en_context[1]),
    .bist_addr  (bist_addr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_wbit  (bist_wbit),
    .bist_rbit  (bist_rbit),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_context[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end
    else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_cq <= s6_cq;
      s7_sq <= s6_sq;
      s7_last <= s6_last;
      s7_tag <= desc_tag;
      s7_chunk <= desc_chunk;
      s7_status <= desc_status;
    end
  end

  // Byte position and page (cycle 7)
  // Page p of tag t is entry p - 1, in macro {t[6:5], entry[0]} at {t[4:0], entry[3:1]}, so
  // pages p and p + 1 sit in the two macros of the tag's pair and are read together. The even
  // macro then always holds entry p or p - 1 at p[3:1], the odd one at p[3:1] less one for an even p.
  assign position = {1'b0, s7_chunk, 6'd0} + {5'd0, context_low[11:2]};
  assign page = position[16:12];
  assign read_address[0] = page[3:1];
  assign read_address[1] = page[3:1] - {2'b00, !page[0]};

  // Page-pointer writes
  // A write yields to a read of its macro pair, since the read cannot wait.
  assign pp_ready = !(s7_valid && s7_tag[6:5] == pp_tag[6:5]);
  assign page_write = pp_we && pp_ready;
  assign page_write_macro = {pp_tag[6:5], pp_index[0]};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      page_ce[m] = 1'b0;
      page_we[m] = 1'b0;
      page_address[m] = {pp_tag[4:0], pp_index[3:1]};
      if (s7_valid && s7_tag[6:5] == 2'(m / 2)) begin
        page_ce[m] = 1'b1;
        page_address[m] = {s7_tag[4:0], read_address[m % 2]};
      end
      else if (page_write && page_write_macro == 3'(m)) begin
        page_ce[m] = 1'b1;
        page_we[m] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_page
    rsch_sram_256x64 u_page (
      .clk        (clk),
      .ce         (page_ce[m]),
      .we         (page_we[m]),
      .addr       (page_address[m]),
      .wdata      (pp_data),
      .rdata      (page_rdata[m]),
      .bist_mode  (bist_mode),
      .bist_en    (bist_en_page[m]),
      .bist_addr  (bist_addr),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_wbit  (bist_wbit),
      .bist_rbit  (bist_rbit),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail_page[m])
    );
  end

  // Completion request for a command's last chunk
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_req_valid <= 1'b0;
    end
    else begin
      cpl_req_valid <= s7_valid && s7_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid && s7_last) begin
      cpl_req_cq <= s7_cq;
      cpl_req_sq <= s7_sq;
      cpl_req_tag <= s7_tag;
      cpl_req_cid <= context_high[15:0];
      cpl_req_dw0 <= context_high[63:32];
      cpl_req_status <= s7_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end
    else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      s8_last <= s7_last;
      s8_pair <= s7_tag[6:5];
      s8_page <= page;
      s8_offset <= position[11:2];
      s8_prp1 <= context_low[63:12];
    end
  end

  // Pointers of pages p and p + 1 (cycle 8)
  assign pair_rdata[0] = page_rdata[{s8_pair, 1'b0}];
  assign pair_rdata[1] = page_rdata[{s8_pair, 1'b1}];
  assign base_this = s8_page == 5'd0 ? s8_prp1 : pair_rdata[!s8_page[0]][63:12];
  assign base_next = pair_rdata[s8_page[0]][63:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end
    else begin
      s9_valid <= s8_valid;
    end
  end

  // A chunk crosses 4 KB when its offset is above 3840, and then its first TLP has
  // (4096 - offset) / 4 dwords.
  always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_last <= s8_last;
      s9_address1 <= {base_this, s8_offset[11:2]};
      s9_address2 <= base_next;
      s9_split <= s8_offset[11:8] == 4'hF && s8_offset[7:2] != 6'd0;
      s9_split_dword <= 6'd0 - s8_offset[7:2];
    end
  end

  // Lengths, header formats, credits and last dwords (cycle 9)
  // fmt[0] is set for a 4DW header, which an address with any of bits 63:32 set needs. A TLP
  // that ends in its header beat holds up to 4 payload dwords behind a 4DW header, 5 behind a 3DW one.
  assign length1 = s9_split ? {1'b0, s9_split_dword} : 7'd64;
  assign length2 = 6'd0 - s9_split_dword;
  assign fmt1 = s9_address1[63:32] != 32'd0;
  assign fmt2 = s9_address2[63:32] != 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
    end
    else begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_job[HEAD1_DW2 +: 32] <= fmt1 ? s9_address1[63:32] : {s9_address1[31:2], 2'b00};
      s10_job[HEAD1_DW3 +: 30] <= s9_address1[31:2];
      s10_job[HEAD2_DW2 +: 32] <= fmt2 ? s9_address2[63:32] : {s9_address2[31:12], 12'h000};
      s10_job[HEAD2_DW3 +: 20] <= s9_address2[31:12];
      s10_job[LENGTH1 +: 7] <= length1;
      s10_job[LENGTH2 +: 6] <= length2;
      s10_job[CREDITS1 +: 5] <= 5'((length1 + 7'd3) >> 2);
      s10_job[CREDITS2 +: 5] <= 5'(({1'b0, length2} + 7'd3) >> 2);
      s10_job[LAST_DW1 +: 3] <= length1[2:0] + (fmt1 ? 3'd3 : 3'd2);
      s10_job[LAST_DW2 +: 3] <= length2[2:0] + (fmt2 ? 3'd3 : 3'd2);
      s10_job[SPLIT_DWORD +: 6] <= s9_split_dword;
      s10_job[SPLIT] <= s9_split;
      s10_job[SINGLE1] <= s9_split && s9_split_dword <= (fmt1 ? 6'd4 : 6'd5);
      s10_job[COMMAND_LAST] <= s9_last;
      s10_job[ATTR +: 2] <= s9_attr;
      s10_job[FMT1] <= fmt1;
      s10_job[FMT2] <= fmt2;
    end
  end

  // Job queue (cycle 10)
  rsch_tlp_job_queue #(
    .WIDTH (JOB_WIDTH)
  ) u_job_queue (
    .clk              (clk),
    .rst              (rst),
    .push             (s10_valid),
    .push_data        (s10_job),
    .pop              (job_pop),
    .head_valid       (job_valid),
    .head_data        (job),
    .popped_head_data (job_popped)
  );

  // Staging reads
  rsch_tlp_reader u_reader (
    .clk               (clk),
    .rst               (rst),
    .grant_valid       (grant_valid),
    .grant_slot        (grant_slot),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_bank       (stg_rd_bank),
    .stg_rd_slot       (stg_rd_slot),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_data_valid (stg_rd_data_valid),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .buffer_pop        (buffer_pop),
    .buffer_pop_early  (buffer_pop_early),
    .buffer_count      (buffer_count),
    .buffer_beat0      (buffer_beat0),
    .buffer_beat1      (buffer_beat1)
  );

  // East beats
  rsch_tlp_sender u_sender (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .req_id           (req_id),
    .job_valid        (job_valid),
    .job_head1_dw2    (job[HEAD1_DW2 +: 32]),
    .job_head1_dw3    (job[HEAD1_DW3 +: 30]),
    .job_head2_dw2    (job[HEAD2_DW2 +: 32]),
    .job_head2_dw3    (job[HEAD2_DW3 +: 20]),
    .job_length1      (job[LENGTH1 +: 7]),
    .job_length2      (job[LENGTH2 +: 6]),
    .job_credits1     (job[CREDITS1 +: 5]),
    .job_credits2     (job[CREDITS2 +: 5]),
    .job_last_dw1     (job[LAST_DW1 +: 3]),
    .job_last_dw2     (job[LAST_DW2 +: 3]),
    .job_split        (job[SPLIT]),
    .job_single1      (job[SINGLE1]),
    .job_split_dword  (job[SPLIT_DWORD +: 6]),
    .job_command_last (job[COMMAND_LAST]),
    .job_attr         (job[ATTR +: 2]),
    .job_fmt1         (job[FMT1]),
    .job_fmt2         (job[FMT2]),
    .job_pop          (job_pop),
    .job_popped_fmt1  (job_popped[FMT1]),
    .job_push_fmt1    (s10_job[FMT1]),
    .buffer_count     (buffer_count),
    .buffer_beat0     (buffer_beat0),
    .buffer_beat1     (buffer_beat1),
    .buffer_pop       (buffer_pop),
    .buffer_pop_early (buffer_pop_early),
    .entry_valid      (entry_valid),
    .entry_beat       (entry_beat),
    .entry_tag        (entry_tag),
    .entry_pop        (entry_pop),
    .debit_valid      (debit_valid),
    .debit_pd         (debit_pd),
    .debit_ok         (debit_ok),
    .chunk_done       (chunk_done),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .tlp_ready        (tlp_ready),
    .tlp_valid        (tlp_valid),
    .tlp_data         (tlp_data),
    .tlp_sop          (tlp_sop),
    .tlp_eop          (tlp_eop),
    .tlp_last_dw      (tlp_last_dw)
  );

  // Grants held from the grant register to the end of the chunk's last TLP
  assign held_next = held + 3'(grant_valid) - 3'(chunk_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 3'd0;
      builder_room <= 1'b0;
    end
    else begin
      held <= held_next;
      builder_room <= held_next < 3'd4;
    end
  end

endmodule
