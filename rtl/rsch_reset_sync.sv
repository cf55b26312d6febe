// Reset synchroniser with test bypass
module rsch_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Plain flops on the pin, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
  end

  // In test modes the pin skips the first stage, so scan controls the reset through the port and
  // the reset still starts from a register. Taken straight from the pin, it had 0.6 ns to reach
  // every reset input at speed.
  always_ff @(posedge clk) begin
    stage2 <= test_mode ? rst_pin_n : stage1;
  end

  assign rst = !stage2;

endmodule
