module reduce_reset
  import tkf_pkg::*;
#(
  parameter int MIN_RESET = 32
)
(
  input  logic                  clk,
  input  logic                  rst_n_next,
  input  logic [BEAT_BITS-1:0]  vec_data_next,
  input  logic                  vec_valid_next,
  input  logic                  scan_start_next,
  input  logic [6:0]            scan_beats_next,
  input  logic [31:0]           scan_vectors_next,
  input  logic [31:0]           scan_base_next,
  input  logic                  stream_allow_next,
  input  logic [4:0]            q_free_next,
  input  logic                  decided_next,
  input  logic [LANES*16-1:0]   products_next
);

  // one clk edge in every two solver steps
  (* gclk *) logic step;
  logic clk_last = 1'b0;

  always @(posedge step)
    clk_last <= clk;

  always_comb
    assume (clk != clk_last);

  // inputs change only at clk edges
  logic                 rst_n = 1'b0;
  logic [BEAT_BITS-1:0] vec_data;
  logic                 vec_valid;
  logic                 scan_start;
  logic [6:0]           scan_beats;
  logic [31:0]          scan_vectors;
  logic [31:0]          scan_base;
  logic                 stream_allow;
  logic [4:0]           q_free;
  logic                 decided;
  logic [LANES*16-1:0]  products;
  logic [5:0]           low_cycles = 6'd0;

  // rst_n low from the first cycle, and every assertion lasts at least MIN_RESET cycles
  always_ff @(posedge clk) begin
    if (!rst_n && low_cycles < 6'(MIN_RESET - 1))
      rst_n <= 1'b0;
    else
      rst_n <= rst_n_next;
    if (rst_n)
      low_cycles <= 6'd0;
    else if (low_cycles != 6'd63)
      low_cycles <= low_cycles + 6'd1;
    vec_data <= vec_data_next;
    vec_valid <= vec_valid_next;
    scan_start <= scan_start_next;
    scan_beats <= scan_beats_next;
    scan_vectors <= scan_vectors_next;
    scan_base <= scan_base_next;
    stream_allow <= stream_allow_next;
    q_free <= q_free_next;
    decided <= decided_next;
    products <= products_next;
  end

  // a descriptor that starts a scan has 2 to 64 beats per vector (64 to 2,048 dimensions)
  always_comb
    assume (!scan_start || (scan_beats >= 7'd2 && scan_beats <= 7'd64));

  logic core_rst;

  tkf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  logic                         vec_ready;
  logic                         stream_busy;
  logic                         stream_drained;
  logic                         pipe_empty;
  logic                         stall;
  logic                         q_rd_en;
  logic [5:0]                   q_rd_row;
  logic                         q_pass;
  logic                         s1_valid;
  logic                         s1_first;
  logic                         s1_last;
  logic [INDEX_BITS-1:0]        s1_index;
  logic [LANES*8-1:0]           s1_elems;
  logic                         op_valid;
  logic                         csa_valid;
  logic                         csa_first;
  logic                         csa_last;
  logic [INDEX_BITS-1:0]        csa_index;
  logic [CSA_ROWS*CSA_BITS-1:0] csa_rows;
  logic                         score_valid;
  logic [SCORE_BITS-1:0]        score;
  logic [INDEX_BITS-1:0]        score_index;

  tkf_vec_in u_vec_in (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (1'b0),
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

  tkf_reduce u_reduce (
    .clk       (clk),
    .rst       (core_rst),
    .test_en   (1'b0),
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
    .test_en     (1'b0),
    .csa_valid   (csa_valid),
    .csa_first   (csa_first),
    .csa_last    (csa_last),
    .csa_index   (csa_index),
    .csa_rows    (csa_rows),
    .score_valid (score_valid),
    .score       (score),
    .score_index (score_index)
  );

  // the vector length register powers up free, so the flag check covers resets that start after a scan has
  // loaded it
  logic scan_seen = 1'b0;
  logic reset_seen = 1'b0;
  logic length_known = 1'b0;
  logic rst_last;
  logic first_due;

  always_ff @(posedge clk) begin
    if (scan_start)
      scan_seen <= 1'b1;
    if (core_rst)
      reset_seen <= 1'b1;
    if (core_rst && !rst_last)
      length_known <= scan_seen;
    rst_last <= core_rst;
    if (core_rst)
      first_due <= 1'b1;
    else if (csa_valid)
      first_due <= 1'b0;
  end

  always_comb begin
    if (scan_seen)
      assert (u_vec_in.last_beat_q != 6'd0);
    if (reset_seen && !core_rst) begin
      // the S4 load in the first cycle after a release would carry this flag
      if (rst_last && length_known)
        assert (!u_reduce.prod_last);
      // the first S4 beat after a release starts a vector, so the running score is replaced
      if (first_due && csa_valid)
        assert (csa_first);
    end
  end

endmodule
