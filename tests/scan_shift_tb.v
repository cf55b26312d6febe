// Scan shift bench for a gate-level netlist of rsch
`timescale 1ns/10ps

module scan_shift_tb;

  reg         clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  integer     cycles;
  integer     seed;
  integer     cycle;

  rsch dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_mode (1'b0),
    .mbist_start(1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift a random word into the chains each cycle
  // SHIFT lines give the word taken at an edge and scan_out just after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clk = 1'b0;
    scan_in = 16'd0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      #5 clk = 1'b1;
      #4 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
