module levanzo_tkf
  import tkf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BEAT_BITS-1:0]  vec_data,
  input  logic                  vec_valid,
  output logic                  vec_ready,

  input  logic [CMD_BITS-1:0]   cmd_data,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,

  output logic [RES_BITS-1:0]   res_data,
  output logic                  res_last,
  output logic                  res_valid,
  input  logic                  res_ready,

  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic [RING_BITS-1:0]  ring_in_data,
  input  logic                  ring_in_valid,
  input  logic [5:0]            ring_node_id,
  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  ring_out_valid,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  tkf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  tkf_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // command and scan control
  logic                  q_wr_en;
  logic [5:0]            q_wr_row;
  logic [BEAT_BITS-1:0]  q_wr_data;
  logic                  scan_start;
  logic [6:0]            scan_beats;
  logic [31:0]           scan_vectors;
  logic [31:0]           scan_base;
  logic [31:0]           scan_threshold;
  logic [8:0]            scan_k;
  logic                  stream_allow;
  logic                  stream_busy;
  logic                  stream_drained;
  logic                  pipe_empty;
  logic                  stall;
  logic                  pause;
  logic                  fin_valid;
  logic                  fin_drain;
  logic [7:0]            fin_status;
  logic [31:0]           fin_vectors;
  logic                  fin_ready;
  logic                  fin_done;
  logic                  err_opcode;
  logic                  err_query;
  logic                  err_scan;
  logic [6:0]            query_rows;
  logic                  scan_finishing;
  logic                  desc_held;

  // front end
  logic                  q_rd_en;
  logic [5:0]            q_rd_row;
  logic                  q_pass;
  logic [LANES*8-1:0]    q_elems;
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [31:0]           s1_index;
  logic [LANES*8-1:0]    s1_elems;
  logic                  op_valid;
  logic [LANES*16-1:0]   products;
  logic                  csa_valid;
  logic                  csa_first;
  logic                  csa_last;
  logic [31:0]           csa_index;
  logic [CSA_ROWS*CSA_BITS-1:0] csa_rows;
  logic                  score_valid;
  logic [31:0]           score;
  logic [31:0]           score_index;
  logic                  decided;
  logic                  push_valid;
  entry_t                push_entry;
  logic [1:0]            push_bank;

  // back end
  logic [4:0]            q_free;
  logic [4:0]            q_count;
  logic                  q_empty;
  logic [BANKS-1:0]      cand_valid;
  entry_t                cand_entry [BANKS];
  logic [BANKS-1:0]      cand_ready;
  entry_t                bank_root [BANKS];
  logic [BANKS-1:0]      insert_pulse;
  logic [BANKS-1:0]      bank_idle;
  logic [BANKS-1:0]      bank_clear_busy;
  logic [BANKS-1:0]      drain_start;
  logic [BANKS-1:0]      drain_valid;
  entry_t                drain_entry [BANKS];
  logic [BANKS-1:0]      drain_ready;
  logic [BANKS-1:0]      drain_done;
  logic                  trailer_sent;
  logic [7:0]            trailer_status;

  // ring handshake
  logic                  req_phase;
  logic                  req_write;
  logic [7:0]            req_addr;
  logic [15:0]           req_wdata;
  logic                  ack_phase;
  logic [15:0]           ack_rdata;
  logic [7:0]            ack_status;

  tkf_cmd u_cmd (
    .clk             (clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .q_wr_en         (q_wr_en),
    .q_wr_row        (q_wr_row),
    .q_wr_data       (q_wr_data),
    .scan_start      (scan_start),
    .scan_beats      (scan_beats),
    .scan_vectors    (scan_vectors),
    .scan_base       (scan_base),
    .scan_threshold  (scan_threshold),
    .scan_k          (scan_k),
    .stream_allow    (stream_allow),
    .stream_busy     (stream_busy),
    .stream_drained  (stream_drained),
    .pipe_empty      (pipe_empty),
    .bank_clear_busy (bank_clear_busy),
    .bank_idle       (bank_idle),
    .q_empty         (q_empty),
    .pause           (pause),
    .fin_valid       (fin_valid),
    .fin_drain       (fin_drain),
    .fin_status      (fin_status),
    .fin_vectors     (fin_vectors),
    .fin_ready       (fin_ready),
    .fin_done        (fin_done),
    .err_opcode      (err_opcode),
    .err_query       (err_query),
    .err_scan        (err_scan),
    .query_rows      (query_rows),
    .scan_finishing  (scan_finishing),
    .desc_held       (desc_held)
  );

  // stream landing and query
  tkf_vec_in u_vec_in (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .scan_start     (scan_start),
    .scan_beats     (scan_beats),
    .scan_vectors   (scan_vectors),
    .scan_base      (scan_base),
    .stream_allow   (stream_allow),
    .q_free         (q_free),
    .decided        (decided),
    .stream_busy    (stream_busy),
    .stream_drained (stream_drained),
    .pipe_empty     (pipe_empty),
    .stall          (stall),
    .q_rd_en        (q_rd_en),
    .q_rd_row       (q_rd_row),
    .q_pass         (q_pass),
    .s1_valid       (s1_valid),
    .s1_first       (s1_first),
    .s1_last        (s1_last),
    .s1_index       (s1_index),
    .s1_elems       (s1_elems)
  );

  tkf_query u_query (
    .clk      (clk),
    .rst      (core_rst),
    .test_en  (scan_en),
    .wr_en    (q_wr_en),
    .wr_row   (q_wr_row),
    .wr_data  (q_wr_data),
    .rd_en    (q_rd_en),
    .rd_row   (q_rd_row),
    .rd_pass  (q_pass),
    .rd_elems (q_elems)
  );

  // lane array
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tkf_lane u_lane (
      .clk           (clk),
      .rst           (core_rst),
      .test_en       (scan_en),
      .load_operands (s1_valid),
      .load_product  (op_valid),
      .a             (s1_elems[lane*8 +: 8]),
      .b             (q_elems[lane*8 +: 8]),
      .product       (products[lane*16 +: 16])
    );
  end

  // reduction, accumulation and filter
  tkf_reduce u_reduce (
    .clk       (clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .s1_valid  (s1_valid),
    .s1_first  (s1_first),
    .s1_last   (s1_last),
    .s1_index  (s1_index),
    .op_valid  (op_valid),
    .products  (products),
    .csa_valid (csa_valid),
    .csa_first (csa_first),
    .csa_last  (csa_last),
    .csa_index (csa_index),
    .csa_rows  (csa_rows)
  );

  tkf_accum u_accum (
    .clk         (clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .csa_valid   (csa_valid),
    .csa_first   (csa_first),
    .csa_last    (csa_last),
    .csa_index   (csa_index),
    .csa_rows    (csa_rows),
    .score_valid (score_valid),
    .score       (score),
    .score_index (score_index)
  );

  tkf_filter u_filter (
    .clk         (clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .score_valid (score_valid),
    .score       (score),
    .score_index (score_index),
    .threshold   (scan_threshold),
    .bank_root   (bank_root),
    .decided     (decided),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .push_bank   (push_bank)
  );

  // candidate queue and heap banks
  tkf_cand_queue u_cand_queue (
    .clk        (clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .push_bank  (push_bank),
    .out_valid  (cand_valid),
    .out_entry  (cand_entry),
    .out_ready  (cand_ready),
    .q_free     (q_free),
    .q_count    (q_count),
    .q_empty    (q_empty)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    tkf_heap_bank u_heap_bank (
      .clk          (clk),
      .rst          (core_rst),
      .test_en      (scan_en),
      .scan_k       (scan_k),
      .root         (bank_root[bank]),
      .ins_valid    (cand_valid[bank]),
      .ins_entry    (cand_entry[bank]),
      .ins_ready    (cand_ready[bank]),
      .insert_pulse (insert_pulse[bank]),
      .idle         (bank_idle[bank]),
      .clear_busy   (bank_clear_busy[bank]),
      .drain_start  (drain_start[bank]),
      .drain_valid  (drain_valid[bank]),
      .drain_entry  (drain_entry[bank]),
      .drain_ready  (drain_ready[bank]),
      .drain_done   (drain_done[bank])
    );
  end

  // result port
  tkf_result u_result (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .fin_valid      (fin_valid),
    .fin_drain      (fin_drain),
    .fin_status     (fin_status),
    .fin_vectors    (fin_vectors),
    .fin_ready      (fin_ready),
    .fin_done       (fin_done),
    .drain_start    (drain_start),
    .drain_valid    (drain_valid),
    .drain_entry    (drain_entry),
    .drain_ready    (drain_ready),
    .drain_done     (drain_done),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .trailer_sent   (trailer_sent),
    .trailer_status (trailer_status)
  );

  // registers and ring
  tkf_csr u_csr (
    .clk             (clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .ring_rst        (ring_rst),
    .req_phase       (req_phase),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_phase       (ack_phase),
    .ack_rdata       (ack_rdata),
    .ack_status      (ack_status),
    .decided         (decided),
    .stall           (stall),
    .insert_pulse    (insert_pulse),
    .trailer_sent    (trailer_sent),
    .trailer_status  (trailer_status),
    .err_opcode      (err_opcode),
    .err_query       (err_query),
    .err_scan        (err_scan),
    .query_rows      (query_rows),
    .bank_clear_busy (bank_clear_busy),
    .stream_busy     (stream_busy),
    .scan_finishing  (scan_finishing),
    .desc_held       (desc_held),
    .q_empty         (q_empty),
    .q_count         (q_count),
    .pause           (pause)
  );

  tkf_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .test_en        (scan_en),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_node_id   (ring_node_id),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_phase      (req_phase),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_phase      (ack_phase),
    .ack_rdata      (ack_rdata),
    .ack_status     (ack_status)
  );

endmodule
