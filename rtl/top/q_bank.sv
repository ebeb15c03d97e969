// One query-store bank with its request registers, fixed-priority arbitration and 256-bit rows.
module q_bank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Tile Q reads, address {row, h}
  input  logic [3:0]          tile_read_req,
  input  logic [3:0][5:0]     tile_read_row,

  // Tile output writes, address {row, h}, data held at the hub until acknowledged
  input  logic [3:0]          tile_write_req,
  input  logic [3:0][5:0]     tile_write_row,
  input  logic [3:0][255:0]   tile_write_data,
  output logic [3:0]          tile_write_ack,

  // Ingress Q write, data held at ingress until acknowledged
  input  logic                ingress_req,
  input  logic [7:0]          ingress_addr,
  input  logic [255:0]        ingress_data,
  output logic                ingress_ack,

  // Egress read
  input  logic                egress_req,
  input  logic [7:0]          egress_addr,

  // Read data, one cycle per read
  output logic [255:0]        read_data,
  output logic [3:0]          read_tile,
  output logic                read_egress,
  output logic [5:0]          read_row
);

  // REQUEST REGISTERS
  logic [3:0]      read_pending;
  logic [3:0][5:0] read_row_q;
  logic [3:0]      write_pending;
  logic [3:0][5:0] write_row_q;
  logic            ingress_pending;
  logic [7:0]      ingress_addr_q;
  logic            egress_pending;
  logic [7:0]      egress_addr_q;
  logic [9:0]      requests;
  logic [9:0]      grant;

  assign requests = {egress_pending, ingress_pending, write_pending, read_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 4'd0;
      write_pending   <= 4'd0;
      ingress_pending <= 1'b0;
      egress_pending  <= 1'b0;
    end else begin
      read_pending    <= tile_read_req | (read_pending & ~grant[3:0]);
      write_pending   <= tile_write_req | (write_pending & ~grant[7:4]);
      ingress_pending <= ingress_req | (ingress_pending & ~grant[8]);
      egress_pending  <= egress_req | (egress_pending & ~grant[9]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (tile_read_req[h])
        read_row_q[h] <= tile_read_row[h];
      if (tile_write_req[h])
        write_row_q[h] <= tile_write_row[h];
    end
    if (ingress_req)
      ingress_addr_q <= ingress_addr;
    if (egress_req)
      egress_addr_q <= egress_addr;
  end

  // ARBITRATION
  // Tile reads, then tile writes, ingress and egress, lower tile first
  always_comb begin
    grant = 10'd0;
    for (int i = 9; i >= 0; i--) begin
      if (requests[i])
        grant = 10'd1 << i;
    end
  end

  // MEMORY
  logic         enable;
  logic         write;
  logic [7:0]   addr;
  logic [255:0] write_data;
  logic [255:0] memory_data;

  always_comb begin
    addr       = 8'd0;
    write_data = '0;
    for (int h = 0; h < 4; h++) begin
      if (grant[h])
        addr = addr | {read_row_q[h], 2'(h)};
      if (grant[4 + h]) begin
        addr       = addr | {write_row_q[h], 2'(h)};
        write_data = write_data | tile_write_data[h];
      end
    end
    if (grant[8]) begin
      addr       = addr | ingress_addr_q;
      write_data = write_data | ingress_data;
    end
    if (grant[9])
      addr = addr | egress_addr_q;
  end

  assign enable = |requests;
  assign write  = |grant[8:4];

  sram_256x128 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (addr),
    .wdata (write_data[127:0]),
    .rdata (memory_data[127:0])
  );

  sram_256x128 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (addr),
    .wdata (write_data[255:128]),
    .rdata (memory_data[255:128])
  );

  // ACKNOWLEDGEMENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write_ack <= 4'd0;
      ingress_ack    <= 1'b0;
    end else begin
      tile_write_ack <= grant[7:4];
      ingress_ack    <= grant[8];
    end
  end

  // READ DATA
  logic [3:0] issued_tile;
  logic       issued_egress;
  logic [5:0] issued_row;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_tile   <= 4'd0;
      issued_egress <= 1'b0;
      read_tile     <= 4'd0;
      read_egress   <= 1'b0;
    end else begin
      issued_tile   <= grant[3:0];
      issued_egress <= grant[9];
      read_tile     <= issued_tile;
      read_egress   <= issued_egress;
    end
  end

  always_ff @(posedge clk) begin
    issued_row <= addr[7:2];
    read_row   <= issued_row;
  end

  clock_gate u_gate_read (
    .clk     (clk),
    .enable  (|issued_tile || issued_egress),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

endmodule
