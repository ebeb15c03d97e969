// Kriens-ATTN joint-attention engine, with four head tiles and the hub.
module kriens_attn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [255:0] npu_in_data,
  input  logic         npu_in_valid,
  output logic         npu_in_ready,
  output logic [255:0] npu_out_data,
  output logic         npu_out_valid,
  output logic [7:0]   npu_out_token,
  output logic [1:0]   npu_out_head,
  input  logic         npu_out_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,         // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  logic       core_reset_n;
  logic       apb_reset_n;
  logic [3:0] tile_rst_n;
  logic       ingress_rst_n;
  logic       egress_rst_n;
  logic       store_rst_n;
  logic       control_rst_n;
  logic       rank_rst_n;
  logic       sync_rst_n;

  sync_2ff u_sync_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_sync_apb_reset (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  // One fan-out register per tile and per hub unit
  always_ff @(posedge clk) begin
    tile_rst_n    <= {4{core_reset_n}};
    ingress_rst_n <= core_reset_n;
    egress_rst_n  <= core_reset_n;
    store_rst_n   <= core_reset_n;
    control_rst_n <= core_reset_n;
    rank_rst_n    <= core_reset_n;
    sync_rst_n    <= core_reset_n;
  end

  // TILE PORTS
  logic [3:0]        tile_in_valid;
  logic [3:0][1:0]   tile_in_kind;
  logic [3:0][7:0]   tile_in_token;
  logic [3:0][255:0] tile_in_data;
  logic [3:0]        tile_qrd_valid;
  logic [3:0][7:0]   tile_qrd_token;
  logic [3:0]        tile_out_valid;
  logic [3:0][7:0]   tile_out_token;
  logic [3:0][255:0] tile_out_data;
  logic [3:0]        tile_out_ready;
  logic [3:0]        tile_live_valid;
  logic [3:0][3:0]   tile_live_word;
  logic [3:0][15:0]  tile_live_bits;
  logic [3:0]        tile_layer_start;
  logic [3:0]        tile_first;
  logic [3:0]        tile_rank;
  logic [3:0][5:0]   tile_center;
  logic [3:0][3:0]   tile_score_shift;
  logic [3:0][7:0]   tile_out_scale;
  logic [3:0][7:0]   tile_qcount;
  logic [3:0]        tile_sync_req;
  logic [3:0]        tile_sync_go;
  logic [3:0]        tile_done;
  logic [3:0][3:0]   tile_qlat;
  logic [3:0]        tile_prob_valid;
  logic [3:0][7:0]   tile_prob_token;
  logic [3:0][7:0]   tile_prob_exp;
  logic [3:0]        tile_prob_recip_valid;
  logic [3:0][16:0]  tile_prob_recip;

  // LAYER CONTROL
  logic         in_offered;
  logic         copy_req;
  logic         copy_done;
  logic [144:0] copy_data;
  logic         layer_setup;
  logic         layer_start;
  logic [207:0] layer_mask;
  logic [7:0]   live_count;
  logic         first_layer;
  logic         rank_layer;
  logic [7:0]   ratio;
  logic [5:0]   center;
  logic [3:0]   score_shift;
  logic [7:0]   out_scale;
  logic         live_valid;
  logic [3:0]   live_word;
  logic [15:0]  live_bits;
  logic         egress_done;
  logic         tiles_done;
  logic         next_mask_valid;
  logic [207:0] next_mask;
  logic [15:0]  qlat;
  logic [237:0] status_data;
  logic         status_changed;

  layer_ctrl u_layer_ctrl (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .in_offered      (in_offered),
    .copy_req        (copy_req),
    .copy_done       (copy_done),
    .copy_data       (copy_data),
    .layer_setup     (layer_setup),
    .layer_start     (layer_start),
    .layer_mask      (layer_mask),
    .live_count      (live_count),
    .first_layer     (first_layer),
    .rank_layer      (rank_layer),
    .ratio           (ratio),
    .center          (center),
    .score_shift     (score_shift),
    .out_scale       (out_scale),
    .live_valid      (live_valid),
    .live_word       (live_word),
    .live_bits       (live_bits),
    .egress_done     (egress_done),
    .tiles_done      (tiles_done),
    .next_mask_valid (next_mask_valid),
    .next_mask       (next_mask),
    .qlat            (qlat),
    .status_data     (status_data),
    .status_changed  (status_changed)
  );

  // INGRESS
  logic         ingress_ready;
  logic         in_accept;
  logic [255:0] beat_data;
  logic         kv_valid;
  logic         kv_value;
  logic         q_valid;
  logic [1:0]   beat_head;
  logic [7:0]   beat_token;
  logic         q_ack;
  logic [7:0]   q_count;

  // The raw reset port blocks a transfer before the synchronized reset lands.
  assign npu_in_ready = ingress_ready & rst_n;
  assign in_accept    = npu_in_valid & npu_in_ready;

  npu_ingress u_ingress (
    .clk         (clk),
    .rst_n       (ingress_rst_n),
    .scan_en     (scan_en),
    .in_valid    (npu_in_valid),
    .in_accept   (in_accept),
    .in_data     (npu_in_data),
    .in_ready    (ingress_ready),
    .in_offered  (in_offered),
    .layer_setup (layer_setup),
    .layer_start (layer_start),
    .layer_mask  (layer_mask),
    .live_count  (live_count),
    .beat_data   (beat_data),
    .kv_valid    (kv_valid),
    .kv_value    (kv_value),
    .q_valid     (q_valid),
    .beat_head   (beat_head),
    .beat_token  (beat_token),
    .q_ack       (q_ack),
    .q_count     (q_count)
  );

  // QUERY STORE
  logic [3:0]           capture_req;
  logic [3:0][7:0]      capture_token;
  logic [3:0][255:0]    capture_data;
  logic [3:0]           write_ack;
  logic                 egress_read;
  logic [7:0]           egress_read_token;
  logic [1:0]           egress_read_head;
  logic [3:0][255:0]    read_data;
  logic [3:0][3:0]      read_tile;
  logic [3:0][7:0][4:0] read_pick;
  logic [3:0][7:0]      returned_addr;
  logic                 egress_return_valid;
  logic [7:0]           egress_return_token;
  logic [1:0]           egress_return_head;
  logic [255:0]         egress_return_data;

  q_crossbar u_store (
    .clk                 (clk),
    .rst_n               (store_rst_n),
    .scan_en             (scan_en),
    .tile_read_req       (tile_qrd_valid),
    .tile_read_token     (tile_qrd_token),
    .tile_write_req      (capture_req),
    .tile_write_token    (capture_token),
    .tile_write_data     (capture_data),
    .tile_write_ack      (write_ack),
    .ingress_req         (q_valid),
    .ingress_token       (beat_token),
    .ingress_head        (beat_head),
    .ingress_data        (beat_data),
    .ingress_ack         (q_ack),
    .egress_req          (egress_read),
    .egress_token        (egress_read_token),
    .egress_head         (egress_read_head),
    .read_data           (read_data),
    .read_tile           (read_tile),
    .read_pick           (read_pick),
    .returned_addr       (returned_addr),
    .egress_return_valid (egress_return_valid),
    .egress_return_token (egress_return_token),
    .egress_return_head  (egress_return_head),
    .egress_return_data  (egress_return_data)
  );

  // HUB REGISTERS NEXT TO EACH TILE
  logic [3:0]      sync_req_q;
  logic [3:0]      done_q;
  logic [3:0][3:0] qlat_q;
  logic [3:0][7:0] rows_written;
  logic            sync_go_q;

  for (genvar h = 0; h < 4; h++) begin : g_hub

    // Tile input, a K/V row from ingress or a Q row from the store. The
    // forward register takes the bank select and sits by the banks, and the
    // input register next to the tile takes the forward register alone. Each
    // 32-bit slice picks a bank by its own copy of the read's destination.
    logic         kv_here;
    logic         q_here;
    logic [7:0]   q_slice;
    logic [7:0]   q_token;
    logic [255:0] forward_next;
    logic         forward_valid;
    logic [1:0]   forward_kind;
    logic [7:0]   forward_token;
    logic [255:0] forward_row;
    logic         forward_clk;
    logic [255:0] in_row;
    logic         in_clk;

    assign kv_here = kv_valid && (beat_head == 2'(h));

    always_comb begin
      q_here       = 1'b0;
      q_slice      = 8'd0;
      q_token      = 8'd0;
      forward_next = '0;
      for (int b = 0; b < 4; b++) begin
        if (read_tile[b][h]) begin
          q_here  = 1'b1;
          q_token = q_token | {returned_addr[b][7:2], 2'(b - h)};
        end
        for (int s = 0; s < 8; s++) begin
          if (read_pick[b][s][h]) begin
            q_slice[s]               = 1'b1;
            forward_next[32*s +: 32] = forward_next[32*s +: 32] | read_data[b][32*s +: 32];
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (!q_slice[s])
          forward_next[32*s +: 32] = beat_data[32*s +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (!tile_rst_n[h]) begin
        forward_valid    <= 1'b0;
        tile_in_valid[h] <= 1'b0;
      end else begin
        forward_valid    <= kv_here || q_here;
        tile_in_valid[h] <= forward_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (q_here) begin
        forward_kind  <= 2'd2;
        forward_token <= q_token;
      end else if (kv_here) begin
        forward_kind  <= {1'b0, kv_value};
        forward_token <= beat_token;
      end
      if (forward_valid) begin
        tile_in_kind[h]  <= forward_kind;
        tile_in_token[h] <= forward_token;
      end
    end

    clock_gate u_gate_forward (
      .clk     (clk),
      .enable  (kv_here || q_here),
      .scan_en (scan_en),
      .gclk    (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      forward_row <= forward_next;
    end

    clock_gate u_gate_in (
      .clk     (clk),
      .enable  (forward_valid),
      .scan_en (scan_en),
      .gclk    (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_row <= forward_row;
    end

    assign tile_in_data[h] = in_row;

    // Mask broadcast and layer controls
    always_ff @(posedge clk) begin
      if (!tile_rst_n[h]) begin
        tile_live_valid[h]  <= 1'b0;
        tile_layer_start[h] <= 1'b0;
        tile_sync_go[h]     <= 1'b0;
      end else begin
        tile_live_valid[h]  <= live_valid;
        tile_layer_start[h] <= layer_start;
        tile_sync_go[h]     <= sync_go_q;
      end
    end

    always_ff @(posedge clk) begin
      tile_live_word[h]   <= live_word;
      tile_live_bits[h]   <= live_bits;
      tile_first[h]       <= first_layer;
      tile_rank[h]        <= rank_layer;
      tile_center[h]      <= center;
      tile_score_shift[h] <= score_shift;
      tile_out_scale[h]   <= out_scale;
      tile_qcount[h]      <= q_count;
      qlat_q[h]           <= tile_qlat[h];
    end

    always_ff @(posedge clk) begin
      if (!tile_rst_n[h]) begin
        sync_req_q[h] <= 1'b0;
        done_q[h]     <= 1'b0;
      end else begin
        sync_req_q[h] <= tile_sync_req[h];
        done_q[h]     <= tile_done[h];
      end
    end

    // Output row capture
    // The hub acknowledges a row once its bank has written it, so ctl_done
    // and the output counts both follow the store.
    logic capture_valid;
    logic capture;
    logic capture_clk;

    assign capture = tile_out_valid[h] && !capture_valid && !tile_out_ready[h];

    always_ff @(posedge clk) begin
      if (!tile_rst_n[h]) begin
        capture_valid     <= 1'b0;
        capture_req[h]    <= 1'b0;
        tile_out_ready[h] <= 1'b0;
      end else begin
        capture_valid     <= capture || (capture_valid && !write_ack[h]);
        capture_req[h]    <= capture;
        tile_out_ready[h] <= write_ack[h];
      end
    end

    always_ff @(posedge clk) begin
      if (capture)
        capture_token[h] <= tile_out_token[h];
    end

    clock_gate u_gate_capture (
      .clk     (clk),
      .enable  (capture),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    logic [255:0] capture_row;

    always_ff @(posedge capture_clk) begin
      capture_row <= tile_out_data[h];
    end

    assign capture_data[h] = capture_row;

    // Output rows written this layer
    always_ff @(posedge clk) begin
      if (!tile_rst_n[h] || layer_setup)
        rows_written[h] <= 8'd0;
      else if (write_ack[h])
        rows_written[h] <= rows_written[h] + 8'd1;
    end
  end

  assign qlat = {qlat_q[3], qlat_q[2], qlat_q[1], qlat_q[0]};

  // BARRIER AND LOCKSTEP START
  logic sync_all_q;
  logic sync_none_q;
  logic sync_armed;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      tiles_done  <= 1'b0;
      sync_all_q  <= 1'b0;
      sync_none_q <= 1'b0;
      sync_armed  <= 1'b1;
      sync_go_q   <= 1'b0;
    end else begin
      tiles_done  <= &done_q;
      sync_all_q  <= &sync_req_q;
      sync_none_q <= ~|sync_req_q;
      sync_go_q   <= sync_all_q && sync_armed;
      if (sync_all_q && sync_armed)
        sync_armed <= 1'b0;
      else if (sync_none_q)
        sync_armed <= 1'b1;
    end
  end

  // TILES
  /* verilator lint_off PINCONNECTEMPTY */
  head_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .in_valid         (tile_in_valid[0]),
    .in_kind          (tile_in_kind[0]),
    .in_token         (tile_in_token[0]),
    .in_data          (tile_in_data[0]),
    .qrd_valid        (tile_qrd_valid[0]),
    .qrd_token        (tile_qrd_token[0]),
    .out_valid        (tile_out_valid[0]),
    .out_token        (tile_out_token[0]),
    .out_data         (tile_out_data[0]),
    .out_ready        (tile_out_ready[0]),
    .live_valid       (tile_live_valid[0]),
    .live_word        (tile_live_word[0]),
    .live_bits        (tile_live_bits[0]),
    .ctl_layer_start  (tile_layer_start[0]),
    .ctl_first        (tile_first[0]),
    .ctl_rank         (tile_rank[0]),
    .ctl_center       (tile_center[0]),
    .ctl_score_shift  (tile_score_shift[0]),
    .ctl_out_scale    (tile_out_scale[0]),
    .ctl_qcount       (tile_qcount[0]),
    .ctl_sync_req     (tile_sync_req[0]),
    .ctl_sync_go      (tile_sync_go[0]),
    .ctl_done         (tile_done[0]),
    .ctl_qlat         (tile_qlat[0]),
    .prob_valid       (tile_prob_valid[0]),
    .prob_token       (tile_prob_token[0]),
    .prob_exp         (tile_prob_exp[0]),
    .prob_recip_valid (tile_prob_recip_valid[0]),
    .prob_recip       (tile_prob_recip[0]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  head_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .in_valid         (tile_in_valid[1]),
    .in_kind          (tile_in_kind[1]),
    .in_token         (tile_in_token[1]),
    .in_data          (tile_in_data[1]),
    .qrd_valid        (tile_qrd_valid[1]),
    .qrd_token        (tile_qrd_token[1]),
    .out_valid        (tile_out_valid[1]),
    .out_token        (tile_out_token[1]),
    .out_data         (tile_out_data[1]),
    .out_ready        (tile_out_ready[1]),
    .live_valid       (tile_live_valid[1]),
    .live_word        (tile_live_word[1]),
    .live_bits        (tile_live_bits[1]),
    .ctl_layer_start  (tile_layer_start[1]),
    .ctl_first        (tile_first[1]),
    .ctl_rank         (tile_rank[1]),
    .ctl_center       (tile_center[1]),
    .ctl_score_shift  (tile_score_shift[1]),
    .ctl_out_scale    (tile_out_scale[1]),
    .ctl_qcount       (tile_qcount[1]),
    .ctl_sync_req     (tile_sync_req[1]),
    .ctl_sync_go      (tile_sync_go[1]),
    .ctl_done         (tile_done[1]),
    .ctl_qlat         (tile_qlat[1]),
    .prob_valid       (tile_prob_valid[1]),
    .prob_token       (tile_prob_token[1]),
    .prob_exp         (tile_prob_exp[1]),
    .prob_recip_valid (tile_prob_recip_valid[1]),
    .prob_recip       (tile_prob_recip[1]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  head_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .in_valid         (tile_in_valid[2]),
    .in_kind          (tile_in_kind[2]),
    .in_token         (tile_in_token[2]),
    .in_data          (tile_in_data[2]),
    .qrd_valid        (tile_qrd_valid[2]),
    .qrd_token        (tile_qrd_token[2]),
    .out_valid        (tile_out_valid[2]),
    .out_token        (tile_out_token[2]),
    .out_data         (tile_out_data[2]),
    .out_ready        (tile_out_ready[2]),
    .live_valid       (tile_live_valid[2]),
    .live_word        (tile_live_word[2]),
    .live_bits        (tile_live_bits[2]),
    .ctl_layer_start  (tile_layer_start[2]),
    .ctl_first        (tile_first[2]),
    .ctl_rank         (tile_rank[2]),
    .ctl_center       (tile_center[2]),
    .ctl_score_shift  (tile_score_shift[2]),
    .ctl_out_scale    (tile_out_scale[2]),
    .ctl_qcount       (tile_qcount[2]),
    .ctl_sync_req     (tile_sync_req[2]),
    .ctl_sync_go      (tile_sync_go[2]),
    .ctl_done         (tile_done[2]),
    .ctl_qlat         (tile_qlat[2]),
    .prob_valid       (tile_prob_valid[2]),
    .prob_token       (tile_prob_token[2]),
    .prob_exp         (tile_prob_exp[2]),
    .prob_recip_valid (tile_prob_recip_valid[2]),
    .prob_recip       (tile_prob_recip[2]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  head_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .in_valid         (tile_in_valid[3]),
    .in_kind          (tile_in_kind[3]),
    .in_token         (tile_in_token[3]),
    .in_data          (tile_in_data[3]),
    .qrd_valid        (tile_qrd_valid[3]),
    .qrd_token        (tile_qrd_token[3]),
    .out_valid        (tile_out_valid[3]),
    .out_token        (tile_out_token[3]),
    .out_data         (tile_out_data[3]),
    .out_ready        (tile_out_ready[3]),
    .live_valid       (tile_live_valid[3]),
    .live_word        (tile_live_word[3]),
    .live_bits        (tile_live_bits[3]),
    .ctl_layer_start  (tile_layer_start[3]),
    .ctl_first        (tile_first[3]),
    .ctl_rank         (tile_rank[3]),
    .ctl_center       (tile_center[3]),
    .ctl_score_shift  (tile_score_shift[3]),
    .ctl_out_scale    (tile_out_scale[3]),
    .ctl_qcount       (tile_qcount[3]),
    .ctl_sync_req     (tile_sync_req[3]),
    .ctl_sync_go      (tile_sync_go[3]),
    .ctl_done         (tile_done[3]),
    .ctl_qlat         (tile_qlat[3]),
    .prob_valid       (tile_prob_valid[3]),
    .prob_token       (tile_prob_token[3]),
    .prob_exp         (tile_prob_exp[3]),
    .prob_recip_valid (tile_prob_recip_valid[3]),
    .prob_recip       (tile_prob_recip[3]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // RANKER
  logic        rank_start;
  logic [3:0]  prob_valid_q;
  logic [31:0] prob_token_q;
  logic [31:0] prob_exp_q;
  logic [3:0]  prob_recip_valid_q;
  logic [67:0] prob_recip_q;

  // Same depth as the tiles' ctl_layer_start and their prob_ streams
  always_ff @(posedge clk) begin
    if (!rank_rst_n) begin
      rank_start         <= 1'b0;
      prob_valid_q       <= 4'd0;
      prob_recip_valid_q <= 4'd0;
    end else begin
      rank_start         <= layer_start;
      prob_valid_q       <= tile_prob_valid;
      prob_recip_valid_q <= tile_prob_recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    prob_token_q <= tile_prob_token;
    prob_exp_q   <= tile_prob_exp;
    prob_recip_q <= tile_prob_recip;
  end

  rank_unit u_rank (
    .clk              (clk),
    .rst_n            (rank_rst_n),
    .scan_en          (scan_en),
    .layer_start      (rank_start),
    .rank_en          (rank_layer),
    .ratio            (ratio),
    .layer_mask       (layer_mask),
    .prob_valid       (prob_valid_q),
    .prob_token       (prob_token_q),
    .prob_exp         (prob_exp_q),
    .prob_recip_valid (prob_recip_valid_q),
    .prob_recip       (prob_recip_q),
    .next_mask_valid  (next_mask_valid),
    .next_mask        (next_mask)
  );

  // EGRESS
  logic egress_valid;
  logic out_take;

  assign npu_out_valid = egress_valid & rst_n;
  assign out_take      = npu_out_valid & npu_out_ready;

  npu_egress u_egress (
    .clk             (clk),
    .rst_n           (egress_rst_n),
    .scan_en         (scan_en),
    .layer_start     (layer_start),
    .layer_mask      (layer_mask),
    .live_count      (live_count),
    .rank_layer      (rank_layer),
    .next_mask_valid (next_mask_valid),
    .next_mask       (next_mask),
    .done            (egress_done),
    .rows_written    (rows_written),
    .read_valid      (egress_read),
    .read_token      (egress_read_token),
    .read_head       (egress_read_head),
    .return_valid    (egress_return_valid),
    .return_token    (egress_return_token),
    .return_head     (egress_return_head),
    .return_data     (egress_return_data),
    .out_take        (out_take),
    .out_valid       (egress_valid),
    .out_data        (npu_out_data),
    .out_token       (npu_out_token),
    .out_head        (npu_out_head)
  );

  // CONFIGURATION AND STATUS
  logic [144:0] committed;
  logic [237:0] status_out;

  cfg_sync u_cfg_sync (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .pclk           (pclk),
    .presetn        (apb_reset_n),
    .scan_en        (scan_en),
    .copy_req       (copy_req),
    .copy_done      (copy_done),
    .copy_data      (copy_data),
    .status_data    (status_data),
    .status_changed (status_changed),
    .committed      (committed),
    .status_out     (status_out)
  );

  apb_regs u_apb_regs (
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .presetn_raw (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .committed   (committed),
    .status_in   (status_out)
  );

endmodule
