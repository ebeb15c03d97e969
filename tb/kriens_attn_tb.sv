// Self-checking bench of kriens_attn against the reference model.
module kriens_attn_tb;

  import attn_model_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4B41_0100;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TOKENS = 12'h008;
  localparam logic [11:0] ADDR_LAYERS = 12'h00C;
  localparam logic [11:0] ADDR_CENTER = 12'h010;
  localparam logic [11:0] ADDR_SCALE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_QLAT = 12'h044;
  localparam logic [11:0] ADDR_LIVE0 = 12'h080;
  localparam logic [31:0] SHADOW_MASK [7] = '{32'h00FF_007F, 32'h0FFF_000F, 32'h0000_003F, 32'h0000_FF0F,
                                              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam longint STALL_CYCLES = 150000;
  localparam int ERROR_LIMIT = 20;

  // RANDOM STREAMS

  class prng_stream;
    int unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function row_t row(int low, int high);
      row_t value;
      for (int d = 0; d < DIMS; d++)
        value[8*d +: 8] = 8'(range(low, high));
      return value;
    endfunction
  endclass

  prng_stream data_rand;
  prng_stream link_rand;
  prng_stream ready_rand;

  // CLOCKS

  real period_ns = 0.909;
  real pclk_phase_ns = 3.217;
  int seed = 1;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    longint edges;
    edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      edges++;
      #(edges * period_ns * 0.5ns - $realtime);
      clk = ~clk;
    end
  end

  // The APB clock phase moves with the seed and is never a whole number of core periods.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_phase_ns = 1.13 + 0.37 * (seed % 11);
    #(pclk_phase_ns * 1ns);
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN UNDER TEST

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] npu_in_data = '0;
  logic         npu_in_valid = 1'b0;
  wire          npu_in_ready;
  wire  [255:0] npu_out_data;
  wire          npu_out_valid;
  wire  [7:0]   npu_out_token;
  wire  [1:0]   npu_out_head;
  logic         npu_out_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  kriens_attn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .npu_in_data   (npu_in_data),
    .npu_in_valid  (npu_in_valid),
    .npu_in_ready  (npu_in_ready),
    .npu_out_data  (npu_out_data),
    .npu_out_valid (npu_out_valid),
    .npu_out_token (npu_out_token),
    .npu_out_head  (npu_out_head),
    .npu_out_ready (npu_out_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE

  typedef struct packed {
    row_t data;
    int   layer;                      // layer number over the whole run
    int   index;                      // beat number inside the layer
    int   gap;                        // idle cycles before the beat
    int   after_out;                  // egress beats of its layer that go out before it
    bit   first;
  } in_beat_t;

  typedef struct packed {
    row_t       data;
    logic [7:0] token;
    logic [1:0] head;
    int         layer;
    int         index;
    bit         last;
  } out_beat_t;

  typedef struct packed {
    logic [31:0]  status;
    logic [223:0] live;
  } snapshot_t;

  localparam snapshot_t RESET_SNAPSHOT = '0;

  string test_name = "workload";
  int error_count = 0;
  longint beats_in_total = 0;
  longint beats_out_total = 0;
  longint last_progress = 0;
  int frames_total = 0;

  in_beat_t in_queue [$];
  out_beat_t out_expected [$];
  longint layer_first_cycle [int];
  longint layer_last_cycle [int];
  int layer_live [int];
  int layer_highest_kept [int];
  mask_t layer_next_mask [int];
  int layer_out_count [int];          // egress beats transferred per layer
  int frames_queued = 0;              // frames since the last core reset
  int layers_queued = 0;

  logic [31:0] shadow [7] = '{default: '0};
  config_t committed = '0;
  snapshot_t allowed [$];             // snapshots that STATUS and LIVE may show now
  snapshot_t expected_idle = '0;      // the snapshot after the last queued frame
  bit cfg_error_allowed = 1'b0;       // a failed copy may be on show, with any layer and mask
  bit qlat_zero_expected = 1'b1;      // QLAT is still at its reset value
  int qlat_first_checks = 0;          // QLAT checked against first-layer snapshots
  int qlat_later_checks = 0;          // and against later layers and frame ends

  int data_spread = 20;               // aimed spread of the scores
  int data_dup_percent = 10;          // search keys that copy an earlier key, for ties in p
  int data_extreme_percent = 0;       // rows at the ends of the INT8 range
  mask_t data_steer_set = '0;         // search keys that the center query favours
  int data_steer_layer = -1;
  int data_steer_divisor = 4;         // spread of the steered rows as a fraction of their range
  int q_hold_layer = -1;              // layer of its frame whose Q rows of one token wait for egress
  int q_hold_position = 0;            // live position of that token

  // REPORTING

  function automatic string now_text();
    return $sformatf("[%s %0.3f ns cycle %0d]", test_name, $realtime / 1ns, cycle);
  endfunction

  function automatic void note(string message);
    $display("%s %s", now_text(), message);
  endfunction

  function automatic void finish_run();
    note($sformatf("beats in %0d, beats out %0d, frames %0d, errors %0d", beats_in_total, beats_out_total,
                   frames_total, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %s %s", now_text(), message);
    if (error_count >= ERROR_LIMIT) begin
      note($sformatf("stopping after %0d errors", error_count));
      finish_run();
    end
  endfunction

  // REGISTER MODEL

  class register_map;

    static function snapshot_t make_snapshot(bit busy, bit cfg_error, int layer, int frames, mask_t mask);
      snapshot_t snapshot = '0;
      snapshot.status[0] = busy;
      snapshot.status[1] = cfg_error;
      snapshot.status[7:4] = 4'(layer);
      snapshot.status[15:8] = 8'(frames);
      snapshot.live = {16'h0000, mask};
      return snapshot;
    endfunction

    static function bit status_allowed(logic [31:0] value);
      foreach (allowed[i])
        if (allowed[i].status == value)
          return 1'b1;
      return cfg_error_allowed && value[1] && value[3:2] == 2'b00 && value[31:16] == 16'h0000;
    endfunction

    static function bit live_allowed(int word, logic [31:0] value);
      foreach (allowed[i])
        if (allowed[i].live[32*word +: 32] == value)
          return 1'b1;
      return cfg_error_allowed && (word < 6 || value[31:16] == 16'h0000);
    endfunction

    // QLAT is cleared at frame start, and every tile reads each live query of a layer. A snapshot loads when the
    // crossing is free, so a first-layer snapshot shows a cleared QLAT only if it cannot load after the first Q
    // read; the caller says so with first_clear.
    static function void check_qlat(logic [31:0] status, logic [31:0] qlat, bit first_clear);
      bit busy = status[0];
      int layer = int'(status[7:4]);
      int frames = int'(status[15:8]);

      if (status[1] || (!busy && frames == 0) || (busy && layer == 0 && !first_clear))
        return;
      if (busy && layer == 0) begin
        qlat_first_checks++;
        if (qlat !== 32'h0000_0000)
          report_error($sformatf("QLAT read %h with STATUS %h, expected 0 at the first layer of a frame", qlat,
                                 status));
      end else begin
        qlat_later_checks++;
        for (int h = 0; h < HEADS; h++)
          if (qlat[4*h +: 4] == 4'd0)
            report_error($sformatf("QLAT read %h with STATUS %h shows no Q read for tile %0d", qlat, status, h));
      end
    endfunction

    static function config_t shadow_config();
      config_t cfg;
      cfg.template_count = shadow[0][6:0];
      cfg.search_count = shadow[0][23:16];
      cfg.layer_count = shadow[1][3:0];
      cfg.rank = shadow[1][27:16];
      cfg.center = shadow[2][5:0];
      cfg.score_shift = shadow[3][3:0];
      cfg.out_scale = shadow[3][15:8];
      cfg.ratio = {shadow[6], shadow[5], shadow[4]};
      return cfg;
    endfunction

    static function logic [223:0] config_words(config_t cfg);
      logic [223:0] words = '0;
      words[31:0] = {8'h00, cfg.search_count, 9'h000, cfg.template_count};
      words[63:32] = {4'h0, cfg.rank, 12'h000, cfg.layer_count};
      words[95:64] = {26'h0, cfg.center};
      words[127:96] = {16'h0000, cfg.out_scale, 4'h0, cfg.score_shift};
      words[223:128] = cfg.ratio;
      return words;
    endfunction

    static function void check_read(logic [11:0] addr, logic [31:0] value, bit slverr);
      int word = int'(addr[11:2]);
      logic [31:0] expected = '0;
      bit expect_error = 1'b0;
      bit compare = 1'b1;

      if (word == 0) begin
        expected = ID_VALUE;
      end else if (word == 1) begin
        expected = '0;
      end else if (word >= 2 && word <= 8) begin
        expected = shadow[word - 2];
      end else if (word == 16) begin
        compare = 1'b0;
        if (!status_allowed(value))
          report_error($sformatf("STATUS read %h, which no snapshot of this run allows", value));
      end else if (word == 17) begin
        compare = qlat_zero_expected;
        if (value[31:16] != 16'h0000)
          report_error($sformatf("QLAT read %h with unused bits set", value));
      end else if (word >= 32 && word <= 38) begin
        compare = 1'b0;
        if (!live_allowed(word - 32, value))
          report_error($sformatf("LIVE%0d read %h, which no snapshot of this run allows", word - 32, value));
      end else begin
        expect_error = 1'b1;
      end

      if (slverr !== expect_error)
        report_error($sformatf("read of %h gave PSLVERR %b, expected %b", addr, slverr, expect_error));
      if (compare && value !== expected)
        report_error($sformatf("read of %h gave %h, expected %h", addr, value, expected));
    endfunction

    static function void check_write(logic [11:0] addr, logic [31:0] value, bit slverr);
      int word = int'(addr[11:2]);
      bit expect_error = 1'b1;

      if (word == 1) begin
        expect_error = 1'b0;
        if (value[0])
          committed = shadow_config();
      end else if (word >= 2 && word <= 8) begin
        expect_error = 1'b0;
        shadow[word - 2] = value & SHADOW_MASK[word - 2];
      end

      if (slverr !== expect_error)
        report_error($sformatf("write of %h to %h gave PSLVERR %b, expected %b", value, addr, slverr,
                               expect_error));
    endfunction

    static function void apb_reset();
      for (int i = 0; i < 7; i++)
        shadow[i] = '0;
      committed = '0;
      allowed.push_back(RESET_SNAPSHOT);
    endfunction

  endclass

  // FRAME PLANNING

  class frame_builder;

    static function config_t make_config(int template_count, int search_count, int layer_count, int rank,
                                         int center, int score_shift, int out_scale);
      config_t cfg;
      cfg.template_count = 7'(template_count);
      cfg.search_count = 8'(search_count);
      cfg.layer_count = 4'(layer_count);
      cfg.rank = 12'(rank);
      cfg.center = 6'(center);
      cfg.score_shift = 4'(score_shift);
      cfg.out_scale = 8'(out_scale);
      // Ratios of layers that do not rank are random, because the design must ignore them.
      for (int i = 0; i < MAX_LAYERS; i++)
        cfg.ratio[8*i +: 8] = 8'(data_rand.range(0, 255));
      return cfg;
    endfunction

    static function config_t with_ratio(config_t cfg, int layer, int ratio);
      config_t result = cfg;
      result.ratio[8*layer +: 8] = 8'(ratio);
      return result;
    endfunction

    static function int qk_range(int score_shift);
      real range = $sqrt(3.0 * data_spread * (2.0 ** score_shift) / 5.657);
      if (range < 1.0)
        return 1;
      if (range > 127.0)
        return 127;
      return int'(range);
    endfunction

    static function row_t make_row(int range);
      int pick = data_rand.below(100);
      if (pick < data_extreme_percent / 2)
        return {DIMS{8'h7F}};
      if (pick < data_extreme_percent)
        return {DIMS{8'h80}};
      return data_rand.row(-range, range);
    endfunction

    static function row_t steered_row(int range, bit favour);
      row_t value;
      int spread = (range >= data_steer_divisor) ? range / data_steer_divisor : 1;
      for (int d = 0; d < DIMS; d++)
        value[8*d +: 8] = favour ? 8'(range - data_rand.range(0, spread)) : 8'(-range + data_rand.range(0, spread));
      return value;
    endfunction

    // Frame plan from the model
    static function void queue_frame(config_t cfg, bit quiet = 1'b0);
      attn_layer model = new();
      mask_t mask = first_mask(cfg);
      int range = qk_range(int'(cfg.score_shift));
      int layer_count = int'(cfg.layer_count);

      for (int l = 0; l < layer_count; l++) begin
        int live [$];
        int seq = layers_queued;
        int index = 0;
        int highest = -1;
        int last_token = 0;
        int center_keys = 0;
        out_beat_t out_beat;
        in_beat_t in_beat;

        for (int t = 0; t < TOKENS; t++)
          if (mask[t])
            live.push_back(t);
        model.mask = mask;
        model.rank = layer_ranks(cfg, l);
        model.center = int'(cfg.center);
        model.ratio = layer_ratio(cfg, l);
        model.score_shift = int'(cfg.score_shift);
        model.out_scale = int'(cfg.out_scale);

        // Rows of the live tokens
        foreach (live[i]) begin
          int t = live[i];
          bit steer = (data_steer_set != '0) && (l == data_steer_layer);
          bit copy = (t >= SEARCH_BASE) && (i > 0) && (data_rand.below(100) < data_dup_percent);
          int source = copy ? live[data_rand.below(i)] : t;
          for (int h = 0; h < HEADS; h++) begin
            if (steer && t >= SEARCH_BASE)
              model.k_row[t][h] = steered_row(range, data_steer_set[t]);
            else if (copy)
              model.k_row[t][h] = model.k_row[source][h];
            else
              model.k_row[t][h] = make_row(range);
            model.v_row[t][h] = data_rand.row(-128, 127);
            if (steer && t == int'(cfg.center))
              model.q_row[t][h] = steered_row(range, 1'b1);
            else
              model.q_row[t][h] = make_row(range);
          end
        end

        model.run();

        // Ingress beats in link order
        in_beat = '0;
        in_beat.layer = seq;
        foreach (live[i]) begin
          for (int h = 0; h < HEADS; h++) begin
            in_beat.data = model.k_row[live[i]][h];
            in_beat.index = index++;
            in_beat.first = (in_beat.index == 0);
            in_queue.push_back(in_beat);
          end
          for (int h = 0; h < HEADS; h++) begin
            in_beat.data = model.v_row[live[i]][h];
            in_beat.index = index++;
            in_beat.first = 1'b0;
            in_queue.push_back(in_beat);
          end
        end
        foreach (live[i]) begin
          for (int h = 0; h < HEADS; h++) begin
            // Egress counts follow the live positions only where every live token goes out.
            bit hold = (l == q_hold_layer) && (i == q_hold_position) && (h == 0) && model.out_mask == model.mask;
            in_beat.data = model.q_row[live[i]][h];
            in_beat.index = index++;
            in_beat.first = 1'b0;
            in_beat.after_out = hold ? HEADS * (q_hold_position - 2) : 0;
            in_queue.push_back(in_beat);
          end
        end

        // Expected egress beats
        for (int t = 0; t < TOKENS; t++)
          if (model.out_mask[t])
            last_token = t;
        out_beat = '0;
        out_beat.layer = seq;
        index = 0;
        for (int t = 0; t < TOKENS; t++) begin
          if (model.out_mask[t]) begin
            if (t >= SEARCH_BASE)
              highest = t;
            for (int h = 0; h < HEADS; h++) begin
              out_beat.data = model.out_row[t][h];
              out_beat.token = 8'(t);
              out_beat.head = 2'(h);
              out_beat.index = index++;
              out_beat.last = (t == last_token) && (h == HEADS - 1);
              out_expected.push_back(out_beat);
            end
          end
        end

        layer_live[seq] = live.size();
        layer_highest_kept[seq] = highest;
        layer_next_mask[seq] = model.next_mask;
        layer_out_count[seq] = 0;
        allowed.push_back(register_map::make_snapshot(1'b1, 1'b0, l, frames_queued, mask));
        for (int t = 0; t < TOKENS; t++)
          if (model.exp_center[0][t] > 0)
            center_keys++;
        if (!quiet)
          note($sformatf("layer %0d (layer %0d of its frame): %0d live, %0d keys with nonzero center E in head 0",
                         seq, l, live.size(), center_keys));
        if (!quiet && model.rank)
          note($sformatf("layer %0d ranks at ratio %0d and keeps %0d of %0d search tokens, the highest being %0d", seq,
                         model.ratio, model.kept, model.live_search, highest));
        mask = model.next_mask;
        layers_queued++;
      end

      frames_queued++;
      frames_total++;
      qlat_zero_expected = 1'b0;
      expected_idle = register_map::make_snapshot(1'b0, 1'b0, layer_count - 1, frames_queued, mask);
      allowed.push_back(expected_idle);
    endfunction

  endclass

  // APB MASTER

  typedef struct packed {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          immediate;           // setup phase at once, between two pclk edges
  } apb_request_t;

  // The master drives its signals 1 ns after a pclk edge and never at the edge itself, because the
  // simulator may let a process woken by an edge change what the design samples at that same edge.
  apb_request_t apb_requests [$];
  realtime presetn_rise = 0.0;
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result = '0;
  event apb_kick;
  event apb_done;

  always @(posedge presetn)
    presetn_rise = $realtime;

  initial begin
    apb_request_t request;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int waits;
    realtime start;

    forever begin
      while (apb_requests.size() == 0)
        @(apb_kick);
      request = apb_requests.pop_front();
      rdata = '0;
      slverr = 1'b0;
      done = 1'b0;
      waits = 0;
      start = $realtime;

      if (request.immediate) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.data;
      end else begin
        @(posedge pclk);
        #1ns;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.data;
      end

      // A transfer cut short by presetn is dropped and not checked.
      @(posedge pclk);
      if (presetn) begin
        #1ns;
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn)
            break;
          if (apb_pready) begin
            rdata = apb_prdata;
            slverr = apb_pslverr;
            done = 1'b1;
            break;
          end
          waits++;
          if (waits > 1000) begin
            report_error($sformatf("APB transfer at %h not answered in 1000 cycles", request.addr));
            break;
          end
        end
      end
      #1ns;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;

      // Wait states are allowed only while the synchronized APB reset may still be on.
      if (done && waits > 0 && start - presetn_rise > 60ns)
        report_error($sformatf("APB transfer at %h took %0d wait states outside reset", request.addr, waits));
      if (done && request.write)
        register_map::check_write(request.addr, request.data, slverr);
      else if (done)
        register_map::check_read(request.addr, rdata, slverr);
      apb_result = rdata;
      apb_completed++;
      ->apb_done;
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, bit immediate,
                            output logic [31:0] value);
    int ticket;
    apb_request_t request;
    apb_issued++;
    ticket = apb_issued;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.immediate = immediate;
    apb_requests.push_back(request);
    ->apb_kick;
    while (apb_completed < ticket)
      @(apb_done);
    value = apb_result;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] value, input bit immediate = 1'b0);
    apb_access(1'b0, addr, '0, immediate, value);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] value, bit immediate = 1'b0);
    logic [31:0] unused;
    apb_access(1'b1, addr, value, immediate, unused);
  endtask

  task automatic program_config(config_t cfg, bit commit = 1'b1);
    logic [223:0] words = register_map::config_words(cfg);
    for (int i = 0; i < 7; i++)
      apb_write(ADDR_TOKENS + 12'(4*i), words[32*i +: 32]);
    if (commit)
      apb_write(ADDR_CTRL, 32'h0000_0001);
  endtask

  task automatic read_shadows();
    logic [31:0] value;
    for (int i = 0; i < 7; i++)
      apb_read(ADDR_TOKENS + 12'(4*i), value);
  endtask

  // Whole snapshot once STATUS settles
  task automatic check_snapshot(snapshot_t target, int timeout_us = 200);
    logic [31:0] value;
    realtime deadline = $realtime + timeout_us * 1us;

    forever begin
      apb_read(ADDR_STATUS, value);
      if (value == target.status)
        break;
      if ($realtime > deadline) begin
        report_error($sformatf("STATUS stayed %h, expected %h", value, target.status));
        return;
      end
      repeat (8)
        @(posedge pclk);
    end

    for (int i = 0; i < 7; i++) begin
      apb_read(ADDR_LIVE0 + 12'(4*i), value);
      if (value !== target.live[32*i +: 32])
        report_error($sformatf("LIVE%0d read %h with STATUS %h, expected %h", i, value, target.status,
                               target.live[32*i +: 32]));
    end
    apb_read(ADDR_QLAT, value);
    register_map::check_qlat(target.status, value, 1'b0);
    apb_read(ADDR_STATUS, value);
    if (value !== target.status)
      report_error($sformatf("STATUS changed to %h while the core was idle, expected %h", value, target.status));
    allowed.delete();
    allowed.push_back(target);
  endtask

  // QLAT of each snapshot that stays on show for a STATUS read before and after it. The first layer's K/V
  // phase outlasts two status transfers from 32 live tokens on, so its snapshot loads before any Q read.
  task automatic watch_frame(int first_seq);
    logic [31:0] status_first;
    logic [31:0] qlat;
    logic [31:0] status_second;
    int first_checks = qlat_first_checks;
    int later_checks = qlat_later_checks;
    bit first_clear = layer_live[first_seq] >= 32;

    while (in_queue.size() > 0 || out_expected.size() > 0) begin
      apb_read(ADDR_STATUS, status_first);
      apb_read(ADDR_QLAT, qlat);
      apb_read(ADDR_STATUS, status_second);
      if (status_second == status_first)
        register_map::check_qlat(status_first, qlat, first_clear);
      check_stall("reading the status during the frame");
    end
    note($sformatf("QLAT checked against %0d first-layer and %0d later snapshots", qlat_first_checks - first_checks,
                   qlat_later_checks - later_checks));
    if ((first_clear && qlat_first_checks == first_checks) || qlat_later_checks == later_checks)
      report_error($sformatf("bench: QLAT was checked %0d times in a first layer and %0d times later in the frame",
                             qlat_first_checks - first_checks, qlat_later_checks - later_checks));
  endtask

  task automatic wait_cfg_error();
    logic [31:0] value;
    realtime deadline = $realtime + 50us;
    forever begin
      apb_read(ADDR_STATUS, value);
      if (value[1])
        break;
      if ($realtime > deadline) begin
        report_error("CFG_ERROR not set after an illegal copy");
        break;
      end
      repeat (8)
        @(posedge pclk);
    end
  endtask

  // INGRESS DRIVER

  bit in_enable = 1'b0;
  int in_gap_percent = 0;
  int in_gap_max = 1;
  int in_idle = 0;
  bit in_handshake = 1'b0;
  in_beat_t in_taken;

  always @(posedge clk) begin
    in_handshake = npu_in_valid && npu_in_ready;

    if (in_handshake) begin
      if (in_queue.size() == 0) begin
        report_error("ingress accepted a beat that the bench did not offer");
      end else begin
        in_taken = in_queue.pop_front();
        if (in_taken.first) begin
          layer_first_cycle[in_taken.layer] = cycle;
          if (out_expected.size() > 0 && out_expected[0].layer < in_taken.layer)
            report_error($sformatf("layer %0d took its first beat before the last egress beat of layer %0d",
                                   in_taken.layer, out_expected[0].layer));
        end
      end
      beats_in_total++;
      last_progress = cycle;
    end

    // Idle cycles carry random data
    if (!npu_in_valid || in_handshake || !in_enable) begin
      if (in_enable && in_queue.size() > 0) begin
        if (in_idle == 0 && in_queue[0].gap > 0) begin
          in_idle = in_queue[0].gap;
          in_queue[0].gap = 0;
        end else if (in_idle == 0 && in_gap_percent > 0 && link_rand.below(100) < in_gap_percent) begin
          in_idle = link_rand.range(1, in_gap_max);
        end
        if (in_idle > 0) begin
          in_idle--;
          npu_in_valid <= 1'b0;
          npu_in_data <= link_rand.row(-128, 127);
        end else if (layer_out_count[in_queue[0].layer] < in_queue[0].after_out) begin
          npu_in_valid <= 1'b0;
          npu_in_data <= link_rand.row(-128, 127);
        end else begin
          npu_in_valid <= 1'b1;
          npu_in_data <= in_queue[0].data;
        end
      end else begin
        npu_in_valid <= 1'b0;
      end
    end
  end

  // EGRESS MONITOR

  int out_ready_percent = 100;
  int out_stall_permille = 0;
  int out_stall_max = 1;
  int out_stall = 0;
  out_beat_t out_taken;

  function automatic string mismatch_text(out_beat_t expected);
    string text = $sformatf("layer %0d beat %0d: expected token %0d head %0d, got token %0d head %0d",
                            expected.layer, expected.index, expected.token, expected.head, npu_out_token,
                            npu_out_head);
    for (int d = 0; d < DIMS; d++) begin
      if (npu_out_data[8*d +: 8] !== expected.data[8*d +: 8]) begin
        text = {text, $sformatf(", element %0d expected %0d got %0d", d, $signed(expected.data[8*d +: 8]),
                                $signed(npu_out_data[8*d +: 8]))};
        break;
      end
    end
    return {text, $sformatf("\n    expected %h\n    got      %h", expected.data, npu_out_data)};
  endfunction

  always @(posedge clk) begin
    if (npu_out_valid && npu_out_ready) begin
      if (out_expected.size() == 0) begin
        report_error($sformatf("unexpected egress beat, token %0d head %0d", npu_out_token, npu_out_head));
      end else begin
        out_taken = out_expected.pop_front();
        if (npu_out_token !== out_taken.token || npu_out_head !== out_taken.head || npu_out_data !== out_taken.data)
          report_error(mismatch_text(out_taken));
        layer_out_count[out_taken.layer]++;
        if (out_taken.last)
          layer_last_cycle[out_taken.layer] = cycle;
      end
      beats_out_total++;
      last_progress = cycle;
    end

    if (out_stall > 0) begin
      out_stall--;
      npu_out_ready <= 1'b0;
    end else if (out_stall_permille > 0 && ready_rand.below(1000) < out_stall_permille) begin
      out_stall = ready_rand.range(1, out_stall_max);
      npu_out_ready <= 1'b0;
    end else begin
      npu_out_ready <= (ready_rand.below(100) < out_ready_percent);
    end
  end

  // LINK AND RESET CHECKS
  // These are plain checks rather than assertions, because the simulator applies $assertoff to the whole
  // model and not to dut alone.

  logic out_held = 1'b0;
  logic [265:0] out_held_beat = '0;
  int cycles_since_reset = 0;

  // A beat that rst_n withdraws is exempt, also while the synchronized reset may still be on.
  always @(posedge clk) begin
    if (rst_n && out_held && cycles_since_reset >= 4)
      if (!(npu_out_valid && {npu_out_data, npu_out_token, npu_out_head} == out_held_beat))
        report_error("egress beat changed or withdrawn before it was accepted");
    cycles_since_reset <= rst_n ? cycles_since_reset + 1 : 0;
    out_held <= rst_n && npu_out_valid && !npu_out_ready;
    out_held_beat <= {npu_out_data, npu_out_token, npu_out_head};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (npu_in_valid && npu_in_ready)
        report_error("ingress handshake while rst_n is low");
      if (npu_in_ready !== 1'b0)
        report_error("npu_in_ready high while rst_n is low");
      if (npu_out_valid !== 1'b0)
        report_error("npu_out_valid high while rst_n is low");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready !== 1'b0)
      report_error("apb_pready high while presetn is low");
  end

  // WAITING

  task automatic check_stall(string what);
    if (cycle - last_progress > STALL_CYCLES) begin
      report_error($sformatf("no handshake for %0d cycles while %s, %0d ingress beats left, %0d egress beats missing",
                             STALL_CYCLES, what, in_queue.size(), out_expected.size()));
      if (out_expected.size() > 0)
        note($sformatf("next egress beat expected: layer %0d beat %0d token %0d head %0d", out_expected[0].layer,
                       out_expected[0].index, out_expected[0].token, out_expected[0].head));
      finish_run();
    end
  endtask

  task automatic wait_layer_end(int seq);
    while (!layer_last_cycle.exists(seq)) begin
      @(negedge clk);
      check_stall("waiting for the end of a layer");
    end
  endtask

  task automatic wait_beats_in(longint count);
    while (beats_in_total < count) begin
      @(negedge clk);
      check_stall("waiting for ingress beats");
    end
  endtask

  task automatic wait_beats_out(longint count);
    while (beats_out_total < count) begin
      @(negedge clk);
      check_stall("waiting for egress beats");
    end
  endtask

  // Frame end and idle snapshot
  task automatic wait_idle();
    last_progress = cycle;
    while (in_queue.size() > 0 || out_expected.size() > 0) begin
      @(negedge clk);
      check_stall("waiting for the frame to end");
    end
    repeat (200)
      @(negedge clk);
    check_snapshot(expected_idle);
    cfg_error_allowed = 1'b0;
  endtask

  task automatic random_fraction_delay();
    #(period_ns * 0.01ns * link_rand.range(5, 95));
  endtask

  // RESETS

  // rst_n stays low for four pclk periods, the shortest pulse that the crossings allow, plus the extra
  // cycles. With restart set, a new frame is offered in the first cycle after rst_n rises.
  task automatic core_reset(int extra_cycles, bit restart);
    @(negedge clk);
    random_fraction_delay();
    rst_n = 1'b0;
    in_enable = 1'b0;
    in_queue.delete();
    out_expected.delete();
    in_idle = 0;
    frames_queued = 0;
    allowed.push_back(RESET_SNAPSHOT);
    expected_idle = RESET_SNAPSHOT;
    note($sformatf("rst_n low for 40 ns and %0d cycles", extra_cycles));
    #40ns;
    repeat (extra_cycles + 1)
      @(negedge clk);
    if (restart) begin
      frame_builder::queue_frame(committed);
      in_enable = 1'b1;
      @(posedge clk);
      random_fraction_delay();
      rst_n = 1'b1;
    end else begin
      random_fraction_delay();
      rst_n = 1'b1;
      in_enable = 1'b1;
    end
    last_progress = cycle;
  endtask

  // TESTS

  // A layer of more than 40 live tokens on a steady link takes 8N cycles of K/V ingress, N+1 slots of 2N cycles,
  // and about 150 cycles for the first Q row and the tail. A bubble of one key step in every slot adds 2(N+1).
  localparam int LAYER_TAIL_CYCLES = 180;

  function automatic void check_layer_time(int seq);
    longint live = layer_live[seq];
    longint cycles = layer_last_cycle[seq] - layer_first_cycle[seq];
    longint budget = 8 * live + 2 * live * (live + 1) + LAYER_TAIL_CYCLES;

    if (live <= 40)
      report_error($sformatf("bench: layer %0d has %0d live tokens, too few for the layer time check", seq, live));
    else if (cycles > budget)
      report_error($sformatf("layer %0d took %0d cycles for %0d live tokens, above the %0d of back-to-back slots", seq,
                             cycles, live, budget));
  endfunction

  task automatic test_workload();
    config_t full_cfg = frame_builder::make_config(64, 144, 2, 'b10, data_rand.range(0, 63), 4, 24);
    config_t pruned_cfg = frame_builder::make_config(3, 144, 2, 'b01, data_rand.range(0, 2), 4, 24);
    longint worst = 0;
    int first_seq = layers_queued;
    mask_t kept = '0;

    // Every token live in a plain layer, then in a layer ranked at ratio 255, which keeps all 144 search tokens. Q
    // rows of the 129th token of the ranking layer wait until egress has sent the 126th, so they are still unwritten a
    // slot before the tiles need them.
    full_cfg = frame_builder::with_ratio(full_cfg, 1, 255);
    q_hold_layer = 1;
    q_hold_position = 128;
    program_config(full_cfg);
    frame_builder::queue_frame(full_cfg);
    if (layer_next_mask[first_seq + 1] != first_mask(full_cfg))
      report_error("bench: ratio 255 did not keep every search token");
    wait_idle();

    // The ranking at ratio 128 keeps 72 chosen search tokens, so that the next mask has a full word, an empty word,
    // and tokens one, two, three, five, seven and nine apart inside a word. The next layer holds the Q rows of its
    // 68th token until egress has sent the 65th.
    kept[SEARCH_BASE +: 144] = {16'hFFFF, 16'h7777, 16'hF00F, 16'h0181, 16'h5555, 16'h9205, 16'h8421, 16'h0000,
                                16'hFFFF};
    pruned_cfg = frame_builder::with_ratio(pruned_cfg, 0, 128);
    data_steer_set = kept;
    data_steer_layer = 0;
    data_steer_divisor = 8;
    q_hold_layer = 1;
    q_hold_position = 67;
    program_config(pruned_cfg);
    frame_builder::queue_frame(pruned_cfg);
    if (layer_next_mask[first_seq + 2] != (kept | (first_mask(pruned_cfg) & mask_t'({SEARCH_BASE{1'b1}}))))
      report_error("bench: the ranking layer did not keep the chosen search tokens");
    data_steer_layer = -1;
    q_hold_layer = -1;
    wait_idle();

    for (int seq = first_seq; seq < layers_queued; seq++) begin
      longint cycles = layer_last_cycle[seq] - layer_first_cycle[seq];
      note($sformatf("layer %0d: %0d live tokens, %0d cycles from first ingress beat to last egress beat", seq,
                     layer_live[seq], cycles));
      if (layer_live[seq] == TOKENS && cycles > worst)
        worst = cycles;
    end
    $display("FIGURE layer_cycles %0d", worst);

    for (int seq = first_seq; seq < layers_queued; seq++)
      check_layer_time(seq);
  endtask

  task automatic test_latency();
    config_t cfg = frame_builder::make_config(4, 0, 1, 0, 1, 2, 16);
    logic [31:0] qlat;
    int worst = 0;

    program_config(cfg);
    frame_builder::queue_frame(cfg);
    wait_idle();

    apb_read(ADDR_QLAT, qlat);
    for (int h = 0; h < HEADS; h++) begin
      int latency = int'(qlat[4*h +: 4]);
      note($sformatf("tile %0d worst Q-read latency %0d cycles", h, latency));
      if (latency == 0)
        report_error($sformatf("QLAT shows no Q read for tile %0d", h));
      if (latency > 6)
        report_error($sformatf("tile %0d Q-read latency %0d cycles is above 6", h, latency));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE bank_latency_cycles %0d", worst);
  endtask

  task automatic test_center();
    int centers [3] = '{0, data_rand.range(20, 43), 63};
    int shifts [3] = '{3, 0, 5};
    int scales [3] = '{16, 40, 255};

    foreach (centers[i]) begin
      config_t cfg = frame_builder::make_config(64, 4, 1, 'b1, centers[i], shifts[i], scales[i]);
      cfg = frame_builder::with_ratio(cfg, 0, data_rand.range(60, 180));
      // The second frame runs with full-range rows and no shift, so that many scores saturate.
      data_extreme_percent = (i == 1) ? 20 : 0;
      data_spread = (i == 1) ? 400000 : 20;
      note($sformatf("frame with center %0d", centers[i]));
      program_config(cfg);
      frame_builder::queue_frame(cfg);
      wait_idle();
    end
  endtask

  task automatic test_qgaps();
    config_t cfg = frame_builder::make_config(10, 30, 2, 'b10, 7, 2, 9);
    int live = 40;
    int q_start = 8 * live;
    int first_seq = layers_queued;

    cfg = frame_builder::with_ratio(cfg, 1, 150);
    program_config(cfg);
    frame_builder::queue_frame(cfg);

    // Long and odd Q gaps
    foreach (in_queue[i]) begin
      int index = in_queue[i].index;
      bit first_layer = (in_queue[i].layer == in_queue[0].layer);
      if (first_layer) begin
        if (index == q_start + 8)
          in_queue[i].gap = 2001;
        else if (index > q_start + 8 && index % 7 == 0)
          in_queue[i].gap = 1 + (index % 3);
        else if (index == q_start + 4 * 20 + 2)
          in_queue[i].gap = 301;
      end else begin
        if (index == q_start + 4)
          in_queue[i].gap = 1201;
        else if (index > q_start + 4 && index % 5 == 0)
          in_queue[i].gap = 1 + (index % 3);
        else if (index == q_start + 4 * 30 + 1)
          in_queue[i].gap = 99;
      end
    end
    watch_frame(first_seq);
    wait_idle();

    // Short random gaps throughout
    in_gap_percent = 30;
    in_gap_max = 3;
    cfg = frame_builder::make_config(6, 18, 2, 'b01, 2, 3, 16);
    cfg = frame_builder::with_ratio(cfg, 0, 90);
    program_config(cfg);
    frame_builder::queue_frame(cfg);
    wait_idle();
  endtask

  task automatic test_reset_core();
    config_t cfg = frame_builder::make_config(8, 12, 2, 0, 5, 3, 16);
    config_t rank_cfg = frame_builder::make_config(6, 14, 1, 'b1, 2, 2, 20);

    rank_cfg = frame_builder::with_ratio(rank_cfg, 0, 128);
    out_ready_percent = 80;
    program_config(cfg);
    frame_builder::queue_frame(cfg);
    wait_idle();

    // Reset during K/V ingress
    frame_builder::queue_frame(cfg);
    wait_beats_in(beats_in_total + 150);
    core_reset(5, 1'b1);
    read_shadows();

    // Short resets during egress
    for (int extra_cycles = 0; extra_cycles < 3; extra_cycles++) begin
      wait_beats_out(beats_out_total + 4 * (2 * extra_cycles + 5));
      core_reset(extra_cycles, 1'b1);
    end
    read_shadows();
    wait_idle();

    // Reset while egress awaits ranking
    program_config(rank_cfg);
    frame_builder::queue_frame(rank_cfg);
    wait_beats_out(beats_out_total + 4 * 6);
    repeat (40)
      @(negedge clk);
    core_reset(8, 1'b0);
    read_shadows();
    check_snapshot(RESET_SNAPSHOT);
    frame_builder::queue_frame(rank_cfg);
    wait_idle();
  endtask

  task automatic test_reset_apb();
    config_t cfg = frame_builder::make_config(8, 24, 3, 'b010, 6, 3, 31);
    logic [31:0] value;
    longint start_beats;

    cfg = frame_builder::with_ratio(cfg, 1, 96);
    program_config(cfg);

    // Reset in an access phase
    frame_builder::queue_frame(cfg);
    start_beats = beats_in_total;
    while (beats_in_total < start_beats + 200)
      apb_read(ADDR_TOKENS + 12'(4 * link_rand.below(7)), value);
    fork
      apb_read(ADDR_LAYERS, value);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.5ns;
        presetn = 1'b0;
        register_map::apb_reset();
        note("presetn low in the access phase of a read");
      end
    join
    // Each APB reset lasts at least four pclk periods, the shortest pulse allowed.
    repeat (4)
      @(posedge pclk);
    #3.3ns;
    presetn = 1'b1;
    apb_read(ADDR_TOKENS, value, 1'b1);
    read_shadows();

    // Reset in a setup phase
    wait_layer_end(layers_queued - 3);
    fork
      apb_write(ADDR_CENTER, 32'h0000_0003);
      begin
        @(posedge pclk);
        #1.7ns;
        presetn = 1'b0;
        register_map::apb_reset();
        note("presetn low in the setup phase of a write");
      end
    join
    repeat (4)
      @(posedge pclk);
    #0.6ns;
    presetn = 1'b1;
    apb_write(ADDR_SCALE, 32'h0000_2A05, 1'b1);
    read_shadows();

    // Frame keeps its copy
    while (in_queue.size() > 0 || out_expected.size() > 0) begin
      apb_read((link_rand.below(2) == 1) ? ADDR_STATUS : ADDR_LIVE0 + 12'(4 * link_rand.below(7)), value);
      check_stall("reading registers during the frame");
    end
    wait_idle();

    // The committed set is now reset and illegal, so a new frame must wait for a commit.
    cfg = frame_builder::make_config(5, 11, 2, 'b01, 4, 2, 16);
    cfg = frame_builder::with_ratio(cfg, 0, 160);
    cfg_error_allowed = 1'b1;
    start_beats = beats_in_total;
    frame_builder::queue_frame(cfg);
    wait_cfg_error();
    repeat (1000)
      @(negedge clk);
    if (beats_in_total != start_beats)
      report_error("ingress accepted a beat with the reset configuration");
    program_config(cfg);
    wait_idle();
  endtask

  // presetn against the configuration copy of a frame that is starting. The set committed again after the reset
  // equals the one committed before it, so the frame must give that set's rows whichever of the two it takes, and
  // never those of the set copied for the frame before. A frame offered while the synchronized APB reset is on
  // meets the reset set and must wait for the next commit.
  task automatic test_apb_reset_copy();
    config_t first_cfg = frame_builder::make_config(4, 6, 1, 0, 1, 3, 16);
    config_t second_cfg = frame_builder::make_config(4, 6, 1, 0, 1, 3, 48);
    config_t third_cfg = frame_builder::make_config(4, 6, 1, 0, 1, 3, 200);
    config_t fourth_cfg = frame_builder::make_config(4, 6, 1, 0, 1, 3, 96);
    longint start_beats;

    program_config(first_cfg);
    frame_builder::queue_frame(first_cfg);
    wait_idle();

    // presetn a few cycles after the offer, before the copy is loaded
    program_config(second_cfg);
    in_enable = 1'b0;
    frame_builder::queue_frame(second_cfg);
    cfg_error_allowed = 1'b1;
    @(posedge pclk);
    #0.5ns;
    in_enable = 1'b1;
    repeat (4)
      @(posedge clk);
    #0.2ns;
    presetn = 1'b0;
    register_map::apb_reset();
    note("presetn low four cycles after the frame was offered");
    repeat (4)
      @(posedge pclk);
    #1.3ns;
    presetn = 1'b1;
    repeat (40)
      @(posedge pclk);
    program_config(second_cfg);
    wait_idle();

    // Offer while the synchronized APB reset is on
    program_config(third_cfg);
    in_enable = 1'b0;
    frame_builder::queue_frame(fourth_cfg);
    cfg_error_allowed = 1'b1;
    start_beats = beats_in_total;
    @(posedge pclk);
    #1.1ns;
    presetn = 1'b0;
    register_map::apb_reset();
    repeat (3)
      @(posedge pclk);
    #2.3ns;
    in_enable = 1'b1;
    note("frame offered while the synchronized APB reset is on");
    repeat (3)
      @(posedge pclk);
    #0.8ns;
    presetn = 1'b1;
    repeat (300)
      @(posedge pclk);
    if (beats_in_total != start_beats)
      report_error("ingress accepted a beat before the first commit after presetn");
    else
      wait_cfg_error();
    program_config(fourth_cfg);
    wait_idle();
  endtask

  task automatic test_status_reset();
    config_t cfg = frame_builder::make_config(2, 3, 3, 0, 1, 2, 16);
    program_config(cfg);

    for (int iteration = 0; iteration < 12; iteration++) begin
      int reference = iteration % 3;
      int delay = link_rand.range(0, (reference == 0) ? 250 : 150);
      int first_seq = layers_queued;

      frame_builder::queue_frame(cfg, 1'b1);
      if (reference == 1)
        wait_layer_end(first_seq);
      else if (reference == 2)
        wait_layer_end(layers_queued - 1);
      repeat (delay)
        @(negedge clk);
      if (reference == 0)
        note($sformatf("core reset %0d cycles after the frame was offered", delay));
      else if (reference == 1)
        note($sformatf("core reset %0d cycles after the last egress beat of the first layer", delay));
      else
        note($sformatf("core reset %0d cycles after the last egress beat of the frame", delay));
      core_reset(link_rand.range(0, 20), 1'b0);
      check_snapshot(RESET_SNAPSHOT);
      if (iteration % 4 == 3) begin
        frame_builder::queue_frame(cfg, 1'b1);
        wait_idle();
      end
    end
  endtask

  task automatic test_commit();
    config_t first_cfg = frame_builder::make_config(6, 10, 2, 'b01, 3, 3, 16);
    config_t second_cfg = frame_builder::make_config(7, 12, 2, 'b10, 6, 1, 20);
    config_t third_cfg = frame_builder::make_config(3, 13, 1, 0, 1, 4, 12);
    config_t longest_cfg = frame_builder::make_config(2, 3, 12, 0, 1, 3, 16);
    config_t legal_cfg = frame_builder::make_config(2, 3, 1, 0, 1, 2, 16);
    config_t illegal [6];
    int first_seq;

    first_cfg = frame_builder::with_ratio(first_cfg, 0, 100);
    second_cfg = frame_builder::with_ratio(second_cfg, 1, 200);

    // Commit in mid-frame
    program_config(first_cfg);
    frame_builder::queue_frame(first_cfg);
    wait_beats_in(beats_in_total + 40);
    program_config(second_cfg);
    if (out_expected.size() == 0)
      report_error("bench: the first frame ended before the commit, so the commit did not fall in mid-frame");
    read_shadows();
    frame_builder::queue_frame(second_cfg);
    wait_idle();

    // Commit between frames
    program_config(third_cfg);
    frame_builder::queue_frame(third_cfg);
    wait_idle();

    // Twelve layers, the most a legal set has
    program_config(longest_cfg);
    first_seq = layers_queued;
    frame_builder::queue_frame(longest_cfg, 1'b1);
    watch_frame(first_seq);
    wait_idle();

    // Illegal sets
    illegal[0] = frame_builder::make_config(65, 0, 1, 0, 0, 2, 16);
    illegal[1] = frame_builder::make_config(4, 145, 1, 0, 0, 2, 16);
    illegal[2] = frame_builder::make_config(5, 3, 1, 0, 5, 2, 16);
    illegal[3] = frame_builder::make_config(6, 2, 0, 0, 0, 2, 16);
    illegal[4] = frame_builder::make_config(3, 3, 13, 0, 1, 2, 16);
    illegal[5] = frame_builder::make_config(0, 0, 1, 0, 0, 2, 16);
    foreach (illegal[i]) begin
      longint start_beats = beats_in_total;
      if (config_legal(illegal[i]))
        report_error("bench: an illegal set passes the model's check");
      note($sformatf("illegal set %0d: T %0d S %0d L %0d c %0d", i, illegal[i].template_count,
                     illegal[i].search_count, illegal[i].layer_count, illegal[i].center));
      program_config(illegal[i]);
      cfg_error_allowed = 1'b1;
      frame_builder::queue_frame(legal_cfg, 1'b1);
      wait_cfg_error();
      repeat (300)
        @(negedge clk);
      // Every other time the NPU withdraws its beat before the commit.
      if (i % 2 == 1) begin
        @(negedge clk);
        in_enable = 1'b0;
        repeat (300)
          @(negedge clk);
      end
      if (beats_in_total != start_beats)
        report_error($sformatf("ingress accepted %0d beats with illegal set %0d", beats_in_total - start_beats, i));
      program_config(legal_cfg);
      if (i % 2 == 1) begin
        repeat (200)
          @(negedge clk);
        in_enable = 1'b1;
      end
      wait_idle();
    end
  endtask

  task automatic test_backpressure();
    config_t cfg = frame_builder::make_config(12, 36, 3, 'b010, 11, 9, 200);
    int first_seq = layers_queued;
    cfg = frame_builder::with_ratio(cfg, 1, 100);
    in_gap_percent = 30;
    in_gap_max = 6;
    out_ready_percent = 50;
    out_stall_permille = 4;
    out_stall_max = 300;
    data_spread = 8;
    program_config(cfg);
    frame_builder::queue_frame(cfg);
    watch_frame(first_seq);
    wait_idle();
  endtask

  task automatic test_rank_barrier();
    config_t cfg = frame_builder::make_config(4, 76, 3, 'b101, 2, 3, 16);
    int first_seq = layers_queued;

    cfg = frame_builder::with_ratio(cfg, 0, 64);
    cfg = frame_builder::with_ratio(cfg, 2, 0);
    data_steer_set[SEARCH_BASE +: 25] = '1;
    data_steer_layer = 0;
    data_dup_percent = 0;
    program_config(cfg);
    frame_builder::queue_frame(cfg);
    if (layer_highest_kept[first_seq] > SEARCH_BASE + 40)
      report_error($sformatf("bench: the highest kept search token is %0d, too close to the last live token",
                             layer_highest_kept[first_seq]));
    wait_idle();
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h03C, 12'h048, 12'h07C, 12'h09C, 12'h0A0, 12'h100,
                                    12'h7F0, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_QLAT, ADDR_LIVE0, 12'h08C, 12'h098};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [31:0] value;
    config_t first_cfg = frame_builder::make_config(3, 2, 1, 0, 2, 2, 16);
    config_t second_cfg = frame_builder::make_config(2, 6, 2, 'b01, 0, 12, 77);

    // Reset values
    apb_read(ADDR_ID, value);
    apb_read(ADDR_CTRL, value);
    read_shadows();
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_QLAT, value);
    for (int i = 0; i < 7; i++)
      apb_read(ADDR_LIVE0 + 12'(4*i), value);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read(unmapped[i], value);
    end

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
      apb_read(read_only[i], value);
    end

    // Shadow registers and unused bits
    foreach (patterns[p]) begin
      for (int i = 0; i < 7; i++)
        apb_write(ADDR_TOKENS + 12'(4*i), patterns[p] ^ 32'(i * 32'h0101_0101));
      read_shadows();
    end

    // Address bits 1:0 ignored
    apb_write(ADDR_TOKENS | 12'h003, 32'h0012_0034);
    apb_read(ADDR_TOKENS | 12'h001, value);
    apb_read(ADDR_SCALE | 12'h002, value);
    apb_read(ADDR_ID | 12'h003, value);

    // COMMIT bit and read-back
    program_config(first_cfg);
    apb_read(ADDR_CTRL, value);
    frame_builder::queue_frame(first_cfg);
    wait_idle();
    program_config(second_cfg, 1'b0);
    read_shadows();
    apb_write(ADDR_CTRL, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_read(ADDR_CTRL, value);
    frame_builder::queue_frame(first_cfg);
    wait_idle();
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_read(ADDR_CTRL, value);
    frame_builder::queue_frame(second_cfg);
    wait_idle();
    read_shadows();
    apb_read(ADDR_QLAT, value);
  endtask

  // SEQUENCER

  real watchdog_us = 100.0;

  initial begin
    // The design's assertions stay off until both synchronized resets have acted, because a start from random
    // or all-ones state trips them at the first edges.
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    data_rand = new(seed, 1);
    link_rand = new(seed, 2);
    ready_rand = new(seed, 3);

    case (test_name)
      "workload":      watchdog_us = 350.0;
      "latency":       watchdog_us = 30.0;
      "center":        watchdog_us = 100.0;
      "qgaps":         watchdog_us = 60.0;
      "reset_core":    watchdog_us = 60.0;
      "reset_apb":     watchdog_us = 60.0;
      "apb_reset_copy": watchdog_us = 40.0;
      "status_reset":  watchdog_us = 80.0;
      "commit":        watchdog_us = 100.0;
      "backpressure":  watchdog_us = 80.0;
      "rank_barrier":  watchdog_us = 80.0;
      "apb":           watchdog_us = 50.0;
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    note($sformatf("seed %0d, clk period %0.4f ns, pclk phase %0.3f ns, watchdog %0.0f us", seed, period_ns,
                   pclk_phase_ns, watchdog_us));

    fork
      begin
        #(watchdog_us * 1us);
        report_error($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    allowed.push_back(RESET_SNAPSHOT);
    repeat (6)
      @(posedge pclk);
    #2.9ns;
    presetn = 1'b1;
    repeat (17)
      @(negedge clk);
    $asserton(0, dut);
    random_fraction_delay();
    rst_n = 1'b1;
    repeat (4)
      @(posedge pclk);
    in_enable = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "center":        test_center();
      "qgaps":         test_qgaps();
      "reset_core":    test_reset_core();
      "reset_apb":     test_reset_apb();
      "apb_reset_copy": test_apb_reset_copy();
      "status_reset":  test_status_reset();
      "commit":        test_commit();
      "backpressure":  test_backpressure();
      "rank_barrier":  test_rank_barrier();
      "apb":           test_apb();
      default: ;
    endcase

    repeat (100)
      @(negedge clk);
    if (in_queue.size() != 0 || out_expected.size() != 0)
      report_error($sformatf("%0d ingress beats and %0d egress beats left at the end", in_queue.size(),
                             out_expected.size()));
    finish_run();
  end

endmodule
