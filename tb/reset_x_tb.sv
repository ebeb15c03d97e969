// Four-state check that the control outputs of kriens_attn are known once both resets have run.
module reset_x_tb;

  localparam int RESET_PCLK_CYCLES = 8;      // twice the minimum reset width
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int CHECK_PCLK_CYCLES = 40;
  localparam int REPORT_LIMIT = 5;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #455ps clk = ~clk;

  // The APB clock starts off the core clock's edges
  initial begin
    #3217ps;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // DESIGN UNDER TEST
  // Every input holds a known idle value, and no flop or memory is initialized.
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  wire          npu_in_ready;
  wire  [255:0] npu_out_data;
  wire          npu_out_valid;
  wire  [7:0]   npu_out_token;
  wire  [1:0]   npu_out_head;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [16:0]  scan_out;

  kriens_attn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .npu_in_data   (256'd0),
    .npu_in_valid  (1'b0),
    .npu_in_ready  (npu_in_ready),
    .npu_out_data  (npu_out_data),
    .npu_out_valid (npu_out_valid),
    .npu_out_token (npu_out_token),
    .npu_out_head  (npu_out_head),
    .npu_out_ready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // RESET
  // The tiles' port assertions see an unknown reset at the first edges of an X start, so they stay off until both
  // resets are released.
  logic released = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $assertoff(0, dut);
    repeat (RESET_PCLK_CYCLES)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    $asserton(0, dut);
  end

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock. A scan output bit at Z is not driven and is passed
  // over, but one at X fails.
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknowns = 0;
  int undriven_scan_bits = 0;

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("%s is %b at %t", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (released && clk_samples < CHECK_CLK_CYCLES) begin
      clk_samples++;
      if ($isunknown(npu_in_ready))
        report_unknown("npu_in_ready", npu_in_ready);
      if ($isunknown(npu_out_valid))
        report_unknown("npu_out_valid", npu_out_valid);
      for (int chain = 0; chain < 17; chain++) begin
        if (scan_out[chain] === 1'bz)
          undriven_scan_bits++;
        else if (scan_out[chain] === 1'bx)
          report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  always @(negedge pclk) begin
    if (released && pclk_samples < CHECK_PCLK_CYCLES) begin
      pclk_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // VERDICT
  initial begin
    wait (clk_samples == CHECK_CLK_CYCLES && pclk_samples == CHECK_PCLK_CYCLES);
    $display("reset_x_tb: %0d clk and %0d pclk samples, %0d unknown values, %0d undriven scan output samples",
             clk_samples, pclk_samples, unknowns, undriven_scan_bits);
    if (unknowns == 0)
      $display("reset_x_tb: PASS");
    else
      $error("reset_x_tb: FAIL");
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "reset_x_tb: the checks did not finish");
  end

endmodule
