// Reads finished output rows from the query store and sends them to the NPU.
module npu_egress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Layer control
  input  logic                layer_start,
  input  logic [207:0]        layer_mask,
  input  logic [7:0]          live_count,
  input  logic                rank_layer,
  input  logic                next_mask_valid,
  input  logic [207:0]        next_mask,
  output logic                done,

  // Output rows written per tile
  input  logic [3:0][7:0]     rows_written,

  // Query store reads
  output logic                read_valid,
  output logic [7:0]          read_token,
  output logic [1:0]          read_head,
  input  logic                return_valid,
  input  logic [7:0]          return_token,
  input  logic [1:0]          return_head,
  input  logic [255:0]        return_data,

  // NPU link
  input  logic                out_take,       // out_valid and out_ready at this edge
  output logic                out_valid,
  output logic [255:0]        out_data,
  output logic [7:0]          out_token,
  output logic [1:0]          out_head
);

  // TOKEN WALK
  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    DECIDE,
    ISSUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [7:0] ordinal;
  logic [1:0] issue_head;
  logic       search_start;
  logic       search_ready;
  logic [7:0] token;
  logic       passed_q;
  logic       kept_q;
  logic       mask_known_q;
  logic       beyond_template;
  logic       decided;
  logic       send;
  logic       last_token;
  logic       advance;
  logic       issue;
  logic       idle;

  logic [255:0] next_mask_words;

  assign next_mask_words = {48'd0, next_mask};

  // Tiles finish queries in order, so query n is written everywhere once
  // each tile's count is above n.
  always_ff @(posedge clk) begin
    passed_q     <= (rows_written[0] > ordinal) && (rows_written[1] > ordinal) &&
                    (rows_written[2] > ordinal) && (rows_written[3] > ordinal);
    kept_q       <= next_mask_words[token];
    mask_known_q <= next_mask_valid;
    last_token   <= (ordinal == live_count - 8'd1);
  end

  assign beyond_template = (token[7:6] != 2'd0);
  assign decided         = !rank_layer || !beyond_template || mask_known_q;
  assign send            = !rank_layer || !beyond_template || kept_q;
  assign advance         = ((state == DECIDE) && passed_q && decided && !send) ||
                           (issue && issue_head == 2'd3);
  assign search_start    = layer_start || (advance && !last_token);

  live_search u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .mask       (layer_mask),
    .start      (search_start),
    .from_first (layer_start),
    .origin     (token),
    .ready      (search_ready),
    .token      (token)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      ordinal    <= 8'd0;
      issue_head <= 2'd0;
      done       <= 1'b0;
    end else if (layer_start) begin
      state      <= SEARCH;
      ordinal    <= 8'd0;
      issue_head <= 2'd0;
      done       <= 1'b0;
    end else begin
      case (state)
        SEARCH:
          if (search_ready)
            state <= DECIDE;
        DECIDE:
          if (passed_q && decided && send)
            state <= ISSUE;
        ISSUE:
          if (issue)
            issue_head <= issue_head + 2'd1;
        DRAIN:
          if (idle) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        default: ;
      endcase
      if (advance) begin
        if (last_token) begin
          state <= DRAIN;
        end else begin
          state   <= SEARCH;
          ordinal <= ordinal + 8'd1;
        end
      end
    end
  end

  // READ ISSUE
  // One read at a time. The returned row waits in the store's egress return
  // register until the output register is free, and the next read is issued
  // as it moves on.
  logic reading;      // a read is on its way
  logic held;         // the return register holds a row for the output
  logic move;
  logic moved;        // the output register loaded at the last edge
  logic shown;        // out_valid, one cycle later

  // The output register counts as busy from the move until a cycle after
  // the transfer, so that only the valid flop sees the link's ready.
  assign move  = held && !moved && !shown;
  assign issue = (state == ISSUE) && !reading && (!held || move);
  assign idle  = !reading && !held && !moved && !shown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      reading    <= 1'b0;
      held       <= 1'b0;
      moved      <= 1'b0;
      shown      <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue)
        reading <= 1'b1;
      else if (return_valid)
        reading <= 1'b0;
      if (return_valid)
        held <= 1'b1;
      else if (move)
        held <= 1'b0;
      moved <= move;
      shown <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_token <= token;
      read_head  <= issue_head;
    end
  end

  // LINK OUTPUT
  // Every output comes from a flop, and the link's ready loads only the
  // valid flop. Valid stays low for two cycles after each transfer, which is
  // less than a read takes.
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_valid)
      out_valid <= !out_take;
    else
      out_valid <= move;
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_token <= return_token;
      out_head  <= return_head;
    end
  end

  clock_gate u_gate_out (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= return_data;
  end

endmodule
