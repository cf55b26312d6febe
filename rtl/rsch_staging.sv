// Staging banks. Bank b holds beat b of the chunk in slot a, at address a. A read has priority
// over a write to the same bank, which then waits in the ingress write FIFO. The read data is
// selected from the eight banks in the cycle after the read edge and registered.
module rsch_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         stg_wr_valid,
  input  logic [2:0]   stg_wr_bank,
  input  logic [5:0]   stg_wr_slot,
  input  logic [255:0] stg_wr_data,
  output logic         stg_wr_ready,

  input  logic         stg_rd_valid,
  input  logic [2:0]   stg_rd_bank,
  input  logic [5:0]   stg_rd_slot,
  output logic [255:0] stg_rd_data,
  output logic         stg_rd_data_valid,

  input  logic         bist_mode,
  input  logic [7:0]   bist_en,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_wbit,
  input  logic         bist_rbit,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  logic [7:0]   bank_read;
  logic [7:0]   bank_write;
  logic [255:0] bank_rdata [8];
  logic [7:0]   read_bank_q;
  logic         read_valid_q;
  logic [255:0] selected;
  logic         data_clk;

  assign stg_wr_ready = !(stg_rd_valid && stg_rd_bank == stg_wr_bank);

  // Banks
  for (genvar b = 0; b < 8; b++) begin : bank
    assign bank_read[b] = stg_rd_valid && stg_rd_bank == 3'(b);
    assign bank_write[b] = stg_wr_valid && stg_wr_bank == 3'(b) && !bank_read[b];

    rsch_sram_64x256 u_sram (
      .clk        (clk),
      .ce         (bank_read[b] || bank_write[b]),
      .we         (bank_write[b]),
      .addr       (bank_read[b] ? stg_rd_slot : stg_wr_slot),
      .wdata      (stg_wr_data),
      .rdata      (bank_rdata[b]),
      .bist_mode  (bist_mode),
      .bist_en    (bist_en[b]),
      .bist_addr  (bist_addr),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_wbit  (bist_wbit),
      .bist_rbit  (bist_rbit),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

  // Read select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      stg_rd_data_valid <= 1'b0;
    end
    else begin
      read_valid_q <= stg_rd_valid;
      stg_rd_data_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= bank_read;
  end

  always_comb begin
    selected = 256'd0;
    for (int b = 0; b < 8; b++) begin
      selected = selected | (bank_rdata[b] & {256{read_bank_q[b]}});
    end
  end

  rsch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stg_rd_data <= selected;
  end

endmodule
