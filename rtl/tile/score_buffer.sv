// Ping-pong score buffer, written in the first phase of a key step and read in the second.
module score_buffer (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        wr_sel,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_sel,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_q
);

  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr  [2];
  logic [31:0] rdata [2];
  logic        rd_en_d;
  logic        rd_sel_d;

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign we[m]   = wr_en && wr_sel == 1'(m);
    assign ce[m]   = we[m] || (rd_en && rd_sel == 1'(m));
    assign addr[m] = we[m] ? wr_addr : rd_addr;

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (we[m]),
      .addr  (addr[m]),
      .wdata ({16'd0, wr_data}),
      .rdata (rdata[m])
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    rd_en_d  <= rd_en;
    rd_sel_d <= rd_sel;
    if (rd_en_d)
      rd_q <= rdata[rd_sel_d][15:0];
  end

endmodule
