`timescale 1ns/1ps

// APB writes to REQ_ID around short core resets, with a skew on the request crossing
module rsch_apb_reset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam logic [11:0] REQ_ID = 12'h004;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic req;
  logic req_late;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic core_in_reset;
  logic core_reset_seen;

  real skews [3] = '{0.1, 0.3, 0.9};
  real skew = 0.0;
  real clk_shift = 0.0;
  int writes = 0;
  int errors = 0;
  int effective = 0;
  int violations = 0;

  rsch_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  rsch_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (1'b0),
    .rst       (prst)
  );

  rsch_apb u_apb (
    .pclk            (pclk),
    .prst            (prst),
    .test_mode       (1'b0),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen)
  );

  // The request reaches the clk side later than the reset echo, within the crossing bound
  always @(req) begin
    req_late <= #(skew) req;
  end

  rsch_regs #(
    .NUM_SQ (16)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .req             (req_late),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen),
    .cfg_ready       (1'b0),
    .cfg_rdata_valid (1'b0),
    .cfg_rdata       (32'd0),
    .contract_error  (1'b0),
    .free_slots      (7'd0),
    .bad_doorbell    (1'b0),
    .ph_limit        (12'd0),
    .ph_consumed     (12'd0),
    .pd_limit        (16'd0),
    .pd_consumed     (16'd0),
    .credits_synced  (1'b0)
  );

  // Clocks; clk_shift moves the clk phase between trials
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0 + clk_shift);
      clk_shift = 0.0;
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PERIOD * 0.37);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // APB master, driving at the falling edge of pclk
  task automatic apb_transfer(input bit write, input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = REQ_ID;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One write started start_cycles pclk cycles after the rst_n fall, then a read
  task automatic trial(input int reset_cycles, input int start_cycles, input real fall_phase);
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit read_error;
    value = 32'(16'hBEEF ^ 16'(writes * 16'h3A5));
    @(negedge pclk);
    fork
      begin
        #(fall_phase);
        rst_n = 1'b0;
        #(reset_cycles * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        repeat (start_cycles) @(negedge pclk);
        apb_transfer(1'b1, value, rdata, error);
      end
    join
    repeat (12) @(negedge pclk);
    apb_transfer(1'b0, '0, rdata, read_error);
    writes++;
    if (error) begin
      errors++;
    end
    if (rdata[15:0] == value[15:0]) begin
      effective++;
    end
    if (read_error || (error && rdata[15:0] != 16'd0) || (!error && rdata[15:0] != value[15:0])) begin
      violations++;
      if (violations <= 5) begin
        $display("FAIL skew %0.1f ns, reset %0d clk cycles, write %0d pclk cycles after the fall: pslverr %0d, REQ_ID %h after writing %h (read pslverr %0d)",
                 skew, reset_cycles, start_cycles, error, rdata[15:0], value[15:0], read_error);
      end
    end
    repeat (4) @(negedge pclk);
  endtask

  initial begin
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (12) @(negedge pclk);
    foreach (skews[i]) begin
      skew = skews[i];
      for (int reset_cycles = 3; reset_cycles <= 15; reset_cycles++) begin
        for (int start_cycles = 0; start_cycles <= 5; start_cycles++) begin
          for (int phase = 0; phase < 8; phase++) begin
            clk_shift = CLK_PERIOD * phase / 8.0;
            trial(reset_cycles, start_cycles, PCLK_PERIOD * (2 * phase + 1) / 16.0);
          end
        end
      end
    end
    $display("apb_reset_sim: %0d writes, %0d ended with pslverr, %0d took effect, %0d violations",
             writes, errors, effective, violations);
    if (violations == 0) begin
      $display("apb_reset_sim: PASS");
    end
    else begin
      $display("apb_reset_sim: FAIL");
    end
    $finish;
  end

endmodule
