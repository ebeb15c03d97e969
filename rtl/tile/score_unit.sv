// Score lanes with the dot product, shift, saturation and running maximum.
module score_unit #(
  parameter  int LANES = 16,
  localparam int STEP  = 32 / LANES,
  localparam int PB    = $clog2(STEP)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [PB-1:0] phase,
  input  logic          q_load,
  input  logic [255:0]  q_next,
  input  logic          key_rd,
  input  logic [255:0]  key_q,
  input  logic [3:0]    shift,
  input  logic          max_en,
  input  logic          max_first,
  input  logic          mval_load,
  output logic [15:0]   score,
  output logic [15:0]   m_val
);

  localparam int HALF_W = 17 + $clog2(LANES / 4);

  logic [255:0]              q_cur;
  logic                      q_clk;
  logic                      key_rd_d;
  logic [PB-1:0]             part;
  logic [LANES*8-1:0]        key_part;
  logic [LANES*8-1:0]        q_part;
  logic signed [16:0]        pair_sum [LANES/2];
  logic signed [16:0]        pair_q   [LANES/2];
  logic signed [HALF_W-1:0]  half_sum [2];
  logic signed [HALF_W-1:0]  half_q   [2];
  logic signed [20:0]        dot;
  logic signed [20:0]        shifted;
  logic signed [15:0]        saturated;
  logic signed [15:0]        max_q;

  // QUERY REGISTER
  clock_gate u_q_gate (
    .clk     (clk),
    .enable  (q_load),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk)
    q_cur <= q_next;

  // PRODUCTS AND PAIR SUMS
  // The part counter restarts with each key so that the operand selects hang on
  // a register of their own rather than on the phase counter, which feeds every unit.
  always_ff @(posedge clk) begin
    key_rd_d <= key_rd;
    part     <= key_rd_d ? '0 : part + PB'(1);
  end

  assign key_part = key_q[part*LANES*8 +: LANES*8];
  assign q_part   = q_cur[part*LANES*8 +: LANES*8];

  always_comb begin
    for (int p = 0; p < LANES / 2; p++) begin
      logic signed [16:0] prod_a;
      logic signed [16:0] prod_b;
      prod_a      = 17'($signed(q_part[16*p +: 8]) * $signed(key_part[16*p +: 8]));
      prod_b      = 17'($signed(q_part[16*p + 8 +: 8]) * $signed(key_part[16*p + 8 +: 8]));
      pair_sum[p] = prod_a + prod_b;
    end
  end

  always_ff @(posedge clk)
    pair_q <= pair_sum;

  // ADDER TREE
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = '0;
      for (int p = 0; p < LANES / 4; p++)
        half_sum[h] = half_sum[h] + HALF_W'(pair_q[h*LANES/4 + p]);
    end
  end

  always_ff @(posedge clk)
    half_q <= half_sum;

  // PART ACCUMULATION
  always_ff @(posedge clk)
    dot <= (phase == '0 ? 21'sd0 : dot) + 21'(half_q[0]) + 21'(half_q[1]);

  // SHIFT AND SATURATE
  assign shifted = dot >>> shift;

  always_comb begin
    if (shifted > 21'sd32767)
      saturated = 16'sh7fff;
    else if (shifted < -21'sd32768)
      saturated = 16'sh8000;
    else
      saturated = shifted[15:0];
  end

  always_ff @(posedge clk)
    if (phase == '0)
      score <= saturated;

  // RUNNING MAXIMUM
  always_ff @(posedge clk) begin
    if (max_en)
      max_q <= (max_first || $signed(score) > max_q) ? score : max_q;
    if (mval_load)
      m_val <= max_q;
  end

endmodule
