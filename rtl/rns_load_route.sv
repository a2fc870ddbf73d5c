// ============================================================================
// rns_load_route.sv : tree load port, slice credits and broadcast
// ============================================================================

module rns_load_route
  import rns_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load_valid,
  output logic                   load_ready,
  input  logic [LOAD_ADDR_W-1:0] load_addr,
  input  logic [RECORD_W-1:0]    load_data,

  input  logic                   serve_enable_next,
  input  logic                   run_next,
  input  logic                   req_quiet,
  input  logic                   reply_quiet,
  input  logic                   slices_idle,

  input  logic [SLICES-1:0]      slice_rst,
  input  logic [SLICES-1:0]      slice_credit,
  output logic [SLICES-1:0]      slice_valid,
  output logic [INDEX_W-1:0]     slice_index,
  output logic [RECORD_W-1:0]    slice_data,

  output logic                   quiet
);

  localparam int LOAD_W   = LOAD_ADDR_W + RECORD_W;
  localparam int CREDIT_W = 3;

  // ---------------------------------------------------------------- load window
  // Loads open only once the request side has fully drained with serve_enable
  // clear, and stay open until serve_enable is set again or the slices leave
  // RUN. The slices are busy while they load, so idle is checked on entry only.
  // load_ready is a register, so the window is loaded from the value that the
  // ring's core copy takes on the same edge, as the request readies are: it
  // closes on the edge at which the copy sets serve_enable.
  logic open_q;
  logic open_next;

  assign open_next = run_next & !serve_enable_next &
                     (open_q | (req_quiet & reply_quiet & slices_idle));

  // ---------------------------------------------------------------- skid register
  logic [LOAD_W-1:0] in_entry;
  logic [LOAD_W-1:0] head_q;
  logic [LOAD_W-1:0] spare_q;
  logic [1:0]        count_q;
  logic [1:0]        count_next;
  logic              ready_q;
  logic              push;
  logic              pop;

  assign in_entry   = {load_addr, load_data};
  assign load_ready = ready_q;
  assign push       = load_valid & ready_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (pop | (count_q == 2'd0)) begin
      head_q <= (count_q == 2'd2) ? spare_q : in_entry;
    end
    if (!pop & (count_q == 2'd1)) begin
      spare_q <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      ready_q <= 1'b0;
      open_q  <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= open_next & (count_next != 2'd2);
      open_q  <= open_next;
    end
  end

  // ---------------------------------------------------------------- broadcast
  logic [SLICE_W-1:0] head_slice;
  logic               head_valid;

  assign head_valid  = (count_q != 2'd0);
  assign head_slice  = head_q[RECORD_W + INDEX_W +: SLICE_W];
  assign slice_index = head_q[RECORD_W +: INDEX_W];
  assign slice_data  = head_q[RECORD_W-1:0];

  // ---------------------------------------------------------------- credits
  logic [SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [SLICES-1:0]               credit_back_q;
  logic [SLICES-1:0]               credit_free;
  logic                            credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credit_free[s] = !slice_rst[s] & ((credit_q[s] != '0) | credit_back_q[s]);
      slice_valid[s] = head_valid & credit_free[s] & (head_slice == SLICE_W'(s));
      credits_full   = credits_full & (credit_q[s] == CREDIT_W'(LOAD_FIFO_DEPTH));
    end
  end

  assign pop   = |slice_valid;
  assign quiet = credits_full & (count_q == 2'd0) & !ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back_q <= '0;
    end else begin
      credit_back_q <= slice_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst | slice_rst[s]) begin
        credit_q[s] <= CREDIT_W'(LOAD_FIFO_DEPTH);
      end else begin
        credit_q[s] <= credit_q[s] + CREDIT_W'(credit_back_q[s]) - CREDIT_W'(slice_valid[s]);
      end
    end
  end

endmodule
