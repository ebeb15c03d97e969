// Receives the NPU's K, V and Q rows and routes them to the tiles and the query store.
module npu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // NPU link
  input  logic         in_valid,
  input  logic         in_accept,     // in_valid and the gated ready
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         in_offered,    // in_valid registered, for the frame start

  // Layer control
  input  logic         layer_setup,
  input  logic         layer_start,
  input  logic [207:0] layer_mask,
  input  logic [7:0]   live_count,

  // Forwarded beat
  output logic [255:0] beat_data,
  output logic         kv_valid,
  output logic         kv_value,      // a V row, else a K row
  output logic         q_valid,
  output logic [1:0]   beat_head,
  output logic [7:0]   beat_token,

  // Query store writes
  input  logic         q_ack,         // the bank has written the Q row
  output logic [7:0]   q_count
);

  // SKID BUFFER
  logic         ready_q;
  logic [1:0]   fill;
  logic [11:0]  beats_left;
  logic [1:0]   fill_next;
  logic [11:0]  beats_left_next;
  logic [11:0]  beats_left_less;
  logic         beats_left_one;
  logic         pop;
  logic         entry0_load;
  logic         entry1_load;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [255:0] entry0;
  logic [255:0] entry1;

  // The accept term arrives late from the port, so it only selects between
  // values prepared from flops.
  assign beats_left_less = beats_left - 12'd1;
  assign beats_left_one  = (beats_left == 12'd1);
  assign fill_next       = fill + {1'b0, in_accept} - {1'b0, pop};
  assign beats_left_next = in_accept ? beats_left_less : beats_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      fill       <= 2'd0;
      beats_left <= 12'd0;
      in_offered <= 1'b0;
    end else begin
      ready_q    <= !fill_next[1] && (beats_left != 12'd0) && !(in_accept && beats_left_one);
      fill       <= fill_next;
      in_offered <= in_valid;
      if (layer_start)
        beats_left <= {1'b0, live_count, 3'd0} + {2'b0, live_count, 2'd0};
      else
        beats_left <= beats_left_next;
    end
  end

  assign in_ready = ready_q;

  // The head entry refills from the link, or from entry 1 when the buffer is full.
  assign entry0_load = (in_accept && (fill == 2'd0 || pop)) || (fill[1] && pop);
  assign entry1_load = in_accept && (fill == 2'd1) && !pop;

  clock_gate u_gate_entry0 (
    .clk     (clk),
    .enable  (entry0_load),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  clock_gate u_gate_entry1 (
    .clk     (clk),
    .enable  (entry1_load),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= fill[1] ? entry1 : in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_data;
  end

  // BEAT SEQUENCE
  logic       active;
  logic       q_phase;
  logic [2:0] beat;
  logic [7:0] ordinal;
  logic [7:0] token;
  logic       last_token;
  logic       last_beat;
  logic       search_start;
  logic       search_first;
  logic       search_ready;
  logic [7:0] search_token;
  logic [7:0] pop_token;
  logic       token_known;
  logic       q_busy;

  // Q rows are written straight from beat_data, so a Q beat waits until the
  // bank has acknowledged the previous one.
  assign last_beat   = q_phase ? (beat[1:0] == 2'd3) : (beat == 3'd7);
  assign token_known = (beat != 3'd0) || search_ready;
  assign pop_token   = (beat == 3'd0) ? search_token : token;
  assign pop         = active && (fill != 2'd0) && token_known && !(q_phase && q_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      q_phase <= 1'b0;
      beat    <= 3'd0;
      ordinal <= 8'd0;
    end else if (layer_start) begin
      active  <= 1'b1;
      q_phase <= 1'b0;
      beat    <= 3'd0;
      ordinal <= 8'd0;
    end else if (pop) begin
      if (!last_beat) begin
        beat <= beat + 3'd1;
      end else begin
        beat <= 3'd0;
        if (!last_token) begin
          ordinal <= ordinal + 8'd1;
        end else begin
          ordinal <= 8'd0;
          q_phase <= 1'b1;
          active  <= !q_phase;
        end
      end
    end
  end

  // The ordinal moves at most once per token, so a registered compare is
  // current by the token's last beat.
  always_ff @(posedge clk) begin
    last_token <= (ordinal == live_count - 8'd1);
    if (pop && beat == 3'd0)
      token <= search_token;
  end

  // TOKEN MAPPING
  // Each token takes at least four beats, so the search for its successor,
  // started when its first beat leaves, is ready in time.
  assign search_first = layer_start || (pop && last_beat && last_token);
  assign search_start = search_first || (pop && beat == 3'd0);

  live_search u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .mask       (layer_mask),
    .start      (search_start),
    .from_first (search_first),
    .origin     (search_token),
    .ready      (search_ready),
    .token      (search_token)
  );

  // FORWARDED BEAT
  logic beat_clk;

  clock_gate u_gate_beat (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= entry0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_valid <= 1'b0;
      q_valid  <= 1'b0;
    end else begin
      kv_valid <= pop && !q_phase;
      q_valid  <= pop && q_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      kv_value   <= beat[2];
      beat_head  <= beat[1:0];
      beat_token <= pop_token;
    end
  end

  // Q ROW COMPLETION
  logic [1:0] token_rows;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_setup) begin
      q_busy       <= 1'b0;
      token_rows <= 2'd0;
      q_count      <= 8'd0;
    end else begin
      if (pop && q_phase)
        q_busy <= 1'b1;
      else if (q_ack)
        q_busy <= 1'b0;
      if (q_ack) begin
        token_rows <= token_rows + 2'd1;
        if (token_rows == 2'd3)
          q_count <= q_count + 8'd1;
      end
    end
  end

endmodule
