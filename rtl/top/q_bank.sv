// One query-store bank with its read request registers, fixed-priority arbitration and 256-bit rows.
module q_bank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Tile Q reads, address {row, h}
  input  logic [3:0]          tile_read_req,
  input  logic [3:0][5:0]     tile_read_row,

  // Egress read
  input  logic                egress_req,
  input  logic [7:0]          egress_addr,

  // Write bus, holding a row for this bank until a cycle without a read
  input  logic                write_here,
  input  logic [7:0]          write_addr,
  input  logic [255:0]        write_data,
  output logic                write_done,       // the macros take the row at the coming edge

  // Read data, one cycle per read
  output logic [255:0]        read_data,
  output logic [3:0]          read_tile,
  output logic                read_egress,
  output logic [7:0]          returned_addr,    // address of the row in read_data
  output logic [7:0][4:0]     read_pick         // [slice][tile 0 to 3, egress]
);

  // REQUEST REGISTERS
  logic [3:0]      read_pending;
  logic [3:0][5:0] read_row_q;
  logic            egress_pending;
  logic [7:0]      egress_addr_q;
  logic [4:0]      requests;
  logic [4:0]      grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 4'd0;
      egress_pending <= 1'b0;
    end else begin
      read_pending   <= tile_read_req | (read_pending & ~grant[3:0]);
      egress_pending <= egress_req | (egress_pending & ~grant[4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (tile_read_req[h])
        read_row_q[h] <= tile_read_row[h];
    end
    if (egress_req)
      egress_addr_q <= egress_addr;
  end

  // ARBITRATION
  // Tile reads, lower tile first, then a row on the write bus, then egress
  assign requests = {egress_pending && !write_here, read_pending};

  always_comb begin
    grant = 5'd0;
    for (int i = 4; i >= 0; i--) begin
      if (requests[i])
        grant = 5'd1 << i;
    end
  end

  logic       read_grant;
  logic [7:0] read_addr;

  assign read_grant = |grant;
  assign write_done = write_here && !read_grant;

  always_comb begin
    read_addr = 8'd0;
    for (int h = 0; h < 4; h++) begin
      if (grant[h])
        read_addr = read_addr | {read_row_q[h], 2'(h)};
    end
    if (grant[4])
      read_addr = read_addr | egress_addr_q;
  end

  // MEMORY
  logic         enable;
  logic [7:0]   addr;
  logic [255:0] memory_data;

  assign enable = read_grant || write_here;
  assign addr   = read_grant ? read_addr : write_addr;

  sram_256x128 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (write_done),
    .addr  (addr),
    .wdata (write_data[127:0]),
    .rdata (memory_data[127:0])
  );

  sram_256x128 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write_done),
    .addr  (addr),
    .wdata (write_data[255:128]),
    .rdata (memory_data[255:128])
  );

  // READ DATA
  logic [3:0] issued_tile;
  logic       issued_egress;
  logic [7:0] issued_addr;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_tile   <= 4'd0;
      issued_egress <= 1'b0;
      read_tile     <= 4'd0;
      read_egress   <= 1'b0;
    end else begin
      issued_tile   <= grant[3:0];
      issued_egress <= grant[4];
      read_tile     <= issued_tile;
      read_egress   <= issued_egress;
    end
  end

  // The destination is copied once for each 32-bit slice of the row, so that
  // no select net of the return multiplexers spans the whole row.
  always_ff @(posedge clk) begin
    issued_addr   <= read_addr;
    returned_addr <= issued_addr;
    read_pick     <= {8{issued_egress, issued_tile}};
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
