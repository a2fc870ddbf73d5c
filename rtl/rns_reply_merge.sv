// ============================================================================
// rns_reply_merge.sv : reply capture, packet arbiter and output FIFO
// ============================================================================

module rns_reply_merge
  import rns_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [SLICES-1:0]             slice_pending,
  input  logic [SLICES-1:0]             slice_single,
  input  logic [SLICES-1:0]             slice_valid,
  input  logic [SLICES-1:0][BEAT_W-1:0] slice_data,
  input  logic [SLICES-1:0][MASK_W-1:0] slice_mask,
  output logic [SLICES-1:0]             slice_grant,

  output logic                          rep_valid,
  input  logic                          rep_ready,
  output logic [BEAT_W-1:0]             rep_data,
  output logic [MASK_W-1:0]             rep_mask,

  output logic                          quiet
);

  // A slice never offers more packets than its reply buffer holds.
  localparam int QUEUE_DEPTH = SLICE_REPLY_DEPTH;
  localparam int QUEUE_W     = 3;
  localparam int STORE_DEPTH = OUT_FIFO_DEPTH - 1;
  localparam int STORE_W     = 3;
  localparam int RESERVE_W   = 3;
  localparam int BEATS_W     = 3;
  localparam int WORD_W      = MASK_W + BEAT_W;

  // ---------------------------------------------------------------- capture registers
  // Clamped slices and idle slices drive zero, so the beat registers need no
  // reset and no enable.
  logic [SLICES-1:0]             capture_pending_q;
  logic [SLICES-1:0]             capture_single_q;
  logic [SLICES-1:0]             capture_valid_q;
  logic [SLICES-1:0][BEAT_W-1:0] capture_data_q;
  logic [SLICES-1:0][MASK_W-1:0] capture_mask_q;

  always_ff @(posedge clk) begin
    capture_data_q <= slice_data;
    capture_mask_q <= slice_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending_q <= '0;
      capture_single_q  <= '0;
      capture_valid_q   <= '0;
    end else begin
      capture_pending_q <= slice_pending;
      capture_single_q  <= slice_single;
      capture_valid_q   <= slice_valid;
    end
  end

  // ---------------------------------------------------------------- packet length queues
  // Bit 0 of each queue is its head, and a set bit marks a one-beat packet. A
  // pulse arriving at an empty queue is offered straight from its capture
  // register.
  logic [SLICES-1:0][QUEUE_W-1:0]     queue_count_q;
  logic [SLICES-1:0][QUEUE_W-1:0]     queue_count_next;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0] queue_q;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0] queue_next;
  logic [SLICES-1:0]                  queued;
  logic [SLICES-1:0]                  offered;
  logic [SLICES-1:0]                  offered_single;
  logic [SLICES-1:0]                  start;
  logic [SLICES-1:0]                  dequeue;
  logic [SLICES-1:0]                  enqueue;
  logic [SLICES-1:0][QUEUE_W-1:0]     tail;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      queued[s]         = (queue_count_q[s] != '0);
      offered[s]        = queued[s] | capture_pending_q[s];
      offered_single[s] = queued[s] ? queue_q[s][0] : capture_single_q[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      dequeue[s]    = start[s] & queued[s];
      enqueue[s]    = capture_pending_q[s] & !(start[s] & !queued[s]);
      queue_next[s] = dequeue[s] ? {1'b0, queue_q[s][QUEUE_DEPTH-1:1]} : queue_q[s];
      tail[s]       = dequeue[s] ? (queue_count_q[s] - 1'b1) : queue_count_q[s];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue[s] & (tail[s] == QUEUE_W'(i))) begin
          queue_next[s][i] = capture_single_q[s];
        end
      end
      queue_count_next[s] = queue_count_q[s] + QUEUE_W'(enqueue[s]) - QUEUE_W'(dequeue[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      queue_q       <= '0;
    end else begin
      queue_count_q <= queue_count_next;
      queue_q       <= queue_next;
    end
  end

  // ---------------------------------------------------------------- packet arbiter
  // reserved_q counts every beat granted and not yet sent at the port, so the
  // grants stop before the output FIFO could overflow.
  logic [SLICES-1:0]    grant_q;
  logic [SLICES-1:0]    grant_next;
  logic [SLICES-1:0]    owner_q;
  logic [BEATS_W-1:0]   left_q;
  logic [SLICES-1:0]    above_q;
  logic [RESERVE_W-1:0] reserved_q;
  logic [SLICES-1:0]    upper;
  logic [SLICES-1:0]    pick;
  logic                 room;
  logic                 continuing;
  logic                 beat_out;

  assign room       = (reserved_q != RESERVE_W'(OUT_FIFO_DEPTH));
  assign continuing = (left_q != '0);
  assign upper      = offered & above_q;
  assign pick       = (|upper) ? (upper & (~upper + 1'b1)) : (offered & (~offered + 1'b1));
  assign start      = (room & !continuing) ? pick : '0;
  assign grant_next = room ? (continuing ? owner_q : pick) : '0;
  assign beat_out   = rep_valid & rep_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q    <= '0;
      owner_q    <= '0;
      left_q     <= '0;
      above_q    <= '0;
      reserved_q <= '0;
    end else begin
      grant_q    <= grant_next;
      reserved_q <= reserved_q + RESERVE_W'(|grant_next) - RESERVE_W'(beat_out);
      if (room & continuing) begin
        left_q <= left_q - 1'b1;
      end else if (|start) begin
        owner_q <= start;
        above_q <= ~(start | (start - 1'b1));
        left_q  <= (|(start & offered_single)) ? '0 : BEATS_W'(PACKET_BEATS - 1);
      end
    end
  end

  assign slice_grant = grant_q;

  // ---------------------------------------------------------------- merge
  // Slice c of the north row stands above slice c + COLUMNS, so each
  // south-row word is ORed with the word above it first and only column
  // words travel along the north band. Every link is a module of its own,
  // because synthesis otherwise regroups the OR across the die.
  localparam int COLUMNS = SLICES / 2;

  logic                            merge_valid;
  logic [WORD_W-1:0]               merge_word;
  logic [COLUMNS-1:0][WORD_W-1:0]  column_word;
  logic [1:0][WORD_W-1:0]          half_word;

  assign merge_valid = |capture_valid_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    rns_reply_or #(.WIDTH(WORD_W)) u_link (
      .a ({capture_mask_q[c], capture_data_q[c]}),
      .b ({capture_mask_q[c + COLUMNS], capture_data_q[c + COLUMNS]}),
      .y (column_word[c])
    );
  end

  rns_reply_or #(.WIDTH(WORD_W)) u_west (
    .a (column_word[0]),
    .b (column_word[1]),
    .y (half_word[0])
  );

  rns_reply_or #(.WIDTH(WORD_W)) u_east (
    .a (column_word[2]),
    .b (column_word[3]),
    .y (half_word[1])
  );

  rns_reply_or #(.WIDTH(WORD_W)) u_band (
    .a (half_word[0]),
    .b (half_word[1]),
    .y (merge_word)
  );

  // ---------------------------------------------------------------- output FIFO
  // The port register is the head and store_q holds the other five beats. A
  // merged beat is written at write_q on every valid cycle, and write_q only
  // moves when the beat stays in the store, so the store enables never wait
  // for rep_ready.
  logic [STORE_DEPTH-1:0][WORD_W-1:0] store_q;
  logic [STORE_W-1:0]                 store_count_q;
  logic [STORE_W-1:0]                 read_q;
  logic [STORE_W-1:0]                 write_q;
  logic                               head_open;
  logic                               from_store;
  logic                               head_load;
  logic                               take_store;
  logic                               keep_in_store;

  assign head_open     = !rep_valid | rep_ready;
  assign from_store    = (store_count_q != '0);
  assign head_load     = head_open & (from_store | merge_valid);
  assign take_store    = head_open & from_store;
  assign keep_in_store = merge_valid & !(head_open & !from_store);

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (merge_valid & (write_q == STORE_W'(i))) begin
        store_q[i] <= merge_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count_q <= '0;
      read_q        <= '0;
      write_q       <= '0;
    end else begin
      store_count_q <= store_count_q + STORE_W'(keep_in_store) - STORE_W'(take_store);
      if (take_store) begin
        read_q <= (read_q == STORE_W'(STORE_DEPTH - 1)) ? '0 : (read_q + 1'b1);
      end
      if (keep_in_store) begin
        write_q <= (write_q == STORE_W'(STORE_DEPTH - 1)) ? '0 : (write_q + 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid <= 1'b0;
      rep_mask  <= '0;
      rep_data  <= '0;
    end else begin
      rep_valid <= head_load | (rep_valid & !rep_ready);
      if (head_load) begin
        {rep_mask, rep_data} <= from_store ? store_q[read_q] : merge_word;
      end
    end
  end

  // ---------------------------------------------------------------- status
  logic queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      queues_empty = queues_empty & !queued[s];
    end
  end

  assign quiet = (reserved_q == '0) & !continuing & !(|capture_pending_q) & queues_empty;

endmodule
