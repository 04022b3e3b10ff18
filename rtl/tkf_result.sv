module tkf_result
  import tkf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        fin_valid,
  input  logic        fin_drain,
  input  logic [7:0]  fin_status,
  input  logic [31:0] fin_vectors,
  output logic        fin_ready,
  output logic        fin_done,
  output logic [3:0]  drain_start,
  input  logic [3:0]  drain_valid,
  input  entry_t      drain_entry [4],
  output logic [3:0]  drain_ready,
  input  logic [3:0]  drain_done,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        trailer_sent,
  output logic [7:0]  trailer_status
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_TRAILER,
    ST_WAIT
  } state_t;

  // controller registers
  state_t      state_q;
  state_t      state_d;
  logic [1:0]  bank_q;
  logic [1:0]  bank_d;
  logic [3:0]  start_q;
  logic [3:0]  start_d;
  logic [10:0] count_q;
  logic [10:0] count_d;
  logic        done_q;
  logic        done_d;

  // finish request
  logic [7:0]  status_q;
  logic [31:0] vectors_q;
  logic        take;

  // output buffer: head drives the port, skid takes the beat that arrives while the head waits
  logic        head_valid_q;
  logic        head_valid_d;
  logic [63:0] head_data_q;
  logic        head_last_q;
  logic        skid_valid_q;
  logic        skid_valid_d;
  logic [63:0] skid_data_q;
  logic        skid_last_q;

  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        pop;
  logic        head_load;
  logic        skid_load;
  logic [63:0] head_data_d;
  logic        head_last_d;

  assign take = fin_valid & (state_q == ST_IDLE);
  assign pop = head_valid_q & res_ready;

  // beat sources
  always_comb begin
    push = 1'b0;
    push_data = drain_entry[bank_q];
    push_last = 1'b0;
    if (state_q == ST_DRAIN)
      push = drain_valid[bank_q] & ~skid_valid_q;
    if (state_q == ST_TRAILER) begin
      push = ~skid_valid_q;
      push_data = {vectors_q, 8'd0, status_q, 5'd0, count_q};
      push_last = 1'b1;
    end
  end

  // output buffer moves
  always_comb begin
    head_valid_d = head_valid_q;
    skid_valid_d = skid_valid_q;
    head_load = 1'b0;
    skid_load = 1'b0;
    head_data_d = push_data;
    head_last_d = push_last;
    if (pop) begin
      head_load = skid_valid_q | push;
      head_valid_d = skid_valid_q | push;
      if (skid_valid_q) begin
        head_data_d = skid_data_q;
        head_last_d = skid_last_q;
        skid_load = push;
        skid_valid_d = push;
      end
    end else if (push) begin
      if (head_valid_q) begin
        skid_load = 1'b1;
        skid_valid_d = 1'b1;
      end else begin
        head_load = 1'b1;
        head_valid_d = 1'b1;
      end
    end
  end

  // sequence: banks 0 to 3, then the trailer
  always_comb begin
    state_d = state_q;
    bank_d = bank_q;
    start_d = 4'd0;
    count_d = count_q;
    done_d = 1'b0;
    if ((state_q == ST_DRAIN) && push)
      count_d = count_q + 11'd1;
    case (state_q)
      ST_IDLE: begin
        if (fin_valid) begin
          count_d = 11'd0;
          bank_d = 2'd0;
          if (fin_drain) begin
            state_d = ST_DRAIN;
            start_d = 4'b0001;
          end else begin
            state_d = ST_TRAILER;
          end
        end
      end
      ST_DRAIN: begin
        if (drain_done[bank_q]) begin
          if (bank_q == 2'd3) begin
            state_d = ST_TRAILER;
          end else begin
            bank_d = bank_q + 2'd1;
            start_d = 4'b0001 << (bank_q + 2'd1);
          end
        end
      end
      ST_TRAILER: begin
        if (push)
          state_d = ST_WAIT;
      end
      ST_WAIT: begin
        if (pop && head_last_q) begin
          state_d = ST_IDLE;
          done_d = 1'b1;
        end
      end
      default: begin
        state_d = ST_IDLE;
      end
    endcase
  end

  // clock gates
  logic ctrl_gclk;
  logic fin_gclk;
  logic head_gclk;
  logic skid_gclk;
  logic ctrl_en;

  assign ctrl_en = (state_q != ST_IDLE) | fin_valid | done_q | head_valid_q | rst;

  tkf_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_en),
    .test_en (test_en),
    .gclk    (ctrl_gclk)
  );

  tkf_clock_gate u_fin_gate (
    .clk     (clk),
    .en      (take | rst),
    .test_en (test_en),
    .gclk    (fin_gclk)
  );

  tkf_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load | rst),
    .test_en (test_en),
    .gclk    (head_gclk)
  );

  tkf_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | rst),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      state_q <= ST_IDLE;
      bank_q <= 2'd0;
      start_q <= 4'd0;
      count_q <= 11'd0;
      done_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      state_q <= state_d;
      bank_q <= bank_d;
      start_q <= start_d;
      count_q <= count_d;
      done_q <= done_d;
      head_valid_q <= head_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge fin_gclk) begin
    if (rst) begin
      status_q <= 8'd0;
      vectors_q <= 32'd0;
    end else begin
      status_q <= fin_status;
      vectors_q <= fin_vectors;
    end
  end

  always_ff @(posedge head_gclk) begin
    if (rst) begin
      head_data_q <= 64'd0;
      head_last_q <= 1'b0;
    end else begin
      head_data_q <= head_data_d;
      head_last_q <= head_last_d;
    end
  end

  // skid data is only read while skid_valid_q is set
  always_ff @(posedge skid_gclk) begin
    skid_data_q <= push_data;
    skid_last_q <= push_last;
  end

  // outputs
  assign fin_ready = state_q == ST_IDLE;
  assign fin_done = done_q;
  assign trailer_sent = done_q;
  assign trailer_status = status_q;
  assign drain_start = start_q;
  assign res_data = head_data_q;
  assign res_last = head_last_q;
  assign res_valid = head_valid_q & ~rst;

  always_comb begin
    for (int b = 0; b < 4; b++)
      drain_ready[b] = (state_q == ST_DRAIN) & (bank_q == 2'(b)) & ~skid_valid_q;
  end

endmodule
