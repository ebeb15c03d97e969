// Ranks the live search tokens by the center query's attention and builds the next layer mask.
module rank_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         layer_start,
  input  logic         rank_en,
  input  logic [7:0]   ratio,
  input  logic [207:0] layer_mask,
  input  logic [3:0]   prob_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  prob_token,      // tiles 1 to 3 repeat tile 0's tokens
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  prob_exp,
  input  logic [3:0]   prob_recip_valid,
  input  logic [67:0]  prob_recip,
  output logic         next_mask_valid,
  output logic [207:0] next_mask
);

  localparam int SEARCH_TOKENS = 144;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    COMPUTE,
    SELECT
  } state_t;

  state_t state;
  logic   collecting;
  logic   computing;
  logic   selecting;

  assign collecting = (state == COLLECT);
  assign computing  = (state == COMPUTE);
  assign selecting  = (state == SELECT);

  // EXP QUEUES

  // The tiles send the same keys in index order, so entries at equal queue
  // positions belong to one token and tile 0's token addresses the word.
  logic [2:0] write_ptr [4];
  logic [2:0] read_ptr;
  logic [7:0] queue_exp [4][4];  // [tile][entry]
  logic [7:0] queue_token [4];
  logic [3:0] queue_filled;
  logic [3:0] queue_full;
  logic       queue_pop;
  logic       queue_clk;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      queue_filled[h] = (write_ptr[h] != read_ptr);
      queue_full[h]   = (write_ptr[h] == {~read_ptr[2], read_ptr[1:0]});
    end
  end

  assign queue_pop = &queue_filled;

  clock_gate u_gate_queue (
    .clk     (clk),
    .enable  (collecting & |prob_valid),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int h = 0; h < 4; h++) begin
      if (prob_valid[h])
        queue_exp[h][write_ptr[h][1:0]] <= prob_exp[8*h +: 8];
    end
    if (prob_valid[0])
      queue_token[write_ptr[0][1:0]] <= prob_token[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      for (int h = 0; h < 4; h++)
        write_ptr[h] <= '0;
      read_ptr <= '0;
    end else if (collecting) begin
      for (int h = 0; h < 4; h++) begin
        if (prob_valid[h])
          write_ptr[h] <= write_ptr[h] + 3'd1;
      end
      if (queue_pop)
        read_ptr <= read_ptr + 3'd1;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n)
      collecting && prob_valid[h] && queue_full[h] |-> queue_pop);
  end

  // RECIPROCALS
  logic [16:0] recip [4];
  logic [3:0]  recip_seen;
  logic        recip_clk;

  clock_gate u_gate_recip (
    .clk     (clk),
    .enable  (collecting & |prob_recip_valid),
    .scan_en (scan_en),
    .gclk    (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    for (int h = 0; h < 4; h++) begin
      if (prob_recip_valid[h])
        recip[h] <= prob_recip[17*h +: 17];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start)
      recip_seen <= '0;
    else if (collecting)
      recip_seen <= recip_seen | prob_recip_valid;
  end

  // SEARCH TOKEN WALK
  logic [1:0]   phase;
  logic [7:0]   index;                  // search token index, 144 past the end
  logic         index_valid;
  logic         index_live;
  logic [255:0] search_mask;

  assign search_mask = {112'd0, layer_mask[207:64]};
  assign index_valid = (index < 8'(SEARCH_TOKENS));
  assign index_live  = search_mask[index];

  // PROBABILITY MEMORY
  logic        compute_read;
  logic        compute_write;
  logic        select_read;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        acc_live;
  logic [26:0] acc;
  logic        sum_live;
  logic [26:0] sum;

  assign compute_read  = computing && phase == 2'd0 && index_valid;
  assign compute_write = computing && phase == 2'd1 && index >= 8'd2;
  assign select_read   = selecting && index_valid;

  assign ram_ce = queue_pop | compute_read | compute_write | select_read;
  assign ram_we = queue_pop | compute_write;

  always_comb begin
    if (queue_pop)
      ram_addr = queue_token[read_ptr[1:0]];
    else if (compute_write)
      ram_addr = index + 8'd62;
    else
      ram_addr = index + 8'd64;
  end

  always_comb begin
    if (collecting) begin
      for (int h = 0; h < 4; h++)
        ram_wdata[8*h +: 8] = queue_exp[h][read_ptr[1:0]];
    end else begin
      ram_wdata = {sum_live, 4'd0, sum};
    end
  end

  sram_256x32 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // READ CAPTURE
  logic        read_d1;
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_d1    <= compute_read | select_read;
      word_valid <= read_d1 & selecting;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d1)
      word <= ram_rdata;
  end

  // PROBABILITY SUMS

  // One multiplier serves the four heads in turn. A token takes four cycles.
  // Token i is read in phase 0 of its slot and captured in phase 1. The
  // operands of heads 0 to 3 are registered in phases 1, 2, 3 and 0, the two
  // half products a cycle later and the product a cycle after that, so the
  // sum is complete in phase 0 of slot i+2 and written in phase 1, while
  // phase 0 holds the read of token i+2. Selecting operands a cycle ahead
  // keeps the head select off the multiplier, and the split multiply keeps
  // each stage within the clock.
  logic [1:0]   phase_next;
  logic [1:0]   head_next;
  logic [31:0]  word_next;
  logic [7:0]   exp_operand;
  logic [16:0]  recip_operand;
  logic [20:0]  partial_low;
  logic [20:0]  partial_high;
  logic [24:0]  product;
  logic         word_live;
  logic [15:0]  ratio_sum;              // S' x ratio, added one live token at a time

  assign phase_next = phase + 2'd1;
  assign head_next  = {~phase_next[1], phase_next[0]};
  assign word_next  = read_d1 ? ram_rdata : word;

  always_ff @(posedge clk) begin
    if (computing) begin
      exp_operand   <= word_next[8*head_next +: 8];
      recip_operand <= recip[head_next];
    end
  end

  always_ff @(posedge clk) begin
    if (computing) begin
      partial_low  <= 21'(exp_operand[3:0]) * 21'(recip_operand);
      partial_high <= 21'(exp_operand[7:4]) * 21'(recip_operand);
      product      <= 25'(partial_low) + (25'(partial_high) << 4);
      if (phase == 2'd0) begin
        acc      <= 27'(product);
        acc_live <= word_live;
        sum      <= acc;
        sum_live <= acc_live;
      end else begin
        acc <= acc + 27'(product);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collecting)
      ratio_sum <= '0;
    else if (computing && phase == 2'd1) begin
      word_live <= index_live;
      if (index_live)
        ratio_sum <= ratio_sum + 16'(ratio);
    end
  end

  // THRESHOLD SEARCH

  // Each pass settles two bits of the threshold, from bit 27 down, by counting
  // the live tokens at or above the three trial values. The pass after the
  // last digit is the tie pass, in which all three trials equal the threshold.
  logic [13:0] digit;                   // one-hot, digit i covers bits 2i+1 and 2i
  logic [27:0] digit_low;
  logic [27:0] digit_high;
  logic [27:0] theta;
  logic [27:0] word_sum;
  logic        tie_pass;
  logic [7:0]  keep_count;
  logic [7:0]  above_count;             // count(p > theta), then tokens kept so far
  logic [7:0]  count [1:3];
  logic [3:1]  hit;
  logic        equal;
  logic        hit_valid;
  logic        kept_shift;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      digit_low[2*i]      = digit[i];
      digit_low[2*i + 1]  = 1'b0;
      digit_high[2*i]     = 1'b0;
      digit_high[2*i + 1] = digit[i];
    end
  end

  assign tie_pass   = (digit == '0);
  assign kept_shift = selecting & tie_pass & hit_valid;
  assign word_sum   = {1'b0, word[26:0]};

  // The trial values are registered once theta and the digit have moved, so
  // that each compare starts from flops. The first word of a pass comes at
  // least two cycles after that move.
  logic [27:0] trial_low;
  logic [27:0] trial_high;
  logic [27:0] trial_both;

  always_ff @(posedge clk) begin
    trial_low  <= theta | digit_low;
    trial_high <= theta | digit_high;
    trial_both <= theta | digit_low | digit_high;
  end

  always_ff @(posedge clk) begin
    hit[1] <= word_valid && word[31] && word_sum >= trial_low;
    hit[2] <= word_valid && word[31] && word_sum >= trial_high;
    hit[3] <= word_valid && word[31] && word_sum >= trial_both;
    equal  <= word_sum == theta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= word_valid;
  end

  // PASS CONTROL
  logic       compute_end;
  logic       pass_end;
  logic [3:1] enough;
  logic       tie_room;
  logic       keep;

  assign compute_end = computing && phase == 2'd1 && index == 8'(SEARCH_TOKENS + 1);
  assign pass_end    = selecting && !index_valid && !read_d1 && !word_valid && !hit_valid;
  assign tie_room    = above_count < keep_count;
  assign keep        = hit[1] && (!equal || tie_room);

  always_comb begin
    for (int j = 1; j <= 3; j++)
      enough[j] = count[j] >= keep_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      next_mask_valid <= 1'b0;
    end else if (layer_start) begin
      state           <= rank_en ? COLLECT : IDLE;
      next_mask_valid <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (&recip_seen && !(|queue_filled))
            state <= COMPUTE;
        end
        COMPUTE: begin
          if (compute_end)
            state <= SELECT;
        end
        SELECT: begin
          if (pass_end && tie_pass) begin
            state           <= IDLE;
            next_mask_valid <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (collecting) begin
      phase <= 2'd0;
      index <= 8'd0;
    end else if (computing) begin
      phase <= phase + 2'd1;
      if (compute_end)
        index <= 8'd0;
      else if (phase == 2'd3)
        index <= index + 8'd1;
    end else if (selecting) begin
      if (index_valid)
        index <= index + 8'd1;
      else if (pass_end)
        index <= 8'd0;
    end
  end

  // The last pass that settles a digit below 3 has counted the tokens above
  // the final threshold in the counter of the next trial, so that counter
  // seeds the tie pass, which then adds the ties it keeps.
  always_ff @(posedge clk) begin
    if (compute_end) begin
      keep_count  <= ratio_sum[15:8] + 8'(ratio_sum[7:0] != 8'd0);
      theta       <= '0;
      digit       <= 14'b1 << 13;
      above_count <= '0;
    end else if (pass_end && !tie_pass) begin
      theta <= theta | (enough[2] ? digit_high : '0)
                     | (enough[3] || (enough[1] && !enough[2]) ? digit_low : '0);
      digit <= digit >> 1;
      if (!enough[3])
        above_count <= enough[2] ? count[3] : enough[1] ? count[2] : count[1];
    end else if (kept_shift && hit[1] && equal && tie_room) begin
      above_count <= above_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_end || pass_end) begin
      for (int j = 1; j <= 3; j++)
        count[j] <= '0;
    end else if (hit_valid) begin
      for (int j = 1; j <= 3; j++)
        count[j] <= count[j] + 8'(hit[j]);
    end
  end

  // NEXT MASK

  // The tie pass shifts one bit per search token in index order, so after
  // 144 shifts bit i holds the decision for token 64+i.
  logic [143:0] kept;
  logic         kept_clk;

  clock_gate u_gate_kept (
    .clk     (clk),
    .enable  (kept_shift),
    .scan_en (scan_en),
    .gclk    (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= {keep, kept[143:1]};
  end

  assign next_mask = {kept, layer_mask[63:0]};

endmodule
