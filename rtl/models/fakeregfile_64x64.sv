// Behavioural model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import rsch_fault_pkg::*;

  logic [63:0] memory [0:63];
  logic [63:0] fault_mask;
  int index;

  initial begin
    index = bist_index($sformatf("%m"));
  end

  // Read bit stuck at 0 on the macro under fault
  assign fault_mask = (index >= 0 && index == fault_index)
                    ? ~(64'(1) << fault_bit)
                    : '1;

  // A read of the word being written returns the old word
  always @(posedge rclk) begin
    set_active(index, ren_in || wen_in);
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & fault_mask;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
