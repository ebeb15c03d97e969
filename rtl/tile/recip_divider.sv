// Serial restoring divider for floor(2^24 / divisor), one quotient bit a cycle.
module recip_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic [16:0] quotient,
  output logic        done
);

  logic [15:0] remainder;
  logic [4:0]  count;
  logic [16:0] doubled;
  logic        fits;
  logic [15:0] reduced;

  assign doubled = {remainder, 1'b0};
  assign fits    = doubled >= {1'b0, divisor};
  assign reduced = doubled[15:0] - divisor;

  // ITERATION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= count == 5'd1;
      if (start)
        count <= 5'd17;
      else if (count != '0)
        count <= count - 5'd1;
    end
  end

  // The dividend bits above 2^17 give the partial remainder 128 and no quotient
  // bits, because the divisor is at least 255.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 16'd128;
    end else if (count != '0) begin
      remainder <= fits ? reduced : doubled[15:0];
      quotient  <= {quotient[15:0], fits};
    end
  end

endmodule
