// Configuration and status crossings between the pclk and clk domains.
module cfg_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         copy_req,
  output logic         copy_done,
  output logic [144:0] copy_data,
  input  logic [237:0] status_data,
  input  logic         status_changed,
  input  logic [144:0] committed,
  output logic [237:0] status_out
);

  // CONFIGURATION CROSSING, CORE SIDE
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_ack_sync;
  logic         cfg_flushed;            // the flush request after rst_n is over
  logic         cfg_take;
  logic         copy_clk;
  logic [144:0] cfg_hold;

  sync_2ff u_sync_cfg_ack (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  assign cfg_take = cfg_req & cfg_ack_sync;

  // The first request after rst_n is a flush whose copy is dropped, so that a
  // copy is always loaded after the request that asked for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req     <= 1'b0;
      cfg_flushed <= 1'b0;
      copy_done   <= 1'b0;
    end else begin
      copy_done <= cfg_take & cfg_flushed;
      if (cfg_take) begin
        cfg_req     <= 1'b0;
        cfg_flushed <= 1'b1;
      end else if (!cfg_req && !cfg_ack_sync && (copy_req || !cfg_flushed)) begin
        cfg_req <= 1'b1;
      end
    end
  end

  clock_gate u_gate_copy (
    .clk     (clk),
    .enable  (cfg_take & cfg_flushed),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= cfg_hold;
  end

  // CONFIGURATION CROSSING, APB SIDE
  logic cfg_req_sync;
  logic cfg_armed;                      // the request was seen low since presetn
  logic cfg_load;
  logic cfg_track;
  logic hold_clk;

  sync_2ff u_sync_cfg_req (
    .clk (pclk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // A request that is still up after presetn is answered without a load.
  assign cfg_load = presetn & cfg_req_sync & ~cfg_ack & cfg_armed;

  // With neither request nor acknowledge seen, the holding flops follow the
  // committed set, in reset too. A request that was seen no later than the
  // edge at which presetn took effect thus finds the set committed before
  // the reset, and a later one the reset set. The core copies only while
  // the acknowledge is up, and the request stays seen until it has.
  assign cfg_track = ~cfg_req_sync & ~cfg_ack;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_ack   <= 1'b0;
      cfg_armed <= 1'b0;
    end else begin
      cfg_ack   <= cfg_req_sync;
      cfg_armed <= cfg_armed | ~cfg_req_sync;
    end
  end

  clock_gate u_gate_hold (
    .clk     (pclk),
    .enable  (cfg_load | cfg_track),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cfg_hold <= committed;
  end

  // STATUS CROSSING, CORE SIDE
  logic         st_req;
  logic         st_flush;
  logic         st_ack;
  logic         st_ack_sync;
  logic         st_flushed;             // the flush after rst_n has been released
  logic         st_pending;             // a newer snapshot is waiting
  logic         st_load;
  logic         snapshot_clk;
  logic [237:0] st_hold;

  sync_2ff u_sync_st_ack (
    .clk (clk),
    .d   (st_ack),
    .q   (st_ack_sync)
  );

  assign st_load = st_flushed & st_pending & ~st_req & ~st_ack_sync;

  // After rst_n a flush goes out first, and the holding flops keep the old
  // snapshot until it is released, so a transfer cut short by the reset ends
  // with unchanged data. A pulse in the cycle of a load leaves the snapshot
  // pending, since status_data may follow the pulse by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_req     <= 1'b0;
      st_flush   <= 1'b0;
      st_flushed <= 1'b0;
      st_pending <= 1'b1;               // the reset status follows the flush
    end else begin
      st_pending <= status_changed | (st_pending & ~st_load);
      if (st_ack_sync) begin
        st_req     <= 1'b0;
        st_flush   <= 1'b0;
        st_flushed <= st_flushed | st_flush;
      end else if (st_load) begin
        st_req <= 1'b1;
      end else if (!st_flushed) begin
        st_flush <= 1'b1;
      end
    end
  end

  clock_gate u_gate_snapshot (
    .clk     (clk),
    .enable  (st_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    st_hold <= status_data;
  end

  // STATUS CROSSING, APB SIDE
  logic st_req_sync;
  logic st_flush_sync;
  logic st_copy;
  logic status_clk;

  sync_2ff u_sync_st_req (
    .clk (pclk),
    .d   (st_req),
    .q   (st_req_sync)
  );

  sync_2ff u_sync_st_flush (
    .clk (pclk),
    .d   (st_flush),
    .q   (st_flush_sync)
  );

  assign st_copy = st_req_sync & ~st_ack;

  always_ff @(posedge pclk) begin
    if (!presetn)
      st_ack <= 1'b0;
    else
      st_ack <= st_req_sync | st_flush_sync;
  end

  clock_gate u_gate_status (
    .clk     (pclk),
    .enable  (st_copy | ~presetn),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!presetn)
      status_out <= '0;
    else
      status_out <= st_hold;
  end

endmodule
