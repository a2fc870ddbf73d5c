// ============================================================================
// fakeram_256x128.v : SRAM macro model for Icarus benches
// ============================================================================

// Icarus cannot compile the kit's model (an edge path in its specify block),
// and that model ORs a write into the old word. This one replaces the word
// and, like the macro, gives unknown read data after a cycle with ce_in low.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer     row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // Unknown enable, write or address with a possible write
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= 128'bx;
      rd_out <= 128'bx;
    end
  end

endmodule
