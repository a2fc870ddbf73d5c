// ============================================================================
// rns_bank.sv : one node record bank
// ============================================================================

module rns_bank
  import rns_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [ROW_W-1:0]    row,
  input  logic [RECORD_W-1:0] write_data,
  output logic [RECORD_W-1:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
