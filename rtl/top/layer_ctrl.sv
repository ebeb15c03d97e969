// Sequences the frames and layers of the engine and publishes its status.
module layer_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // Frame start and configuration
  input  logic         in_offered,
  output logic         copy_req,
  input  logic         copy_done,
  input  logic [144:0] copy_data,

  // Layer set-up
  output logic         layer_setup,
  output logic         layer_start,
  output logic [207:0] layer_mask,
  output logic [7:0]   live_count,
  output logic         first_layer,
  output logic         rank_layer,
  output logic [7:0]   ratio,
  output logic [5:0]   center,
  output logic [3:0]   score_shift,
  output logic [7:0]   out_scale,

  // Mask broadcast to the tiles
  output logic         live_valid,
  output logic [3:0]   live_word,
  output logic [15:0]  live_bits,

  // Layer barrier
  input  logic         egress_done,
  input  logic         tiles_done,
  input  logic         next_mask_valid,
  input  logic [207:0] next_mask,

  // Status
  input  logic [15:0]  qlat,
  output logic [237:0] status_data,
  output logic         status_changed
);

  // CONFIGURATION FIELDS
  logic [6:0]  template_count;
  logic [7:0]  search_count;
  logic [3:0]  layer_count;
  logic [11:0] rank_mask;
  logic [95:0] ratios;
  logic        legal;
  logic        legal_q;

  assign template_count = copy_data[6:0];
  assign search_count   = copy_data[14:7];
  assign layer_count    = copy_data[18:15];
  assign rank_mask      = copy_data[30:19];
  assign center         = copy_data[36:31];
  assign score_shift    = copy_data[40:37];
  assign out_scale      = copy_data[48:41];
  assign ratios         = copy_data[144:49];

  assign legal = (template_count != 7'd0 || search_count != 8'd0) &&
                 (template_count <= 7'd64) &&
                 (search_count <= 8'd144) &&
                 ({1'b0, center} < template_count) &&
                 (layer_count >= 4'd1) &&
                 (layer_count <= 4'd12);

  // copy_data holds from the copy_done cycle, so the check is registered
  // there and used in the CHECK cycle that follows.
  always_ff @(posedge clk) begin
    legal_q <= legal;
  end

  // SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    COPY,
    CHECK,
    SETUP,
    BROADCAST,
    LAST_WORD,
    COUNT,
    START,
    RUN
  } state_t;

  state_t       state;
  logic [3:0]   layer;
  logic [255:0] mask_words;
  logic [3:0]   word_index;
  logic [4:0]   word_count;
  logic         busy;
  logic         cfg_error;
  logic [7:0]   frames;
  logic         barrier;
  logic         last_layer;
  logic [3:0]   publish_wait;
  logic         load_configured;   // mask updates one cycle after the decision
  logic         load_next;
  logic         frame_end;

  assign barrier    = egress_done && tiles_done && (!rank_layer || next_mask_valid);
  assign last_layer = (layer == layer_count - 4'd1);

  // The barrier cannot pass on the previous layer's flags: egress clears its
  // done flag on layer_start, and it can only set it again after the tiles
  // have written this layer's rows, by which time their own flags are fresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      copy_req        <= 1'b0;
      layer           <= 4'd0;
      busy            <= 1'b0;
      cfg_error       <= 1'b0;
      frames          <= 8'd0;
      load_configured <= 1'b0;
      load_next       <= 1'b0;
      frame_end       <= 1'b0;
      status_changed  <= 1'b0;
    end else begin
      load_configured <= 1'b0;
      load_next       <= 1'b0;
      frame_end       <= 1'b0;
      status_changed  <= frame_end;
      case (state)
        IDLE:
          if (in_offered) begin
            state    <= COPY;
            copy_req <= 1'b1;
          end
        COPY:
          if (copy_done) begin
            state    <= CHECK;
            copy_req <= 1'b0;
          end
        CHECK:
          if (legal_q) begin
            state           <= SETUP;
            layer           <= 4'd0;
            cfg_error       <= 1'b0;
            load_configured <= 1'b1;
          end else begin
            state          <= COPY;
            copy_req       <= 1'b1;
            cfg_error      <= 1'b1;
            status_changed <= 1'b1;
          end
        SETUP:
          state <= BROADCAST;
        BROADCAST:
          if (word_index == 4'd12)
            state <= LAST_WORD;
        LAST_WORD:
          state <= COUNT;
        COUNT:
          state <= START;
        START: begin
          state <= RUN;
          busy  <= 1'b1;
        end
        RUN:
          if (barrier) begin
            load_next <= rank_layer;
            if (last_layer) begin
              state     <= IDLE;
              busy      <= 1'b0;
              frames    <= frames + 8'd1;
              frame_end <= 1'b1;
            end else begin
              state <= SETUP;
              layer <= layer + 4'd1;
            end
          end
        default:
          state <= IDLE;
      endcase
      if (publish_wait == 4'd1)
        status_changed <= 1'b1;
    end
  end

  assign layer_setup = (state == SETUP);

  // The start pulse fans out across the hub, so it comes from a flop. COUNT
  // always leads to START.
  always_ff @(posedge clk) begin
    if (!rst_n)
      layer_start <= 1'b0;
    else
      layer_start <= (state == COUNT);
  end

  // LAYER START STATUS
  // The tiles clear QLAT a few cycles after ctl_layer_start of a first layer,
  // so the layer's snapshot is published eight cycles after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n)
      publish_wait <= 4'd0;
    else if (layer_start)
      publish_wait <= 4'd8;
    else if (publish_wait != 4'd0)
      publish_wait <= publish_wait - 4'd1;
  end

  // LAYER PARAMETERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_layer <= 1'b0;
      rank_layer  <= 1'b0;
      ratio       <= 8'd0;
    end else if (state == SETUP) begin
      first_layer <= (layer == 4'd0);
      for (int i = 0; i < 12; i++) begin
        if (layer == 4'(i)) begin
          rank_layer <= rank_mask[i];
          ratio      <= ratios[8*i +: 8];
        end
      end
    end
  end

  // LAYER MASK
  logic [207:0] configured;

  always_comb begin
    for (int i = 0; i < 64; i++)
      configured[i] = (7'(i) < template_count);
    for (int j = 0; j < 144; j++)
      configured[64 + j] = (8'(j) < search_count);
  end

  // The status shows an empty mask until the first frame loads one.
  logic mask_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mask_loaded <= 1'b0;
    else if (load_configured)
      mask_loaded <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (load_configured)
      layer_mask <= configured;
    else if (load_next)
      layer_mask <= next_mask;
  end

  // MASK BROADCAST
  assign mask_words = {48'd0, layer_mask};

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_index <= 4'd0;
    else if (state == SETUP)
      word_index <= 4'd0;
    else if (state == BROADCAST && word_index != 4'd12)
      word_index <= word_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      live_valid <= 1'b0;
    else
      live_valid <= (state == BROADCAST);
  end

  always_ff @(posedge clk) begin
    live_word <= word_index;
    live_bits <= mask_words[16*word_index +: 16];
  end

  // The count of each word is registered before it is added, and the COUNT
  // state lets the last word reach live_count before the layer starts.
  logic       count_valid;
  logic [4:0] word_count_q;

  always_comb begin
    word_count = 5'd0;
    for (int j = 0; j < 16; j++)
      word_count = word_count + {4'd0, live_bits[j]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= live_valid;
  end

  always_ff @(posedge clk) begin
    word_count_q <= word_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETUP)
      live_count <= 8'd0;
    else if (count_valid)
      live_count <= live_count + {3'd0, word_count_q};
  end

  // STATUS WORD
  assign status_data = {layer_mask & {208{mask_loaded}}, qlat, frames, layer, cfg_error, busy};

endmodule
