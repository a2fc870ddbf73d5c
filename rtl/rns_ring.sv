// ============================================================================
// rns_ring.sv : configuration ring segment and core transfer
// ============================================================================

module rns_ring
  import rns_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in,
  output logic              ring_out,
  input  logic              ring_shift,
  input  logic              ring_update,

  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              slices_up,
  input  logic              foreign_seen,
  output logic              serve_enable,
  output logic [CHIP_W-1:0] chip_id,
  output logic              serve_enable_next,
  output logic [CHIP_W-1:0] chip_id_next,
  output logic              copy_valid_next
);

  localparam int XFER_W = CHIP_W + 1;

  // ================================================================ ring_clk domain
  logic                ring_rst;
  logic                serving;
  logic [RING_LEN-1:0] shift_q;
  logic [RING_LEN-1:0] read_value;
  logic                shadow_serve_q;
  logic [CHIP_W-1:0]   shadow_chip_q;
  logic [2:0]          status;

  assign ring_rst = ~ring_rst_n;
  assign ring_out = shift_q[0];

  // ---------------------------------------------------------------- status from the core
  rns_sync #(.WIDTH(3)) u_status_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({foreign_seen, serving, slices_up}),
    .q   (status)
  );

  // ---------------------------------------------------------------- register map
  always_comb begin
    read_value                             = '0;
    read_value[RING_SERVE_ENABLE]          = shadow_serve_q;
    read_value[RING_CHIP_ID_LSB +: CHIP_W] = shadow_chip_q;
    read_value[RING_SLICES_UP]             = status[0];
    read_value[RING_SERVING]               = status[1];
    read_value[RING_FOREIGN_SEEN]          = status[2];
  end

  // ---------------------------------------------------------------- shift, update, capture
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shift_q        <= '0;
      shadow_serve_q <= 1'b0;
      shadow_chip_q  <= '0;
    end else begin
      case ({ring_shift, ring_update})
        2'b10: begin
          shift_q <= {ring_in, shift_q[RING_LEN-1:1]};
        end
        2'b11: begin
          shift_q <= read_value;
        end
        2'b01: begin
          shadow_serve_q <= shift_q[RING_SERVE_ENABLE];
          shadow_chip_q  <= shift_q[RING_CHIP_ID_LSB +: CHIP_W];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- transfer, ring side
  // A four-phase handshake runs without pause, so the core copy follows the
  // shadows within a few ring_clk cycles and recovers from either reset alone.
  logic              xfer_req_q;
  logic [XFER_W-1:0] xfer_data_q;
  logic              ack_ring;
  logic              core_ack_q;

  rns_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_ack_q),
    .q   (ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      xfer_req_q  <= 1'b0;
      xfer_data_q <= '0;
    end else if (ack_ring == xfer_req_q) begin
      if (!xfer_req_q) begin
        xfer_data_q <= {shadow_chip_q, shadow_serve_q};
      end
      xfer_req_q <= !xfer_req_q;
    end
  end

  // ================================================================ core_clk domain
  // ---------------------------------------------------------------- transfer, core side
  // The copy is trusted only from its second capture after a core reset,
  // because the first may be an older word still waiting in xfer_data_q.
  logic       req_core;
  logic       capture;
  logic [1:0] captures_q;
  logic       copy_valid;

  rns_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (xfer_req_q),
    .q   (req_core)
  );

  assign capture = req_core & !core_ack_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ack_q   <= 1'b0;
      captures_q   <= '0;
      serve_enable <= 1'b0;
      chip_id      <= '0;
    end else if (capture) begin
      core_ack_q              <= 1'b1;
      {chip_id, serve_enable} <= xfer_data_q;
      if (captures_q != 2'd2) begin
        captures_q <= captures_q + 1'b1;
      end
    end else if (!req_core & core_ack_q) begin
      core_ack_q <= 1'b0;
    end
  end

  assign copy_valid = (captures_q == 2'd2);

  // ---------------------------------------------------------------- copy after this edge
  // The request readies and the load window are registers, so they are
  // loaded from the copy's next value: the request readies fall on the edge
  // at which the copy drops serve_enable, and load_ready on the edge at which
  // it sets it.
  always_comb begin
    if (core_rst) begin
      {chip_id_next, serve_enable_next} = '0;
      copy_valid_next                   = 1'b0;
    end else if (capture) begin
      {chip_id_next, serve_enable_next} = xfer_data_q;
      copy_valid_next                   = (captures_q != 2'd0);
    end else begin
      {chip_id_next, serve_enable_next} = {chip_id, serve_enable};
      copy_valid_next                   = copy_valid;
    end
  end

  // ---------------------------------------------------------------- status to the ring
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      serving <= 1'b0;
    end else begin
      serving <= copy_valid & serve_enable & slices_up;
    end
  end

endmodule
