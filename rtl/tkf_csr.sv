module tkf_csr
  import tkf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 ring_rst,

  input  logic                 req_phase,
  input  logic                 req_write,
  input  logic [7:0]           req_addr,
  input  logic [RING_BITS-1:0] req_wdata,
  output logic                 ack_phase,
  output logic [RING_BITS-1:0] ack_rdata,
  output logic [7:0]           ack_status,

  input  logic                 decided,
  input  logic                 stall,
  input  logic [BANKS-1:0]     insert_pulse,
  input  logic                 trailer_sent,
  input  logic [7:0]           trailer_status,
  input  logic                 err_opcode,
  input  logic                 err_query,
  input  logic                 err_scan,
  input  logic [6:0]           query_rows,
  input  logic [BANKS-1:0]     bank_clear_busy,
  input  logic                 stream_busy,
  input  logic                 scan_finishing,
  input  logic                 desc_held,
  input  logic                 q_empty,
  input  logic [4:0]           q_count,

  output logic                 pause
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h04;
  localparam logic [7:0] ADDR_QUERY_ROWS = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH = 8'h06;
  localparam logic [4:0] ADDR_COUNTERS = 5'b00001;
  localparam logic [15:0] ID_VALUE = 16'h4C54;
  localparam int COUNTERS = 4;

  // counter order follows the addresses: scans, vectors, inserts, stalls
  localparam int SCANS = 0;
  localparam int VECTORS = 1;
  localparam int INSERTS = 2;
  localparam int STALLS = 3;

  logic                 phase_sync;
  logic                 ring_rst_sync;
  logic                 ack_phase_q;
  logic                 perform;
  logic                 access_write;
  logic                 access_read;

  logic                 counter_space;
  logic [1:0]           counter_select;
  logic                 counter_high;
  logic                 read_known;
  logic                 write_known;
  logic                 legal;
  logic [15:0]          read_data;
  logic [15:0]          write_data;
  logic                 ack_clk;
  logic [15:0]          ack_rdata_q;
  logic                 ack_bad_q;

  logic                 pause_q;
  logic [2:0]           error_q;
  logic [2:0]           error_set;
  logic [2:0]           error_clear;
  logic [2:0]           error_next;
  logic                 write_control;
  logic                 write_error;
  logic                 write_scratch;
  logic                 last_clk;
  logic [7:0]           last_status_q;
  logic                 scratch_clk;
  logic [15:0]          scratch_q;
  logic [15:0]          status_word;
  logic                 streaming_q;
  logic [2:0]           insert_step_q;

  logic [COUNTERS-1:0]  count_clear;
  logic [COUNTERS-1:0]  count_read_low;
  logic [2:0]           count_step [COUNTERS];
  logic [31:0]          count_q [COUNTERS];
  logic [15:0]          shadow_q [COUNTERS];

  // core side of the ring handshake
  tkf_sync u_phase_sync (
    .clk(clk),
    .d  (req_phase),
    .q  (phase_sync)
  );

  tkf_sync u_ring_reset_sync (
    .clk(clk),
    .d  (ring_rst),
    .q  (ring_rst_sync)
  );

  // The acknowledge follows the synchronized request phase in every cycle. A phase change that arrives while
  // either reset is asserted is therefore copied without being performed, and is never performed later.
  always_ff @(posedge clk)
    ack_phase_q <= phase_sync;

  assign perform = ~rst & ~ring_rst_sync & (phase_sync != ack_phase_q);
  assign access_write = perform & req_write;
  assign access_read = perform & ~req_write;

  // address decode
  assign counter_space = req_addr[7:3] == ADDR_COUNTERS;
  assign counter_select = req_addr[2:1];
  assign counter_high = req_addr[0];

  assign status_word = {3'd0, q_count, 3'd0, q_empty, desc_held, scan_finishing, streaming_q, |bank_clear_busy};

  always_comb begin
    read_known = 1'b1;
    read_data = '0;
    case (req_addr)
      ADDR_ID:
        read_data = ID_VALUE;
      ADDR_CONTROL:
        read_data = {15'd0, pause_q};
      ADDR_STATUS:
        read_data = status_word;
      ADDR_ERROR:
        read_data = {13'd0, error_q};
      ADDR_LAST_STATUS:
        read_data = {8'd0, last_status_q};
      ADDR_QUERY_ROWS:
        read_data = {9'd0, query_rows};
      ADDR_SCRATCH:
        read_data = scratch_q;
      default:
        if (counter_space & counter_high)
          read_data = shadow_q[counter_select];
        else if (counter_space)
          read_data = count_q[counter_select][15:0];
        else
          read_known = 1'b0;
    endcase
  end

  // write data as stored, which the response returns
  always_comb begin
    write_known = 1'b1;
    write_data = '0;
    case (req_addr)
      ADDR_CONTROL:
        write_data = {15'd0, req_wdata[0]};
      ADDR_ERROR:
        write_data = {13'd0, error_next};
      ADDR_SCRATCH:
        write_data = req_wdata;
      default:
        write_known = counter_space & ~counter_high;
    endcase
  end

  assign legal = req_write ? write_known : read_known;

  // The answer is held through a core reset, because the ring node may still read it for a request that was
  // performed just before the reset. Its gate therefore opens on a performed access alone.
  tkf_clock_gate u_ack_gate (
    .clk    (clk),
    .en     (perform),
    .test_en(test_en),
    .gclk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_bad_q <= ~legal;
    if (~legal)
      ack_rdata_q <= '0;
    else if (req_write)
      ack_rdata_q <= write_data;
    else
      ack_rdata_q <= read_data;
  end

  assign ack_phase = ack_phase_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_status = ack_bad_q ? RS_BAD_ADDRESS : RS_OK;

  // control and error
  assign write_control = access_write & (req_addr == ADDR_CONTROL);
  assign write_error = access_write & (req_addr == ADDR_ERROR);
  assign write_scratch = access_write & (req_addr == ADDR_SCRATCH);

  assign error_set = {err_scan, err_query, err_opcode};
  assign error_clear = write_error ? req_wdata[2:0] : 3'd0;
  assign error_next = (error_q & ~error_clear) | error_set;

  // The streaming bit is registered like the finishing flag that the sequencer forms from it. The inserts of a
  // cycle are counted one cycle later, to keep their sum out of the counter's carry path.
  always_ff @(posedge clk) begin
    if (rst) begin
      pause_q <= 1'b0;
      error_q <= '0;
      streaming_q <= 1'b0;
      insert_step_q <= '0;
    end else begin
      if (write_control)
        pause_q <= req_wdata[0];
      error_q <= error_next;
      streaming_q <= stream_busy;
      insert_step_q <= {2'd0, insert_pulse[0]} + {2'd0, insert_pulse[1]} + {2'd0, insert_pulse[2]}
                       + {2'd0, insert_pulse[3]};
    end
  end

  assign pause = pause_q;

  // last trailer status
  tkf_clock_gate u_last_gate (
    .clk    (clk),
    .en     (trailer_sent | rst),
    .test_en(test_en),
    .gclk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rst)
      last_status_q <= '0;
    else
      last_status_q <= trailer_status;
  end

  // scratch
  tkf_clock_gate u_scratch_gate (
    .clk    (clk),
    .en     (write_scratch | rst),
    .test_en(test_en),
    .gclk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst)
      scratch_q <= '0;
    else
      scratch_q <= req_wdata;
  end

  // performance counters with their high-half shadows
  assign count_step[SCANS] = {2'd0, trailer_sent};
  assign count_step[VECTORS] = {2'd0, decided};
  assign count_step[INSERTS] = insert_step_q;
  assign count_step[STALLS] = {2'd0, stall};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        count_clk;
    logic        shadow_clk;
    logic [31:0] value_q;
    logic [15:0] high_q;

    assign count_clear[counter] = access_write & counter_space & ~counter_high & (counter_select == counter);
    assign count_read_low[counter] = access_read & counter_space & ~counter_high & (counter_select == counter);

    tkf_clock_gate u_count_gate (
      .clk    (clk),
      .en     ((count_step[counter] != 3'd0) | count_clear[counter] | rst),
      .test_en(test_en),
      .gclk   (count_clk)
    );

    // a clear and an increment in the same cycle leave 0
    always_ff @(posedge count_clk) begin
      if (rst | count_clear[counter])
        value_q <= '0;
      else
        value_q <= value_q + {29'd0, count_step[counter]};
    end

    tkf_clock_gate u_shadow_gate (
      .clk    (clk),
      .en     (count_read_low[counter] | rst),
      .test_en(test_en),
      .gclk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst)
        high_q <= '0;
      else
        high_q <= value_q[31:16];
    end

    assign count_q[counter] = value_q;
    assign shadow_q[counter] = high_q;
  end

endmodule
