// Bit-exact reference model of the attention layers, the ranking and the configuration check.
package attn_model_pkg;

  localparam int TOKENS = 208;
  localparam int HEADS = 4;
  localparam int DIMS = 32;
  localparam int SEARCH_BASE = 64;
  localparam int MAX_LAYERS = 12;
  localparam int EXP_TABLE [16] = '{255, 244, 234, 224, 214, 205, 197, 188, 180, 173, 165, 158, 152, 145, 139, 133};

  typedef logic [255:0] row_t;
  typedef logic [TOKENS-1:0] mask_t;

  // Fields are as wide as their register fields, so that an illegal set can be held.
  typedef struct packed {
    logic [6:0]  template_count;
    logic [7:0]  search_count;
    logic [3:0]  layer_count;
    logic [11:0] rank;
    logic [5:0]  center;
    logic [3:0]  score_shift;
    logic [7:0]  out_scale;
    logic [95:0] ratio;            // layer i in bits [8i+7:8i]
  } config_t;

  // CONFIGURATION

  function automatic bit config_legal(config_t cfg);
    int template_count = int'(cfg.template_count);
    int search_count = int'(cfg.search_count);
    int layer_count = int'(cfg.layer_count);
    return (template_count + search_count >= 1) && (template_count <= 64) && (search_count <= 144)
        && (int'(cfg.center) < template_count) && (layer_count >= 1) && (layer_count <= MAX_LAYERS);
  endfunction

  function automatic mask_t first_mask(config_t cfg);
    mask_t mask = '0;
    for (int t = 0; t < int'(cfg.template_count); t++)
      mask[t] = 1'b1;
    for (int s = 0; s < int'(cfg.search_count); s++)
      mask[SEARCH_BASE + s] = 1'b1;
    return mask;
  endfunction

  function automatic bit layer_ranks(config_t cfg, int layer);
    return cfg.rank[layer];
  endfunction

  function automatic int layer_ratio(config_t cfg, int layer);
    return int'(cfg.ratio[8*layer +: 8]);
  endfunction

  // ARITHMETIC

  function automatic int saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic int exptab(int x);
    if (x >= 128)
      return 0;
    return EXP_TABLE[x % 16] >> (x / 16);
  endfunction

  function automatic int element(row_t row, int d);
    return int'($signed(row[8*d +: 8]));
  endfunction

  function automatic int keep_count(int live_search, int ratio);
    return (live_search * ratio + 255) / 256;
  endfunction

  // ONE LAYER

  class attn_layer;

    // Layer inputs
    mask_t mask;
    bit    rank;
    int    center;
    int    ratio;
    int    score_shift;
    int    out_scale;
    row_t  k_row [TOKENS][HEADS];
    row_t  v_row [TOKENS][HEADS];
    row_t  q_row [TOKENS][HEADS];

    // Layer results
    row_t  out_row [TOKENS][HEADS];
    int    exp_center [HEADS][TOKENS];
    int    recip_center [HEADS];
    longint prob [TOKENS];
    int    live_search;
    int    kept;
    mask_t next_mask;
    mask_t out_mask;

    function new();
      mask = '0;
      rank = 1'b0;
      center = 0;
      ratio = 0;
      score_shift = 0;
      out_scale = 16;
      next_mask = '0;
      out_mask = '0;
      live_search = 0;
      kept = 0;
    endfunction

    function void compute_head(int head);
      int live [$];
      int k_elem [TOKENS][DIMS];
      int v_elem [TOKENS][DIMS];
      int score [TOKENS];
      int acc [DIMS];

      for (int t = 0; t < TOKENS; t++) begin
        if (mask[t]) begin
          live.push_back(t);
          for (int d = 0; d < DIMS; d++) begin
            k_elem[t][d] = element(k_row[t][head], d);
            v_elem[t][d] = element(v_row[t][head], d);
          end
        end
      end

      foreach (live[n]) begin
        int query = live[n];
        int q_elem [DIMS];
        int max_score;
        int sum;
        int recip;
        longint gain;
        row_t result;

        for (int d = 0; d < DIMS; d++)
          q_elem[d] = element(q_row[query][head], d);

        // Scores and maximum
        max_score = -32768;
        foreach (live[j]) begin
          int key = live[j];
          int dot = 0;
          for (int d = 0; d < DIMS; d++)
            dot += q_elem[d] * k_elem[key][d];
          dot = dot >>> score_shift;
          score[key] = saturate(longint'(dot), 16);
          if (score[key] > max_score)
            max_score = score[key];
        end

        // Exp values, sum and accumulators
        sum = 0;
        for (int d = 0; d < DIMS; d++)
          acc[d] = 0;
        foreach (live[j]) begin
          int key = live[j];
          int exp_value = exptab(max_score - score[key]);
          sum += exp_value;
          for (int d = 0; d < DIMS; d++)
            acc[d] += exp_value * v_elem[key][d];
          if (query == center)
            exp_center[head][key] = exp_value;
        end

        // Reciprocal and output row
        recip = (1 << 24) / sum;
        gain = longint'(recip) * longint'(out_scale);
        for (int d = 0; d < DIMS; d++)
          result[8*d +: 8] = 8'(saturate((longint'(acc[d]) * gain + (64'sd1 <<< 27)) >>> 28, 8));
        out_row[query][head] = result;
        if (query == center)
          recip_center[head] = recip;
      end
    endfunction

    function void select_tokens();
      bit taken [TOKENS];

      live_search = 0;
      for (int t = SEARCH_BASE; t < TOKENS; t++) begin
        taken[t] = 1'b0;
        prob[t] = 0;
        if (mask[t]) begin
          live_search++;
          for (int h = 0; h < HEADS; h++)
            prob[t] += longint'(exp_center[h][t]) * longint'(recip_center[h]);
        end
      end
      kept = keep_count(live_search, ratio);

      // Largest p first, lower index on ties
      next_mask = mask & mask_t'({SEARCH_BASE{1'b1}});
      for (int n = 0; n < kept; n++) begin
        int best = -1;
        for (int t = SEARCH_BASE; t < TOKENS; t++) begin
          if (mask[t] && !taken[t] && (best < 0 || prob[t] > prob[best]))
            best = t;
        end
        taken[best] = 1'b1;
        next_mask[best] = 1'b1;
      end
    endfunction

    function void run();
      for (int h = 0; h < HEADS; h++) begin
        recip_center[h] = 0;
        for (int t = 0; t < TOKENS; t++)
          exp_center[h][t] = 0;
      end
      for (int h = 0; h < HEADS; h++)
        compute_head(h);
      if (rank) begin
        select_tokens();
        out_mask = next_mask;
      end else begin
        live_search = 0;
        kept = 0;
        next_mask = mask;
        out_mask = mask;
      end
    endfunction

  endclass

endpackage
