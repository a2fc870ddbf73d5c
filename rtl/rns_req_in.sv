// ============================================================================
// rns_req_in.sv : request FIFO and credit return
// ============================================================================

module rns_req_in
  import rns_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst,

  // slice port
  input  logic                   req_valid,
  input  logic [SLICE_REQ_W-1:0] req_data,
  output logic                   req_credit,

  // FIFO head
  output logic                   head_valid,
  output logic [PEER_W-1:0]      head_peer,
  output logic [INDEX_W-1:0]     head_index,
  input  logic                   head_pop
);

  logic [REQ_FIFO_DEPTH-1:0]                  filled;
  logic [REQ_FIFO_DEPTH-1:0]                  write_place;
  logic [REQ_FIFO_DEPTH-1:0]                  read_place;
  logic [REQ_FIFO_DEPTH-1:0][SLICE_REQ_W-1:0] entry;
  logic [SLICE_REQ_W-1:0]                     head;

  // ---------------------------------------------------------------- pointers
  // head_pop settles late in the cycle, so it moves one-hot pointers only and
  // never the stored requests.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      filled      <= '0;
      write_place <= REQ_FIFO_DEPTH'(1);
      read_place  <= REQ_FIFO_DEPTH'(1);
      req_credit  <= 1'b0;
    end
    else begin
      filled     <= (filled & ~(read_place & {REQ_FIFO_DEPTH{head_pop}})) | (write_place & {REQ_FIFO_DEPTH{req_valid}});
      req_credit <= head_pop;
      if (req_valid) begin
        write_place <= {write_place[REQ_FIFO_DEPTH-2:0], write_place[REQ_FIFO_DEPTH-1]};
      end
      if (head_pop) begin
        read_place <= {read_place[REQ_FIFO_DEPTH-2:0], read_place[REQ_FIFO_DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < REQ_FIFO_DEPTH; i++) begin
      if (write_place[i] & ~filled[i]) begin
        entry[i] <= req_data;
      end
    end
  end

  // ---------------------------------------------------------------- head
  always_comb begin
    head = '0;
    for (int i = 0; i < REQ_FIFO_DEPTH; i++) begin
      head = head | (entry[i] & {SLICE_REQ_W{read_place[i]}});
    end
  end

  assign head_valid = |(filled & read_place);
  assign head_peer  = head[INDEX_W +: PEER_W];
  assign head_index = head[INDEX_W-1:0];

endmodule
