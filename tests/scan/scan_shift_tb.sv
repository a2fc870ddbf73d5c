// ============================================================================
// scan_shift_tb.sv : shifts a stimulus through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 1024
);

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  `SCAN_DUT dut (
    .core_clk (clock),
`ifdef SCAN_RING_CLOCK
    .ring_clk (clock),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------- shift at 100 MHz
  // scan_out is sampled just before each rising edge, so a chain of N flops
  // returns the bit applied N cycles earlier.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN ERROR stimulus or response file not given");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(response, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(response);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
