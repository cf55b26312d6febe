// 64x64 two-port register file with its BIST collar
module rsch_rf_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_wbit,
  input  logic        bist_rbit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_op;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        check;
  logic        expected;

  // Collar input mux
  assign bist_op = bist_en && bist_addr[7:6] == 2'b00;
  assign macro_ren = bist_mode ? bist_op && bist_re : ren;
  assign macro_raddr = bist_mode ? bist_addr[5:0] : raddr;
  assign macro_wen = bist_mode ? bist_op && bist_we : wen;
  assign macro_waddr = bist_mode ? bist_addr[5:0] : waddr;
  assign macro_wdata = bist_mode ? {64{bist_wbit}} : wdata;
  assign macro_wmask = bist_mode ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Compare in the cycle after a read
  always_ff @(posedge clk) begin
    check <= bist_mode && bist_op && bist_re;
    expected <= bist_rbit;
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (check && rdata != {64{expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
