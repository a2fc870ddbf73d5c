// ============================================================================
// rns_reply_buf.sv : reply slots under clock gates
// ============================================================================

module rns_reply_buf
  import rns_pkg::*;
#(
  parameter int REPLY_DEPTH = 6
)
(
  input  logic                                          core_clk,
  input  logic                                          scan_en,

  // bank read data
  input  logic [BANKS-1:0][RECORD_W-1:0]                bank_data,
  input  logic [BANKS-1:0]                              node_bank,

  // write enables, one slot each
  input  logic [REPLY_DEPTH-1:0]                        node_write,
  input  logic [REPLY_DEPTH-1:0]                        row0_write,
  input  logic [REPLY_DEPTH-1:0]                        row1_write,

  // slot contents
  output logic [REPLY_DEPTH-1:0][RECORD_W-1:0]          slot_node,
  output logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row0,
  output logic [REPLY_DEPTH-1:0][BANKS-1:0][RECORD_W-1:0] slot_row1
);

  logic [RECORD_W-1:0] node_record;

  // ---------------------------------------------------------------- node record select
  always_comb begin
    node_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      node_record = node_record | (bank_data[b] & {RECORD_W{node_bank[b]}});
    end
  end

  // ---------------------------------------------------------------- slots
  for (genvar s = 0; s < REPLY_DEPTH; s++) begin : g_slot
    logic                             node_clk;
    logic                             row0_clk;
    logic                             row1_clk;
    logic [RECORD_W-1:0]              node_q;
    logic [BANKS-1:0][RECORD_W-1:0]   row0_q;
    logic [BANKS-1:0][RECORD_W-1:0]   row1_q;

    rns_clock_gate u_node_gate (
      .clk       (core_clk),
      .enable    (node_write[s]),
      .scan_en   (scan_en),
      .gated_clk (node_clk)
    );

    rns_clock_gate u_row0_gate (
      .clk       (core_clk),
      .enable    (row0_write[s]),
      .scan_en   (scan_en),
      .gated_clk (row0_clk)
    );

    rns_clock_gate u_row1_gate (
      .clk       (core_clk),
      .enable    (row1_write[s]),
      .scan_en   (scan_en),
      .gated_clk (row1_clk)
    );

    always_ff @(posedge node_clk) begin
      node_q <= node_record;
    end

    always_ff @(posedge row0_clk) begin
      row0_q <= bank_data;
    end

    always_ff @(posedge row1_clk) begin
      row1_q <= bank_data;
    end

    assign slot_node[s] = node_q;
    assign slot_row0[s] = row0_q;
    assign slot_row1[s] = row1_q;
  end

endmodule
