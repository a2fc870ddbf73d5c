// ============================================================================
// rns_load_in.sv : tree load FIFO and credit return
// ============================================================================

module rns_load_in
  import rns_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst,

  // slice port
  input  logic                load_valid,
  input  logic [INDEX_W-1:0]  load_index,
  input  logic [RECORD_W-1:0] load_data,
  output logic                load_credit,

  // FIFO head
  output logic                head_valid,
  output logic [INDEX_W-1:0]  head_index,
  output logic [RECORD_W-1:0] head_data,
  input  logic                head_pop
);

  localparam int LOAD_W = INDEX_W + RECORD_W;

  logic [LOAD_FIFO_DEPTH-1:0]             filled;
  logic [LOAD_FIFO_DEPTH-1:0]             write_place;
  logic [LOAD_FIFO_DEPTH-1:0]             read_place;
  logic [LOAD_FIFO_DEPTH-1:0][LOAD_W-1:0] entry;
  logic [LOAD_W-1:0]                      head;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      filled      <= '0;
      write_place <= LOAD_FIFO_DEPTH'(1);
      read_place  <= LOAD_FIFO_DEPTH'(1);
      load_credit <= 1'b0;
    end
    else begin
      filled      <= (filled & ~(read_place & {LOAD_FIFO_DEPTH{head_pop}})) | (write_place & {LOAD_FIFO_DEPTH{load_valid}});
      load_credit <= head_pop;
      if (load_valid) begin
        write_place <= {write_place[LOAD_FIFO_DEPTH-2:0], write_place[LOAD_FIFO_DEPTH-1]};
      end
      if (head_pop) begin
        read_place <= {read_place[LOAD_FIFO_DEPTH-2:0], read_place[LOAD_FIFO_DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------- storage
  // The free entry at the write pointer follows the port, so the write enable
  // comes from registers alone and load_valid only sets the filled bit.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LOAD_FIFO_DEPTH; i++) begin
      if (write_place[i] & ~filled[i]) begin
        entry[i] <= {load_index, load_data};
      end
    end
  end

  // ---------------------------------------------------------------- head
  always_comb begin
    head = '0;
    for (int i = 0; i < LOAD_FIFO_DEPTH; i++) begin
      head = head | (entry[i] & {LOAD_W{read_place[i]}});
    end
  end

  assign head_valid = |(filled & read_place);
  assign head_index = head[RECORD_W +: INDEX_W];
  assign head_data  = head[RECORD_W-1:0];

endmodule
