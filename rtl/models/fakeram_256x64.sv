// Behavioural model of the fakeram_256x64 macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import rsch_fault_pkg::*;

  logic [63:0] memory [0:255];
  logic [63:0] fault_mask;
  int index;

  initial begin
    index = bist_index($sformatf("%m"));
  end

  // Read bit stuck at 0 on the macro under fault
  assign fault_mask = (index >= 0 && index == fault_index)
                    ? ~(64'(1) << fault_bit)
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
