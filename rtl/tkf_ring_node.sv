module tkf_ring_node
  import tkf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 core_rst,

  input  logic [RING_BITS-1:0] ring_in_data,
  input  logic                 ring_in_valid,
  input  logic [5:0]           ring_node_id,
  output logic [RING_BITS-1:0] ring_out_data,
  output logic                 ring_out_valid,

  output logic                 req_phase,
  output logic                 req_write,
  output logic [7:0]           req_addr,
  output logic [RING_BITS-1:0] req_wdata,
  input  logic                 ack_phase,
  input  logic [RING_BITS-1:0] ack_rdata,
  input  logic [7:0]           ack_status
);

  logic                 ack_sync;
  logic                 core_rst_sync;

  logic                 in_second_q;
  logic                 in_header;
  logic                 own_header;
  logic                 own_data;
  logic                 forward;
  logic                 own_q;
  logic                 own_write_q;
  logic [7:0]           own_addr_q;

  logic                 outstanding;
  logic                 issue;
  logic                 refuse;
  logic                 req_phase_q;
  logic                 req_write_q;
  logic [7:0]           req_addr_q;
  logic [RING_BITS-1:0] req_wdata_q;
  logic                 phases_differ;
  logic                 owed_q;

  logic                 answer_fill;
  logic                 answer_valid_q;
  logic [7:0]           answer_status_q;
  logic [RING_BITS-1:0] answer_data_q;
  logic                 reply_valid_q;
  logic                 reply_reset_q;

  logic                 send_start;
  logic                 send_second_q;
  logic                 send_answer_q;
  logic [7:0]           send_status;
  logic [RING_BITS-1:0] send_data;

  logic                 push;
  logic                 buf_valid_q;
  logic [RING_BITS-1:0] buf_data_q;
  logic                 out_load;
  logic [RING_BITS-1:0] out_word;
  logic                 out_valid_q;
  logic [RING_BITS-1:0] out_data_q;

  // crossings from the core
  tkf_sync u_ack_sync (
    .clk(clk),
    .d  (ack_phase),
    .q  (ack_sync)
  );

  tkf_sync u_core_reset_sync (
    .clk(clk),
    .d  (core_rst),
    .q  (core_rst_sync)
  );

  // frame parse
  assign in_header = ring_in_valid & ~in_second_q;
  assign own_header = in_header & (ring_in_data[15:10] == ring_node_id) & ~ring_in_data[9];
  assign own_data = ring_in_valid & in_second_q & own_q;
  assign forward = ring_in_valid & ~own_header & ~own_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_second_q <= 1'b0;
      own_q <= 1'b0;
      own_write_q <= 1'b0;
      own_addr_q <= '0;
    end else begin
      in_second_q <= in_header;
      own_q <= own_header;
      if (own_header) begin
        own_write_q <= ring_in_data[8];
        own_addr_q <= ring_in_data[7:0];
      end
    end
  end

  // request to the core
  // A request stays outstanding until its answer has left the node and the phases agree. One that arrives
  // meanwhile, or while the core is seen in reset, gets an immediate reply, and is dropped if an earlier reply is
  // still waiting.
  assign phases_differ = ack_sync != req_phase_q;
  assign outstanding = phases_differ | owed_q;
  assign issue = own_data & ~core_rst_sync & ~outstanding & ~rst;
  assign refuse = own_data & ~issue;

  // The request flops have no reset. They are the data of the crossing and must not change under a core access
  // that is still in progress when the ring reset arrives.
  always_ff @(posedge clk) begin
    if (issue) begin
      req_write_q <= own_write_q;
      req_addr_q <= own_addr_q;
      req_wdata_q <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_phase_q <= 1'b0;
      owed_q <= 1'b0;
    end else if (issue) begin
      req_phase_q <= ~req_phase_q;
      owed_q <= 1'b1;
    end else if (send_second_q & send_answer_q) begin
      owed_q <= 1'b0;
    end
  end

  // The answer is taken when the phases agree, or as CORE_RESET as soon as the core reset is seen, which also
  // wins when both come in the same cycle. The core copies the request phase while it is in reset, so an
  // acknowledge that follows is ignored, and the node stays outstanding until the phases agree.
  assign answer_fill = owed_q & ~answer_valid_q & (~phases_differ | core_rst_sync);

  assign req_phase = req_phase_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;

  // answer and reply slots
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid_q <= 1'b0;
      answer_status_q <= '0;
      answer_data_q <= '0;
      reply_valid_q <= 1'b0;
      reply_reset_q <= 1'b0;
    end else begin
      if (answer_fill) begin
        answer_valid_q <= 1'b1;
        answer_status_q <= core_rst_sync ? RS_CORE_RESET : ack_status;
        answer_data_q <= core_rst_sync ? '0 : ack_rdata;
      end else if (send_second_q & send_answer_q) begin
        answer_valid_q <= 1'b0;
      end
      if (refuse & ~reply_valid_q) begin
        reply_valid_q <= 1'b1;
        reply_reset_q <= core_rst_sync;
      end else if (send_second_q & ~send_answer_q) begin
        reply_valid_q <= 1'b0;
      end
    end
  end

  // response insertion
  // A response starts only into an idle input slot with the buffer empty. Its first word takes that slot, so at
  // most one arriving word is displaced, and one buffer word is enough.
  assign send_start = (answer_valid_q | reply_valid_q) & ~send_second_q & ~ring_in_valid & ~buf_valid_q;
  assign send_status = answer_valid_q ? answer_status_q : (reply_reset_q ? RS_CORE_RESET : RS_BUSY);
  assign send_data = send_answer_q ? answer_data_q : '0;

  always_comb begin
    out_load = 1'b1;
    out_word = ring_in_data;
    if (send_start)
      out_word = {ring_node_id, RING_RESPONSE, send_status};
    else if (send_second_q)
      out_word = send_data;
    else if (buf_valid_q)
      out_word = buf_data_q;
    else if (~forward)
      out_load = 1'b0;
  end

  // forwarding
  assign push = forward & (send_second_q | buf_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_second_q <= 1'b0;
      send_answer_q <= 1'b0;
      buf_valid_q <= 1'b0;
      buf_data_q <= '0;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      send_second_q <= send_start;
      if (send_start)
        send_answer_q <= answer_valid_q;
      buf_valid_q <= push;
      if (push)
        buf_data_q <= ring_in_data;
      out_valid_q <= out_load;
      if (out_load)
        out_data_q <= out_word;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q & ~rst;

  // assertions start after three cycles of reset, because the state before it is random
  // and the synchronizer can start with a short false reset
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;
    if (reset_cycles == 2'd3)
      checks_on <= 1'b1;
  end

  // the buffer is empty while the data word of a response goes out
  assert property (@(posedge clk) disable iff (rst || !checks_on) ~(send_second_q & buf_valid_q));

endmodule
