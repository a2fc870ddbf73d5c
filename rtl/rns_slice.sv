// ============================================================================
// rns_slice.sv : remote node server slice
// ============================================================================

module rns_slice
  import rns_pkg::*;
#(
  parameter int REPLY_DEPTH = SLICE_REPLY_DEPTH
)
(
  input  logic                      core_clk,
  input  logic                      rst,
  input  logic                      req_valid,
  input  logic [SLICE_REQ_W-1:0]    req_data,
  output logic                      req_credit,
  input  logic                      load_valid,
  input  logic [INDEX_W-1:0]        load_index,
  input  logic [RECORD_W-1:0]       load_data,
  output logic                      load_credit,
  output logic                      rep_pending,
  output logic                      rep_single,
  input  logic                      rep_grant,
  output logic                      rep_valid,
  output logic [BEAT_W-1:0]         rep_data,
  output logic [MASK_W-1:0]         rep_mask,
  output logic                      idle,
  input  logic [CHIP_W-1:0]         cfg_chip,
  input  logic [SLICE_W-1:0]        cfg_slice,
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------- nets
  logic                                            req_head_valid;
  logic [PEER_W-1:0]                               req_head_peer;
  logic [INDEX_W-1:0]                              req_head_index;
  logic                                            req_head_pop;

  logic                                            load_head_valid;
  logic [INDEX_W-1:0]                              load_head_index;
  logic [RECORD_W-1:0]                             load_head_data;
  logic                                            load_head_pop;

  logic [ENTRIES-1:0]                              entry_waiting;
  logic [ENTRIES-1:0][INDEX_W-1:0]                 entry_index;
  logic [ENTRIES-1:0][ENTRIES-1:0]                 entry_ahead;
  logic [ENTRIES-1:0]                              node_grant;
  logic [ENTRIES-1:0]                              close_entry;
  logic [MASK_W-1:0]                               close_mask;
  logic [INDEX_W-1:0]                              close_index;
  logic                                            table_empty;

  logic [BANKS-1:0]                                bank_enable;
  logic [BANKS-1:0]                                bank_write;
  logic [BANKS-1:0][ROW_W-1:0]                     bank_row;
  logic [BANKS-1:0][RECORD_W-1:0]                  bank_data;
  logic [BANKS-1:0][INDEX_W-1:0]                   bank_first_child;

  logic [BANKS-1:0]                                node_bank;
  logic [REPLY_DEPTH-1:0]                          node_write;
  logic [REPLY_DEPTH-1:0]                          row0_write;
  logic [REPLY_DEPTH-1:0]                          row1_write;
  logic [REPLY_DEPTH-1:0]                          slot_release;
  logic                                            slots_empty;
  logic                                            offer_valid;
  logic                                            offer_single;
  logic [REPLY_DEPTH-1:0]                          offer_slot;
  logic [ENTRY_W-1:0]                              offer_entry;

  logic [REPLY_DEPTH-1:0][RECORD_W-1:0]            slot_node;
  logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row0;
  logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row1;

  // ---------------------------------------------------------------- reset register
  // The sequencer's reset reaches every flop of the slice, so it is registered
  // at the pin to give its buffer tree a whole cycle.
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst;
  end

  // ---------------------------------------------------------------- request input
  rns_req_in u_req_in (
    .core_clk   (core_clk),
    .rst        (reset),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .head_valid (req_head_valid),
    .head_peer  (req_head_peer),
    .head_index (req_head_index),
    .head_pop   (req_head_pop)
  );

  // ---------------------------------------------------------------- combining table
  rns_combine u_combine (
    .core_clk      (core_clk),
    .rst           (reset),
    .head_valid    (req_head_valid),
    .head_peer     (req_head_peer),
    .head_index    (req_head_index),
    .head_pop      (req_head_pop),
    .entry_waiting (entry_waiting),
    .entry_index   (entry_index),
    .entry_ahead   (entry_ahead),
    .node_grant    (node_grant),
    .close_entry   (close_entry),
    .beat_load     (rep_grant),
    .close_mask    (close_mask),
    .close_index   (close_index),
    .table_empty   (table_empty)
  );

  // ---------------------------------------------------------------- bank arbiter
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_first_child[b] = bank_data[b][REC_FIRST_CHILD_LSB +: INDEX_W];
    end
  end

  rns_bank_arb #(
    .REPLY_DEPTH (REPLY_DEPTH)
  ) u_bank_arb (
    .core_clk         (core_clk),
    .rst              (reset),
    .entry_waiting    (entry_waiting),
    .entry_index      (entry_index),
    .entry_ahead      (entry_ahead),
    .node_grant       (node_grant),
    .load_valid       (load_head_valid),
    .load_index       (load_head_index),
    .load_pop         (load_head_pop),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_first_child (bank_first_child),
    .node_bank        (node_bank),
    .node_write       (node_write),
    .row0_write       (row0_write),
    .row1_write       (row1_write),
    .slot_release     (slot_release),
    .slots_empty      (slots_empty),
    .offer_valid      (offer_valid),
    .offer_single     (offer_single),
    .offer_slot       (offer_slot),
    .offer_entry      (offer_entry)
  );

  // ---------------------------------------------------------------- banks
  rns_bank u_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_data (load_head_data),
    .read_data  (bank_data[0])
  );

  rns_bank u_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_data (load_head_data),
    .read_data  (bank_data[1])
  );

  rns_bank u_bank2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_data (load_head_data),
    .read_data  (bank_data[2])
  );

  rns_bank u_bank3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_data (load_head_data),
    .read_data  (bank_data[3])
  );

  // ---------------------------------------------------------------- tree load input
  rns_load_in u_load_in (
    .core_clk    (core_clk),
    .rst         (reset),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_data   (load_data),
    .load_credit (load_credit),
    .head_valid  (load_head_valid),
    .head_index  (load_head_index),
    .head_data   (load_head_data),
    .head_pop    (load_head_pop)
  );

  // ---------------------------------------------------------------- reply buffer
  rns_reply_buf #(
    .REPLY_DEPTH (REPLY_DEPTH)
  ) u_reply_buf (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .bank_data  (bank_data),
    .node_bank  (node_bank),
    .node_write (node_write),
    .row0_write (row0_write),
    .row1_write (row1_write),
    .slot_node  (slot_node),
    .slot_row0  (slot_row0),
    .slot_row1  (slot_row1)
  );

  // ---------------------------------------------------------------- reply output
  rns_reply_out #(
    .REPLY_DEPTH (REPLY_DEPTH)
  ) u_reply_out (
    .core_clk     (core_clk),
    .rst          (reset),
    .cfg_chip     (cfg_chip),
    .cfg_slice    (cfg_slice),
    .offer_valid  (offer_valid),
    .offer_single (offer_single),
    .offer_slot   (offer_slot),
    .offer_entry  (offer_entry),
    .slot_node    (slot_node),
    .slot_row0    (slot_row0),
    .slot_row1    (slot_row1),
    .slot_release (slot_release),
    .close_entry  (close_entry),
    .close_mask   (close_mask),
    .close_index  (close_index),
    .rep_pending  (rep_pending),
    .rep_single   (rep_single),
    .rep_grant    (rep_grant),
    .rep_valid    (rep_valid),
    .rep_data     (rep_data),
    .rep_mask     (rep_mask)
  );

  // ---------------------------------------------------------------- idle
  always_ff @(posedge core_clk) begin
    if (reset) begin
      idle <= 1'b1;
    end
    else begin
      idle <= ~req_head_valid & ~load_head_valid & table_empty & slots_empty & ~rep_valid;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
