// Posted credits. The fc_ inputs are registered at the port, the limits and infinite flags load
// on fc_valid, and RSCH counts the credits it consumes. Two cycles after reset the limits and the
// link's consumed counts are loaded together. The builder's TLPs are checked and debited here in
// one cycle, against the credits available (limit minus consumed), which are kept in registers so
// that the check starts from flops.
module rsch_credit (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        fc_valid,
  input  logic [11:0] fc_ph_limit,
  input  logic [15:0] fc_pd_limit,
  input  logic [11:0] fc_ph_consumed,
  input  logic [15:0] fc_pd_consumed,
  input  logic        fc_ph_infinite,
  input  logic        fc_pd_infinite,

  input  logic        debit_valid,
  input  logic [4:0]  debit_pd,
  output logic        debit_ok,

  output logic        credit_ok,
  output logic        credits_synced,
  output logic [11:0] ph_limit,
  output logic [11:0] ph_consumed,
  output logic [15:0] pd_limit,
  output logic [15:0] pd_consumed
);

  logic        port_valid;
  logic [11:0] port_ph_limit;
  logic [15:0] port_pd_limit;
  logic [11:0] port_ph_consumed;
  logic [15:0] port_pd_consumed;
  logic        port_ph_infinite;
  logic        port_pd_infinite;

  logic        started;
  logic        load;
  logic        ph_infinite;
  logic        pd_infinite;
  logic [11:0] ph_available;
  logic [15:0] pd_available;

  logic        ph_fits;
  logic        pd_fits;
  logic        debit;
  logic [11:0] ph_base;
  logic [15:0] pd_base;

  // A TLP needing n data credits fits when (available - n) mod 2^16 <= 2^15, that is when
  // n <= available <= 2^15 + n. With n below 32 both bounds reduce to 5-bit compares.
  function automatic logic data_fits(input logic [15:0] available, input logic [4:0] needed);
    logic at_least;
    logic at_most;
    at_least = available[15:5] != 11'd0 || available[4:0] >= needed;
    at_most = !available[15] || (available[14:5] == 10'd0 && available[4:0] <= needed);
    return at_least && at_most;
  endfunction

  // Subtract or add a 5-bit amount with the upper bits selected by the low borrow or carry,
  // so that the late debit amount stays off the 16-bit carry chain
  function automatic logic [15:0] minus_small(input logic [15:0] value, input logic [4:0] amount);
    logic [5:0] low;
    low = {1'b0, value[4:0]} - {1'b0, amount};
    return {low[5] ? value[15:5] - 11'd1 : value[15:5], low[4:0]};
  endfunction

  function automatic logic [15:0] plus_small(input logic [15:0] value, input logic [4:0] amount);
    logic [5:0] low;
    low = {1'b0, value[4:0]} + {1'b0, amount};
    return {low[5] ? value[15:5] + 11'd1 : value[15:5], low[4:0]};
  endfunction

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else if (!test_mode) begin
      port_valid <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      port_ph_limit <= fc_ph_limit;
      port_pd_limit <= fc_pd_limit;
      port_ph_consumed <= fc_ph_consumed;
      port_pd_consumed <= fc_pd_consumed;
      port_ph_infinite <= fc_ph_infinite;
      port_pd_infinite <= fc_pd_infinite;
    end
  end

  // Resync after reset
  // The port registers capture the link's values in the first cycle after reset, and the
  // second cycle loads them.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      credits_synced <= 1'b0;
    end
    else begin
      started <= 1'b1;
      credits_synced <= started;
    end
  end

  assign load = started && !credits_synced;

  // Check and debit
  assign ph_fits = ph_available != 12'd0 && (!ph_available[11] || ph_available[10:1] == 10'd0);
  assign pd_fits = data_fits(pd_available, debit_pd);
  assign debit_ok = (ph_infinite || ph_fits) && (pd_infinite || pd_fits);
  assign debit = debit_valid && debit_ok;

  // Limits and flags
  always_ff @(posedge clk) begin
    if (load || port_valid) begin
      ph_limit <= port_ph_limit;
      pd_limit <= port_pd_limit;
      ph_infinite <= port_ph_infinite;
      pd_infinite <= port_pd_infinite;
    end
  end

  // Consumed counts
  always_ff @(posedge clk) begin
    if (load) begin
      ph_consumed <= port_ph_consumed;
      pd_consumed <= port_pd_consumed;
    end
    else if (debit) begin
      ph_consumed <= ph_consumed + 12'd1;
      pd_consumed <= plus_small(pd_consumed, debit_pd);
    end
  end

  // Available credits, limit minus consumed
  // A new limit applies from the next cycle, after a debit in this cycle.
  assign ph_base = port_valid ? port_ph_limit - ph_consumed : ph_available;
  assign pd_base = port_valid ? port_pd_limit - pd_consumed : pd_available;

  always_ff @(posedge clk) begin
    if (load) begin
      ph_available <= port_ph_limit - port_ph_consumed;
      pd_available <= port_pd_limit - port_pd_consumed;
    end
    else if (debit) begin
      ph_available <= ph_base - 12'd1;
      pd_available <= minus_small(pd_base, debit_pd);
    end
    else begin
      ph_available <= ph_base;
      pd_available <= pd_base;
    end
  end

  // Credit for one full TLP, one header and 16 data credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= 1'b0;
    end
    else begin
      credit_ok <= credits_synced
                && (ph_infinite || ph_fits)
                && (pd_infinite || data_fits(pd_available, 5'd16));
    end
  end

endmodule
