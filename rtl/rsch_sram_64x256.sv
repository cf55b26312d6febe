// 64x256 single-port SRAM with its BIST collar
module rsch_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_en,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_wbit,
  input  logic         bist_rbit,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         bist_op;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         check;
  logic         expected;

  // Collar input mux
  assign bist_op = bist_en && bist_addr[7:6] == 2'b00;
  assign macro_ce = bist_mode ? bist_op && (bist_we || bist_re) : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_mode ? {256{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare in the cycle after a read
  always_ff @(posedge clk) begin
    check <= bist_mode && bist_op && bist_re && !bist_we;
    expected <= bist_rbit;
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (check && rdata != {256{expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
