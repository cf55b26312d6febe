// Four-entry queue with its head always in entry 0
module rsch_tlp_job_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] popped_head_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic [DEPTH:0]   valid_shifted;
  logic [DEPTH-1:0] write_here;

  assign head_valid = valid[0];
  assign head_data = data[0];

  // Head after a pop, from entry 1 or from the data pushed in the same cycle
  assign popped_head_data = valid[1] ? data[1] : push_data;

  // Entries after a pop
  // The valid bits stay a thermometer code, so a push goes to the first free entry.
  always_comb begin
    valid_shifted = {1'b0, valid};
    if (pop) begin
      valid_shifted = {2'b00, valid[DEPTH-1:1]};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_here[i] = push && !valid_shifted[i] && (i == 0 || valid_shifted[i > 0 ? i - 1 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= valid_shifted[DEPTH-1:0] | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        data[i] <= push_data;
      end
      else if (pop && i < DEPTH - 1) begin
        data[i] <= data[i < DEPTH - 1 ? i + 1 : i];
      end
    end
  end

endmodule
