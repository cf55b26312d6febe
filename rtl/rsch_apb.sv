// APB3 slave in the pclk domain. A transfer starts on psel alone, holds its address and data,
// and raises a four-phase request into the clk domain. The acknowledge (or the core-in-reset
// flag, which ends the transfer with pslverr) gives exactly one cycle of pready. A new request
// is raised only once the acknowledge of the previous one has fallen.
module rsch_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset,
  output logic        core_reset_seen
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] PAUSE = 2'd2;

  logic [1:0] state;
  logic       pause_count;
  logic       psel_q;
  logic       ack_sync;
  logic       in_reset_sync;
  logic       start;
  logic       capture;

  // Crossings from clk
  rsch_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (pclk),
    .d   ({ack, core_in_reset}),
    .q   ({ack_sync, in_reset_sync})
  );

  // Echo of the flag
  // It is registered once more, so that a request raised on the flag's old value leaves a pclk
  // cycle ahead of the echo. The clk side takes the two through separate synchronisers, and it
  // must see such a request high before it sees the echo, or it would clear the flag and serve
  // a request that this side ends with pslverr.
  always_ff @(posedge pclk) begin
    if (prst) begin
      core_reset_seen <= 1'b0;
    end
    else begin
      core_reset_seen <= in_reset_sync;
    end
  end

  // Input port registers
  // The address, direction and data registers hold while a request is out, so they serve as
  // the held values of the crossing. They stop one cycle before the request rises.
  assign start = state == IDLE && psel_q && !ack_sync;
  assign capture = !test_mode && (state == PAUSE || (state == IDLE && !start));

  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
    end
    else if (!test_mode) begin
      psel_q <= apb_psel;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // Transfer
  // The slave pauses two cycles after each answer, because psel_q still shows the finished
  // transfer in both. It pauses after a reset as well, so that an acknowledge still on its way
  // from before the reset reaches ack_sync before a new request can rise.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= PAUSE;
      pause_count <= 1'b0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          pause_count <= 1'b0;
          if (start && in_reset_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= PAUSE;
          end
          else if (start) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            state <= PAUSE;
          end
          else if (in_reset_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= PAUSE;
          end
        end
        default: begin
          pause_count <= 1'b1;
          if (pause_count) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data, held by the clk side until the acknowledge falls
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= '0;
    end
    else if (state == REQUEST && ack_sync) begin
      apb_prdata <= ack_rdata;
    end
  end

endmodule
