// Maps the six query-store masters onto the four banks.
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

  // Read data per bank
  output logic [3:0][255:0]       read_data,
  output logic [3:0][3:0]         read_tile,        // [bank][tile]
  output logic [3:0]              read_egress,
  output logic [3:0][5:0]         read_row
);

  // Row (t, h) lies in bank (t + h) mod 4 at address 4 x (t div 4) + h.
  logic [1:0] ingress_bank;
  logic [1:0] egress_bank;

  assign ingress_bank = ingress_token[1:0] + ingress_head;
  assign egress_bank  = egress_token[1:0] + egress_head;

  logic [3:0][3:0] bank_write_ack;
  logic [3:0]      bank_ingress_ack;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]      read_req;
    logic [3:0][5:0] read_bank_row;
    logic [3:0]      write_req;
    logic [3:0][5:0] write_bank_row;

    always_comb begin
      for (int h = 0; h < 4; h++) begin
        read_req[h]       = tile_read_req[h] && (tile_read_token[h][1:0] + 2'(h) == 2'(b));
        read_bank_row[h]  = tile_read_token[h][7:2];
        write_req[h]      = tile_write_req[h] && (tile_write_token[h][1:0] + 2'(h) == 2'(b));
        write_bank_row[h] = tile_write_token[h][7:2];
      end
    end

    q_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .tile_read_req   (read_req),
      .tile_read_row   (read_bank_row),
      .tile_write_req  (write_req),
      .tile_write_row  (write_bank_row),
      .tile_write_data (tile_write_data),
      .tile_write_ack  (bank_write_ack[b]),
      .ingress_req     (ingress_req && ingress_bank == 2'(b)),
      .ingress_addr    ({ingress_token[7:2], ingress_head}),
      .ingress_data    (ingress_data),
      .ingress_ack     (bank_ingress_ack[b]),
      .egress_req      (egress_req && egress_bank == 2'(b)),
      .egress_addr     ({egress_token[7:2], egress_head}),
      .read_data       (read_data[b]),
      .read_tile       (read_tile[b]),
      .read_egress     (read_egress[b]),
      .read_row        (read_row[b])
    );
  end

  assign tile_write_ack = bank_write_ack[0] | bank_write_ack[1] | bank_write_ack[2] | bank_write_ack[3];
  assign ingress_ack    = |bank_ingress_ack;

endmodule
