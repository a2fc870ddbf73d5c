// ============================================================================
// rns_req_route.sv : request ports, slice credits and arbitration
// ============================================================================

module rns_req_route
  import rns_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               req0_valid,
  output logic                               req0_ready,
  input  logic [REQ_W-1:0]                   req0_data,
  input  logic                               req1_valid,
  output logic                               req1_ready,
  input  logic [REQ_W-1:0]                   req1_data,

  input  logic [CHIP_W-1:0]                  chip_id,
  input  logic                               serve_enable,
  input  logic [CHIP_W-1:0]                  chip_id_next,
  input  logic                               serve_enable_next,
  input  logic                               copy_valid_next,
  input  logic                               run_next,
  input  logic                               load_quiet,
  input  logic                               slices_idle,
  output logic [CHIP_W-1:0]                  serve_chip,

  input  logic [SLICES-1:0]                  slice_rst,
  input  logic [SLICES-1:0]                  slice_credit,
  output logic [SLICES-1:0]                  slice_valid,
  output logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_data,

  output logic                               foreign_seen,
  output logic                               quiet
);

  localparam int PORTS    = 2;
  localparam int KEEP_W   = PEER_W + POINTER_W;
  localparam int CREDIT_W = 3;

  // ---------------------------------------------------------------- decode at the port
  // The chip compare and slice decode are made as a request enters its skid
  // register, so the path to the slice pins starts at registered targets.
  // They use serve_chip, the chip number that the slices put in the headers.
  logic [PORTS-1:0]                  in_valid;
  logic [PORTS-1:0][KEEP_W-1:0]      in_word;
  logic [PORTS-1:0][SLICE_REQ_W-1:0] in_request;
  logic [PORTS-1:0]                  in_foreign;
  logic [PORTS-1:0][SLICES-1:0]      in_target;

  assign in_valid   = {req1_valid, req0_valid};
  assign in_word[0] = req0_data[KEEP_W-1:0];
  assign in_word[1] = req1_data[KEEP_W-1:0];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_request[p] = {in_word[p][REQ_PEER_LSB +: PEER_W], in_word[p][REQ_INDEX_LSB +: INDEX_W]};
      in_foreign[p] = (in_word[p][REQ_CHIP_LSB +: CHIP_W] != serve_chip);
      for (int s = 0; s < SLICES; s++) begin
        in_target[p][s] = !in_foreign[p] & (in_word[p][REQ_SLICE_LSB +: SLICE_W] == SLICE_W'(s));
      end
    end
  end

  // ---------------------------------------------------------------- port skid registers
  // The head's target and foreign flag are zero while the register is empty.
  logic [PORTS-1:0]                  ready_q;
  logic [PORTS-1:0][1:0]             count_q;
  logic [PORTS-1:0][1:0]             count_next;
  logic [PORTS-1:0][SLICE_REQ_W-1:0] head_request;
  logic [PORTS-1:0][SLICES-1:0]      head_target;
  logic [PORTS-1:0]                  head_foreign;
  logic [PORTS-1:0][SLICE_REQ_W-1:0] spare_request;
  logic [PORTS-1:0][SLICES-1:0]      spare_target;
  logic [PORTS-1:0]                  spare_foreign;
  logic [PORTS-1:0]                  head_load;
  logic [PORTS-1:0]                  push;
  logic [PORTS-1:0]                  pop;
  logic                              accept;

  assign req0_ready = ready_q[0];
  assign req1_ready = ready_q[1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      push[p]       = in_valid[p] & ready_q[p];
      count_next[p] = count_q[p] + {1'b0, push[p]} - {1'b0, pop[p]};
      head_load[p]  = pop[p] | (count_q[p] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (head_load[p]) begin
        head_request[p] <= (count_q[p] == 2'd2) ? spare_request[p] : in_request[p];
      end
      if (!pop[p] & (count_q[p] == 2'd1)) begin
        spare_request[p] <= in_request[p];
        spare_target[p]  <= in_target[p];
        spare_foreign[p] <= in_foreign[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q      <= '0;
      ready_q      <= '0;
      head_target  <= '0;
      head_foreign <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        count_q[p] <= count_next[p];
        ready_q[p] <= accept & (count_next[p] != 2'd2);
        if (count_next[p] == 2'd0) begin
          head_target[p]  <= '0;
          head_foreign[p] <= 1'b0;
        end else if (head_load[p]) begin
          head_target[p]  <= (count_q[p] == 2'd2) ? spare_target[p] : in_target[p];
          head_foreign[p] <= (count_q[p] == 2'd2) ? spare_foreign[p] : in_foreign[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------- credits and arbitration
  // turn_q names the port that wins the next collision at each slice. The
  // data select leaves out the credit, because the data is only taken with
  // slice_valid.
  logic [SLICES-1:0][CREDIT_W-1:0]   credit_q;
  logic [SLICES-1:0]                 credit_back_q;
  logic [SLICES-1:0]                 credit_free;
  logic [SLICES-1:0]                 turn_q;
  logic [SLICES-1:0]                 collide;
  logic [SLICES-1:0]                 take_port1;
  logic [PORTS-1:0][SLICES-1:0]      go;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_free[s] = !slice_rst[s] & ((credit_q[s] != '0) | credit_back_q[s]);
      collide[s]     = head_target[0][s] & head_target[1][s] & credit_free[s];
      go[0][s]       = head_target[0][s] & credit_free[s] & (!head_target[1][s] | !turn_q[s]);
      go[1][s]       = head_target[1][s] & credit_free[s] & (!head_target[0][s] | turn_q[s]);
      take_port1[s]  = head_target[1][s] & (!head_target[0][s] | turn_q[s]);
      slice_valid[s] = go[0][s] | go[1][s];
      slice_data[s]  = take_port1[s] ? head_request[1] : head_request[0];
    end
    for (int p = 0; p < PORTS; p++) begin
      pop[p] = head_foreign[p] | (|go[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back_q <= '0;
      turn_q        <= '0;
    end else begin
      credit_back_q <= slice_credit;
      turn_q        <= turn_q ^ collide;
    end
  end

  // Credits restart at the FIFO depth whenever the slice is held in reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst | slice_rst[s]) begin
        credit_q[s] <= CREDIT_W'(REQ_FIFO_DEPTH);
      end else begin
        credit_q[s] <= credit_q[s] + CREDIT_W'(credit_back_q[s]) - CREDIT_W'(slice_valid[s]);
      end
    end
  end

  // ---------------------------------------------------------------- serve chip
  // Every accepted request is answered under the chip number it was judged
  // against. serve_chip follows the core copy of chip_id only while no
  // request is held anywhere, and the readies stay low until it does. A
  // request reaches the slice's idle flag within three edges of its slice
  // transfer, which the sent count covers with room to spare.
  localparam int SENT_EDGES = 7;

  logic [CHIP_W-1:0] serve_chip_next;
  logic [2:0]        sent_q;
  logic              chip_free;

  assign chip_free       = quiet & (sent_q == '0) & (slices_idle | (&slice_rst));
  assign serve_chip_next = chip_free ? chip_id : serve_chip;
  assign accept          = run_next & copy_valid_next & serve_enable_next & load_quiet &
                           (chip_id_next == serve_chip_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q     <= '0;
      serve_chip <= '0;
    end else begin
      serve_chip <= serve_chip_next;
      if (|slice_valid) begin
        sent_q <= 3'(SENT_EDGES);
      end else if (sent_q != '0) begin
        sent_q <= sent_q - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- status
  logic credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credits_full = credits_full & (credit_q[s] == CREDIT_W'(REQ_FIFO_DEPTH));
    end
  end

  assign quiet = credits_full & (count_q[0] == 2'd0) & (count_q[1] == 2'd0) & !(|ready_q);

  always_ff @(posedge clk) begin
    if (rst | !serve_enable) begin
      foreign_seen <= 1'b0;
    end else if (|head_foreign) begin
      foreign_seen <= 1'b1;
    end
  end

endmodule
