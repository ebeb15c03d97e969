// APB register file with shadow registers, the committed configuration and status reads.
module apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         presetn_raw,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [144:0] committed,
  input  logic [237:0] status_in
);

  localparam logic [31:0] DESIGN_ID = 32'h4B41_0100;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_CTRL   = 10'h001;
  localparam logic [9:0] ADDR_TOKENS = 10'h002;
  localparam logic [9:0] ADDR_LAYERS = 10'h003;
  localparam logic [9:0] ADDR_CENTER = 10'h004;
  localparam logic [9:0] ADDR_SCALE  = 10'h005;
  localparam logic [9:0] ADDR_RATIO0 = 10'h006;
  localparam logic [9:0] ADDR_RATIO1 = 10'h007;
  localparam logic [9:0] ADDR_RATIO2 = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_QLAT   = 10'h011;
  localparam logic [6:0] ADDR_LIVE   = 7'h04;   // LIVE0 to LIVE6 at word addresses 0x20 to 0x26

  // TRANSFER CONTROL
  logic       ready;
  logic [9:0] word_addr;
  logic       write_done;
  logic       commit;

  assign word_addr  = apb_paddr[11:2];
  assign write_done = apb_psel & apb_penable & apb_pwrite & ready;
  assign commit     = write_done & (word_addr == ADDR_CTRL) & apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!presetn)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  // The raw port takes pready low at once, before the synchronized reset acts.
  assign apb_pready = ready & presetn_raw;

  // SHADOW REGISTERS
  logic [6:0]  template_count;
  logic [7:0]  search_count;
  logic [3:0]  layer_count;
  logic [11:0] rank_layers;
  logic [5:0]  center;
  logic [3:0]  score_shift;
  logic [7:0]  out_scale;
  logic [95:0] ratios;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      template_count <= '0;
      search_count   <= '0;
      layer_count    <= '0;
      rank_layers    <= '0;
      center         <= '0;
      score_shift    <= '0;
      out_scale      <= '0;
      ratios         <= '0;
    end else if (write_done) begin
      case (word_addr)
        ADDR_TOKENS: begin
          template_count <= apb_pwdata[6:0];
          search_count   <= apb_pwdata[23:16];
        end
        ADDR_LAYERS: begin
          layer_count <= apb_pwdata[3:0];
          rank_layers <= apb_pwdata[27:16];
        end
        ADDR_CENTER: center <= apb_pwdata[5:0];
        ADDR_SCALE: begin
          score_shift <= apb_pwdata[3:0];
          out_scale   <= apb_pwdata[15:8];
        end
        ADDR_RATIO0: ratios[31:0]  <= apb_pwdata;
        ADDR_RATIO1: ratios[63:32] <= apb_pwdata;
        ADDR_RATIO2: ratios[95:64] <= apb_pwdata;
        default: ;
      endcase
    end
  end

  // COMMITTED SET
  always_ff @(posedge pclk) begin
    if (!presetn)
      committed <= '0;
    else if (commit)
      committed <= {ratios, out_scale, score_shift, center, rank_layers,
                    layer_count, search_count, template_count};
  end

  // STATUS FIELDS
  logic [31:0]  status_word;
  logic [31:0]  qlat_word;
  logic [255:0] live_words;

  assign status_word = {16'd0, status_in[13:6], status_in[5:2], 2'd0, status_in[1:0]};
  assign qlat_word   = {16'd0, status_in[29:14]};
  assign live_words  = {48'd0, status_in[237:30]};

  // READ DATA AND ERRORS
  logic [31:0] read_data;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    writable  = 1'b0;
    case (word_addr)
      ADDR_ID:     read_data = DESIGN_ID;
      ADDR_CTRL:   writable  = 1'b1;
      ADDR_TOKENS: begin
        read_data = {8'd0, search_count, 9'd0, template_count};
        writable  = 1'b1;
      end
      ADDR_LAYERS: begin
        read_data = {4'd0, rank_layers, 12'd0, layer_count};
        writable  = 1'b1;
      end
      ADDR_CENTER: begin
        read_data = {26'd0, center};
        writable  = 1'b1;
      end
      ADDR_SCALE: begin
        read_data = {16'd0, out_scale, 4'd0, score_shift};
        writable  = 1'b1;
      end
      ADDR_RATIO0: begin
        read_data = ratios[31:0];
        writable  = 1'b1;
      end
      ADDR_RATIO1: begin
        read_data = ratios[63:32];
        writable  = 1'b1;
      end
      ADDR_RATIO2: begin
        read_data = ratios[95:64];
        writable  = 1'b1;
      end
      ADDR_STATUS: read_data = status_word;
      ADDR_QLAT:   read_data = qlat_word;
      default: begin
        if (word_addr[9:3] == ADDR_LIVE && word_addr[2:0] != 3'd7)
          read_data = live_words[32*word_addr[2:0] +: 32];
        else
          mapped = 1'b0;
      end
    endcase
  end

  // Read data and the error flag are taken in the setup phase, and again in
  // each cycle that an access phase waits, so they are flop outputs when the
  // transfer completes.
  always_ff @(posedge pclk) begin
    if (apb_psel && (!apb_penable || !ready))
      apb_prdata <= read_data;
  end

  always_ff @(posedge pclk) begin
    if (!presetn)
      apb_pslverr <= 1'b0;
    else if (apb_psel && (!apb_penable || !ready))
      apb_pslverr <= apb_pwrite ? !writable : !mapped;
  end

endmodule
