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
  input  logic [3:0]          return_valid,   // per bank
  input  logic [3:0][255:0]   return_data,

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

  // Row entries
  logic [1:0]      allocated;
  logic [1:0]      filled;
  logic            head;
  logic            tail;
  logic            entry_free;
  logic            reading;
  logic            returned;
  logic            fill_entry;
  logic [1:0][7:0] entry_token;
  logic [1:0][1:0] entry_head;
  logic            shown;         // entry on the link
  logic            out_take_q;    // the head entry was taken at the last edge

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
          if (allocated == 2'd0) begin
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
  // One read at a time, so rows return in order through a single mux. A read
  // takes the next of two entries in ring order.
  assign returned   = (return_valid != 4'd0);
  assign entry_free = !allocated[tail];
  assign issue      = (state == ISSUE) && entry_free && (!reading || returned);

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_token        <= token;
      read_head         <= issue_head;
      entry_token[tail] <= token;
      entry_head[tail]  <= issue_head;
      fill_entry        <= tail;
    end
  end

  // ENTRY STATE
  // The link's ready loads only the shown pointer. The rest of the entry
  // state follows a cycle later through head, so the entry just taken is
  // released while the output already shows the next one.
  assign out_take_q = shown ^ head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown     <= 1'b0;
      head      <= 1'b0;
      allocated <= 2'd0;
      filled    <= 2'd0;
      tail      <= 1'b0;
      reading   <= 1'b0;
    end else begin
      shown <= shown ^ out_take;
      head  <= shown;
      if (out_take_q) begin
        allocated[head] <= 1'b0;
        filled[head]    <= 1'b0;
      end
      if (returned) begin
        filled[fill_entry] <= 1'b1;
        reading            <= 1'b0;
      end
      if (issue) begin
        allocated[tail] <= 1'b1;
        filled[tail]    <= 1'b0;
        tail            <= !tail;
        reading         <= 1'b1;
      end
    end
  end

  // ENTRY DATA
  logic [255:0]      return_row;
  logic [1:0][255:0] entry_data;

  always_comb begin
    return_row = '0;
    for (int b = 0; b < 4; b++) begin
      if (return_valid[b])
        return_row = return_row | return_data[b];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] row;

    clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (returned && fill_entry == 1'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= return_row;
    end

    assign entry_data[e] = row;
  end

  // LINK OUTPUT
  assign out_valid = filled[shown];
  assign out_data  = entry_data[shown];
  assign out_token = entry_token[shown];
  assign out_head  = entry_head[shown];

endmodule
