// Hardened attention tile for one head.
module head_tile #(
  parameter  int LANES = 16,
  localparam int STEP  = 32 / LANES,
  localparam int PB    = $clog2(STEP)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_token,
  input  logic [255:0] in_data,
  output logic         qrd_valid,
  output logic [7:0]   qrd_token,
  output logic         out_valid,
  output logic [7:0]   out_token,
  output logic [255:0] out_data,
  input  logic         out_ready,
  input  logic         live_valid,
  input  logic [3:0]   live_word,
  input  logic [15:0]  live_bits,
  input  logic         ctl_layer_start,
  input  logic         ctl_first,
  input  logic         ctl_rank,
  input  logic [5:0]   ctl_center,
  input  logic [3:0]   ctl_score_shift,
  input  logic [7:0]   ctl_out_scale,
  input  logic [7:0]   ctl_qcount,
  output logic         ctl_sync_req,
  input  logic         ctl_sync_go,
  output logic         ctl_done,
  output logic [3:0]   ctl_qlat,
  output logic         prob_valid,
  output logic [7:0]   prob_token,
  output logic [7:0]   prob_exp,
  output logic         prob_recip_valid,
  output logic [16:0]  prob_recip,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // INPUT REGISTERS
  logic         reset_n;         // rst_n taken again before its fan-out
  logic         in_valid_q;
  logic [1:0]   in_kind_q;
  logic [7:0]   in_token_q;
  logic [255:0] in_data_q;
  logic         live_valid_q;
  logic [3:0]   live_word_q;
  logic [15:0]  live_bits_q;
  logic         layer_start_q;
  logic         first_q;
  logic         rank_q;
  logic [5:0]   center_q;
  logic [3:0]   score_shift_q;
  logic [7:0]   out_scale_q;
  logic [7:0]   qcount_q;
  logic         sync_go_q;

  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    in_valid_q    <= in_valid;
    in_kind_q     <= in_kind;
    in_token_q    <= in_token;
    in_data_q     <= in_data;
    live_valid_q  <= live_valid;
    live_word_q   <= live_word;
    live_bits_q   <= live_bits;
    layer_start_q <= ctl_layer_start;
    first_q       <= ctl_first;
    rank_q        <= ctl_rank;
    center_q      <= ctl_center;
    score_shift_q <= ctl_score_shift;
    out_scale_q   <= ctl_out_scale;
    qcount_q      <= ctl_qcount;
    sync_go_q     <= ctl_sync_go;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INTERNAL SIGNALS
  logic [207:0] mask;
  logic [PB-1:0] phase;
  logic         qn_valid;
  logic [7:0]   qn_token;
  logic         qn_last;
  logic [255:0] q_next;
  logic         q_take;
  logic         q_load;
  logic         key_rd;
  logic [7:0]   key_addr;
  logic [255:0] key_q;
  logic         val_rd;
  logic [7:0]   val_addr;
  logic [255:0] val_q;
  logic         max_en;
  logic         max_first;
  logic         mval_load;
  logic [15:0]  score;
  logic [15:0]  m_val;
  logic         sc_wr;
  logic         sc_wr_sel;
  logic [7:0]   sc_wr_addr;
  logic         sc_rd;
  logic         sc_rd_sel;
  logic [7:0]   sc_rd_addr;
  logic [15:0]  sc_q;
  logic         e_valid;
  logic         sum_fresh;
  logic         acc_fresh;
  logic         cap_tag;
  logic [7:0]   e_q;
  logic         capture;
  logic         fin_idle;
  logic [7:0]   head_token;
  logic         head_center;
  logic         head_last;
  logic         elem_en;
  logic [4:0]   elem_sel;
  logic [23:0]  elem_q;
  logic [16:0]  recip;
  logic         recip_valid;
  logic         row_taken;
  logic         row_last;

  // CONTROL
  tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .live_valid       (live_valid_q),
    .live_word        (live_word_q),
    .live_bits        (live_bits_q),
    .layer_start      (layer_start_q),
    .rank             (rank_q),
    .center           (center_q),
    .sync_go          (sync_go_q),
    .sync_req         (ctl_sync_req),
    .done             (ctl_done),
    .mask             (mask),
    .phase            (phase),
    .qn_valid         (qn_valid),
    .qn_token         (qn_token),
    .qn_last          (qn_last),
    .q_take           (q_take),
    .q_load           (q_load),
    .key_rd           (key_rd),
    .key_addr         (key_addr),
    .max_en           (max_en),
    .max_first        (max_first),
    .mval_load        (mval_load),
    .sc_wr            (sc_wr),
    .sc_wr_sel        (sc_wr_sel),
    .sc_wr_addr       (sc_wr_addr),
    .sc_rd            (sc_rd),
    .sc_rd_sel        (sc_rd_sel),
    .sc_rd_addr       (sc_rd_addr),
    .val_rd           (val_rd),
    .val_addr         (val_addr),
    .e_valid          (e_valid),
    .sum_fresh        (sum_fresh),
    .acc_fresh        (acc_fresh),
    .cap_tag          (cap_tag),
    .fin_idle         (fin_idle),
    .capture          (capture),
    .head_token       (head_token),
    .head_center      (head_center),
    .head_last        (head_last),
    .row_taken        (row_taken),
    .row_last         (row_last),
    .e_q              (e_q),
    .recip_valid      (recip_valid),
    .recip            (recip),
    .prob_valid       (prob_valid),
    .prob_token       (prob_token),
    .prob_exp         (prob_exp),
    .prob_recip_valid (prob_recip_valid),
    .prob_recip       (prob_recip)
  );

  // QUERY FETCH
  q_fetch u_q_fetch (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .mask        (mask),
    .layer_start (layer_start_q),
    .first       (first_q),
    .qcount      (qcount_q),
    .in_valid    (in_valid_q),
    .in_kind     (in_kind_q),
    .in_token    (in_token_q),
    .in_data     (in_data_q),
    .take        (q_take),
    .qrd_valid   (qrd_valid),
    .qrd_token   (qrd_token),
    .qn_valid    (qn_valid),
    .qn_token    (qn_token),
    .qn_last     (qn_last),
    .q_next      (q_next),
    .qlat        (ctl_qlat)
  );

  // KEY AND VALUE BANKS
  kv_store u_kv (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_key   (in_valid_q && in_kind_q == 2'd0),
    .wr_value (in_valid_q && in_kind_q == 2'd1),
    .wr_addr  (in_token_q),
    .wr_data  (in_data_q),
    .key_rd   (key_rd),
    .key_addr (key_addr),
    .key_q    (key_q),
    .val_rd   (val_rd),
    .val_addr (val_addr),
    .val_q    (val_q)
  );

  // SCORE PASS
  score_unit #(
    .LANES (LANES)
  ) u_score (
    .clk       (clk),
    .scan_en   (scan_en),
    .phase     (phase),
    .q_load    (q_load),
    .q_next    (q_next),
    .key_rd    (key_rd),
    .key_q     (key_q),
    .shift     (score_shift_q),
    .max_en    (max_en),
    .max_first (max_first),
    .mval_load (mval_load),
    .score     (score),
    .m_val     (m_val)
  );

  score_buffer u_scores (
    .clk     (clk),
    .wr_en   (sc_wr),
    .wr_sel  (sc_wr_sel),
    .wr_addr (sc_wr_addr),
    .wr_data (score),
    .rd_en   (sc_rd),
    .rd_sel  (sc_rd_sel),
    .rd_addr (sc_rd_addr),
    .rd_q    (sc_q)
  );

  // VALUE PASS AND FINISH
  softmax_unit #(
    .LANES (LANES)
  ) u_softmax (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .m_val       (m_val),
    .score       (sc_q),
    .e_valid     (e_valid),
    .sum_fresh   (sum_fresh),
    .cap_tag     (cap_tag),
    .out_scale   (out_scale_q),
    .head_token  (head_token),
    .head_center (head_center),
    .head_last   (head_last),
    .elem_q      (elem_q),
    .out_ready   (out_ready),
    .e_q         (e_q),
    .capture     (capture),
    .fin_idle    (fin_idle),
    .elem_en     (elem_en),
    .elem_sel    (elem_sel),
    .recip       (recip),
    .recip_valid (recip_valid),
    .out_valid   (out_valid),
    .out_token   (out_token),
    .out_data    (out_data),
    .row_taken   (row_taken),
    .row_last    (row_last)
  );

  value_unit #(
    .LANES (LANES)
  ) u_value (
    .clk      (clk),
    .scan_en  (scan_en),
    .e_q      (e_q),
    .val_rd   (val_rd),
    .val_q    (val_q),
    .fresh    (acc_fresh),
    .capture  (capture),
    .elem_en  (elem_en),
    .elem_sel (elem_sel),
    .elem_q   (elem_q)
  );

  // PORT CHECKS
  // Rows are written only before the first query of a layer is fetched.
  a_key_port   : assert property (@(posedge clk) disable iff (!reset_n) !(in_valid_q && in_kind_q == 2'd0 && key_rd));
  a_value_port : assert property (@(posedge clk) disable iff (!reset_n) !(in_valid_q && in_kind_q == 2'd1 && val_rd));
  a_score_port : assert property (@(posedge clk) disable iff (!reset_n) !(sc_wr && sc_rd));

endmodule
