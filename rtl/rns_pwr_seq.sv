// ============================================================================
// rns_pwr_seq.sv : slice power sequencer, clamps and slice resets
// ============================================================================

module rns_pwr_seq
  import rns_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              pwr_off_req,
  output logic              pwr_off_ack,

  input  logic [SLICES-1:0] slice_idle,
  input  logic              req_quiet,
  input  logic              load_quiet,
  input  logic              reply_quiet,

  output logic [SLICES-1:0] iso_n,
  output logic [SLICES-1:0] slice_rst,
  output logic              slices_up,
  output logic              run_next,
  output logic              slices_idle
);

  typedef enum logic [2:0] {
    OFF,
    UP_HOLD,
    UP_UNCLAMP,
    RUN,
    DRAIN,
    CLAMP
  } state_t;

  localparam int COUNT_W = 5;
  localparam int IDLE_W  = 3;

  // Kept as written: Yosys would recode it and rename its flops, and the
  // netlist could no longer be compared with the RTL register by register
  (* fsm_encoding = "none" *)
  state_t              state_q;
  state_t              state_next;
  logic [COUNT_W-1:0]  count_q;
  logic [COUNT_W-1:0]  count_next;
  logic [SLICES-1:0]   idle_q;
  logic [IDLE_W-1:0]   idle_edges_q;
  logic                drained;
  logic                iso_next;

  // ---------------------------------------------------------------- idle capture
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q       <= '0;
      idle_edges_q <= '0;
    end else begin
      idle_q <= slice_idle;
      if (!(&idle_q)) begin
        idle_edges_q <= '0;
      end else if (idle_edges_q != IDLE_W'(IDLE_EDGES)) begin
        idle_edges_q <= idle_edges_q + 1'b1;
      end
    end
  end

  assign slices_idle = (idle_edges_q == IDLE_W'(IDLE_EDGES));
  assign drained     = req_quiet & load_quiet & reply_quiet & slices_idle;

  // ---------------------------------------------------------------- next state
  always_comb begin
    state_next = state_q;
    count_next = '0;
    case (state_q)
      OFF: begin
        if (!pwr_off_req) begin
          state_next = UP_HOLD;
        end
      end
      UP_HOLD: begin
        count_next = count_q + 1'b1;
        if (pwr_off_req) begin
          state_next = OFF;
        end else if (count_q == COUNT_W'(SLICE_RESET_HOLD - 1)) begin
          state_next = UP_UNCLAMP;
          count_next = '0;
        end
      end
      UP_UNCLAMP: begin
        count_next = count_q + 1'b1;
        if (pwr_off_req) begin
          state_next = OFF;
        end else if (count_q == COUNT_W'(UNCLAMP_CYCLES - 1)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (pwr_off_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = CLAMP;
        end
      end
      CLAMP: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  assign run_next = (state_next == RUN);
  assign iso_next = (state_next == UP_UNCLAMP) | (state_next == RUN) | (state_next == DRAIN);

  // ---------------------------------------------------------------- state and outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= OFF;
      count_q     <= '0;
      slice_rst   <= '1;
      slices_up   <= 1'b0;
      pwr_off_ack <= 1'b0;
    end else begin
      state_q     <= state_next;
      count_q     <= count_next;
      slice_rst   <= {SLICES{(state_next == OFF) | (state_next == UP_HOLD) | (state_next == UP_UNCLAMP)}};
      slices_up   <= run_next;
      pwr_off_ack <= (state_next == OFF) & pwr_off_req;
    end
  end

  // ---------------------------------------------------------------- clamp enables
  // Each slice's clamps get their own copy of the enable register, which
  // keeps every copy's load to one slice. keep stops synthesis from merging
  // the copies back into one register.
  for (genvar s = 0; s < SLICES; s++) begin : g_iso
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        iso_n[s] <= 1'b0;
      end else begin
        iso_n[s] <= iso_next;
      end
    end
  end

endmodule
