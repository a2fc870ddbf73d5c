// ============================================================================
// rns_clamp.sv : slice output clamps on the always-on rail
// ============================================================================

module rns_clamp
  import rns_pkg::*;
(
  input  logic                    iso_n,
  input  logic                    scan_en,

  input  logic                    slice_req_credit,
  input  logic                    slice_load_credit,
  input  logic                    slice_rep_pending,
  input  logic                    slice_rep_single,
  input  logic                    slice_rep_valid,
  input  logic [BEAT_W-1:0]       slice_rep_data,
  input  logic [MASK_W-1:0]       slice_rep_mask,
  input  logic                    slice_idle,
  input  logic [SLICE_CHAINS-1:0] slice_scan_out,

  output logic                    req_credit,
  output logic                    load_credit,
  output logic                    rep_pending,
  output logic                    rep_single,
  output logic                    rep_valid,
  output logic [BEAT_W-1:0]       rep_data,
  output logic [MASK_W-1:0]       rep_mask,
  output logic                    idle,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------- control
  AND2x2_ASAP7_75t_R u_req_credit  (.A(slice_req_credit),  .B(iso_n), .Y(req_credit));
  AND2x2_ASAP7_75t_R u_load_credit (.A(slice_load_credit), .B(iso_n), .Y(load_credit));
  AND2x2_ASAP7_75t_R u_rep_pending (.A(slice_rep_pending), .B(iso_n), .Y(rep_pending));
  AND2x2_ASAP7_75t_R u_rep_single  (.A(slice_rep_single),  .B(iso_n), .Y(rep_single));
  AND2x2_ASAP7_75t_R u_rep_valid   (.A(slice_rep_valid),   .B(iso_n), .Y(rep_valid));
  AND2x2_ASAP7_75t_R u_idle        (.A(slice_idle),        .B(iso_n), .Y(idle));

  // ---------------------------------------------------------------- reply beat
  for (genvar i = 0; i < BEAT_W; i++) begin : g_rep_data
    AND2x2_ASAP7_75t_R u_and (.A(slice_rep_data[i]), .B(iso_n), .Y(rep_data[i]));
  end

  for (genvar i = 0; i < MASK_W; i++) begin : g_rep_mask
    AND2x2_ASAP7_75t_R u_and (.A(slice_rep_mask[i]), .B(iso_n), .Y(rep_mask[i]));
  end

  // ---------------------------------------------------------------- scan chains
  // iso_n is itself a scanned register, so the scan_out clamps are held open
  // while scan_en is high to keep the chains whole during shift.
  logic scan_open;

  OR2x2_ASAP7_75t_R u_scan_open (.A(iso_n), .B(scan_en), .Y(scan_open));

  for (genvar i = 0; i < SLICE_CHAINS; i++) begin : g_scan_out
    AND2x2_ASAP7_75t_R u_and (.A(slice_scan_out[i]), .B(scan_open), .Y(scan_out[i]));
  end

endmodule
