// Value lanes with the exp-weighted value sums and their finish copy.
module value_unit #(
  parameter  int LANES = 16,
  localparam int STEP  = 32 / LANES,
  localparam int PB    = $clog2(STEP)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [7:0]    e_q,
  input  logic          val_rd,
  input  logic [255:0]  val_q,
  input  logic          fresh,
  input  logic          capture,
  input  logic          elem_en,
  input  logic [4:0]    elem_sel,
  output logic [23:0]   elem_q
);

  logic               val_rd_d;
  logic [PB-1:0]      part;
  logic [LANES*8-1:0] val_part;
  logic [15:0]        product [LANES];
  logic [23:0]        ring    [LANES][STEP];   // lane accumulators, one per part
  logic [23:0]        fin_acc [32];
  logic               fin_clk;

  // PRODUCTS
  always_ff @(posedge clk) begin
    val_rd_d <= val_rd;
    part     <= val_rd_d ? '0 : part + PB'(1);
  end

  assign val_part = val_q[part*LANES*8 +: LANES*8];

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      product[lane] <= 16'($signed({1'b0, e_q}) * $signed(val_part[8*lane +: 8]));

  // ACCUMULATORS
  // Each lane keeps one accumulator per part in a ring that turns every cycle,
  // so the arriving part always meets its accumulator at position 0, and on
  // phase 1 position i holds part i. The sums stay within 208 x 255 x 128,
  // which 24 bits hold.
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < STEP - 1; i++)
        ring[lane][i] <= ring[lane][i + 1];
      ring[lane][STEP - 1] <= (fresh ? 24'd0 : ring[lane][0]) + {{8{product[lane][15]}}, product[lane]};
    end

  // FINISH COPY
  clock_gate u_fin_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (fin_clk)
  );

  always_ff @(posedge fin_clk)
    for (int i = 0; i < STEP; i++)
      for (int lane = 0; lane < LANES; lane++)
        fin_acc[i*LANES + lane] <= ring[lane][i];

  always_ff @(posedge clk)
    if (elem_en)
      elem_q <= fin_acc[elem_sel];

endmodule
