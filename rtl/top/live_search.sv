// Finds the lowest live token of the layer mask above a given token.
module live_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [207:0] mask,          // stable while a search runs
  input  logic         start,
  input  logic         from_first,    // search from token 0, ignoring origin
  input  logic [7:0]   origin,
  output logic         ready,
  output logic [7:0]   token
);

  logic [255:0] mask_words;
  logic [12:0]  word_live;

  assign mask_words = {48'd0, mask};

  always_comb begin
    for (int w = 0; w < 13; w++)
      word_live[w] = |mask[16*w +: 16];
  end

  // SEARCH ORIGIN
  logic       first_q;
  logic [7:0] origin_q;
  logic [1:0] age;

  always_ff @(posedge clk) begin
    if (start) begin
      first_q  <= from_first;
      origin_q <= origin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      age <= 2'd0;
    else if (start)
      age <= 2'd0;
    else if (age != 2'd2)
      age <= age + 2'd1;
  end

  assign ready = (age == 2'd2);

  // SAME WORD OR A LATER WORD
  logic [15:0] same_bits;
  logic [3:0]  same_position;
  logic [3:0]  later_word;
  logic        same_hit_q;
  logic [3:0]  same_position_q;
  logic [3:0]  later_word_q;

  always_comb begin
    same_bits = mask_words[16*origin_q[7:4] +: 16];
    for (int j = 0; j < 16; j++) begin
      if (first_q || 4'(j) <= origin_q[3:0])
        same_bits[j] = 1'b0;
    end
    same_position = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (same_bits[j])
        same_position = 4'(j);
    end
    later_word = 4'd0;
    for (int w = 12; w >= 0; w--) begin
      if (word_live[w] && (first_q || 4'(w) > origin_q[7:4]))
        later_word = 4'(w);
    end
  end

  always_ff @(posedge clk) begin
    same_hit_q      <= |same_bits;
    same_position_q <= same_position;
    later_word_q    <= later_word;
  end

  // TOKEN
  logic [15:0] later_bits;
  logic [3:0]  later_position;

  always_comb begin
    later_bits     = mask_words[16*later_word_q +: 16];
    later_position = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (later_bits[j])
        later_position = 4'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (same_hit_q)
      token <= {origin_q[7:4], same_position_q};
    else
      token <= {later_word_q, later_position};
  end

endmodule
