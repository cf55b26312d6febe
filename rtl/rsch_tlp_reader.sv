// Staging reader of the TLP builder. It takes the slot of every grant in grant order and reads
// the chunk's eight beats from the banks, one a cycle, as long as the four-beat read-ahead
// buffer has room for the beat counting the reads still in flight. The buffer shifts toward
// entry 0, so the sender always finds the oldest beat it needs in entry 0 and the next in entry 1.
module rsch_tlp_reader (
  input  logic         clk,
  input  logic         rst,

  input  logic         grant_valid,
  input  logic [5:0]   grant_slot,

  output logic         stg_rd_valid,
  output logic [2:0]   stg_rd_bank,
  output logic [5:0]   stg_rd_slot,
  input  logic [255:0] stg_rd_data,
  input  logic         stg_rd_data_valid,

  output logic         slot_free_valid,
  output logic [5:0]   slot_free,

  input  logic         buffer_pop,
  input  logic         buffer_pop_early,
  output logic [2:0]   buffer_count,
  output logic [255:0] buffer_beat0,
  output logic [255:0] buffer_beat1
);

  localparam int DEPTH = 4;

  logic         slot_valid;
  logic [5:0]   slot_head;
  logic [2:0]   beat;
  logic         issue;
  logic         chunk_read;
  logic [2:0]   reserved;
  logic [255:0] buffer [DEPTH];
  logic [2:0]   write_index;

  // Slots in grant order
  // verilator lint_off PINCONNECTEMPTY
  rsch_tlp_job_queue #(
    .WIDTH (6)
  ) u_slot_queue (
    .clk              (clk),
    .rst              (rst),
    .push             (grant_valid),
    .push_data        (grant_slot),
    .pop              (chunk_read),
    .head_valid       (slot_valid),
    .head_data        (slot_head),
    .popped_head_data ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Bank reads
  // A buffer entry freed by a body beat in this cycle is reused at once. Pops of header beats
  // wait on the credit check, so they are counted a cycle later to keep it off this path.
  assign issue = slot_valid && (reserved != 3'd4 || buffer_pop_early);
  assign chunk_read = issue && beat == 3'd7;
  assign stg_rd_valid = issue;
  assign stg_rd_bank = beat;
  assign stg_rd_slot = slot_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
      reserved <= 3'd0;
    end
    else begin
      if (issue) begin
        beat <= beat + 3'd1;
      end
      reserved <= reserved + 3'(issue) - 3'(buffer_pop);
    end
  end

  // Slot release after the chunk's last bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_valid <= 1'b0;
    end
    else begin
      slot_free_valid <= chunk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_read) begin
      slot_free <= slot_head;
    end
  end

  // Read-ahead buffer
  assign buffer_beat0 = buffer[0];
  assign buffer_beat1 = buffer[1];
  assign write_index = buffer_count - 3'(buffer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
    end
    else begin
      buffer_count <= buffer_count + 3'(stg_rd_data_valid) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (stg_rd_data_valid && write_index == 3'(i)) begin
        buffer[i] <= stg_rd_data;
      end
      else if (buffer_pop && i < DEPTH - 1) begin
        buffer[i] <= buffer[i < DEPTH - 1 ? i + 1 : i];
      end
    end
  end

endmodule
