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
    stage2 <= stage1;
  end

  // Scan controls the reset directly in test modes
  assign rst = test_mode ? !rst_pin_n : !stage2;

endmodule
