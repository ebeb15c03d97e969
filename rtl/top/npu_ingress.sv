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

  // LINK REGISTERS
  // The accept term arrives late from the port, so it loads only the landed
  // flop. The landing register takes the link data in every ready cycle, and
  // a beat that lands is always forwarded at the next edge. Ready is set
  // from flops alone, as if every ready cycle brought a beat, and only when
  // that beat can be forwarded at once, so the row path has no select.
  logic         ready_q;
  logic         ready_copy;     // ready_q for the logic here, so ready_q drives only the port side
  logic         ready_next;
  logic         landed;         // a beat was accepted at the last edge
  logic [11:0]  beats_left;     // beats of the layer not yet landed
  logic [11:0]  kv_left;        // K and V beats of the layer not yet landed
  logic         more_beats;
  logic         kv_next;
  logic         q_free;
  logic         q_busy;         // a Q row waits for the store
  logic         land_clk;
  logic [255:0] land_data;

  // A K or V beat can always be forwarded, since the search for its token
  // ends before the token's first beat. A beat that may be a Q row waits
  // until the previous Q row is written. Counting this cycle's possible
  // accept keeps the next beat's kind certain. The search that starts with
  // the last K or V beat ends by the time the first Q row can land.
  assign more_beats = (beats_left > 12'(landed) + 12'(ready_copy));
  assign kv_next    = (kv_left > 12'(landed) + 12'(ready_copy));
  assign q_free     = !landed && !ready_copy && !(q_busy && !q_ack);
  assign ready_next = more_beats && (kv_next || q_free);

  // The raw reset port blocks the link until the synchronized reset has
  // cleared these flops, and they start known from reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      ready_copy <= 1'b0;
      landed     <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      ready_copy <= ready_next;
      landed     <= in_accept;
    end
  end

  always_ff @(posedge clk) begin
    in_offered <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 12'd0;
      kv_left    <= 12'd0;
    end else begin
      if (layer_start) begin
        beats_left <= {1'b0, live_count, 3'd0} + {2'b0, live_count, 2'd0};
        kv_left    <= {1'b0, live_count, 3'd0};
      end else if (landed) begin
        beats_left <= beats_left - 12'd1;
        if (kv_left != 12'd0)
          kv_left <= kv_left - 12'd1;
      end
    end
  end

  assign in_ready = ready_q;

  clock_gate u_gate_land (
    .clk     (clk),
    .enable  (ready_q),
    .scan_en (scan_en),
    .gclk    (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_data <= in_data;
  end

  // BEAT SEQUENCE
  // Every landed beat is forwarded in the next cycle.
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

  assign last_beat   = q_phase ? (beat[1:0] == 2'd3) : (beat == 3'd7);
  assign token_known = (beat != 3'd0) || search_ready;
  assign pop_token   = (beat == 3'd0) ? search_token : token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_phase <= 1'b0;
      beat    <= 3'd0;
      ordinal <= 8'd0;
    end else if (layer_start) begin
      q_phase <= 1'b0;
      beat    <= 3'd0;
      ordinal <= 8'd0;
    end else if (landed) begin
      if (!last_beat) begin
        beat <= beat + 3'd1;
      end else begin
        beat <= 3'd0;
        if (!last_token) begin
          ordinal <= ordinal + 8'd1;
        end else begin
          ordinal <= 8'd0;
          q_phase <= 1'b1;
        end
      end
    end
  end

  // The ordinal moves at most once per token, so a registered compare is
  // current by the token's last beat.
  always_ff @(posedge clk) begin
    last_token <= (ordinal == live_count - 8'd1);
    if (landed && beat == 3'd0)
      token <= search_token;
  end

  a_forward : assert property (@(posedge clk) disable iff (!rst_n) landed |-> token_known && !(q_phase && q_busy));

  // TOKEN MAPPING
  // Each token takes at least four beats, so the search for its successor,
  // started when its first beat leaves, is ready in time.
  assign search_first = layer_start || (landed && last_beat && last_token);
  assign search_start = search_first || (landed && beat == 3'd0);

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
    .enable  (landed),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= land_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_valid <= 1'b0;
      q_valid  <= 1'b0;
    end else begin
      kv_valid <= landed && !q_phase;
      q_valid  <= landed && q_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (landed) begin
      kv_value   <= beat[2];
      beat_head  <= beat[1:0];
      beat_token <= pop_token;
    end
  end

  // Q ROW COMPLETION
  // Q rows are written straight from beat_data, so a Q beat waits until the
  // store has acknowledged the previous one. A beat that lands after the
  // last K or V beat is a Q row.
  logic [1:0] token_rows;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_setup) begin
      q_busy     <= 1'b0;
      token_rows <= 2'd0;
      q_count    <= 8'd0;
    end else begin
      if (landed && kv_left == 12'd0)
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
