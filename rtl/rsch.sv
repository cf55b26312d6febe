// RSCH top level. Flash read data enters on the west port, is staged in eight banks and leaves
// on the east port as memory-write TLPs, each command followed by its completion entry. This
// level holds the reset synchronisers, the test clock mux for the APB domain and the units.
module rsch #(
  parameter int NUM_SQ = 16
) (
  // West: buffer manager
  input  logic         bm_valid,
  output logic         bm_ready,
  input  logic [255:0] bm_data,
  input  logic [6:0]   bm_tag,
  input  logic [10:0]  bm_offset,
  input  logic         bm_last,
  input  logic [14:0]  bm_status,

  // East: TLP stream
  output logic         tlp_valid,
  input  logic         tlp_ready,
  output logic [255:0] tlp_data,
  output logic         tlp_sop,
  output logic         tlp_eop,
  output logic [2:0]   tlp_last_dw,

  // East: credits
  input  logic         fc_valid,
  input  logic [11:0]  fc_ph_limit,
  input  logic [15:0]  fc_pd_limit,
  input  logic [11:0]  fc_ph_consumed,
  input  logic [15:0]  fc_pd_consumed,
  input  logic         fc_ph_infinite,
  input  logic         fc_pd_infinite,

  // North: command front end
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  logic [6:0]   cmd_tag,
  input  logic [5:0]   cmd_index,
  input  logic [127:0] cmd_data,
  output logic         cmd_done_valid,
  output logic [6:0]   cmd_done_tag,

  // North: APB
  // The slave starts a transfer on psel alone, so penable carries nothing it needs
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // South: clock, reset and test
  // The scan chains are stitched after placement, which connects scan_in and scan_out
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [20:0]  mbist_fail
);

  // Resets and the APB clock
  logic         rst;
  logic         prst;
  logic         apb_clk;

  // Command port
  logic         ctx_sq_we;
  logic [6:0]   ctx_sq_tag;
  logic [5:0]   ctx_sq_index;
  logic         ctx_we;
  logic [6:0]   ctx_tag;
  logic [127:0] ctx_data;
  logic         pp_we;
  logic [6:0]   pp_tag;
  logic [3:0]   pp_index;
  logic [63:0]  pp_data;
  logic         pp_ready;
  logic         dbl_valid;
  logic [5:0]   dbl_cq;
  logic [15:0]  dbl_head;
  logic         dbl_ready;
  logic         sqh_we;
  logic [5:0]   sqh_sq;
  logic [15:0]  sqh_head;
  logic         retire_valid;
  logic [6:0]   retire_tag;

  // Ingress and staging
  logic         stg_wr_valid;
  logic [2:0]   stg_wr_bank;
  logic [5:0]   stg_wr_slot;
  logic [255:0] stg_wr_data;
  logic         stg_wr_ready;
  logic         stg_rd_valid;
  logic [2:0]   stg_rd_bank;
  logic [5:0]   stg_rd_slot;
  logic [255:0] stg_rd_data;
  logic         stg_rd_data_valid;
  logic         link_valid;
  logic [5:0]   link_slot;
  logic [5:0]   link_sq;
  logic [30:0]  link_desc;
  logic         slot_free_valid;
  logic [5:0]   slot_free;
  logic         contract_error;
  logic [6:0]   free_slots;

  // Ready queue and arbiter
  logic [NUM_SQ-1:0]   q_nonempty;
  logic [NUM_SQ-1:0]   q_head_last;
  logic [6*NUM_SQ-1:0] q_head_slot;
  logic                pop_valid;
  logic [5:0]          pop_sq;
  logic                desc_ren;
  logic [5:0]          desc_raddr;
  logic [63:0]         desc_rdata;
  logic                grant_valid;
  logic [5:0]          grant_sq;
  logic [5:0]          grant_slot;
  logic [5:0]          grant_cq;
  logic                grant_last;
  logic                builder_room;
  logic                rsv_valid;
  logic [5:0]          rsv_cq;
  logic [63:0]         cq_space;

  // Credits
  logic         credit_ok;
  logic         credits_synced;
  logic         debit_valid;
  logic [4:0]   debit_pd;
  logic         debit_ok;
  logic [11:0]  ph_limit;
  logic [11:0]  ph_consumed;
  logic [15:0]  pd_limit;
  logic [15:0]  pd_consumed;

  // Completion entries
  logic         cpl_req_valid;
  logic [5:0]   cpl_req_cq;
  logic [5:0]   cpl_req_sq;
  logic [6:0]   cpl_req_tag;
  logic [15:0]  cpl_req_cid;
  logic [31:0]  cpl_req_dw0;
  logic [14:0]  cpl_req_status;
  logic         entry_valid;
  logic [255:0] entry_beat;
  logic [6:0]   entry_tag;
  logic         entry_pop;
  logic         bad_doorbell;

  // Registers
  logic                ctrl_enable;
  logic [15:0]         req_id;
  logic [4*NUM_SQ-1:0] sq_weight;
  logic [6*NUM_SQ-1:0] sq_cq;
  logic                relaxed_enable;
  logic                no_snoop_enable;
  logic [NUM_SQ-1:0]   sq_relaxed;
  logic [NUM_SQ-1:0]   sq_no_snoop;
  logic [1:0]          grant_attr;
  logic                cfg_valid;
  logic                cfg_write;
  logic [11:0]         cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                cfg_ready;
  logic                cfg_rdata_valid;
  logic [31:0]         cfg_rdata;

  // APB handshake
  logic         apb_req;
  logic         apb_req_write;
  logic [11:0]  apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic         apb_ack;
  logic [31:0]  apb_ack_rdata;
  logic         core_in_reset;
  logic         core_reset_seen;

  // Memory BIST
  logic         bist_mode;
  logic [20:0]  bist_en;
  logic [7:0]   bist_addr;
  logic         bist_we;
  logic         bist_re;
  logic         bist_wbit;
  logic         bist_rbit;
  logic         bist_clear;
  logic [20:0]  bist_fail;

  assign scan_out = 16'd0;

  // Clocks and resets
  rsch_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  rsch_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  rsch_reset_sync u_prst_sync (
    .clk       (apb_clk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Command port
  rsch_cmd_port u_cmd_port (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .credits_synced (credits_synced),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_type       (cmd_type),
    .cmd_tag        (cmd_tag),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .cmd_done_valid (cmd_done_valid),
    .cmd_done_tag   (cmd_done_tag),
    .ctx_we         (ctx_we),
    .ctx_tag        (ctx_tag),
    .ctx_data       (ctx_data),
    .ctx_sq_we      (ctx_sq_we),
    .ctx_sq_tag     (ctx_sq_tag),
    .ctx_sq_index   (ctx_sq_index),
    .pp_we          (pp_we),
    .pp_tag         (pp_tag),
    .pp_index       (pp_index),
    .pp_data        (pp_data),
    .pp_ready       (pp_ready),
    .dbl_valid      (dbl_valid),
    .dbl_cq         (dbl_cq),
    .dbl_head       (dbl_head),
    .dbl_ready      (dbl_ready),
    .sqh_we         (sqh_we),
    .sqh_sq         (sqh_sq),
    .sqh_head       (sqh_head),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag)
  );

  // Ingress writer
  rsch_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .credits_synced  (credits_synced),
    .bm_valid        (bm_valid),
    .bm_ready        (bm_ready),
    .bm_data         (bm_data),
    .bm_tag          (bm_tag),
    .bm_offset       (bm_offset),
    .bm_last         (bm_last),
    .bm_status       (bm_status),
    .ctx_sq_we       (ctx_sq_we),
    .ctx_sq_tag      (ctx_sq_tag),
    .ctx_sq_index    (ctx_sq_index),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_bank     (stg_wr_bank),
    .stg_wr_slot     (stg_wr_slot),
    .stg_wr_data     (stg_wr_data),
    .stg_wr_ready    (stg_wr_ready),
    .stg_rd_bank     (stg_rd_bank),
    .link_valid      (link_valid),
    .link_slot       (link_slot),
    .link_sq         (link_sq),
    .link_desc       (link_desc),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .contract_error  (contract_error),
    .free_slots      (free_slots)
  );

  // Staging banks
  rsch_staging u_staging (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_bank       (stg_wr_bank),
    .stg_wr_slot       (stg_wr_slot),
    .stg_wr_data       (stg_wr_data),
    .stg_wr_ready      (stg_wr_ready),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_bank       (stg_rd_bank),
    .stg_rd_slot       (stg_rd_slot),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_data_valid (stg_rd_data_valid),
    .bist_mode         (bist_mode),
    .bist_en           (bist_en[7:0]),
    .bist_addr         (bist_addr),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_wbit         (bist_wbit),
    .bist_rbit         (bist_rbit),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[7:0])
  );

  // Ready queue
  rsch_ready_queue #(
    .NUM_SQ (NUM_SQ)
  ) u_ready_queue (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (link_valid),
    .link_slot   (link_slot),
    .link_sq     (link_sq),
    .link_desc   (link_desc),
    .pop_valid   (pop_valid),
    .pop_sq      (pop_sq),
    .q_nonempty  (q_nonempty),
    .q_head_last (q_head_last),
    .q_head_slot (q_head_slot),
    .desc_ren    (desc_ren),
    .desc_raddr  (desc_raddr),
    .desc_rdata  (desc_rdata),
    .bist_mode   (bist_mode),
    .bist_en     (bist_en[18]),
    .bist_addr   (bist_addr),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_wbit   (bist_wbit),
    .bist_rbit   (bist_rbit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[18])
  );

  // Arbiter
  rsch_arbiter #(
    .NUM_SQ (NUM_SQ)
  ) u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .q_nonempty   (q_nonempty),
    .q_head_last  (q_head_last),
    .q_head_slot  (q_head_slot),
    .cq_space     (cq_space),
    .credit_ok    (credit_ok),
    .builder_room (builder_room),
    .ctrl_enable  (ctrl_enable),
    .sq_weight    (sq_weight),
    .sq_cq        (sq_cq),
    .pop_valid    (pop_valid),
    .pop_sq       (pop_sq),
    .rsv_valid    (rsv_valid),
    .rsv_cq       (rsv_cq),
    .grant_valid  (grant_valid),
    .grant_sq     (grant_sq),
    .grant_slot   (grant_slot),
    .grant_cq     (grant_cq),
    .grant_last   (grant_last)
  );

  // Credits
  rsch_credit u_credit (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .fc_valid       (fc_valid),
    .fc_ph_limit    (fc_ph_limit),
    .fc_pd_limit    (fc_pd_limit),
    .fc_ph_consumed (fc_ph_consumed),
    .fc_pd_consumed (fc_pd_consumed),
    .fc_ph_infinite (fc_ph_infinite),
    .fc_pd_infinite (fc_pd_infinite),
    .debit_valid    (debit_valid),
    .debit_pd       (debit_pd),
    .debit_ok       (debit_ok),
    .credit_ok      (credit_ok),
    .credits_synced (credits_synced),
    .ph_limit       (ph_limit),
    .ph_consumed    (ph_consumed),
    .pd_limit       (pd_limit),
    .pd_consumed    (pd_consumed)
  );

  // Attributes of the granted SQ, Attr[1] and Attr[0]
  always_comb begin
    grant_attr = 2'b00;
    for (int s = 0; s < NUM_SQ; s++) begin
      if (grant_sq == 6'(s)) begin
        grant_attr = {sq_relaxed[s] & relaxed_enable, sq_no_snoop[s] & no_snoop_enable};
      end
    end
  end

  // TLP builder
  rsch_tlp_builder u_tlp_builder (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .req_id            (req_id),
    .grant_valid       (grant_valid),
    .grant_sq          (grant_sq),
    .grant_slot        (grant_slot),
    .grant_cq          (grant_cq),
    .grant_last        (grant_last),
    .grant_attr        (grant_attr),
    .builder_room      (builder_room),
    .desc_ren          (desc_ren),
    .desc_raddr        (desc_raddr),
    .desc_rdata        (desc_rdata),
    .ctx_we            (ctx_we),
    .ctx_tag           (ctx_tag),
    .ctx_data          (ctx_data),
    .pp_we             (pp_we),
    .pp_tag            (pp_tag),
    .pp_index          (pp_index),
    .pp_data           (pp_data),
    .pp_ready          (pp_ready),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_bank       (stg_rd_bank),
    .stg_rd_slot       (stg_rd_slot),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_data_valid (stg_rd_data_valid),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .debit_valid       (debit_valid),
    .debit_pd          (debit_pd),
    .debit_ok          (debit_ok),
    .cpl_req_valid     (cpl_req_valid),
    .cpl_req_cq        (cpl_req_cq),
    .cpl_req_sq        (cpl_req_sq),
    .cpl_req_tag       (cpl_req_tag),
    .cpl_req_cid       (cpl_req_cid),
    .cpl_req_dw0       (cpl_req_dw0),
    .cpl_req_status    (cpl_req_status),
    .entry_valid       (entry_valid),
    .entry_beat        (entry_beat),
    .entry_tag         (entry_tag),
    .entry_pop         (entry_pop),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .tlp_ready         (tlp_ready),
    .tlp_valid         (tlp_valid),
    .tlp_data          (tlp_data),
    .tlp_sop           (tlp_sop),
    .tlp_eop           (tlp_eop),
    .tlp_last_dw       (tlp_last_dw),
    .bist_mode         (bist_mode),
    .bist_en_page      (bist_en[15:8]),
    .bist_en_context   (bist_en[17:16]),
    .bist_addr         (bist_addr),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_wbit         (bist_wbit),
    .bist_rbit         (bist_rbit),
    .bist_clear        (bist_clear),
    .bist_fail_page    (bist_fail[15:8]),
    .bist_fail_context (bist_fail[17:16])
  );

  // Completion builder
  rsch_completion #(
    .NUM_SQ (NUM_SQ)
  ) u_completion (
    .clk                (clk),
    .rst                (rst),
    .req_id             (req_id),
    .rsv_valid          (rsv_valid),
    .rsv_cq             (rsv_cq),
    .cq_space           (cq_space),
    .cpl_req_valid      (cpl_req_valid),
    .cpl_req_cq         (cpl_req_cq),
    .cpl_req_sq         (cpl_req_sq),
    .cpl_req_tag        (cpl_req_tag),
    .cpl_req_cid        (cpl_req_cid),
    .cpl_req_dw0        (cpl_req_dw0),
    .cpl_req_status     (cpl_req_status),
    .entry_valid        (entry_valid),
    .entry_beat         (entry_beat),
    .entry_tag          (entry_tag),
    .entry_pop          (entry_pop),
    .dbl_valid          (dbl_valid),
    .dbl_cq             (dbl_cq),
    .dbl_head           (dbl_head),
    .dbl_ready          (dbl_ready),
    .sqh_we             (sqh_we),
    .sqh_sq             (sqh_sq),
    .sqh_head           (sqh_head),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready),
    .cfg_rdata_valid    (cfg_rdata_valid),
    .cfg_rdata          (cfg_rdata),
    .bad_doorbell       (bad_doorbell),
    .bist_mode          (bist_mode),
    .bist_en_cq_base    (bist_en[19]),
    .bist_en_cq_state   (bist_en[20]),
    .bist_addr          (bist_addr),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_wbit          (bist_wbit),
    .bist_rbit          (bist_rbit),
    .bist_clear         (bist_clear),
    .bist_fail_cq_base  (bist_fail[19]),
    .bist_fail_cq_state (bist_fail[20])
  );

  // APB slave and registers
  rsch_apb u_apb (
    .pclk            (apb_clk),
    .prst            (prst),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (apb_req),
    .req_write       (apb_req_write),
    .req_addr        (apb_req_addr),
    .req_wdata       (apb_req_wdata),
    .ack             (apb_ack),
    .ack_rdata       (apb_ack_rdata),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen)
  );

  rsch_regs #(
    .NUM_SQ (NUM_SQ)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .req             (apb_req),
    .req_write       (apb_req_write),
    .req_addr        (apb_req_addr),
    .req_wdata       (apb_req_wdata),
    .ack             (apb_ack),
    .ack_rdata       (apb_ack_rdata),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen),
    .ctrl_enable     (ctrl_enable),
    .req_id          (req_id),
    .sq_weight       (sq_weight),
    .sq_cq           (sq_cq),
    .relaxed_enable  (relaxed_enable),
    .no_snoop_enable (no_snoop_enable),
    .sq_relaxed      (sq_relaxed),
    .sq_no_snoop     (sq_no_snoop),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rdata_valid (cfg_rdata_valid),
    .cfg_rdata       (cfg_rdata),
    .contract_error  (contract_error),
    .free_slots      (free_slots),
    .bad_doorbell    (bad_doorbell),
    .ph_limit        (ph_limit),
    .ph_consumed     (ph_consumed),
    .pd_limit        (pd_limit),
    .pd_consumed     (pd_consumed),
    .credits_synced  (credits_synced)
  );

  // Memory BIST
  rsch_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_mode   (bist_mode),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_wbit   (bist_wbit),
    .bist_rbit   (bist_rbit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
