// Reset bench for a gate-level netlist of rsch in functional mode
`timescale 1ns/100fs

module x_reset_tb;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  integer      cycles;
  integer      cycle;

  wire         bm_ready;
  wire         tlp_valid;
  wire [255:0] tlp_data;
  wire         tlp_sop;
  wire         tlp_eop;
  wire [2:0]   tlp_last_dw;
  wire         cmd_ready;
  wire         cmd_done_valid;
  wire [6:0]   cmd_done_tag;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;
  wire         mbist_done;
  wire [20:0]  mbist_fail;

  // Idle inputs, with the link's credit state held steady
  rsch dut (
    .bm_valid       (1'b0),
    .bm_ready       (bm_ready),
    .bm_data        (256'd0),
    .bm_tag         (7'd0),
    .bm_offset      (11'd0),
    .bm_last        (1'b0),
    .bm_status      (15'd0),
    .tlp_valid      (tlp_valid),
    .tlp_ready      (1'b1),
    .tlp_data       (tlp_data),
    .tlp_sop        (tlp_sop),
    .tlp_eop        (tlp_eop),
    .tlp_last_dw    (tlp_last_dw),
    .fc_valid       (1'b0),
    .fc_ph_limit    (12'd64),
    .fc_pd_limit    (16'd1024),
    .fc_ph_consumed (12'd0),
    .fc_pd_consumed (16'd0),
    .fc_ph_infinite (1'b0),
    .fc_pd_infinite (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_type       (2'd0),
    .cmd_tag        (7'd0),
    .cmd_index      (6'd0),
    .cmd_data       (128'd0),
    .cmd_done_valid (cmd_done_valid),
    .cmd_done_tag   (cmd_done_tag),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Clocks at 900 MHz and 100 MHz
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    forever #5 pclk = !pclk;
  end

  // APB reset for 4 pclk cycles
  initial begin
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // Core reset for 10 clk cycles, then the outputs after each rising edge
  // XRESET lines give the cycle after the release and every output, sampled half a cycle later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $write("XRESET %0d bm_ready=%b cmd_ready=%b", cycle, bm_ready, cmd_ready);
      $write(" tlp_valid=%b tlp_sop=%b tlp_eop=%b", tlp_valid, tlp_sop, tlp_eop);
      $write(" tlp_last_dw=%b tlp_data=%b", tlp_last_dw, tlp_data);
      $write(" cmd_done_valid=%b cmd_done_tag=%b", cmd_done_valid, cmd_done_tag);
      $write(" apb_pready=%b apb_pslverr=%b apb_prdata=%b", apb_pready, apb_pslverr, apb_prdata);
      $display(" mbist_done=%b mbist_fail=%b scan_out=%b", mbist_done, mbist_fail, scan_out);
    end
    $display("XRESET DONE");
    $finish(0);
  end

endmodule
