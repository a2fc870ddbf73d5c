// ============================================================================
// rns_reply_out.sv : packet queue, beat sequencer and output register
// ============================================================================

module rns_reply_out
  import rns_pkg::*;
#(
  parameter int REPLY_DEPTH = 6
)
(
  input  logic                                            core_clk,
  input  logic                                            rst,
  input  logic [CHIP_W-1:0]                               cfg_chip,
  input  logic [SLICE_W-1:0]                              cfg_slice,

  // packet offers
  input  logic                                            offer_valid,
  input  logic                                            offer_single,
  input  logic [REPLY_DEPTH-1:0]                          offer_slot,
  input  logic [ENTRY_W-1:0]                              offer_entry,

  // slot contents
  input  logic [REPLY_DEPTH-1:0][RECORD_W-1:0]            slot_node,
  input  logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row0,
  input  logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row1,
  output logic [REPLY_DEPTH-1:0]                          slot_release,

  // combining table entry of the next beat 0
  output logic [ENTRIES-1:0]                              close_entry,
  input  logic [MASK_W-1:0]                               close_mask,
  input  logic [INDEX_W-1:0]                              close_index,

  // slice port
  output logic                                            rep_pending,
  output logic                                            rep_single,
  input  logic                                            rep_grant,
  output logic                                            rep_valid,
  output logic [BEAT_W-1:0]                               rep_data,
  output logic [MASK_W-1:0]                               rep_mask
);

  logic [REPLY_DEPTH-1:0]                  ready_filled;
  logic [REPLY_DEPTH-1:0]                  write_place;
  logic [REPLY_DEPTH-1:0]                  read_place;
  logic [REPLY_DEPTH-1:0][REPLY_DEPTH-1:0] ready_slot;
  logic [REPLY_DEPTH-1:0][ENTRY_W-1:0]     ready_entry;
  logic [REPLY_DEPTH-1:0]                  ready_single;
  logic [PACKET_BEATS-1:0]                 beat;
  logic [MASK_W-1:0]                       packet_mask;

  logic                                    head_valid;
  logic [REPLY_DEPTH-1:0]                  head_slot;
  logic [ENTRY_W-1:0]                      head_entry;
  logic                                    head_single;
  logic                                    beat_go;
  logic                                    beat_last;
  logic                                    ready_pop;
  logic [REPLY_DEPTH-1:0]                  read_next;
  logic [ENTRY_W-1:0]                      queued_entry;
  logic                                    queued_valid;
  logic [ENTRY_W-1:0]                      pop_head_entry;
  logic                                    pop_head_valid;
  logic [ENTRY_W-1:0]                      hold_head_entry;
  logic                                    hold_head_open;
  logic [ENTRIES-1:0]                      close_on_pop;
  logic [ENTRIES-1:0]                      close_on_hold;
  logic [HEADER_W-1:0]                     header;
  logic [RECORD_W-1:0]                     beat_low;
  logic [RECORD_W-1:0]                     beat_high;
  logic                                    load_ok;
  logic [PACKET_BEATS-1:0]                 load_beat;
  logic [BEAT_W-1:0]                       next_data;
  logic [MASK_W-1:0]                       next_mask;
  logic [REPLY_DEPTH-1:0][CHILDREN-1:0][RECORD_W-1:0]
                                           slot_child;

  // ---------------------------------------------------------------- packet queue
  // rep_grant settles late in the cycle, so a pop moves one-hot pointers only.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready_filled <= '0;
      write_place  <= REPLY_DEPTH'(1);
      read_place   <= REPLY_DEPTH'(1);
    end
    else begin
      ready_filled <= (ready_filled & ~(read_place & {REPLY_DEPTH{ready_pop}})) | (write_place & {REPLY_DEPTH{offer_valid}});
      if (offer_valid) begin
        write_place <= {write_place[REPLY_DEPTH-2:0], write_place[REPLY_DEPTH-1]};
      end
      if (ready_pop) begin
        read_place <= read_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < REPLY_DEPTH; k++) begin
      if (write_place[k] & ~ready_filled[k]) begin
        ready_slot[k]   <= offer_slot;
        ready_entry[k]  <= offer_entry;
        ready_single[k] <= offer_single;
      end
    end
  end

  assign read_next = {read_place[REPLY_DEPTH-2:0], read_place[REPLY_DEPTH-1]};

  // ---------------------------------------------------------------- packet queue head
  always_comb begin
    head_slot    = '0;
    head_entry   = '0;
    head_single  = 1'b0;
    queued_entry = '0;
    for (int k = 0; k < REPLY_DEPTH; k++) begin
      head_slot    = head_slot | (ready_slot[k] & {REPLY_DEPTH{read_place[k]}});
      head_entry   = head_entry | (ready_entry[k] & {ENTRY_W{read_place[k]}});
      head_single  = head_single | (ready_single[k] & read_place[k]);
      queued_entry = queued_entry | (ready_entry[k] & {ENTRY_W{read_next[k]}});
    end
  end

  assign head_valid = |(ready_filled & read_place);
  assign beat_go    = rep_grant & head_valid;
  assign beat_last  = head_single ? beat[0] : beat[PACKET_BEATS-1];
  assign ready_pop  = beat_go & beat_last;

  assign slot_release = head_slot & {REPLY_DEPTH{ready_pop}};

  // ---------------------------------------------------------------- closing entry
  // Table entry of the next beat 0, kept as a one-hot register because the
  // lookup compares against it in the same cycle. An empty queue takes the
  // offer at its read place.
  assign queued_valid    = |(ready_filled & read_next);
  assign pop_head_valid  = queued_valid | offer_valid;
  assign pop_head_entry  = queued_valid ? queued_entry : offer_entry;
  assign hold_head_entry = head_valid ? head_entry : offer_entry;
  assign hold_head_open  = head_valid ? beat[0] : offer_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      close_on_pop[i]  = pop_head_valid & (pop_head_entry == ENTRY_W'(i));
      close_on_hold[i] = hold_head_open & (hold_head_entry == ENTRY_W'(i));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      close_entry <= '0;
    end
    else if (beat_go) begin
      close_entry <= close_on_pop & {ENTRIES{beat_last}};
    end
    else begin
      close_entry <= close_on_hold;
    end
  end

  // ---------------------------------------------------------------- beat sequencer
  always_ff @(posedge core_clk) begin
    if (rst) begin
      beat <= PACKET_BEATS'(1);
    end
    else if (beat_go) begin
      beat <= beat_last ? PACKET_BEATS'(1) : {beat[PACKET_BEATS-2:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------- header
  always_comb begin
    header                               = '0;
    header[HDR_POINTER_LSB +: POINTER_W] = {cfg_chip, cfg_slice, close_index};
    header[HDR_BEATS_LSB +: HDR_BEATS_W] = head_single ? HDR_BEATS_W'(1) : HDR_BEATS_W'(PACKET_BEATS);
    header[HDR_LEAF_BIT]                 = head_single;
  end

  // ---------------------------------------------------------------- beat select
  // Beat k of a group carries children 2k-2 and 2k-1, and child c sits in
  // row c/4 at bank c%4, so the rows of a slot are read as one child array.
  always_comb begin
    for (int s = 0; s < REPLY_DEPTH; s++) begin
      slot_child[s] = {slot_row1[s], slot_row0[s]};
    end
  end

  // The selects already carry the head's valid bit and the reset, so a beat
  // that cannot load reads as zero and rep_grant is the only term left to add
  // at each bit of the output register.
  assign load_ok   = head_valid & ~rst;
  assign load_beat = beat & {PACKET_BEATS{load_ok}};

  always_comb begin
    beat_low  = header & {RECORD_W{load_beat[0]}};
    beat_high = '0;
    for (int s = 0; s < REPLY_DEPTH; s++) begin
      beat_high = beat_high | (slot_node[s] & {RECORD_W{head_slot[s] & load_beat[0]}});
      for (int k = 1; k < PACKET_BEATS; k++) begin
        beat_low  = beat_low | (slot_child[s][2*k-2] & {RECORD_W{head_slot[s] & load_beat[k]}});
        beat_high = beat_high | (slot_child[s][2*k-1] & {RECORD_W{head_slot[s] & load_beat[k]}});
      end
    end
  end

  assign next_data = {beat_high, beat_low};
  assign next_mask = (close_mask & {MASK_W{load_beat[0]}}) | (packet_mask & {MASK_W{load_ok & ~beat[0]}});

  // ---------------------------------------------------------------- output register
  // rep_grant loads the register directly and meets the finished beat in one
  // AND gate per bit. The reset is folded into the selects for that reason.
  always_ff @(posedge core_clk) begin
    rep_valid <= rep_grant & load_ok;
    rep_data  <= next_data & {BEAT_W{rep_grant}};
    rep_mask  <= next_mask & {MASK_W{rep_grant}};
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rep_pending <= 1'b0;
      rep_single  <= 1'b0;
    end
    else begin
      rep_pending <= offer_valid;
      rep_single  <= offer_valid & offer_single;
    end
  end

  // ---------------------------------------------------------------- packet mask
  always_ff @(posedge core_clk) begin
    if (beat_go & beat[0]) begin
      packet_mask <= close_mask;
    end
  end

endmodule
