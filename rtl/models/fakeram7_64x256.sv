// Behavioural model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  import rsch_fault_pkg::*;

  logic [255:0] memory [0:63];
  logic [255:0] fault_mask;
  int index;

  initial begin
    index = bist_index($sformatf("%m"));
  end

  // Read bit stuck at 0 on the macro under fault
  assign fault_mask = (index >= 0 && index == fault_index)
                    ? ~(256'(1) << fault_bit)
                    : '1;

  // A write leaves rd_out as it was
  always @(posedge clk) begin
    set_active(index, ce_in);
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] & fault_mask;
    end
  end

endmodule
