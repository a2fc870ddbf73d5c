// ============================================================================
// rns_top.sv : remote node server top level
// ============================================================================

module rns_top
  import rns_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [REQ_W-1:0]       req0_data,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [REQ_W-1:0]       req1_data,

  output logic                   rep_valid,
  input  logic                   rep_ready,
  output logic [BEAT_W-1:0]      rep_data,
  output logic [MASK_W-1:0]      rep_mask,

  input  logic                   load_valid,
  output logic                   load_ready,
  input  logic [LOAD_ADDR_W-1:0] load_addr,
  input  logic [RECORD_W-1:0]    load_data,

  input  logic                   pwr_off_req,
  output logic                   pwr_off_ack,

  input  logic                   ring_in,
  output logic                   ring_out,
  input  logic                   ring_shift,
  input  logic                   ring_update,

  input  logic                   scan_en,
  input  logic [SLICE_CHAINS:0]  scan_in,
  output logic [SLICE_CHAINS:0]  scan_out
);

  // ---------------------------------------------------------------- core reset
  logic rst;

  rns_reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // ---------------------------------------------------------------- configuration ring
  logic              serve_enable;
  logic [CHIP_W-1:0] chip_id;
  logic              serve_enable_next;
  logic [CHIP_W-1:0] chip_id_next;
  logic              copy_valid_next;
  logic [CHIP_W-1:0] serve_chip;
  logic              slices_up;
  logic              foreign_seen;

  rns_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .core_clk          (core_clk),
    .core_rst          (rst),
    .slices_up         (slices_up),
    .foreign_seen      (foreign_seen),
    .serve_enable      (serve_enable),
    .chip_id           (chip_id),
    .serve_enable_next (serve_enable_next),
    .chip_id_next      (chip_id_next),
    .copy_valid_next   (copy_valid_next)
  );

  // ---------------------------------------------------------------- power sequencer
  logic [SLICES-1:0] iso_n;
  logic [SLICES-1:0] slice_rst;
  logic              run_next;
  logic              slices_idle;
  logic              req_quiet;
  logic              load_quiet;
  logic              reply_quiet;
  logic [SLICES-1:0] clamp_idle;

  rns_pwr_seq u_pwr_seq (
    .clk         (core_clk),
    .rst         (rst),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .slice_idle  (clamp_idle),
    .req_quiet   (req_quiet),
    .load_quiet  (load_quiet),
    .reply_quiet (reply_quiet),
    .iso_n       (iso_n),
    .slice_rst   (slice_rst),
    .slices_up   (slices_up),
    .run_next    (run_next),
    .slices_idle (slices_idle)
  );

  // ---------------------------------------------------------------- request route
  logic [SLICES-1:0]                  slice_req_valid;
  logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data;
  logic [SLICES-1:0]                  clamp_req_credit;

  rns_req_route u_req_route (
    .clk               (core_clk),
    .rst               (rst),
    .req0_valid        (req0_valid),
    .req0_ready        (req0_ready),
    .req0_data         (req0_data),
    .req1_valid        (req1_valid),
    .req1_ready        (req1_ready),
    .req1_data         (req1_data),
    .chip_id           (chip_id),
    .serve_enable      (serve_enable),
    .chip_id_next      (chip_id_next),
    .serve_enable_next (serve_enable_next),
    .copy_valid_next   (copy_valid_next),
    .run_next          (run_next),
    .load_quiet        (load_quiet),
    .slices_idle       (slices_idle),
    .serve_chip        (serve_chip),
    .slice_rst         (slice_rst),
    .slice_credit      (clamp_req_credit),
    .slice_valid       (slice_req_valid),
    .slice_data        (slice_req_data),
    .foreign_seen      (foreign_seen),
    .quiet             (req_quiet)
  );

  // ---------------------------------------------------------------- load route
  logic [SLICES-1:0]   slice_load_valid;
  logic [INDEX_W-1:0]  slice_load_index;
  logic [RECORD_W-1:0] slice_load_data;
  logic [SLICES-1:0]   clamp_load_credit;

  rns_load_route u_load_route (
    .clk               (core_clk),
    .rst               (rst),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_addr         (load_addr),
    .load_data         (load_data),
    .serve_enable_next (serve_enable_next),
    .run_next          (run_next),
    .req_quiet         (req_quiet),
    .reply_quiet       (reply_quiet),
    .slices_idle       (slices_idle),
    .slice_rst         (slice_rst),
    .slice_credit      (clamp_load_credit),
    .slice_valid       (slice_load_valid),
    .slice_index       (slice_load_index),
    .slice_data        (slice_load_data),
    .quiet             (load_quiet)
  );

  // ---------------------------------------------------------------- reply merge
  logic [SLICES-1:0]             slice_grant;
  logic [SLICES-1:0]             clamp_rep_pending;
  logic [SLICES-1:0]             clamp_rep_single;
  logic [SLICES-1:0]             clamp_rep_valid;
  logic [SLICES-1:0][BEAT_W-1:0] clamp_rep_data;
  logic [SLICES-1:0][MASK_W-1:0] clamp_rep_mask;

  rns_reply_merge u_reply_merge (
    .clk           (core_clk),
    .rst           (rst),
    .slice_pending (clamp_rep_pending),
    .slice_single  (clamp_rep_single),
    .slice_valid   (clamp_rep_valid),
    .slice_data    (clamp_rep_data),
    .slice_mask    (clamp_rep_mask),
    .slice_grant   (slice_grant),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_data      (rep_data),
    .rep_mask      (rep_mask),
    .quiet         (reply_quiet)
  );

  // ---------------------------------------------------------------- slice outputs before the clamps
  logic [SLICES-1:0]                   raw_req_credit;
  logic [SLICES-1:0]                   raw_load_credit;
  logic [SLICES-1:0]                   raw_rep_pending;
  logic [SLICES-1:0]                   raw_rep_single;
  logic [SLICES-1:0]                   raw_rep_valid;
  logic [SLICES-1:0][BEAT_W-1:0]       raw_rep_data;
  logic [SLICES-1:0][MASK_W-1:0]       raw_rep_mask;
  logic [SLICES-1:0]                   raw_idle;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] raw_scan_out;

  // ---------------------------------------------------------------- scan chains
  // Chain k runs through slices 0 to 7 in order. Chain 8 and the top's own
  // flops are stitched by the flow.
  logic [SLICES:0][SLICE_CHAINS-1:0] scan_hop;

  assign scan_hop[0] = scan_in[SLICE_CHAINS-1:0];
  assign scan_out    = {1'b0, scan_hop[SLICES]};

  // ---------------------------------------------------------------- slice 0
  rns_slice u_slice0 (
    .core_clk    (core_clk),
    .rst         (slice_rst[0]),
    .req_valid   (slice_req_valid[0]),
    .req_data    (slice_req_data[0]),
    .req_credit  (raw_req_credit[0]),
    .load_valid  (slice_load_valid[0]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[0]),
    .rep_pending (raw_rep_pending[0]),
    .rep_single  (raw_rep_single[0]),
    .rep_grant   (slice_grant[0]),
    .rep_valid   (raw_rep_valid[0]),
    .rep_data    (raw_rep_data[0]),
    .rep_mask    (raw_rep_mask[0]),
    .idle        (raw_idle[0]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(0)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[0]),
    .scan_out    (raw_scan_out[0])
  );

  rns_clamp u_clamp0 (
    .iso_n             (iso_n[0]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[0]),
    .slice_load_credit (raw_load_credit[0]),
    .slice_rep_pending (raw_rep_pending[0]),
    .slice_rep_single  (raw_rep_single[0]),
    .slice_rep_valid   (raw_rep_valid[0]),
    .slice_rep_data    (raw_rep_data[0]),
    .slice_rep_mask    (raw_rep_mask[0]),
    .slice_idle        (raw_idle[0]),
    .slice_scan_out    (raw_scan_out[0]),
    .req_credit        (clamp_req_credit[0]),
    .load_credit       (clamp_load_credit[0]),
    .rep_pending       (clamp_rep_pending[0]),
    .rep_single        (clamp_rep_single[0]),
    .rep_valid         (clamp_rep_valid[0]),
    .rep_data          (clamp_rep_data[0]),
    .rep_mask          (clamp_rep_mask[0]),
    .idle              (clamp_idle[0]),
    .scan_out          (scan_hop[1])
  );

  // ---------------------------------------------------------------- slice 1
  rns_slice u_slice1 (
    .core_clk    (core_clk),
    .rst         (slice_rst[1]),
    .req_valid   (slice_req_valid[1]),
    .req_data    (slice_req_data[1]),
    .req_credit  (raw_req_credit[1]),
    .load_valid  (slice_load_valid[1]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[1]),
    .rep_pending (raw_rep_pending[1]),
    .rep_single  (raw_rep_single[1]),
    .rep_grant   (slice_grant[1]),
    .rep_valid   (raw_rep_valid[1]),
    .rep_data    (raw_rep_data[1]),
    .rep_mask    (raw_rep_mask[1]),
    .idle        (raw_idle[1]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(1)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[1]),
    .scan_out    (raw_scan_out[1])
  );

  rns_clamp u_clamp1 (
    .iso_n             (iso_n[1]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[1]),
    .slice_load_credit (raw_load_credit[1]),
    .slice_rep_pending (raw_rep_pending[1]),
    .slice_rep_single  (raw_rep_single[1]),
    .slice_rep_valid   (raw_rep_valid[1]),
    .slice_rep_data    (raw_rep_data[1]),
    .slice_rep_mask    (raw_rep_mask[1]),
    .slice_idle        (raw_idle[1]),
    .slice_scan_out    (raw_scan_out[1]),
    .req_credit        (clamp_req_credit[1]),
    .load_credit       (clamp_load_credit[1]),
    .rep_pending       (clamp_rep_pending[1]),
    .rep_single        (clamp_rep_single[1]),
    .rep_valid         (clamp_rep_valid[1]),
    .rep_data          (clamp_rep_data[1]),
    .rep_mask          (clamp_rep_mask[1]),
    .idle              (clamp_idle[1]),
    .scan_out          (scan_hop[2])
  );

  // ---------------------------------------------------------------- slice 2
  rns_slice u_slice2 (
    .core_clk    (core_clk),
    .rst         (slice_rst[2]),
    .req_valid   (slice_req_valid[2]),
    .req_data    (slice_req_data[2]),
    .req_credit  (raw_req_credit[2]),
    .load_valid  (slice_load_valid[2]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[2]),
    .rep_pending (raw_rep_pending[2]),
    .rep_single  (raw_rep_single[2]),
    .rep_grant   (slice_grant[2]),
    .rep_valid   (raw_rep_valid[2]),
    .rep_data    (raw_rep_data[2]),
    .rep_mask    (raw_rep_mask[2]),
    .idle        (raw_idle[2]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(2)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[2]),
    .scan_out    (raw_scan_out[2])
  );

  rns_clamp u_clamp2 (
    .iso_n             (iso_n[2]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[2]),
    .slice_load_credit (raw_load_credit[2]),
    .slice_rep_pending (raw_rep_pending[2]),
    .slice_rep_single  (raw_rep_single[2]),
    .slice_rep_valid   (raw_rep_valid[2]),
    .slice_rep_data    (raw_rep_data[2]),
    .slice_rep_mask    (raw_rep_mask[2]),
    .slice_idle        (raw_idle[2]),
    .slice_scan_out    (raw_scan_out[2]),
    .req_credit        (clamp_req_credit[2]),
    .load_credit       (clamp_load_credit[2]),
    .rep_pending       (clamp_rep_pending[2]),
    .rep_single        (clamp_rep_single[2]),
    .rep_valid         (clamp_rep_valid[2]),
    .rep_data          (clamp_rep_data[2]),
    .rep_mask          (clamp_rep_mask[2]),
    .idle              (clamp_idle[2]),
    .scan_out          (scan_hop[3])
  );

  // ---------------------------------------------------------------- slice 3
  rns_slice u_slice3 (
    .core_clk    (core_clk),
    .rst         (slice_rst[3]),
    .req_valid   (slice_req_valid[3]),
    .req_data    (slice_req_data[3]),
    .req_credit  (raw_req_credit[3]),
    .load_valid  (slice_load_valid[3]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[3]),
    .rep_pending (raw_rep_pending[3]),
    .rep_single  (raw_rep_single[3]),
    .rep_grant   (slice_grant[3]),
    .rep_valid   (raw_rep_valid[3]),
    .rep_data    (raw_rep_data[3]),
    .rep_mask    (raw_rep_mask[3]),
    .idle        (raw_idle[3]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(3)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[3]),
    .scan_out    (raw_scan_out[3])
  );

  rns_clamp u_clamp3 (
    .iso_n             (iso_n[3]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[3]),
    .slice_load_credit (raw_load_credit[3]),
    .slice_rep_pending (raw_rep_pending[3]),
    .slice_rep_single  (raw_rep_single[3]),
    .slice_rep_valid   (raw_rep_valid[3]),
    .slice_rep_data    (raw_rep_data[3]),
    .slice_rep_mask    (raw_rep_mask[3]),
    .slice_idle        (raw_idle[3]),
    .slice_scan_out    (raw_scan_out[3]),
    .req_credit        (clamp_req_credit[3]),
    .load_credit       (clamp_load_credit[3]),
    .rep_pending       (clamp_rep_pending[3]),
    .rep_single        (clamp_rep_single[3]),
    .rep_valid         (clamp_rep_valid[3]),
    .rep_data          (clamp_rep_data[3]),
    .rep_mask          (clamp_rep_mask[3]),
    .idle              (clamp_idle[3]),
    .scan_out          (scan_hop[4])
  );

  // ---------------------------------------------------------------- slice 4
  rns_slice u_slice4 (
    .core_clk    (core_clk),
    .rst         (slice_rst[4]),
    .req_valid   (slice_req_valid[4]),
    .req_data    (slice_req_data[4]),
    .req_credit  (raw_req_credit[4]),
    .load_valid  (slice_load_valid[4]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[4]),
    .rep_pending (raw_rep_pending[4]),
    .rep_single  (raw_rep_single[4]),
    .rep_grant   (slice_grant[4]),
    .rep_valid   (raw_rep_valid[4]),
    .rep_data    (raw_rep_data[4]),
    .rep_mask    (raw_rep_mask[4]),
    .idle        (raw_idle[4]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(4)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[4]),
    .scan_out    (raw_scan_out[4])
  );

  rns_clamp u_clamp4 (
    .iso_n             (iso_n[4]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[4]),
    .slice_load_credit (raw_load_credit[4]),
    .slice_rep_pending (raw_rep_pending[4]),
    .slice_rep_single  (raw_rep_single[4]),
    .slice_rep_valid   (raw_rep_valid[4]),
    .slice_rep_data    (raw_rep_data[4]),
    .slice_rep_mask    (raw_rep_mask[4]),
    .slice_idle        (raw_idle[4]),
    .slice_scan_out    (raw_scan_out[4]),
    .req_credit        (clamp_req_credit[4]),
    .load_credit       (clamp_load_credit[4]),
    .rep_pending       (clamp_rep_pending[4]),
    .rep_single        (clamp_rep_single[4]),
    .rep_valid         (clamp_rep_valid[4]),
    .rep_data          (clamp_rep_data[4]),
    .rep_mask          (clamp_rep_mask[4]),
    .idle              (clamp_idle[4]),
    .scan_out          (scan_hop[5])
  );

  // ---------------------------------------------------------------- slice 5
  rns_slice u_slice5 (
    .core_clk    (core_clk),
    .rst         (slice_rst[5]),
    .req_valid   (slice_req_valid[5]),
    .req_data    (slice_req_data[5]),
    .req_credit  (raw_req_credit[5]),
    .load_valid  (slice_load_valid[5]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[5]),
    .rep_pending (raw_rep_pending[5]),
    .rep_single  (raw_rep_single[5]),
    .rep_grant   (slice_grant[5]),
    .rep_valid   (raw_rep_valid[5]),
    .rep_data    (raw_rep_data[5]),
    .rep_mask    (raw_rep_mask[5]),
    .idle        (raw_idle[5]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(5)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[5]),
    .scan_out    (raw_scan_out[5])
  );

  rns_clamp u_clamp5 (
    .iso_n             (iso_n[5]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[5]),
    .slice_load_credit (raw_load_credit[5]),
    .slice_rep_pending (raw_rep_pending[5]),
    .slice_rep_single  (raw_rep_single[5]),
    .slice_rep_valid   (raw_rep_valid[5]),
    .slice_rep_data    (raw_rep_data[5]),
    .slice_rep_mask    (raw_rep_mask[5]),
    .slice_idle        (raw_idle[5]),
    .slice_scan_out    (raw_scan_out[5]),
    .req_credit        (clamp_req_credit[5]),
    .load_credit       (clamp_load_credit[5]),
    .rep_pending       (clamp_rep_pending[5]),
    .rep_single        (clamp_rep_single[5]),
    .rep_valid         (clamp_rep_valid[5]),
    .rep_data          (clamp_rep_data[5]),
    .rep_mask          (clamp_rep_mask[5]),
    .idle              (clamp_idle[5]),
    .scan_out          (scan_hop[6])
  );

  // ---------------------------------------------------------------- slice 6
  rns_slice u_slice6 (
    .core_clk    (core_clk),
    .rst         (slice_rst[6]),
    .req_valid   (slice_req_valid[6]),
    .req_data    (slice_req_data[6]),
    .req_credit  (raw_req_credit[6]),
    .load_valid  (slice_load_valid[6]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[6]),
    .rep_pending (raw_rep_pending[6]),
    .rep_single  (raw_rep_single[6]),
    .rep_grant   (slice_grant[6]),
    .rep_valid   (raw_rep_valid[6]),
    .rep_data    (raw_rep_data[6]),
    .rep_mask    (raw_rep_mask[6]),
    .idle        (raw_idle[6]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(6)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[6]),
    .scan_out    (raw_scan_out[6])
  );

  rns_clamp u_clamp6 (
    .iso_n             (iso_n[6]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[6]),
    .slice_load_credit (raw_load_credit[6]),
    .slice_rep_pending (raw_rep_pending[6]),
    .slice_rep_single  (raw_rep_single[6]),
    .slice_rep_valid   (raw_rep_valid[6]),
    .slice_rep_data    (raw_rep_data[6]),
    .slice_rep_mask    (raw_rep_mask[6]),
    .slice_idle        (raw_idle[6]),
    .slice_scan_out    (raw_scan_out[6]),
    .req_credit        (clamp_req_credit[6]),
    .load_credit       (clamp_load_credit[6]),
    .rep_pending       (clamp_rep_pending[6]),
    .rep_single        (clamp_rep_single[6]),
    .rep_valid         (clamp_rep_valid[6]),
    .rep_data          (clamp_rep_data[6]),
    .rep_mask          (clamp_rep_mask[6]),
    .idle              (clamp_idle[6]),
    .scan_out          (scan_hop[7])
  );

  // ---------------------------------------------------------------- slice 7
  rns_slice u_slice7 (
    .core_clk    (core_clk),
    .rst         (slice_rst[7]),
    .req_valid   (slice_req_valid[7]),
    .req_data    (slice_req_data[7]),
    .req_credit  (raw_req_credit[7]),
    .load_valid  (slice_load_valid[7]),
    .load_index  (slice_load_index),
    .load_data   (slice_load_data),
    .load_credit (raw_load_credit[7]),
    .rep_pending (raw_rep_pending[7]),
    .rep_single  (raw_rep_single[7]),
    .rep_grant   (slice_grant[7]),
    .rep_valid   (raw_rep_valid[7]),
    .rep_data    (raw_rep_data[7]),
    .rep_mask    (raw_rep_mask[7]),
    .idle        (raw_idle[7]),
    .cfg_chip    (serve_chip),
    .cfg_slice   (SLICE_W'(7)),
    .scan_en     (scan_en),
    .scan_in     (scan_hop[7]),
    .scan_out    (raw_scan_out[7])
  );

  rns_clamp u_clamp7 (
    .iso_n             (iso_n[7]),
    .scan_en           (scan_en),
    .slice_req_credit  (raw_req_credit[7]),
    .slice_load_credit (raw_load_credit[7]),
    .slice_rep_pending (raw_rep_pending[7]),
    .slice_rep_single  (raw_rep_single[7]),
    .slice_rep_valid   (raw_rep_valid[7]),
    .slice_rep_data    (raw_rep_data[7]),
    .slice_rep_mask    (raw_rep_mask[7]),
    .slice_idle        (raw_idle[7]),
    .slice_scan_out    (raw_scan_out[7]),
    .req_credit        (clamp_req_credit[7]),
    .load_credit       (clamp_load_credit[7]),
    .rep_pending       (clamp_rep_pending[7]),
    .rep_single        (clamp_rep_single[7]),
    .rep_valid         (clamp_rep_valid[7]),
    .rep_data          (clamp_rep_data[7]),
    .rep_mask          (clamp_rep_mask[7]),
    .idle              (clamp_idle[7]),
    .scan_out          (scan_hop[8])
  );

endmodule
