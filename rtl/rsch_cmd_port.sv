// Command port. Messages from the command front end are registered at the port. Context and
// SQ-head messages are always taken, so they are written straight from the port register, which
// lets the ingress see a tag's SQ index before the command's first west beat. Page-pointer and
// CQ head doorbell messages wait in a four-message FIFO until their unit takes them.
module rsch_cmd_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         credits_synced,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  logic [6:0]   cmd_tag,
  input  logic [5:0]   cmd_index,
  input  logic [127:0] cmd_data,
  output logic         cmd_done_valid,
  output logic [6:0]   cmd_done_tag,

  output logic         ctx_we,
  output logic [6:0]   ctx_tag,
  output logic [127:0] ctx_data,
  output logic         ctx_sq_we,
  output logic [6:0]   ctx_sq_tag,
  output logic [5:0]   ctx_sq_index,

  output logic         pp_we,
  output logic [6:0]   pp_tag,
  output logic [3:0]   pp_index,
  output logic [63:0]  pp_data,
  input  logic         pp_ready,

  output logic         dbl_valid,
  output logic [5:0]   dbl_cq,
  output logic [15:0]  dbl_head,
  input  logic         dbl_ready,

  output logic         sqh_we,
  output logic [5:0]   sqh_sq,
  output logic [15:0]  sqh_head,

  input  logic         retire_valid,
  input  logic [6:0]   retire_tag
);

  localparam logic [1:0] TYPE_CONTEXT = 2'd0;
  localparam logic [1:0] TYPE_PAGE = 2'd1;
  localparam logic [1:0] TYPE_DOORBELL = 2'd2;
  localparam logic [1:0] TYPE_SQ_HEAD = 2'd3;
  localparam int QUEUE_DEPTH = 3;

  // One FIFO entry, a page pointer or a doorbell
  typedef struct packed {
    logic        doorbell;
    logic [6:0]  tag;
    logic [5:0]  index;
    logic [63:0] data;
  } message_t;

  logic         port_clk;
  logic         port_valid;
  logic [1:0]   port_type;
  logic [6:0]   port_tag;
  logic [5:0]   port_index;
  logic [127:0] port_data;
  logic         ready_q;

  logic         push;
  logic         pop;
  message_t     incoming;
  message_t     queue [QUEUE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   queue_count;
  logic         head_valid;
  logic         head_free;
  logic         from_queue;
  logic         to_head;
  logic         to_queue;
  logic [2:0]   fifo_used;
  message_t     head;

  // Port registers
  assign cmd_ready = ready_q & ~test_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else if (!test_mode) begin
      port_valid <= cmd_valid & ready_q;
    end
  end

  rsch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (cmd_valid & ready_q & ~test_mode),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_type <= cmd_type;
    port_tag <= cmd_tag;
    port_index <= cmd_index;
    port_data <= cmd_data;
  end

  // Context and SQ head
  assign ctx_we = port_valid && port_type == TYPE_CONTEXT;
  assign ctx_tag = port_tag;
  assign ctx_data = port_data;
  assign ctx_sq_we = ctx_we;
  assign ctx_sq_tag = port_tag;
  assign ctx_sq_index = port_data[85:80];

  assign sqh_we = port_valid && port_type == TYPE_SQ_HEAD;
  assign sqh_sq = port_index;
  assign sqh_head = port_data[15:0];

  // Page-pointer and doorbell FIFO
  // The head has a register of its own, so the page-pointer macros and the CQ state pipeline
  // see a flop rather than the queue's read mux. A message goes straight to the head when
  // nothing waits before it, and up to three more wait behind it.
  assign push = port_valid && (port_type == TYPE_PAGE || port_type == TYPE_DOORBELL);
  assign incoming = {port_type == TYPE_DOORBELL, port_tag, port_index, port_data[63:0]};

  assign pop = head_valid && (head.doorbell ? dbl_ready : pp_ready);
  assign head_free = !head_valid || pop;
  assign from_queue = head_free && queue_count != 2'd0;
  assign to_head = head_free && queue_count == 2'd0 && push;
  assign to_queue = push && !to_head;

  always_ff @(posedge clk) begin
    if (to_queue) begin
      queue[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      head <= queue[read_pointer];
    end
    else if (to_head) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
    end
    else begin
      if (head_free) begin
        head_valid <= from_queue || to_head;
      end
      if (to_queue) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + 2'(to_queue) - 2'(from_queue);
    end
  end

  assign pp_we = head_valid && !head.doorbell;
  assign pp_tag = head.tag;
  assign pp_index = head.index[3:0];
  assign pp_data = head.data;

  assign dbl_valid = head_valid && head.doorbell;
  assign dbl_cq = head.index;
  assign dbl_head = head.data[15:0];

  // Ready for two more messages
  // cmd_ready is registered, so two messages may still arrive after it falls. The count
  // assumes that both go to the FIFO.
  assign fifo_used = 3'(head_valid) + 3'(queue_count) + 3'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= credits_synced && fifo_used <= 3'd2;
    end
  end

  // Tag retirement
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done_valid <= 1'b0;
    end
    else begin
      cmd_done_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_done_tag <= retire_tag;
  end

endmodule
