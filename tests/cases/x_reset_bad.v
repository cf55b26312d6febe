// Small rsch whose cmd_ready comes from a flop without reset
module rsch (bm_valid, bm_ready, bm_data, bm_tag, bm_offset, bm_last, bm_status, tlp_valid, tlp_ready,
  tlp_data, tlp_sop, tlp_eop, tlp_last_dw, fc_valid, fc_ph_limit, fc_pd_limit, fc_ph_consumed,
  fc_pd_consumed, fc_ph_infinite, fc_pd_infinite, cmd_valid, cmd_ready, cmd_type, cmd_tag, cmd_index,
  cmd_data, cmd_done_valid, cmd_done_tag, pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr,
  apb_pwdata, apb_prdata, apb_pready, apb_pslverr, clk, rst_n, test_mode, scan_en, scan_in, scan_out,
  mbist_mode, mbist_start, mbist_done, mbist_fail);
  input bm_valid;
  output bm_ready;
  input [255:0] bm_data;
  input [6:0] bm_tag;
  input [10:0] bm_offset;
  input bm_last;
  input [14:0] bm_status;
  output tlp_valid;
  input tlp_ready;
  output [255:0] tlp_data;
  output tlp_sop;
  output tlp_eop;
  output [2:0] tlp_last_dw;
  input fc_valid;
  input [11:0] fc_ph_limit;
  input [15:0] fc_pd_limit;
  input [11:0] fc_ph_consumed;
  input [15:0] fc_pd_consumed;
  input fc_ph_infinite;
  input fc_pd_infinite;
  input cmd_valid;
  output cmd_ready;
  input [1:0] cmd_type;
  input [6:0] cmd_tag;
  input [5:0] cmd_index;
  input [127:0] cmd_data;
  output cmd_done_valid;
  output [6:0] cmd_done_tag;
  input pclk;
  input presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input mbist_mode;
  input mbist_start;
  output mbist_done;
  output [20:0] mbist_fail;
  wire low;
  wire stage1_n;
  wire stage1;
  wire rst;
  wire run;
  wire ready_n;
  wire ready;
  wire held_n;
  wire held;
  wire idle_d;
  wire idle_n;
  wire idle;
  wire pstage1_n;
  wire pstage1;
  wire prst;
  wire prun;
  wire pidle_d;
  wire pidle_n;
  wire pidle;
  wire [63:0] page_word;
  wire [63:0] context_word;
  wire [63:0] state_word;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Core reset synchroniser
  DFFHQNx1_ASAP7_75t_R stage1_reg (.QN(stage1_n), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R stage1_inv (.A(stage1_n), .Y(stage1));
  DFFHQNx1_ASAP7_75t_R stage2_reg (.QN(rst), .D(stage1), .CLK(clk));
  INVx1_ASAP7_75t_R stage2_inv (.A(rst), .Y(run));

  // Ready rises after reset
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .D(run), .CLK(clk));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(ready));
  BUFx2_ASAP7_75t_R bm_ready_buf (.A(ready), .Y(bm_ready));

  // cmd_ready holds its power-up value
  DFFHQNx1_ASAP7_75t_R held_reg (.QN(held_n), .D(held), .CLK(clk));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held));
  BUFx2_ASAP7_75t_R cmd_ready_buf (.A(held), .Y(cmd_ready));

  // Strobes and status held low from reset
  AND2x2_ASAP7_75t_R idle_and (.A(run), .B(idle), .Y(idle_d));
  DFFHQNx1_ASAP7_75t_R idle_reg (.QN(idle_n), .D(idle_d), .CLK(clk));
  INVx1_ASAP7_75t_R idle_inv (.A(idle_n), .Y(idle));
  assign tlp_valid = idle;
  assign tlp_sop = idle;
  assign tlp_eop = idle;
  assign cmd_done_valid = idle;
  assign mbist_done = idle;
  assign mbist_fail = {21{idle}};

  // APB reset synchroniser and response
  DFFHQNx1_ASAP7_75t_R pstage1_reg (.QN(pstage1_n), .D(presetn), .CLK(pclk));
  INVx1_ASAP7_75t_R pstage1_inv (.A(pstage1_n), .Y(pstage1));
  DFFHQNx1_ASAP7_75t_R pstage2_reg (.QN(prst), .D(pstage1), .CLK(pclk));
  INVx1_ASAP7_75t_R pstage2_inv (.A(prst), .Y(prun));
  AND2x2_ASAP7_75t_R pidle_and (.A(prun), .B(pidle), .Y(pidle_d));
  DFFHQNx1_ASAP7_75t_R pidle_reg (.QN(pidle_n), .D(pidle_d), .CLK(pclk));
  INVx1_ASAP7_75t_R pidle_inv (.A(pidle_n), .Y(pidle));
  assign apb_pready = pidle;
  assign apb_pslverr = pidle;

  // Data outputs from macros never read, so unknown
  fakeram7_64x256 bank (.clk(clk), .ce_in(low), .we_in(low), .addr_in({6{low}}), .wd_in({256{low}}),
    .rd_out(tlp_data));
  fakeram_256x64 page (.clk(clk), .ce_in(low), .we_in(low), .addr_in({8{low}}), .wd_in({64{low}}),
    .rd_out(page_word));
  fakeregfile_128x64 context (.rclk(clk), .ren_in(low), .raddr_in({7{low}}), .rdata_out(context_word),
    .wclk(clk), .wen_in(low), .waddr_in({7{low}}), .wdata_in({64{low}}), .wmask_in({64{low}}));
  fakeregfile_64x64 state (.rclk(clk), .ren_in(low), .raddr_in({6{low}}), .rdata_out(state_word),
    .wclk(clk), .wen_in(low), .waddr_in({6{low}}), .wdata_in({64{low}}), .wmask_in({64{low}}));
  assign apb_prdata = page_word[31:0];
  assign cmd_done_tag = context_word[6:0];
  assign tlp_last_dw = state_word[2:0];
  assign scan_out = {16{low}};

endmodule
