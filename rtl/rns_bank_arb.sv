// ============================================================================
// rns_bank_arb.sv : bank scheduling of node, child and load accesses
// ============================================================================

module rns_bank_arb
  import rns_pkg::*;
#(
  parameter int REPLY_DEPTH = 6
)
(
  input  logic                            core_clk,
  input  logic                            rst,

  // combining table
  input  logic [ENTRIES-1:0]              entry_waiting,
  input  logic [ENTRIES-1:0][INDEX_W-1:0] entry_index,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] entry_ahead,
  output logic [ENTRIES-1:0]              node_grant,

  // load FIFO head
  input  logic                            load_valid,
  input  logic [INDEX_W-1:0]              load_index,
  output logic                            load_pop,

  // banks
  output logic [BANKS-1:0]                bank_enable,
  output logic [BANKS-1:0]                bank_write,
  output logic [BANKS-1:0][ROW_W-1:0]     bank_row,
  input  logic [BANKS-1:0][INDEX_W-1:0]   bank_first_child,

  // reply buffer writes
  output logic [BANKS-1:0]                node_bank,
  output logic [REPLY_DEPTH-1:0]          node_write,
  output logic [REPLY_DEPTH-1:0]          row0_write,
  output logic [REPLY_DEPTH-1:0]          row1_write,

  // reply slots and packet offers
  input  logic [REPLY_DEPTH-1:0]          slot_release,
  output logic                            slots_empty,
  output logic                            offer_valid,
  output logic                            offer_single,
  output logic [REPLY_DEPTH-1:0]          offer_slot,
  output logic [ENTRY_W-1:0]              offer_entry
);

  localparam int WAIT_W      = 4;
  localparam int CHILD_DEPTH = 2;

  // ---------------------------------------------------------------- state
  logic [REPLY_DEPTH-1:0]                  slot_free;
  logic [WAIT_W-1:0]                       load_wait;
  logic [BANKS-1:0]                        urgent_bank;
  logic [ENTRY_W-1:0]                      node_entry;
  logic                                    leaf_valid;
  logic [REPLY_DEPTH-1:0]                  leaf_slot;
  logic [ENTRY_W-1:0]                      leaf_entry;
  logic [CHILD_DEPTH-1:0]                  child_filled;
  logic [CHILD_DEPTH-1:0][GROUP_W-1:0]     child_group;
  logic [CHILD_DEPTH-1:0][REPLY_DEPTH-1:0] child_slot;
  logic [CHILD_DEPTH-1:0][ENTRY_W-1:0]     child_entry;
  logic                                    child_phase;

  // ---------------------------------------------------------------- cycle decisions
  logic [BANKS-1:0]                        load_bank;
  logic [ROW_W-1:0]                        load_row;
  logic                                    load_urgent;
  logic [BANKS-1:0]                        load_go;
  logic [REPLY_DEPTH-1:0]                  slot_pick;
  logic [REPLY_DEPTH-1:0]                  slot_lower;
  logic                                    node_open;
  logic [ENTRIES-1:0]                      eligible;
  logic                                    node_any;
  logic [BANKS-1:0]                        node_bank_now;
  logic [ROW_W-1:0]                        node_row_now;
  logic [ENTRY_W-1:0]                      node_entry_now;
  logic                                    child_valid;
  logic                                    child_pop;
  logic [ROW_W-1:0]                        child_row;
  logic                                    record_valid;
  logic [INDEX_W-1:0]                      first_child;
  logic                                    record_leaf;
  logic                                    child_push;
  logic [CHILD_DEPTH-1:0]                  child_kept;
  logic [CHILD_DEPTH-1:0]                  child_place;
  logic [CHILD_DEPTH-1:0][GROUP_W-1:0]     group_moved;
  logic [CHILD_DEPTH-1:0][REPLY_DEPTH-1:0] slot_moved;
  logic [CHILD_DEPTH-1:0][ENTRY_W-1:0]     entry_moved;

  // ---------------------------------------------------------------- load head
  assign load_row    = load_index[INDEX_W-1:2];
  assign load_bank   = BANKS'(1) << load_index[1:0];
  assign load_urgent = |urgent_bank;

  // ---------------------------------------------------------------- reply slot choice
  always_comb begin
    for (int s = 0; s < REPLY_DEPTH; s++) begin
      slot_lower   = (REPLY_DEPTH'(1) << s) - REPLY_DEPTH'(1);
      slot_pick[s] = slot_free[s] & ~|(slot_free & slot_lower);
    end
  end

  assign child_valid = child_filled[0];
  assign node_open   = |slot_free & ~child_valid;

  // ---------------------------------------------------------------- node read, oldest first
  // An urgent load keeps node reads off its bank. Every other waiting entry
  // competes on allocation order alone.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_waiting[i] & node_open & ~urgent_bank[entry_index[i][1:0]];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      node_grant[i] = eligible[i] & ~|(eligible & entry_ahead[i]);
    end
  end

  assign node_any = |eligible;

  always_comb begin
    node_bank_now  = '0;
    node_row_now   = '0;
    node_entry_now = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      node_bank_now  = node_bank_now | ((BANKS'(1) << entry_index[i][1:0]) & {BANKS{node_grant[i]}});
      node_row_now   = node_row_now | (entry_index[i][INDEX_W-1:2] & {ROW_W{node_grant[i]}});
      node_entry_now = node_entry_now | (ENTRY_W'(i) & {ENTRY_W{node_grant[i]}});
    end
  end

  // ---------------------------------------------------------------- load write
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_go[b] = ~child_valid & (urgent_bank[b] | (load_valid & load_bank[b] & ~node_bank_now[b]));
    end
  end

  assign load_pop = |load_go;

  // ---------------------------------------------------------------- bank pins
  assign child_row = {child_group[0], child_phase};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = child_valid | node_bank_now[b] | load_go[b];
      bank_write[b]  = load_go[b];
      if (child_valid) begin
        bank_row[b] = child_row;
      end
      else if (node_bank_now[b]) begin
        bank_row[b] = node_row_now;
      end
      else begin
        bank_row[b] = load_row;
      end
    end
  end

  // ---------------------------------------------------------------- load starvation
  always_ff @(posedge core_clk) begin
    if (rst | load_pop) begin
      load_wait   <= '0;
      urgent_bank <= '0;
    end
    else if (load_valid & ~load_urgent) begin
      load_wait <= load_wait + WAIT_W'(1);
      if (load_wait == WAIT_W'(LOAD_WAIT_LIMIT - 1)) begin
        urgent_bank <= load_bank;
      end
    end
  end

  // ---------------------------------------------------------------- node read in flight
  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot_free  <= '1;
      node_bank  <= '0;
      node_write <= '0;
    end
    else begin
      slot_free  <= (slot_free & ~(slot_pick & {REPLY_DEPTH{node_any}})) | slot_release;
      node_bank  <= node_bank_now;
      node_write <= slot_pick & {REPLY_DEPTH{node_any}};
    end
  end

  always_ff @(posedge core_clk) begin
    node_entry <= node_entry_now;
  end

  assign slots_empty = &slot_free;

  // ---------------------------------------------------------------- node record arrival
  always_comb begin
    first_child = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_child = first_child | (bank_first_child[b] & {INDEX_W{node_bank[b]}});
    end
  end

  assign record_valid = |node_bank;
  assign record_leaf  = first_child == LEAF_CHILD;
  assign child_push   = record_valid & ~record_leaf;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end
    else begin
      leaf_valid <= record_valid & record_leaf;
    end
  end

  always_ff @(posedge core_clk) begin
    leaf_slot  <= node_write;
    leaf_entry <= node_entry;
  end

  // ---------------------------------------------------------------- child group queue
  // Node reads wait while a group is queued, so no more than two records can
  // be on their way into the queue at once.
  assign child_pop   = child_valid & child_phase;
  assign child_kept  = child_pop ? {1'b0, child_filled[CHILD_DEPTH-1:1]} : child_filled;
  assign child_place = {child_kept[CHILD_DEPTH-2:0], 1'b1} & ~child_kept;
  assign group_moved = child_pop ? {{GROUP_W{1'b0}}, child_group[CHILD_DEPTH-1:1]} : child_group;
  assign slot_moved  = child_pop ? {{REPLY_DEPTH{1'b0}}, child_slot[CHILD_DEPTH-1:1]} : child_slot;
  assign entry_moved = child_pop ? {{ENTRY_W{1'b0}}, child_entry[CHILD_DEPTH-1:1]} : child_entry;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      child_filled <= '0;
      child_phase  <= 1'b0;
      row0_write   <= '0;
      row1_write   <= '0;
    end
    else begin
      child_filled <= child_kept | (child_place & {CHILD_DEPTH{child_push}});
      child_phase  <= child_valid & ~child_phase;
      row0_write   <= child_slot[0] & {REPLY_DEPTH{child_valid & ~child_phase}};
      row1_write   <= child_slot[0] & {REPLY_DEPTH{child_valid & child_phase}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CHILD_DEPTH; k++) begin
      if (child_place[k]) begin
        child_group[k] <= first_child[INDEX_W-1:INDEX_W-GROUP_W];
        child_slot[k]  <= node_write;
        child_entry[k] <= node_entry;
      end
      else begin
        child_group[k] <= group_moved[k];
        child_slot[k]  <= slot_moved[k];
        child_entry[k] <= entry_moved[k];
      end
    end
  end

  // ---------------------------------------------------------------- packet offer
  // A leaf is offered from its record, a group once row 0 is read. The two
  // never fall on the same edge because node reads stop while a group waits.
  assign offer_valid  = leaf_valid | (child_valid & ~child_phase);
  assign offer_single = leaf_valid;
  assign offer_slot   = leaf_valid ? leaf_slot : child_slot[0];
  assign offer_entry  = leaf_valid ? leaf_entry : child_entry[0];

endmodule
