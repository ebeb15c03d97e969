// Maps the six query-store masters onto the four banks, with one write bus and the egress return register.
module q_crossbar (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Tile Q reads, straight from the tiles
  input  logic [3:0]              tile_read_req,
  input  logic [3:0][7:0]         tile_read_token,

  // Tile output writes, from the hub's capture registers
  input  logic [3:0]              tile_write_req,
  input  logic [3:0][7:0]         tile_write_token,
  input  logic [3:0][255:0]       tile_write_data,
  output logic [3:0]              tile_write_ack,

  // Ingress Q writes
  input  logic                    ingress_req,
  input  logic [7:0]              ingress_token,
  input  logic [1:0]              ingress_head,
  input  logic [255:0]            ingress_data,
  output logic                    ingress_ack,

  // Egress reads
  input  logic                    egress_req,
  input  logic [7:0]              egress_token,
  input  logic [1:0]              egress_head,

  // Bank read data for the tiles' input registers
  output logic [3:0][255:0]       read_data,
  output logic [3:0][3:0]         read_tile,          // [bank][tile]
  output logic [3:0][7:0][4:0]    read_pick,          // [bank][slice][tile 0 to 3, egress]
  output logic [3:0][7:0]         returned_addr,      // [bank], {row, head}

  // Returned rows for egress
  output logic                    egress_return_valid,
  output logic [7:0]              egress_return_token,
  output logic [1:0]              egress_return_head,
  output logic [255:0]            egress_return_data
);

  // Row (t, h) lies in bank (t + h) mod 4 at address 4 x (t div 4) + h.
  logic [1:0] egress_bank;

  assign egress_bank = egress_token[1:0] + egress_head;

  // WRITE REQUESTS
  // Tiles 0 to 3, then ingress. Each source holds its row until it is acknowledged.
  logic [4:0]      write_req;
  logic [4:0][7:0] write_token;
  logic [4:0][1:0] write_head;
  logic [4:0]      write_pending;
  logic [4:0][7:0] write_addr_q;
  logic [4:0][1:0] write_bank_q;
  logic [4:0]      write_grant;

  assign write_req   = {ingress_req, tile_write_req};
  assign write_token = {ingress_token, tile_write_token};
  assign write_head  = {ingress_head, 2'd3, 2'd2, 2'd1, 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 5'd0;
    else
      write_pending <= write_req | (write_pending & ~write_grant);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (write_req[i]) begin
        write_addr_q[i] <= {write_token[i][7:2], write_head[i]};
        write_bank_q[i] <= write_token[i][1:0] + write_head[i];
      end
    end
  end

  // WRITE SELECT
  // One write at a time, lower tile first, then ingress. The chosen source
  // is registered, with a copy for each 32-bit slice, so that the row select
  // comes from flops and no select net drives more than one slice.
  logic            select_valid;
  logic            select_move;
  logic [4:0]      select_source;
  logic [7:0][4:0] select_pick;
  logic [7:0]      select_addr;
  logic [1:0]      select_bank;

  always_comb begin
    write_grant = 5'd0;
    if (!select_valid) begin
      for (int i = 4; i >= 0; i--) begin
        if (write_pending[i])
          write_grant = 5'd1 << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= (|write_grant) || (select_valid && !select_move);
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      select_source <= write_grant;
      select_pick   <= {8{write_grant}};
    end
    for (int i = 0; i < 5; i++) begin
      if (write_grant[i]) begin
        select_addr <= write_addr_q[i];
        select_bank <= write_bank_q[i];
      end
    end
  end

  // WRITE BUS
  // The bus register sits between the sources and the banks and drives the
  // macros of all four. Its row waits there until the bank has a cycle
  // without a read, and only then is it acknowledged, so the Q count and the
  // output counts never run ahead of the store.
  logic         bus_valid;
  logic [4:0]   bus_source;
  logic [7:0]   bus_addr;
  logic [1:0]   bus_bank;
  logic [255:0] bus_data;
  logic [255:0] bus_row;
  logic [3:0]   write_done;
  logic         bus_done;
  logic         bus_clk;

  assign select_move = select_valid && !bus_valid;
  assign bus_done    = |write_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= select_move || (bus_valid && !bus_done);
  end

  always_ff @(posedge clk) begin
    if (select_move) begin
      bus_source <= select_source;
      bus_addr   <= select_addr;
      bus_bank   <= select_bank;
    end
  end

  always_comb begin
    bus_row = '0;
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 4; h++) begin
        if (select_pick[s][h])
          bus_row[32*s +: 32] = bus_row[32*s +: 32] | tile_write_data[h][32*s +: 32];
      end
      if (select_pick[s][4])
        bus_row[32*s +: 32] = bus_row[32*s +: 32] | ingress_data[32*s +: 32];
    end
  end

  clock_gate u_gate_bus (
    .clk     (clk),
    .enable  (select_move),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= bus_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write_ack <= 4'd0;
      ingress_ack    <= 1'b0;
    end else begin
      tile_write_ack <= bus_source[3:0] & {4{bus_done}};
      ingress_ack    <= bus_source[4] && bus_done;
    end
  end

  // BANKS
  logic [3:0] read_egress;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]      read_req;
    logic [3:0][5:0] read_bank_row;

    always_comb begin
      for (int h = 0; h < 4; h++) begin
        read_req[h]      = tile_read_req[h] && (tile_read_token[h][1:0] + 2'(h) == 2'(b));
        read_bank_row[h] = tile_read_token[h][7:2];
      end
    end

    q_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .tile_read_req (read_req),
      .tile_read_row (read_bank_row),
      .egress_req    (egress_req && egress_bank == 2'(b)),
      .egress_addr   ({egress_token[7:2], egress_head}),
      .write_here    (bus_valid && bus_bank == 2'(b)),
      .write_addr    (bus_addr),
      .write_data    (bus_data),
      .write_done    (write_done[b]),
      .read_data     (read_data[b]),
      .read_tile     (read_tile[b]),
      .read_egress   (read_egress[b]),
      .returned_addr (returned_addr[b]),
      .read_pick     (read_pick[b])
    );
  end

  // EGRESS RETURN REGISTER
  logic         egress_hit;
  logic [7:0]   egress_row_addr;
  logic [1:0]   egress_row_bank;
  logic [255:0] egress_row;
  logic         egress_clk;

  assign egress_hit = |read_egress;

  always_comb begin
    egress_row_addr = 8'd0;
    egress_row_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (read_egress[b]) begin
        egress_row_addr = egress_row_addr | returned_addr[b];
        egress_row_bank = egress_row_bank | 2'(b);
      end
    end
  end

  always_comb begin
    egress_row = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        if (read_pick[b][s][4])
          egress_row[32*s +: 32] = egress_row[32*s +: 32] | read_data[b][32*s +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      egress_return_valid <= 1'b0;
    else
      egress_return_valid <= egress_hit;
  end

  always_ff @(posedge clk) begin
    if (egress_hit) begin
      egress_return_token <= {egress_row_addr[7:2], egress_row_bank - egress_row_addr[1:0]};
      egress_return_head  <= egress_row_addr[1:0];
    end
  end

  clock_gate u_gate_egress (
    .clk     (clk),
    .enable  (egress_hit),
    .scan_en (scan_en),
    .gclk    (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_return_data <= egress_row;
  end

endmodule
