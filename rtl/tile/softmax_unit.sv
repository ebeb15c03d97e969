// Exp values, exp sum, reciprocal and output normalization into the output row.
module softmax_unit #(
  parameter  int LANES = 16,
  localparam int STEP  = 32 / LANES,
  localparam int PB    = $clog2(STEP)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [PB-1:0] phase,
  input  logic [15:0]   m_val,
  input  logic [15:0]   score,
  input  logic          e_valid,
  input  logic          sum_fresh,
  input  logic          cap_tag,
  input  logic [7:0]    out_scale,
  input  logic [7:0]    head_token,
  input  logic          head_center,
  input  logic          head_last,
  input  logic [23:0]   elem_q,
  input  logic          out_ready,
  output logic [7:0]    e_q,
  output logic          capture,
  output logic          fin_idle,
  output logic          elem_en,
  output logic [4:0]    elem_sel,
  output logic [16:0]   recip,
  output logic          recip_valid,
  output logic          out_valid,
  output logic [7:0]    out_token,
  output logic [255:0]  out_data,
  output logic          row_taken,
  output logic          row_last
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SCALE,
    WAIT,
    NORM
  } finish_state_t;

  finish_state_t state;
  logic [15:0]   diff;
  logic          diff_big;
  logic [6:0]    diff_low;
  logic [7:0]    exp_value;
  logic [15:0]   sum;
  logic          cap_pend;
  logic [15:0]   fin_sum;
  logic          job_center;
  logic          job_last;
  logic [7:0]    job_token;
  logic          div_done;
  logic [23:0]   scale_r;
  logic [2:0]    norm_valid;
  logic [2:0]    norm_end;
  logic signed [31:0] part_prod [3];
  logic signed [19:0] rounded;
  logic [7:0]    out_byte;
  logic          row_busy;
  logic          row_clk;

  // EXP TABLE
  function automatic logic [7:0] exp_fraction(input logic [3:0] frac);
    case (frac)
      4'd0:  exp_fraction = 8'd255;
      4'd1:  exp_fraction = 8'd244;
      4'd2:  exp_fraction = 8'd234;
      4'd3:  exp_fraction = 8'd224;
      4'd4:  exp_fraction = 8'd214;
      4'd5:  exp_fraction = 8'd205;
      4'd6:  exp_fraction = 8'd197;
      4'd7:  exp_fraction = 8'd188;
      4'd8:  exp_fraction = 8'd180;
      4'd9:  exp_fraction = 8'd173;
      4'd10: exp_fraction = 8'd165;
      4'd11: exp_fraction = 8'd158;
      4'd12: exp_fraction = 8'd152;
      4'd13: exp_fraction = 8'd145;
      4'd14: exp_fraction = 8'd139;
      default: exp_fraction = 8'd133;
    endcase
  endfunction

  // EXP VALUES
  // The maximum is never below a score of the same query, so the difference fits 16 unsigned bits.
  assign diff      = m_val - score;
  assign exp_value = diff_big ? 8'd0 : exp_fraction(diff_low[3:0]) >> diff_low[6:4];

  always_ff @(posedge clk) begin
    if (phase == PB'(STEP - 1)) begin
      diff_big <= |diff[15:7];
      diff_low <= diff[6:0];
      e_q      <= e_valid ? exp_value : 8'd0;
    end
  end

  // EXP SUM
  always_ff @(posedge clk)
    if (phase == PB'(1))
      sum <= (sum_fresh ? 16'd0 : sum) + {8'd0, e_q};

  // CAPTURE
  // The accumulator ring lines up with the element order only on phase 1, so a
  // capture that waits for the finish registers also waits for that phase.
  assign capture  = (cap_tag || cap_pend) && state == IDLE && phase == PB'(1);
  assign fin_idle = state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cap_pend <= 1'b0;
    else
      cap_pend <= (cap_tag || cap_pend) && !capture;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      fin_sum    <= sum;
      job_token  <= head_token;
      job_center <= head_center;
      job_last   <= head_last;
    end
  end

  // RECIPROCAL
  recip_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (capture),
    .divisor  (fin_sum),
    .quotient (recip),
    .done     (div_done)
  );

  assign recip_valid = div_done && job_center;

  // recip is at most 65,793 and the scale at most 255, so 24 bits hold their product.
  always_ff @(posedge clk)
    if (state == SCALE)
      scale_r <= 24'(recip * out_scale);

  // FINISH SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (capture) state <= DIVIDE;
        DIVIDE:  if (div_done) state <= SCALE;
        SCALE:   state <= WAIT;
        WAIT:    if (!row_busy) state <= NORM;
        default: if (elem_sel == 5'd31) state <= IDLE;   // NORM
      endcase
    end
  end

  assign elem_en = state == NORM;

  always_ff @(posedge clk) begin
    if (state != NORM)
      elem_sel <= '0;
    else
      elem_sel <= elem_sel + 5'd1;
  end

  // NORMALIZATION
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++)
      part_prod[b] <= 32'($signed(elem_q) * $signed({1'b0, scale_r[8*b +: 8]}));
  end

  always_ff @(posedge clk)
    rounded <= 20'(($signed({{16{part_prod[0][31]}}, part_prod[0]})
                   + $signed({{8{part_prod[1][31]}}, part_prod[1], 8'd0})
                   + $signed({part_prod[2], 16'd0})
                   + 48'sd134217728) >>> 28);

  always_comb begin
    if (rounded > 20'sd127)
      out_byte = 8'h7f;
    else if (rounded < -20'sd128)
      out_byte = 8'h80;
    else
      out_byte = rounded[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= '0;
      norm_end   <= '0;
    end else begin
      norm_valid <= {norm_valid[1:0], elem_en};
      norm_end   <= {norm_end[1:0], elem_en && elem_sel == 5'd31};
    end
  end

  // OUTPUT ROW
  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (norm_valid[2]),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk)
    out_data <= {out_byte, out_data[255:8]};

  // out_ready reaches these flops through a gate instead of an input register,
  // because out_valid must fall at the edge where the hub takes the row, or the
  // hub would take it twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      row_taken <= 1'b0;
      row_busy  <= 1'b0;
    end else begin
      row_taken <= out_valid && out_ready;
      if (norm_end[2])
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      if (state == WAIT && !row_busy)
        row_busy <= 1'b1;
      else if (row_taken)
        row_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && !row_busy) begin
      out_token <= job_token;
      row_last  <= job_last;
    end
  end

endmodule
