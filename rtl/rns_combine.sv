// ============================================================================
// rns_combine.sv : combining table with merge and allocate
// ============================================================================

module rns_combine
  import rns_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst,

  // request FIFO head
  input  logic                            head_valid,
  input  logic [PEER_W-1:0]               head_peer,
  input  logic [INDEX_W-1:0]              head_index,
  output logic                            head_pop,

  // node read arbitration
  output logic [ENTRIES-1:0]              entry_waiting,
  output logic [ENTRIES-1:0][INDEX_W-1:0] entry_index,
  output logic [ENTRIES-1:0][ENTRIES-1:0] entry_ahead,
  input  logic [ENTRIES-1:0]              node_grant,

  // beat 0 of the packet at the head of the reply path
  input  logic [ENTRIES-1:0]              close_entry,
  input  logic                            beat_load,
  output logic [MASK_W-1:0]               close_mask,
  output logic [INDEX_W-1:0]              close_index,

  output logic                            table_empty
);

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             read_waiting;
  logic [ENTRIES-1:0][MASK_W-1:0] entry_mask;
  logic [ENTRIES-1:0]             hit;
  logic [ENTRIES-1:0]             first_free;
  logic [ENTRIES-1:0]             lower;
  logic [MASK_W-1:0]              peer_bit;
  logic                           any_hit;
  logic                           closing_hit;
  logic                           table_full;
  logic                           allocate_on_load;
  logic                           allocate_on_hold;
  logic                           pop_on_load;
  logic                           pop_on_hold;

  // ---------------------------------------------------------------- lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = entry_valid[i] & (entry_index[i] == head_index);
    end
  end

  assign peer_bit = MASK_W'(1) << head_peer;

  assign any_hit     = |hit;
  assign closing_hit = |(hit & close_entry);
  assign table_full  = &entry_valid;

  // A hit on the entry whose beat 0 loads at this edge comes too late for the
  // copied mask, so the request takes a new entry instead. beat_load is
  // rep_grant and settles late, so it only selects between the two outcomes.
  assign allocate_on_load = head_valid & ~table_full & (~any_hit | closing_hit);
  assign allocate_on_hold = head_valid & ~table_full & ~any_hit;
  assign pop_on_load      = head_valid & (~table_full | (any_hit & ~closing_hit));
  assign pop_on_hold      = head_valid & (~table_full | any_hit);
  assign head_pop         = beat_load ? pop_on_load : pop_on_hold;

  // ---------------------------------------------------------------- lowest free entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lower         = (ENTRIES'(1) << i) - ENTRIES'(1);
      first_free[i] = ~entry_valid[i] & &(entry_valid | ~lower);
    end
  end

  // ---------------------------------------------------------------- entry state
  always_ff @(posedge core_clk) begin
    if (rst) begin
      entry_valid <= '0;
    end
    else if (beat_load) begin
      entry_valid <= (entry_valid & ~close_entry) | (first_free & {ENTRIES{allocate_on_load}});
    end
    else begin
      entry_valid <= entry_valid | (first_free & {ENTRIES{allocate_on_hold}});
    end
  end

  // The lowest free entry follows the FIFO head, so an allocation only sets
  // its valid bit.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (first_free[i]) begin
        entry_index[i] <= head_index;
        entry_mask[i]  <= peer_bit;
      end
      else if (hit[i] & head_valid) begin
        entry_mask[i] <= entry_mask[i] | peer_bit;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (~entry_valid[i]) begin
        read_waiting[i] <= 1'b1;
      end
      else if (node_grant[i]) begin
        read_waiting[i] <= 1'b0;
      end
    end
  end

  assign entry_waiting = entry_valid & read_waiting;
  assign table_empty   = ~|entry_valid;

  // ---------------------------------------------------------------- allocation order
  // One bit per pair of entries, set while i was allocated before j. A free
  // entry is made the younger of every pair it belongs to, which is what it
  // will be once allocated.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign entry_ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic i_first;

      always_ff @(posedge core_clk) begin
        if (~entry_valid[j]) begin
          i_first <= 1'b1;
        end
        else if (~entry_valid[i]) begin
          i_first <= 1'b0;
        end
      end

      assign entry_ahead[j][i] = i_first;
      assign entry_ahead[i][j] = ~i_first;
    end
  end

  // ---------------------------------------------------------------- closing entry
  always_comb begin
    close_mask  = '0;
    close_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      close_mask  = close_mask | (entry_mask[i] & {MASK_W{close_entry[i]}});
      close_index = close_index | (entry_index[i] & {INDEX_W{close_entry[i]}});
    end
  end

endmodule
