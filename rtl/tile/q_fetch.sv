// Q row requests, the prefetch register and the Q read latency.
module q_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [207:0] mask,
  input  logic         layer_start,
  input  logic         first,
  input  logic [7:0]   qcount,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_token,
  input  logic [255:0] in_data,
  input  logic         take,
  output logic         qrd_valid,
  output logic [7:0]   qrd_token,
  output logic         qn_valid,
  output logic [7:0]   qn_token,
  output logic         qn_last,
  output logic [255:0] q_next,
  output logic [3:0]   qlat
);

  logic [7:0] walk_idx;
  logic       walk_have;
  logic       walk_last;
  logic [7:0] requested;         // queries requested in this layer
  logic       outstanding;
  logic       pending_last;
  logic       request;
  logic       arrive;
  logic [3:0] wait_count;
  logic       q_clk;

  // QUERY WALK
  live_walker u_walker (
    .clk   (clk),
    .rst_n (rst_n),
    .mask  (mask),
    .arm   (layer_start),
    .take  (request),
    .idx   (walk_idx),
    .have  (walk_have),
    .last  (walk_last)
  );

  // REQUESTS
  assign request = walk_have && !outstanding && !qn_valid && qcount > requested;
  assign arrive  = in_valid && in_kind == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qrd_valid   <= 1'b0;
      outstanding <= 1'b0;
      qn_valid    <= 1'b0;
    end else begin
      qrd_valid <= request;
      if (request)
        outstanding <= 1'b1;
      else if (arrive)
        outstanding <= 1'b0;
      if (arrive)
        qn_valid <= 1'b1;
      else if (take)
        qn_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start)
      requested <= '0;
    else if (request)
      requested <= requested + 8'd1;
    if (request) begin
      qrd_token    <= walk_idx;
      pending_last <= walk_last;
    end
    if (arrive) begin
      qn_token <= in_token;
      qn_last  <= pending_last;
    end
  end

  // PREFETCH REGISTER
  clock_gate u_q_gate (
    .clk     (clk),
    .enable  (arrive),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk)
    q_next <= in_data;

  // READ LATENCY
  always_ff @(posedge clk) begin
    if (request)
      wait_count <= '0;
    else if (wait_count != 4'd15)
      wait_count <= wait_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      qlat <= '0;
    else if (layer_start && first)
      qlat <= '0;
    else if (arrive && wait_count > qlat)
      qlat <= wait_count;
  end

endmodule
