// Hands out the set bits of the live mask in index order, one per take.
module live_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [207:0] mask,
  input  logic         arm,
  input  logic         take,
  output logic [7:0]   idx,
  output logic         have,
  output logic         last
);

  logic [207:0] rest;            // bits not yet handed out
  logic         armed;
  logic [12:0]  word_any;
  logic [12:0]  word_before;
  logic [207:0] lowest;
  logic [7:0]   lowest_idx;
  logic         step;

  // FIND FIRST SET
  always_comb begin
    for (int w = 0; w < 13; w++)
      word_any[w] = |rest[16*w +: 16];

    for (int w = 0; w < 13; w++)
      word_before[w] = |(word_any & ((13'd1 << w) - 13'd1));

    for (int w = 0; w < 13; w++)
      for (int b = 0; b < 16; b++)
        lowest[16*w + b] = rest[16*w + b] & ~word_before[w] & ~|(rest[16*w +: 16] & ((16'd1 << b) - 16'd1));

    for (int i = 0; i < 8; i++) begin
      lowest_idx[i] = 1'b0;
      for (int t = 0; t < 208; t++)
        if (((t >> i) & 1) == 1)
          lowest_idx[i] = lowest_idx[i] | lowest[t];
    end
  end

  assign step = armed && !have && |rest;
  assign last = ~|rest;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      have  <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      have  <= 1'b0;
    end else if (take) begin
      have <= 1'b0;
    end else if (step) begin
      have <= 1'b1;
    end
  end

  // REMAINING SET AND INDEX
  always_ff @(posedge clk) begin
    if (arm) begin
      rest <= mask;
    end else if (step) begin
      rest <= rest & ~lowest;
      idx  <= lowest_idx;
    end
  end

endmodule
