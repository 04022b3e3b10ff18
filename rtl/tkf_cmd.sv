module tkf_cmd
  import tkf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic [CMD_BITS-1:0]  cmd_data,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,

  output logic                 q_wr_en,
  output logic [5:0]           q_wr_row,
  output logic [BEAT_BITS-1:0] q_wr_data,

  output logic                 scan_start,
  output logic [6:0]           scan_beats,
  output logic [31:0]          scan_vectors,
  output logic [31:0]          scan_base,
  output logic [31:0]          scan_threshold,
  output logic [8:0]           scan_k,
  output logic                 stream_allow,

  input  logic                 stream_busy,
  input  logic                 stream_drained,
  input  logic                 pipe_empty,
  input  logic [BANKS-1:0]     bank_clear_busy,
  input  logic [BANKS-1:0]     bank_idle,
  input  logic                 q_empty,
  input  logic                 pause,

  output logic                 fin_valid,
  output logic                 fin_drain,
  output logic [7:0]           fin_status,
  output logic [31:0]          fin_vectors,
  input  logic                 fin_ready,
  input  logic                 fin_done,

  output logic                 err_opcode,
  output logic                 err_query,
  output logic                 err_scan,
  output logic [6:0]           query_rows,
  output logic                 scan_finishing,
  output logic                 desc_held
);

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_SCAN,
    RUN_FINISH,
    RUN_DONE
  } run_state_t;

  logic                ready_q;
  logic                ready_next;
  logic                accept;
  logic [3:0]          opcode;
  logic [6:0]          header_rows;
  logic                rows_legal;
  logic                is_scan;
  logic                is_load;
  logic                taken_next;
  logic                refused_next;
  logic                take_header;
  logic                take_scan;
  logic                take_load;
  logic                take_data;
  logic                take_low;
  logic                take_high;
  logic                take_last;

  logic                loading_q;
  logic                loading_next;
  logic                load_half_q;
  logic [5:0]          load_row_q;
  logic [6:0]          load_rows_q;
  logic [6:0]          query_rows_q;
  logic                q_wr_en_q;
  logic                load_enable;
  logic                load_clk;

  logic [CMD_BITS-1:0] stage_q;
  logic [CMD_BITS-1:0] row_high_q;
  logic                stage_clk;
  logic                high_clk;

  logic [8:0]          desc_k;
  logic [6:0]          desc_beats;
  logic [31:0]         desc_base;
  logic [31:0]         desc_threshold;
  logic [31:0]         desc_count;
  logic                desc_range_bad;
  logic [2:0]          desc_check;

  logic                held_q;
  logic                held_new_q;
  logic                held_next;
  logic [2:0]          held_status_q;
  logic                hold_free;
  logic                query_free;
  logic                last_pending;

  run_state_t          run_state_q;
  run_state_t          run_state_next;
  logic                clearing_q;
  logic                run_free;
  logic                start;
  logic                start_scan;
  logic                start_reject;
  logic                pipe_idle;
  logic                settle_q;
  logic                settled;
  logic                enter_finish;

  logic                scan_start_q;
  logic                scan_clk;
  logic [6:0]          scan_beats_q;
  logic [31:0]         scan_vectors_q;
  logic [31:0]         scan_base_q;
  logic [31:0]         scan_threshold_q;
  logic [8:0]          scan_k_q;

  logic                fin_clk;
  logic                fin_valid_q;
  logic                fin_drain_q;
  logic [2:0]          fin_code_q;
  logic [31:0]         fin_vectors_q;

  logic                err_opcode_q;
  logic                err_query_q;
  logic                err_scan_q;
  logic                stream_allow_q;
  logic                scan_finishing_q;

  // port decode
  assign cmd_ready = ready_q & ~rst;
  assign accept = cmd_valid & cmd_ready;
  assign opcode = cmd_data[127:124];
  assign header_rows = cmd_data[6:0];
  assign rows_legal = (header_rows >= 7'd2) & (header_rows <= 7'd64);
  assign is_scan = opcode == OP_SCAN;
  assign is_load = opcode == OP_QUERY_LOAD;

  assign take_header = accept & ~loading_q;
  assign take_scan = take_header & is_scan;
  assign take_load = take_header & is_load & rows_legal;
  assign take_data = accept & loading_q;
  assign take_low = take_data & ~load_half_q;
  assign take_high = take_data & load_half_q;
  assign take_last = accept & last_pending;

  // acceptance for the next cycle
  // A header that was refused is still at the port, so its opcode is known and only its own rule applies. A new
  // header may be of any kind, so it is taken only when a query load could be, which also leaves the hold register
  // free. The state terms are formed first and cmd_valid selects among them last, because it arrives late.
  assign loading_next = take_load | (loading_q & ~take_last);
  assign held_next = take_scan | (held_q & ~start);
  assign hold_free = ~held_q | start;
  assign query_free = ~held_q & ((run_state_q == RUN_IDLE) | (stream_drained & ~scan_start_q));
  assign last_pending = loading_q & load_half_q & ({1'b0, load_row_q} == load_rows_q - 7'd1);

  // A load runs only while the hold register and the query SRAM are free, and neither changes before its last
  // beat, so the header after a load needs no check of its own.
  always_comb begin
    if (loading_q | (is_load & rows_legal))
      taken_next = 1'b1;
    else if (is_scan)
      taken_next = 1'b0;
    else
      taken_next = query_free;
    if (is_scan)
      refused_next = hold_free;
    else if (is_load)
      refused_next = query_free;
    else
      refused_next = 1'b1;
    if (~cmd_valid)
      ready_next = loading_q | query_free;
    else if (cmd_ready)
      ready_next = taken_next;
    else
      ready_next = loading_q | refused_next;
  end

  // query load
  // Outside a load the row count follows the port and the row number clears, which keeps the header decode off
  // their inputs. The last row is written in the cycle after loading_q falls, before its number clears.
  assign load_enable = take_load | take_data | q_wr_en_q | rst;

  tkf_clock_gate u_load_gate (
    .clk    (clk),
    .en     (load_enable),
    .test_en(test_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      loading_q <= 1'b0;
      load_half_q <= 1'b0;
      load_row_q <= '0;
      load_rows_q <= '0;
      query_rows_q <= '0;
      q_wr_en_q <= 1'b0;
    end else begin
      loading_q <= loading_next;
      q_wr_en_q <= take_high;
      if (take_data)
        load_half_q <= ~load_half_q;
      if (~loading_q) begin
        load_rows_q <= header_rows;
        load_row_q <= '0;
      end else if (q_wr_en_q) begin
        load_row_q <= load_row_q + 6'd1;
      end
      if (take_last)
        query_rows_q <= load_rows_q;
    end
  end

  // The lower half of a query row and the held descriptor share these flops. A load is accepted only while no
  // descriptor is held, and no descriptor is accepted while a load runs.
  tkf_clock_gate u_stage_gate (
    .clk    (clk),
    .en     (take_scan | take_low | rst),
    .test_en(test_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst)
      stage_q <= '0;
    else
      stage_q <= cmd_data;
  end

  tkf_clock_gate u_high_gate (
    .clk    (clk),
    .en     (take_high | rst),
    .test_en(test_en),
    .gclk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst)
      row_high_q <= '0;
    else
      row_high_q <= cmd_data;
  end

  assign q_wr_en = q_wr_en_q;
  assign q_wr_row = load_row_q;
  assign q_wr_data = {row_high_q, stage_q};
  assign query_rows = query_rows_q;

  // descriptor checks, in the order of the status codes
  assign desc_k = stage_q[123:115];
  assign desc_beats = stage_q[114:108];
  assign desc_base = stage_q[95:64];
  assign desc_threshold = stage_q[63:32];
  assign desc_count = stage_q[31:0];
  assign desc_range_bad = ({1'b0, desc_base} + {1'b0, desc_count}) > 33'h1_0000_0000;

  always_comb begin
    if (desc_k == '0)
      desc_check = ST_BAD_K[2:0];
    else if ((desc_beats < 7'd2) | (desc_beats > 7'd64))
      desc_check = ST_BAD_BEATS[2:0];
    else if (desc_count == '0)
      desc_check = ST_BAD_COUNT[2:0];
    else if (desc_range_bad)
      desc_check = ST_BAD_RANGE[2:0];
    else if (desc_beats > query_rows_q)
      desc_check = ST_NO_QUERY[2:0];
    else
      desc_check = ST_OK[2:0];
  end

  // scan sequencer
  assign run_free = (run_state_q == RUN_IDLE) | ((run_state_q == RUN_DONE) & fin_done);
  assign start = held_q & ~held_new_q & run_free & ~clearing_q;
  assign start_scan = start & (held_status_q == ST_OK[2:0]);
  assign start_reject = start & (held_status_q != ST_OK[2:0]);

  // Every flag must show the end of the scan in two cycles running, so that a candidate passed from the filter
  // to the queue or from the queue to a bank is never missed in the cycle of its hand-off. This also covers the
  // cycle of scan_start, in which the stream flags still describe the scan before.
  assign pipe_idle = ~stream_busy & stream_drained & pipe_empty & q_empty & (&bank_idle);
  assign settled = (run_state_q == RUN_SCAN) & pipe_idle & settle_q;
  assign enter_finish = start_reject | settled;

  always_comb begin
    run_state_next = run_state_q;
    case (run_state_q)
      RUN_SCAN:
        if (settled)
          run_state_next = RUN_FINISH;
      RUN_FINISH:
        if (fin_ready)
          run_state_next = RUN_DONE;
      RUN_DONE:
        if (fin_done)
          run_state_next = RUN_IDLE;
      default:
        run_state_next = run_state_q;
    endcase
    if (start_scan)
      run_state_next = RUN_SCAN;
    if (start_reject)
      run_state_next = RUN_FINISH;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      clearing_q <= 1'b1;
      held_q <= 1'b0;
      held_new_q <= 1'b0;
      held_status_q <= '0;
      run_state_q <= RUN_IDLE;
      settle_q <= 1'b0;
      scan_start_q <= 1'b0;
      fin_valid_q <= 1'b0;
      err_opcode_q <= 1'b0;
      err_query_q <= 1'b0;
      err_scan_q <= 1'b0;
      stream_allow_q <= 1'b0;
      scan_finishing_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      clearing_q <= |bank_clear_busy;
      held_q <= held_next;
      held_new_q <= take_scan;
      if (held_new_q)
        held_status_q <= desc_check;
      run_state_q <= run_state_next;
      settle_q <= (run_state_q == RUN_SCAN) & pipe_idle;
      scan_start_q <= start_scan;
      fin_valid_q <= run_state_next == RUN_FINISH;
      err_opcode_q <= take_header & ~is_scan & ~is_load;
      err_query_q <= take_header & is_load & ~rows_legal;
      err_scan_q <= held_new_q & (desc_check != ST_OK[2:0]);
      stream_allow_q <= ~(|bank_clear_busy) & ~pause;
      // Formed from the stream flag of this cycle, which STATUS registers as well, so that a running scan always
      // reads as streaming or finishing.
      scan_finishing_q <= (run_state_next != RUN_IDLE) & ~stream_busy;
    end
  end

  // running descriptor, stable until its trailer is accepted
  tkf_clock_gate u_scan_gate (
    .clk    (clk),
    .en     (start_scan | rst),
    .test_en(test_en),
    .gclk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (rst) begin
      scan_beats_q <= '0;
      scan_vectors_q <= '0;
      scan_base_q <= '0;
      scan_threshold_q <= '0;
      scan_k_q <= '0;
    end else begin
      scan_beats_q <= desc_beats;
      scan_vectors_q <= desc_count;
      scan_base_q <= desc_base;
      scan_threshold_q <= desc_threshold;
      scan_k_q <= desc_k;
    end
  end

  // finish request
  tkf_clock_gate u_fin_gate (
    .clk    (clk),
    .en     (enter_finish | rst),
    .test_en(test_en),
    .gclk   (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    if (rst) begin
      fin_drain_q <= 1'b0;
      fin_code_q <= '0;
      fin_vectors_q <= '0;
    end else if (start_reject) begin
      fin_drain_q <= 1'b0;
      fin_code_q <= held_status_q;
      fin_vectors_q <= '0;
    end else begin
      fin_drain_q <= 1'b1;
      fin_code_q <= ST_OK[2:0];
      fin_vectors_q <= scan_vectors_q;
    end
  end

  // outputs
  assign scan_start = scan_start_q;
  assign scan_beats = scan_beats_q;
  assign scan_vectors = scan_vectors_q;
  assign scan_base = scan_base_q;
  assign scan_threshold = scan_threshold_q;
  assign scan_k = scan_k_q;
  assign stream_allow = stream_allow_q;
  assign fin_valid = fin_valid_q;
  assign fin_drain = fin_drain_q;
  assign fin_status = {5'd0, fin_code_q};
  assign fin_vectors = fin_vectors_q;
  assign err_opcode = err_opcode_q;
  assign err_query = err_query_q;
  assign err_scan = err_scan_q;
  assign scan_finishing = scan_finishing_q;
  assign desc_held = held_q;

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

  // the query SRAM is never written while a scan may still read it
  assert property (@(posedge clk) disable iff (rst || !checks_on) ~q_wr_en_q | (~held_q & ~stream_busy));
  // one held descriptor, never overwritten by a query row
  assert property (@(posedge clk) disable iff (rst || !checks_on) ~(take_scan & held_q & ~start));
  assert property (@(posedge clk) disable iff (rst || !checks_on) ~(take_low & held_q));
  assert property (@(posedge clk) disable iff (rst || !checks_on) ~loading_q | query_free);

endmodule
