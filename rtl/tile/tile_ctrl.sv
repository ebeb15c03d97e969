// Pass slots, live mask, key walk, pipeline tags, ranking sync and the probability stream.
module tile_ctrl #(
  parameter  int LANES = 16,
  localparam int STEP  = 32 / LANES,
  localparam int PB    = $clog2(STEP)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          live_valid,
  input  logic [3:0]    live_word,
  input  logic [15:0]   live_bits,
  input  logic          layer_start,
  input  logic          rank,
  input  logic [5:0]    center,
  input  logic          sync_go,
  output logic          sync_req,
  output logic          done,
  output logic [207:0]  mask,
  output logic [PB-1:0] phase,
  input  logic          qn_valid,
  input  logic [7:0]    qn_token,
  input  logic          qn_last,
  output logic          q_take,
  output logic          q_load,
  output logic          key_rd,
  output logic [7:0]    key_addr,
  output logic          max_en,
  output logic          max_first,
  output logic          mval_load,
  output logic          sc_wr,
  output logic          sc_wr_sel,
  output logic [7:0]    sc_wr_addr,
  output logic          sc_rd,
  output logic          sc_rd_sel,
  output logic [7:0]    sc_rd_addr,
  output logic          val_rd,
  output logic [7:0]    val_addr,
  output logic          e_valid,
  output logic          sum_fresh,
  output logic          acc_fresh,
  output logic          cap_tag,
  input  logic          fin_idle,
  input  logic          capture,
  output logic [7:0]    head_token,
  output logic          head_center,
  output logic          head_last,
  input  logic          row_taken,
  input  logic          row_last,
  input  logic [7:0]    e_q,
  input  logic          recip_valid,
  input  logic [16:0]   recip,
  output logic          prob_valid,
  output logic [7:0]    prob_token,
  output logic [7:0]    prob_exp,
  output logic          prob_recip_valid,
  output logic [16:0]   prob_recip
);

  // Stages after the key read, in cycles. Score writes fall on phase 0 and
  // score reads on phase 1 of a key step.
  localparam int MAX = STEP + 5;           // running maximum
  localparam int WR  = 2 * STEP + 4;       // score write
  localparam int RD  = 2 * STEP + 1;       // score read
  localparam int E2  = RD + STEP + 2;      // exp value
  localparam int VM  = RD + STEP + 3;      // first value product
  localparam int CAP = VM + STEP + 1;      // accumulators complete
  localparam int VR  = VM - 2;             // value read

  logic [12:0]   mask_clk;
  logic          step_end;
  logic [7:0]    key_idx;
  logic          key_have;
  logic          key_last;
  logic          key_arm;
  logic          walk;
  logic [3:0]    age;
  logic          prev_score;
  logic          prev_last;
  logic [7:0]    score_token;
  logic          slot_sv;
  logic          slot_vv;
  logic          slot_cen;
  logic          slot_par;
  logic          slot_first;
  logic [1:0]    cap_count;
  logic [7:0]    tail_token;
  logic          tail_center;
  logic          tail_last;
  logic          go_seen;
  logic          has_value;
  logic          value_only;
  logic          center_slot;
  logic          fin_ok;
  logic          slot_ready;
  logic          start;
  logic          push;
  logic          take_d;

  logic [WR:1]     sv_pipe;
  logic [CAP:1]    vv_pipe;
  logic [VM+STEP-1:1] first_pipe;
  logic [CAP:1]    last_pipe;
  logic [WR:1]     par_pipe;
  logic [VM:1]     cen_pipe;
  logic [7:0]      idx_pipe [1:VM];

  // LIVE MASK
  for (genvar w = 0; w < 13; w++) begin : g_mask
    logic [15:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (live_valid && live_word == 4'(w)),
      .scan_en (scan_en),
      .gclk    (mask_clk[w])
    );

    always_ff @(posedge mask_clk[w])
      word <= live_bits;

    assign mask[16*w +: 16] = word;
  end

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + PB'(1);
  end

  assign step_end = phase == PB'(STEP - 1);

  // KEY WALK
  assign key_arm  = layer_start || (key_rd && key_last);
  assign key_addr = key_idx;

  live_walker u_key_walker (
    .clk   (clk),
    .rst_n (rst_n),
    .mask  (mask),
    .arm   (key_arm),
    .take  (key_rd),
    .idx   (key_idx),
    .have  (key_have),
    .last  (key_last)
  );

  // SLOT START
  // A slot with a value pass may start while the previous pass still waits for
  // its capture only if the finish registers are free, so that capture always
  // comes before the new pass clears the accumulators.
  assign has_value   = prev_score;
  assign value_only  = !qn_valid && prev_score && prev_last;
  assign center_slot = has_value && rank && score_token == {2'b00, center};
  assign fin_ok      = !has_value || cap_count == 2'd0 || (cap_count == 2'd1 && fin_idle);
  assign slot_ready  = !walk && age >= 4'd11 && (qn_valid || value_only) && fin_ok;
  assign start       = step_end && slot_ready && (!center_slot || go_seen);
  assign q_take      = start && qn_valid;
  assign push        = start && has_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk       <= 1'b0;
      age        <= '0;
      prev_score <= 1'b0;
      key_rd     <= 1'b0;
      slot_first <= 1'b0;
      slot_par   <= 1'b0;
    end else begin
      key_rd     <= step_end && (start || walk);
      slot_first <= start;
      if (start)
        walk <= 1'b1;
      else if (key_rd && key_last)
        walk <= 1'b0;
      if (start)
        age <= '0;
      else if (age != 4'd15)
        age <= age + 4'd1;
      if (layer_start)
        prev_score <= 1'b0;
      else if (start)
        prev_score <= qn_valid;
      if (start)
        slot_par <= !slot_par;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start)
      prev_last <= 1'b0;
    else if (q_take)
      prev_last <= qn_last;
    if (q_take)
      score_token <= qn_token;
    if (start) begin
      slot_sv  <= qn_valid;
      slot_vv  <= has_value;
      slot_cen <= center_slot;
    end
  end

  // The last key of the previous slot still meets the query two cycles into the
  // new slot, so the query register loads just before the first key arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_d <= 1'b0;
      q_load <= 1'b0;
    end else begin
      take_d <= q_take;
      q_load <= take_d;
    end
  end

  // RANKING SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_req <= 1'b0;
      go_seen  <= 1'b0;
    end else begin
      sync_req <= center_slot && slot_ready && !go_seen && !(sync_req && sync_go);
      if (start)
        go_seen <= 1'b0;
      else if (sync_req && sync_go)
        go_seen <= 1'b1;
    end
  end

  // CAPTURE QUEUE
  // At most two value passes wait for capture. The head goes to the finish
  // registers at capture and the tail moves up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_count <= '0;
    end else if (push && !capture) begin
      cap_count <= cap_count + 2'd1;
    end else if (capture && !push) begin
      cap_count <= cap_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (cap_count == 2'd0 || (cap_count == 2'd1 && capture))) begin
      head_token  <= score_token;
      head_center <= center_slot;
      head_last   <= prev_last;
    end else if (capture && cap_count == 2'd2) begin
      head_token  <= tail_token;
      head_center <= tail_center;
      head_last   <= tail_last;
    end
    if (push && cap_count == 2'd1 && !capture) begin
      tail_token  <= score_token;
      tail_center <= center_slot;
      tail_last   <= prev_last;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_pipe <= '0;
      vv_pipe <= '0;
    end else begin
      sv_pipe <= {sv_pipe[WR-1:1], key_rd && slot_sv};
      vv_pipe <= {vv_pipe[CAP-1:1], key_rd && slot_vv};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe  <= {first_pipe[VM+STEP-2:1], slot_first};
    last_pipe   <= {last_pipe[CAP-1:1], key_last};
    par_pipe    <= {par_pipe[WR-1:1], slot_par};
    cen_pipe    <= {cen_pipe[VM-1:1], slot_cen};
    idx_pipe[1] <= key_idx;
    for (int s = 2; s <= VM; s++)
      idx_pipe[s] <= idx_pipe[s - 1];
  end

  assign max_en     = sv_pipe[MAX];
  assign max_first  = first_pipe[MAX];
  assign mval_load  = sv_pipe[WR] && last_pipe[WR];
  assign sc_wr      = sv_pipe[WR];
  assign sc_wr_sel  = par_pipe[WR];
  assign sc_wr_addr = idx_pipe[WR];
  assign sc_rd      = vv_pipe[RD];
  assign sc_rd_sel  = !par_pipe[RD];
  assign sc_rd_addr = idx_pipe[RD];
  assign val_rd     = vv_pipe[VR];
  assign val_addr   = idx_pipe[VR];
  assign e_valid    = vv_pipe[E2];
  assign cap_tag    = vv_pipe[CAP] && last_pipe[CAP];

  // The clears of the sum and the accumulators come from flops of their own,
  // since they reach every accumulator bit.
  always_ff @(posedge clk) begin
    sum_fresh <= vv_pipe[VM] && first_pipe[VM];
    acc_fresh <= |(vv_pipe[VM+STEP-1:VM] & first_pipe[VM+STEP-1:VM]);
  end

  // LAYER DONE
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else if (layer_start)
      done <= 1'b0;
    else if (row_taken && row_last)
      done <= 1'b1;
  end

  // PROBABILITY STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_valid       <= 1'b0;
      prob_recip_valid <= 1'b0;
    end else begin
      prob_valid       <= vv_pipe[VM] && cen_pipe[VM];
      prob_recip_valid <= recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vv_pipe[VM] && cen_pipe[VM]) begin
      prob_token <= idx_pipe[VM];
      prob_exp   <= e_q;
    end
    if (recip_valid)
      prob_recip <= recip;
  end

  a_walk_ready : assert property (@(posedge clk) disable iff (!rst_n) key_rd |-> key_have);
  a_slot_phase : assert property (@(posedge clk) disable iff (!rst_n) slot_first |-> phase == '0);

endmodule
