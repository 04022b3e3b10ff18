module tkf_heap_bank
  import tkf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,
  input  logic [8:0] scan_k,
  output entry_t     root,
  input  logic       ins_valid,
  input  entry_t     ins_entry,
  output logic       ins_ready,
  output logic       insert_pulse,
  output logic       idle,
  output logic       clear_busy,
  input  logic       drain_start,
  output logic       drain_valid,
  output entry_t     drain_entry,
  input  logic       drain_ready,
  output logic       drain_done
);

  localparam logic [127:0] EMPTY_ROW = {EMPTY_ENTRY, EMPTY_ENTRY};

  typedef enum logic [2:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_DISPATCH,
    ST_SIFT,
    ST_DRAIN
  } state_t;

  function automatic entry_t pick_half(logic [127:0] row, logic upper);
    if (upper)
      return row[127:64];
    return row[63:0];
  endfunction

  function automatic logic [127:0] put_half(logic [127:0] row, logic upper, entry_t value);
    if (upper)
      return {value, row[63:0]};
    return {row[127:64], value};
  endfunction

  // controller registers
  state_t       state_q;
  state_t       state_d;
  logic [3:0]   step_q;
  logic [3:0]   step_d;
  logic         drain_pend_q;
  logic         drain_pend_d;
  logic         insert_pulse_q;
  logic         insert_pulse_d;
  logic         drain_done_q;
  logic         drain_done_d;
  logic [1:0]   p2_q;
  logic [1:0]   p2_d;
  logic         sel_1_q;
  logic         sel_2a_q;
  logic         sel_2b_q;
  logic [8:3]   sel_q;
  logic [8:3]   sel_d;
  logic [8:3]   moved_q;
  logic [8:3]   moved_d;
  logic         ram_ce_q;
  logic         ram_ce_d;
  logic         ram_we_q;
  logic         ram_we_d;
  logic [7:0]   ram_addr_q;
  logic [7:0]   ram_addr_d;
  logic         ram_direct_q;
  logic         ram_direct_d;
  logic         rd_live_q;
  logic [7:0]   rd_addr_q;
  logic [8:0]   row_q;
  logic [8:0]   row_d;
  logic [2:0]   emit_node_q;
  logic [2:0]   emit_node_d;
  logic         flops_done_q;
  logic         flops_done_d;
  logic [1:0]   slot_valid_q;
  logic [1:0]   slot_valid_d;
  logic [1:0]   slot_lo_q;
  logic [1:0]   slot_lo_d;
  logic [1:0]   slot_hi_q;
  logic [1:0]   slot_hi_d;
  logic         head_q;
  logic         head_d;
  logic         tail_q;
  logic         tail_d;

  // data registers
  entry_t       carry_q;
  entry_t       node_q [1:7];
  entry_t       node_d [1:7];
  logic [127:0] row_a_q;
  logic [127:0] row_b_q;
  logic [127:0] ram_wd_q;
  logic [127:0] ram_wd_d;

  // enables
  logic         take;
  logic         ctrl_en;
  logic [7:1]   node_en;
  logic         row_a_en;
  logic         row_b_en;
  logic         wd_en;
  logic         flop_clear;

  // sram port
  logic [7:0]   ram_addr;
  logic [127:0] ram_rd;

  assign take = ins_valid & ins_ready;

  // node flops and dispatch compare
  logic       above_2;
  logic       above_3;
  logic       above_4;
  logic       above_5;
  logic       above_6;
  logic       above_7;
  logic       beat;
  logic       sibling_1;
  logic       sibling_2a;
  logic       sibling_2b;
  logic       sel_1;
  logic       sel_2a;
  logic       sel_2b;
  logic       sel_2;
  entry_t     small_1;
  entry_t     small_2;
  logic       small_2_above;
  logic       move_1;
  logic       move_2;
  logic [3:0] child_2;
  logic       leaf_2;

  assign above_2 = scan_k < 9'd2;
  assign above_3 = scan_k < 9'd3;
  assign above_4 = scan_k < 9'd4;
  assign above_5 = scan_k < 9'd5;
  assign above_6 = scan_k < 9'd6;
  assign above_7 = scan_k < 9'd7;

  // the path of smaller children is registered in the take cycle, so that
  // the dispatch cycle has a single key compare in series
  assign sibling_1 = ~above_3 & beats(node_q[2], node_q[3]);
  assign sibling_2a = ~above_5 & beats(node_q[4], node_q[5]);
  assign sibling_2b = ~above_7 & beats(node_q[6], node_q[7]);

  assign beat = beats(carry_q, node_q[1]);
  assign sel_1 = sel_1_q;
  assign sel_2a = sel_2a_q;
  assign sel_2b = sel_2b_q;
  assign sel_2 = sel_1 ? sel_2b : sel_2a;
  assign small_1 = sel_1 ? node_q[3] : node_q[2];
  assign small_2 = sel_1 ? (sel_2b ? node_q[7] : node_q[6]) : (sel_2a ? node_q[5] : node_q[4]);
  assign small_2_above = sel_1 ? above_6 : above_4;
  assign move_1 = ~above_2 & beats(carry_q, small_1);
  assign move_2 = move_1 & ~small_2_above & beats(carry_q, small_2);
  assign child_2 = {1'b1, sel_1, sel_2, 1'b0};
  assign leaf_2 = {5'd0, child_2} > scan_k;

  // read data of the previous cycle
  logic   mask_lo;
  logic   mask_hi;
  logic   lo_live;
  logic   hi_live;
  entry_t rd_lo;
  entry_t rd_hi;
  logic   sel_rd;
  logic   moved_rd;

  assign rd_lo = ram_rd[63:0];
  assign rd_hi = ram_rd[127:64];
  assign mask_lo = {rd_addr_q, 1'b0} > scan_k;
  assign mask_hi = {rd_addr_q, 1'b1} > scan_k;
  assign lo_live = rd_live_q & ~mask_lo;
  assign hi_live = rd_live_q & ~mask_hi;
  assign sel_rd = hi_live & beats(rd_lo, rd_hi);
  assign moved_rd = lo_live & (sel_rd ? beats(carry_q, rd_hi) : beats(carry_q, rd_lo));

  // path of the hole through the sram levels
  logic [2:0] path_2;
  logic [3:0] path_3;
  logic [4:0] path_4;
  logic [5:0] path_5;
  logic [6:0] path_6;
  logic [7:0] path_7;

  assign path_2 = {1'b1, p2_q};
  assign path_3 = {path_2, sel_q[3]};
  assign path_4 = {path_3, sel_q[4]};
  assign path_5 = {path_4, sel_q[5]};
  assign path_6 = {path_5, sel_q[6]};
  assign path_7 = {path_6, sel_q[7]};

  // next read address straight from the read data, the only sram input not driven by a flop
  assign ram_addr = ram_direct_q ? {rd_addr_q[6:0], sel_rd} : ram_addr_q;

  // drain emission sources
  entry_t       flop_pick;
  logic         flop_live;
  logic [127:0] head_row;
  logic [1:0]   slot_count;
  logic         rd_lo_full;
  logic         rd_hi_full;

  assign flop_pick = node_q[emit_node_q];
  assign flop_live = ({6'd0, emit_node_q} <= scan_k) & (flop_pick != EMPTY_ENTRY);
  assign head_row = head_q ? row_b_q : row_a_q;
  assign rd_lo_full = ~mask_lo & (rd_lo != EMPTY_ENTRY);
  assign rd_hi_full = ~mask_hi & (rd_hi != EMPTY_ENTRY);

  // write data of sift level l: the row read for level l with the hole filled
  // from the smaller child at level l + 1 or from the carry
  logic [127:0] wd_row;
  logic [127:0] wd_next_row;
  logic         wd_upper;
  logic         wd_next_upper;
  logic         wd_next_moved;
  entry_t       wd_value;
  entry_t       hole_2;
  logic         odd_level;

  assign odd_level = (step_q == 4'd4) | (step_q == 4'd8) | (step_q == 4'd10);
  assign wd_row = odd_level ? row_a_q : row_b_q;
  assign wd_next_row = odd_level ? row_b_q : row_a_q;

  always_comb begin
    wd_upper = sel_q[3];
    wd_next_upper = sel_q[4];
    wd_next_moved = moved_q[4];
    case (step_q)
      4'd5: begin
        wd_upper = sel_q[4];
        wd_next_upper = sel_q[5];
        wd_next_moved = moved_q[5];
      end
      4'd8: begin
        wd_upper = sel_q[5];
        wd_next_upper = sel_q[6];
        wd_next_moved = moved_q[6];
      end
      4'd9: begin
        wd_upper = sel_q[6];
        wd_next_upper = sel_q[7];
        wd_next_moved = moved_q[7];
      end
      4'd10: begin
        wd_upper = sel_q[7];
        wd_next_upper = sel_q[8];
        wd_next_moved = moved_q[8];
      end
      4'd11: begin
        wd_upper = sel_q[8];
        wd_next_upper = sel_q[8];
        wd_next_moved = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign wd_value = wd_next_moved ? pick_half(wd_next_row, wd_next_upper) : carry_q;
  assign hole_2 = moved_q[3] ? pick_half(row_a_q, sel_q[3]) : carry_q;

  // controller
  always_comb begin
    state_d = state_q;
    step_d = step_q;
    drain_pend_d = drain_pend_q | drain_start;
    insert_pulse_d = 1'b0;
    drain_done_d = 1'b0;
    p2_d = p2_q;
    sel_d = sel_q;
    moved_d = moved_q;
    ram_ce_d = 1'b0;
    ram_we_d = 1'b0;
    ram_addr_d = ram_addr_q;
    ram_direct_d = 1'b0;
    ram_wd_d = put_half(wd_row, wd_upper, wd_value);
    wd_en = 1'b0;
    row_d = row_q;
    emit_node_d = emit_node_q;
    flops_done_d = flops_done_q;
    slot_valid_d = slot_valid_q;
    slot_lo_d = slot_lo_q;
    slot_hi_d = slot_hi_q;
    head_d = head_q;
    tail_d = tail_q;
    drain_valid = 1'b0;
    drain_entry = flop_pick;
    flop_clear = state_q == ST_CLEAR;
    row_a_en = 1'b0;
    row_b_en = 1'b0;
    slot_count = 2'd0;

    case (state_q)
      ST_CLEAR: begin
        ram_ce_d = 1'b1;
        ram_we_d = 1'b1;
        ram_addr_d = row_q[7:0];
        ram_wd_d = EMPTY_ROW;
        wd_en = 1'b1;
        row_d = row_q + 9'd1;
        if (row_q[7:0] == 8'hFF)
          state_d = ST_IDLE;
      end

      ST_IDLE: begin
        if (drain_pend_q) begin
          state_d = ST_DRAIN;
          drain_pend_d = 1'b0;
          row_d = 9'd4;
          emit_node_d = 3'd1;
          flops_done_d = 1'b0;
          slot_valid_d = 2'b00;
          head_d = 1'b0;
          tail_d = 1'b0;
          ram_wd_d = EMPTY_ROW;
          wd_en = 1'b1;
        end else if (take) begin
          state_d = ST_DISPATCH;
        end
      end

      ST_DISPATCH: begin
        insert_pulse_d = beat;
        state_d = ST_IDLE;
        p2_d = {sel_1, sel_2};
        if (beat & move_2 & ~leaf_2) begin
          state_d = ST_SIFT;
          step_d = 4'd1;
          ram_ce_d = 1'b1;
          ram_addr_d = {6'd1, sel_1, sel_2};
        end
      end

      ST_SIFT: begin
        // steps 1 to 12 access the sram as R3 R4 R5 R6 W3 W4 R7 R8 W5 W6 W7 W8 (Rn reads the
        // row of level n, Wn writes it back). R4, R5, R6 and R8 take their address straight
        // from the previous read, and every write is formed from registered rows one step ahead.
        step_d = step_q + 4'd1;
        case (step_q)
          4'd1: begin
            ram_ce_d = {4'd0, path_2, 2'b00} <= scan_k;
            ram_direct_d = 1'b1;
          end
          4'd2: begin
            sel_d[3] = sel_rd;
            moved_d[3] = moved_rd;
            row_a_en = 1'b1;
            ram_ce_d = moved_rd & ({3'd0, path_2, sel_rd, 2'b00} <= scan_k);
            ram_direct_d = 1'b1;
          end
          4'd3: begin
            sel_d[4] = sel_rd;
            moved_d[4] = moved_rd;
            row_b_en = 1'b1;
            ram_ce_d = moved_q[3] & moved_rd & ({2'd0, path_3, sel_rd, 2'b00} <= scan_k);
            ram_direct_d = 1'b1;
            if (!moved_q[3])
              state_d = ST_IDLE;
          end
          4'd4: begin
            sel_d[5] = sel_rd;
            moved_d[5] = moved_rd;
            row_a_en = 1'b1;
            ram_ce_d = 1'b1;
            ram_we_d = 1'b1;
            ram_addr_d = {5'd0, path_2};
            wd_en = 1'b1;
          end
          4'd5: begin
            sel_d[6] = sel_rd;
            moved_d[6] = moved_rd;
            row_b_en = 1'b1;
            ram_ce_d = moved_q[4];
            ram_we_d = 1'b1;
            ram_addr_d = {4'd0, path_3};
            wd_en = moved_q[4];
            if (!moved_q[4])
              state_d = ST_IDLE;
          end
          4'd6: begin
            ram_ce_d = moved_q[5] & moved_q[6] & ({1'd0, path_6, 1'b0} <= scan_k);
            ram_addr_d = {1'd0, path_6};
            if (!moved_q[5])
              state_d = ST_IDLE;
          end
          4'd7: begin
            ram_ce_d = moved_q[6] & ({path_6, 2'b00} <= scan_k);
            ram_direct_d = 1'b1;
          end
          4'd8: begin
            sel_d[7] = sel_rd;
            moved_d[7] = moved_rd;
            row_a_en = 1'b1;
            ram_ce_d = 1'b1;
            ram_we_d = 1'b1;
            ram_addr_d = {3'd0, path_4};
            wd_en = 1'b1;
          end
          4'd9: begin
            sel_d[8] = sel_rd;
            moved_d[8] = moved_rd;
            row_b_en = 1'b1;
            ram_ce_d = moved_q[6];
            ram_we_d = 1'b1;
            ram_addr_d = {2'd0, path_5};
            wd_en = moved_q[6];
            if (!moved_q[6])
              state_d = ST_IDLE;
          end
          4'd10: begin
            ram_ce_d = moved_q[7];
            ram_we_d = 1'b1;
            ram_addr_d = {1'd0, path_6};
            wd_en = moved_q[7];
            if (!moved_q[7])
              state_d = ST_IDLE;
          end
          4'd11: begin
            ram_ce_d = moved_q[8];
            ram_we_d = 1'b1;
            ram_addr_d = path_7;
            wd_en = moved_q[8];
            if (!moved_q[8])
              state_d = ST_IDLE;
          end
          default: begin
            state_d = ST_IDLE;
          end
        endcase
      end

      ST_DRAIN: begin
        // flop nodes go out first, rows are read ahead into the two row buffers
        if (!flops_done_q) begin
          drain_valid = flop_live;
          if (!flop_live || drain_ready) begin
            if (emit_node_q == 3'd7) begin
              flops_done_d = 1'b1;
              flop_clear = 1'b1;
            end else begin
              emit_node_d = emit_node_q + 3'd1;
            end
          end
        end else if (slot_valid_q[head_q]) begin
          if (slot_lo_q[head_q]) begin
            drain_valid = 1'b1;
            drain_entry = head_row[63:0];
            if (drain_ready) begin
              slot_lo_d[head_q] = 1'b0;
              if (!slot_hi_q[head_q]) begin
                slot_valid_d[head_q] = 1'b0;
                head_d = ~head_q;
              end
            end
          end else if (slot_hi_q[head_q]) begin
            drain_valid = 1'b1;
            drain_entry = head_row[127:64];
            if (drain_ready) begin
              slot_hi_d[head_q] = 1'b0;
              slot_valid_d[head_q] = 1'b0;
              head_d = ~head_q;
            end
          end else begin
            slot_valid_d[head_q] = 1'b0;
            head_d = ~head_q;
          end
        end

        if (rd_live_q) begin
          slot_valid_d[tail_q] = 1'b1;
          slot_lo_d[tail_q] = rd_lo_full;
          slot_hi_d[tail_q] = rd_hi_full;
          tail_d = ~tail_q;
          row_a_en = ~tail_q;
          row_b_en = tail_q;
        end

        // every row read is written back empty in the next cycle
        slot_count = {1'b0, slot_valid_d[0]} + {1'b0, slot_valid_d[1]};
        if (ram_ce_q & ~ram_we_q) begin
          ram_ce_d = 1'b1;
          ram_we_d = 1'b1;
        end else if (({row_q, 1'b0} <= {1'b0, scan_k}) && (slot_count <= 2'd1)) begin
          ram_ce_d = 1'b1;
          ram_addr_d = row_q[7:0];
          row_d = row_q + 9'd1;
        end

        if (flops_done_q && ({row_q, 1'b0} > {1'b0, scan_k}) && !ram_ce_q && !rd_live_q && (slot_valid_q == 2'b00)) begin
          state_d = ST_IDLE;
          drain_done_d = 1'b1;
        end
      end

      default: begin
        state_d = ST_IDLE;
      end
    endcase
  end

  // clock gates
  logic       ctrl_gclk;
  logic       carry_gclk;
  logic [7:1] node_gclk;
  logic       row_a_gclk;
  logic       row_b_gclk;
  logic       wd_gclk;

  assign ctrl_en = (state_q != ST_IDLE) | take | drain_start | drain_pend_q | insert_pulse_q | drain_done_q | rst;

  tkf_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_en),
    .test_en (test_en),
    .gclk    (ctrl_gclk)
  );

  tkf_clock_gate u_carry_gate (
    .clk     (clk),
    .en      (take | rst),
    .test_en (test_en),
    .gclk    (carry_gclk)
  );

  for (genvar n = 1; n <= 7; n++) begin : g_node_gate
    tkf_clock_gate u_node_gate (
      .clk     (clk),
      .en      (node_en[n] | rst),
      .test_en (test_en),
      .gclk    (node_gclk[n])
    );
  end

  tkf_clock_gate u_row_a_gate (
    .clk     (clk),
    .en      (row_a_en | rst),
    .test_en (test_en),
    .gclk    (row_a_gclk)
  );

  tkf_clock_gate u_row_b_gate (
    .clk     (clk),
    .en      (row_b_en | rst),
    .test_en (test_en),
    .gclk    (row_b_gclk)
  );

  tkf_clock_gate u_wd_gate (
    .clk     (clk),
    .en      (wd_en | rst),
    .test_en (test_en),
    .gclk    (wd_gclk)
  );

  // controller registers
  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      state_q <= ST_CLEAR;
      step_q <= 4'd0;
      drain_pend_q <= 1'b0;
      insert_pulse_q <= 1'b0;
      drain_done_q <= 1'b0;
      p2_q <= 2'd0;
      sel_1_q <= 1'b0;
      sel_2a_q <= 1'b0;
      sel_2b_q <= 1'b0;
      sel_q <= '0;
      moved_q <= '0;
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
      ram_addr_q <= 8'd0;
      ram_direct_q <= 1'b0;
      rd_live_q <= 1'b0;
      rd_addr_q <= 8'd0;
      row_q <= 9'd0;
      emit_node_q <= 3'd1;
      flops_done_q <= 1'b0;
      slot_valid_q <= 2'b00;
      slot_lo_q <= 2'b00;
      slot_hi_q <= 2'b00;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      state_q <= state_d;
      step_q <= step_d;
      drain_pend_q <= drain_pend_d;
      insert_pulse_q <= insert_pulse_d;
      drain_done_q <= drain_done_d;
      p2_q <= p2_d;
      sel_1_q <= sibling_1;
      sel_2a_q <= sibling_2a;
      sel_2b_q <= sibling_2b;
      sel_q <= sel_d;
      moved_q <= moved_d;
      ram_ce_q <= ram_ce_d;
      ram_we_q <= ram_we_d;
      ram_addr_q <= ram_addr_d;
      ram_direct_q <= ram_direct_d;
      rd_live_q <= ram_ce_q & ~ram_we_q;
      rd_addr_q <= ram_addr;
      row_q <= row_d;
      emit_node_q <= emit_node_d;
      flops_done_q <= flops_done_d;
      slot_valid_q <= slot_valid_d;
      slot_lo_q <= slot_lo_d;
      slot_hi_q <= slot_hi_d;
      head_q <= head_d;
      tail_q <= tail_d;
    end
  end

  always_ff @(posedge carry_gclk) begin
    carry_q <= ins_entry;
  end

  // node writes, each node on its own gate
  logic dispatch_go;
  logic sift_p2;

  assign dispatch_go = (state_q == ST_DISPATCH) & beat;
  assign sift_p2 = (state_q == ST_SIFT) & (step_q == 4'd3);

  always_comb begin
    node_en[1] = dispatch_go | flop_clear;
    node_en[2] = (dispatch_go & move_1 & ~sel_1) | flop_clear;
    node_en[3] = (dispatch_go & move_1 & sel_1) | flop_clear;
    for (int n = 4; n <= 7; n++) begin
      node_en[n] = (dispatch_go & move_2 & leaf_2 & ({sel_1, sel_2} == 2'(n - 4))) | flop_clear;
      if (sift_p2 && (p2_q == 2'(n - 4)))
        node_en[n] = 1'b1;
    end

    node_d[1] = move_1 ? small_1 : carry_q;
    node_d[2] = move_2 ? small_2 : carry_q;
    node_d[3] = node_d[2];
    for (int n = 4; n <= 7; n++)
      node_d[n] = (state_q == ST_DISPATCH) ? carry_q : hole_2;

    // the clear after reset and the end of the flop drain set every node empty
    if (flop_clear) begin
      for (int n = 1; n <= 7; n++)
        node_d[n] = EMPTY_ENTRY;
    end
  end

  for (genvar n = 1; n <= 7; n++) begin : g_node
    entry_t value_q;

    always_ff @(posedge node_gclk[n]) begin
      value_q <= node_d[n];
    end

    assign node_q[n] = value_q;
  end

  // row buffers, written before every use
  always_ff @(posedge row_a_gclk) begin
    row_a_q <= ram_rd;
  end

  always_ff @(posedge row_b_gclk) begin
    row_b_q <= ram_rd;
  end

  always_ff @(posedge wd_gclk) begin
    ram_wd_q <= ram_wd_d;
  end

  tkf_sram_heap u_heap (
    .clk   (clk),
    .ce    (ram_ce_q),
    .we    (ram_we_q),
    .addr  (ram_addr),
    .wdata (ram_wd_q),
    .rdata (ram_rd)
  );

  // outputs
  assign root = node_q[1];
  assign ins_ready = (state_q == ST_IDLE) & ~drain_pend_q;
  assign idle = (state_q == ST_IDLE) & ~drain_pend_q;
  assign clear_busy = state_q == ST_CLEAR;
  assign insert_pulse = insert_pulse_q;
  assign drain_done = drain_done_q;

  // insert length and nodes above k
  logic [4:0] insert_cycles_q;

  always_ff @(posedge clk) begin
    if (rst)
      insert_cycles_q <= 5'd0;
    else if (take)
      insert_cycles_q <= 5'd1;
    else if ((state_q == ST_DISPATCH) || (state_q == ST_SIFT))
      insert_cycles_q <= insert_cycles_q + 5'd1;
  end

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

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (insert_cycles_q <= 5'd28)
        else $error("heap bank insert longer than 28 cycles");
      for (int n = 2; n <= 7; n++) begin
        assert (n <= scan_k || node_q[n] == EMPTY_ENTRY)
          else $error("heap node %0d above k holds an entry", n);
      end
      if (ram_ce_q && ram_we_q) begin
        assert ({ram_addr, 1'b0} <= scan_k || ram_wd_q[63:0] == EMPTY_ENTRY)
          else $error("heap row %0d written with an entry above k", ram_addr);
        assert ({ram_addr, 1'b1} <= scan_k || ram_wd_q[127:64] == EMPTY_ENTRY)
          else $error("heap row %0d written with an entry above k", ram_addr);
      end
    end
  end

endmodule
