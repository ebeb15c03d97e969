// Key and value banks with their read-data registers.
module kv_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_key,
  input  logic         wr_value,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         key_rd,
  input  logic [7:0]   key_addr,
  output logic [255:0] key_q,
  input  logic         val_rd,
  input  logic [7:0]   val_addr,
  output logic [255:0] val_q
);

  logic         key_ce;
  logic [7:0]   key_port_addr;
  logic [255:0] key_rdata;
  logic         val_ce;
  logic [7:0]   val_port_addr;
  logic [255:0] val_rdata;
  logic         key_rd_d;
  logic         val_rd_d;
  logic         key_clk;
  logic         val_clk;

  // KEY BANK
  assign key_ce        = wr_key | key_rd;
  assign key_port_addr = wr_key ? wr_addr : key_addr;

  sram_256x128 u_key_lo (
    .clk   (clk),
    .ce    (key_ce),
    .we    (wr_key),
    .addr  (key_port_addr),
    .wdata (wr_data[127:0]),
    .rdata (key_rdata[127:0])
  );

  sram_256x128 u_key_hi (
    .clk   (clk),
    .ce    (key_ce),
    .we    (wr_key),
    .addr  (key_port_addr),
    .wdata (wr_data[255:128]),
    .rdata (key_rdata[255:128])
  );

  // VALUE BANK
  assign val_ce        = wr_value | val_rd;
  assign val_port_addr = wr_value ? wr_addr : val_addr;

  sram_256x128 u_val_lo (
    .clk   (clk),
    .ce    (val_ce),
    .we    (wr_value),
    .addr  (val_port_addr),
    .wdata (wr_data[127:0]),
    .rdata (val_rdata[127:0])
  );

  sram_256x128 u_val_hi (
    .clk   (clk),
    .ce    (val_ce),
    .we    (wr_value),
    .addr  (val_port_addr),
    .wdata (wr_data[255:128]),
    .rdata (val_rdata[255:128])
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    key_rd_d <= key_rd;
    val_rd_d <= val_rd;
  end

  clock_gate u_key_gate (
    .clk     (clk),
    .enable  (key_rd_d),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  clock_gate u_val_gate (
    .clk     (clk),
    .enable  (val_rd_d),
    .scan_en (scan_en),
    .gclk    (val_clk)
  );

  always_ff @(posedge key_clk)
    key_q <= key_rdata;

  always_ff @(posedge val_clk)
    val_q <= val_rdata;

endmodule
