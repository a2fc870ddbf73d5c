// ============================================================================
// rns_tb.sv : self-checking testbench of the remote node server
// ============================================================================

module rns_tb;

  import rns_pkg::*;
  import rns_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing of the specification
  // ==========================================================================

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS  = 4.137;
  localparam real ROUND_NS       = 90.0;
  localparam real UPDATE_NS      = 2.0 * ROUND_NS;
  localparam real RESTART_NS     = 3.0 * ROUND_NS;
  localparam int  STATUS_EDGES   = 3;

  localparam int  CORE_RESET_MIN = 5;

  // edges after the first low (high) sample of rst_n by which the internal
  // reset has surely cleared (may still hold) the port registers
  localparam int  RESET_SETTLE   = 5;
  localparam int  RESET_HOLD     = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   core_clk;
  logic                   rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;

  logic [1:0]             req_valid;
  logic [REQ_W-1:0]       req0_data;
  logic [REQ_W-1:0]       req1_data;
  logic                   req0_ready;
  logic                   req1_ready;

  logic                   rep_valid;
  logic                   rep_ready;
  logic [BEAT_W-1:0]      rep_data;
  logic [MASK_W-1:0]      rep_mask;

  logic                   load_valid;
  logic                   load_ready;
  logic [LOAD_ADDR_W-1:0] load_addr;
  logic [RECORD_W-1:0]    load_data;

  logic                   pwr_off_req;
  logic                   pwr_off_ack;

  logic                   ring_in;
  logic                   ring_out;
  logic                   ring_shift;
  logic                   ring_update;

  logic                   scan_en;
  logic [SLICE_CHAINS:0]  scan_in;
  logic [SLICE_CHAINS:0]  scan_out;

  rns_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req0_ready),
    .req0_data   (req0_data),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req1_ready),
    .req1_data   (req1_data),
    .rep_valid   (rep_valid),
    .rep_ready   (rep_ready),
    .rep_data    (rep_data),
    .rep_mask    (rep_mask),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string          test_name     = "workload";
  int             seed          = 1;
  int             core_reset_min = CORE_RESET_MIN;
  real            period_ns     = 1.25;
  real            ring_stretch  = 0.0;
  real            watchdog_ns   = 200000.0;
  bit             trace         = 1'b0;
  int             failures      = 0;

  rns_random      source;
  rns_random      traffic;
  rns_tree        plan;
  rns_tree        stored;
  rns_reply_book  book;
  rns_ring_model  ring_model;
  rns_power_model power;

  // chip_id of the shadows, and the one before it while packets may carry it
  logic [CHIP_W-1:0] chip               = '0;
  logic [CHIP_W-1:0] chip_before        = '0;
  bit                chip_before_valid  = 1'b0;
  real               chip_before_until  = 0.0;

  // the core copy of serve_enable equals the shadow from this time on
  bit                serve_shadow       = 1'b0;
  real               serve_settled_ns   = 0.0;

  // earlier shadow values that the core copy may still hold
  typedef struct {
    bit                serve;
    logic [CHIP_W-1:0] chip;
    real               until_ns;
  } shadow_value_t;
  shadow_value_t     copy_past [$];

  // ==========================================================================
  // Failure report
  // ==========================================================================

  longint edge_count = 0;

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s (edge %0d, %0.3f ns)", what, edge_count, $realtime);
    if (failures >= 10)
      $error("BENCH FAIL stopped after %0d failures", failures);
  endfunction

  function automatic void note(string what);
    if (trace)
      $display("[%0d %0.3f] %s", edge_count, $realtime, what);
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  task automatic core_clock_loop();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // A stretch delays the next ring edge once, which moves the ring phase
  // against core_clk without ever shortening a ring period.
  task automatic ring_clock_loop();
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $error("BENCH FAIL watchdog");
    $finish;
  endtask

  // ==========================================================================
  // Core edge: sampling, checks and drivers
  // ==========================================================================

  bit     checks_on         = 1'b0;
  bit     down_before       = 1'b0;
  bit     started           = 1'b0;
  bit     rst_before        = 1'b1;
  longint reset_fall        = 0;
  longint reset_rise        = 0;
  real    reset_end_ns      = 0.0;

  longint last_load_edge    = -100;
  longint last_request_edge = -100;
  longint last_beat_edge    = -100;

  // last transfer at each port, in reset or not
  longint port_taken_edge [2];
  longint load_taken_edge   = -100;
  bit     load_early_seen   = 1'b0;

  // last edge with a request ready high
  longint ready_edge        = -100;

  // reply receiver
  bit     receiving         = 1'b0;
  int     beat_number       = 0;
  int     beat_total        = 0;
  int     packet_slice      = 0;
  int     packet_index      = 0;
  logic [CHIP_W-1:0] packet_chip = '0;
  mask_t  packet_mask       = '0;
  longint beats_seen        = 0;
  longint requests_taken    = 0;
  longint foreign_taken     = 0;
  longint packets_seen      = 0;
  longint cut_packets       = 0;

  // reply protocol
  bit                rep_held      = 1'b0;
  logic [BEAT_W-1:0] rep_data_held = '0;
  mask_t             rep_mask_held = '0;

  // packet log for directed checks
  typedef struct {
    int     node;
    mask_t  mask;
    longint stamp;
  } packet_entry_t;
  packet_entry_t packet_log [$];
  bit            log_packets = 1'b0;

  // request log for directed checks
  typedef struct {
    int         port;
    logic [63:0] word;
    longint     stamp;
  } sent_entry_t;
  sent_entry_t sent_log [$];

  // expected packet order per slice and port
  int     order_expect [2 * SLICES][$];
  bit     order_on           = 1'b0;

  // latency of lone requests
  bit     measure_latency    = 1'b0;
  int     latency_largest    = 0;
  int     latency_count      = 0;

  // a request older than this without a reply fails
  longint request_timeout    = 4000;

  // reply ready pattern: percent of cycles high
  int     rep_ready_percent  = 100;

  // ------------------------------------------------------------------ peers
  typedef struct {
    logic [63:0] word;
    longint      at_edge;
  } directed_t;
  directed_t directed0 [$];
  directed_t directed1 [$];

  bit     walk_on            = 1'b0;
  int     walk_window        = 4;
  bit     walk_any_port      = 1'b0;
  int     walk_foreign       = 0;
  int     walk_withdraw      = 0;
  int     walk_position [PEERS];
  int     walk_count    [PEERS];
  bit     walk_open [int];
  int     walk_turn     [2];
  bit     port_walk     [2];
  bit     withdraw_all       = 1'b0;
  longint port_transfers [2];

  // ------------------------------------------------------------------ loads
  typedef struct {
    logic [LOAD_ADDR_W-1:0] address;
    record_t                data;
  } load_item_t;
  load_item_t load_queue [$];
  longint     load_transfers   = 0;
  longint     load_first_edge  = -1;
  longint     load_final_edge  = -1;

  // ------------------------------------------------------------------ utility tasks

  function automatic bit reset_busy();
    return !rst_n || edge_count <= reset_rise + RESET_HOLD;
  endfunction

  // the internal reset surely holds every port register at its reset value
  function automatic bit reset_quiet();
    if (edge_count < reset_fall + RESET_SETTLE)
      return 1'b0;
    return !rst_n || (reset_rise > reset_fall && edge_count <= reset_rise + RESET_HOLD);
  endfunction

  function automatic logic [63:0] request_word(int peer, logic [CHIP_W-1:0] chip_field,
                                               int slice, int index, rns_random generator);
    logic [63:0] word;
    word = generator.next();
    word[27:0] = '0;
    word[INDEX_W-1:0]                   = INDEX_W'(index);
    word[REQ_SLICE_LSB +: SLICE_W]      = SLICE_W'(slice);
    word[REQ_CHIP_LSB +: CHIP_W]        = chip_field;
    word[REQ_PEER_LSB +: PEER_W]        = PEER_W'(peer);
    return word;
  endfunction

  // A request is taken only under a core copy with serve_enable set, and the
  // copy may hold any shadow value of the last two rounds. The request must be
  // answered when every such value names its chip, may be answered when one
  // does, and is foreign otherwise.
  function automatic int acceptance(logic [CHIP_W-1:0] chip_field);
    bit may;
    bit must;
    may  = serve_shadow && chip == chip_field;
    must = !serve_shadow || chip == chip_field;
    foreach (copy_past[k])
      if (copy_past[k].serve && copy_past[k].until_ns >= $realtime) begin
        if (copy_past[k].chip == chip_field)
          may = 1'b1;
        else
          must = 1'b0;
      end
    if (!may)
      return 0;
    return must ? 2 : 1;
  endfunction

  function automatic void forget_traffic();
    book.clear();
    receiving = 1'b0;
    walk_open.delete();
    foreach (walk_count[p])
      walk_count[p] = 0;
    foreach (order_expect[k])
      order_expect[k].delete();
    rep_held = 1'b0;
  endfunction

  // ------------------------------------------------------------------ requests

  function automatic void take_request(int port, logic [63:0] word, bit from_walk);
    logic [CHIP_W-1:0] chip_field;
    int  slice;
    int  index;
    int  peer;
    bit  optional;

    chip_field = word[REQ_CHIP_LSB +: CHIP_W];
    slice      = int'(word[REQ_SLICE_LSB +: SLICE_W]);
    index      = int'(word[INDEX_W-1:0]);
    peer       = int'(word[REQ_PEER_LSB +: PEER_W]);
    last_request_edge = edge_count;
    port_transfers[port]++;
    sent_log.push_back('{port, word, edge_count});

    case (acceptance(chip_field))
      2:       optional = 1'b0;
      1:       optional = 1'b1;
      default: begin
        foreign_taken++;
        note($sformatf("port %0d foreign request %h", port, word[31:0]));
        return;
      end
    endcase

    if (!stored.servable(slice, index)) begin
      fail($sformatf("bench sent a request for slice %0d index %0d, which is not loaded", slice, index));
      return;
    end
    book.add(chip_field, slice, index, port, peer, edge_count, optional);
    requests_taken++;
    if (from_walk && !optional) begin
      walk_open[peer * ALL_RECORDS + rns_tree::key(slice, index)] = 1'b1;
      walk_count[peer]++;
    end
    note($sformatf("port %0d request peer %0d slice %0d index %0d", port, peer, slice, index));
  endfunction

  // ------------------------------------------------------------------ replies

  function automatic void packet_start();
    logic [HEADER_W-1:0] header;
    logic [HEADER_W-1:0] expected;
    logic [CHIP_W-1:0]   chip_field;
    int                  beats;
    int                  node;

    header       = rep_data[HEADER_W-1:0];
    chip_field   = header[INDEX_W + SLICE_W +: CHIP_W];
    packet_slice = int'(header[INDEX_W +: SLICE_W]);
    packet_index = int'(header[INDEX_W-1:0]);
    packet_chip  = chip_field;
    packet_mask  = rep_mask;
    beats        = int'(header[HDR_BEATS_LSB +: HDR_BEATS_W]);
    node         = rns_tree::key(packet_slice, packet_index);
    packets_seen++;

    beat_number = 1;
    beat_total  = (beats == PACKET_BEATS) ? PACKET_BEATS : 1;
    receiving   = beat_total > 1;

    if (header[HEADER_W-1:HDR_LEAF_BIT+1] != '0)
      fail($sformatf("beat 0 header bits 127:28 not zero: %h", header));
    if (chip_field != chip && !(chip_before_valid && chip_field == chip_before))
      fail($sformatf("header chip %0d, chip_id is %0d", chip_field, chip));
    if (!stored.servable(packet_slice, packet_index)) begin
      fail($sformatf("reply for slice %0d index %0d, which holds no loaded node", packet_slice, packet_index));
      return;
    end

    beat_total = stored.beats_of(packet_slice, packet_index);
    receiving  = beat_total > 1;
    expected   = stored.header(chip_field, packet_slice, packet_index);
    if (header != expected)
      fail($sformatf("slice %0d index %0d header %h, expected %h", packet_slice, packet_index,
                     header, expected));
    if (rep_data[BEAT_W-1:HEADER_W] != stored.read(packet_slice, packet_index))
      fail($sformatf("slice %0d index %0d node record %h, expected %h", packet_slice, packet_index,
                     rep_data[BEAT_W-1:HEADER_W], stored.read(packet_slice, packet_index)));
    if (rep_mask == '0)
      fail($sformatf("slice %0d index %0d packet with an empty mask", packet_slice, packet_index));
    else if (!book.holds(chip_field, packet_slice, packet_index)) begin
      int waiting;
      waiting = book.chip_waiting(chip_field, packet_slice, packet_index);
      if (waiting >= 0)
        fail($sformatf("packet slice %0d index %0d header chip %h, its requests were taken under chip %h",
                       packet_slice, packet_index, chip_field, CHIP_W'(waiting)));
      else
        fail($sformatf("packet slice %0d index %0d header chip %h answers no request taken for that chip",
                       packet_slice, packet_index, chip_field));
    end
    else if (!book.take(chip_field, packet_slice, packet_index, rep_mask, edge_count))
      fail($sformatf("packet slice %0d index %0d mask %h matches no run of open requests",
                     packet_slice, packet_index, rep_mask));

    // peers of the walk
    for (int peer = 0; peer < PEERS; peer++)
      if (rep_mask[peer] && walk_open.exists(peer * ALL_RECORDS + node)) begin
        walk_open.delete(peer * ALL_RECORDS + node);
        walk_count[peer]--;
      end

    if (log_packets)
      packet_log.push_back('{node, rep_mask, edge_count});

    if (order_on) begin
      int first;
      int second;
      first  = 2 * packet_slice;
      second = 2 * packet_slice + 1;
      if (order_expect[first].size() > 0 && order_expect[first][0] == packet_index)
        void'(order_expect[first].pop_front());
      else if (order_expect[second].size() > 0 && order_expect[second][0] == packet_index)
        void'(order_expect[second].pop_front());
      else if (order_expect[first].size() > 0 || order_expect[second].size() > 0)
        fail($sformatf("slice %0d packet for index %0d out of allocation order", packet_slice,
                       packet_index));
    end

    if (measure_latency) begin
      int latency;
      latency = int'(edge_count - last_request_edge);
      latency_count++;
      if (latency > latency_largest)
        latency_largest = latency;
      if (latency != PIPELINE_EDGES)
        fail($sformatf("uncontended latency %0d edges for slice %0d index %0d, the pipeline gives %0d",
                       latency, packet_slice, packet_index, PIPELINE_EDGES));
    end

    note($sformatf("packet slice %0d index %0d beats %0d mask %h", packet_slice, packet_index,
                   beat_total, rep_mask));
  endfunction

  function automatic void take_beat();
    beats_seen++;
    last_beat_edge = edge_count;
    if (!receiving) begin
      packet_start();
      return;
    end
    if (rep_mask != packet_mask)
      fail($sformatf("slice %0d index %0d beat %0d mask %h, beat 0 had %h", packet_slice,
                     packet_index, beat_number, rep_mask, packet_mask));
    if (rep_data != stored.beat(packet_chip, packet_slice, packet_index, beat_number))
      fail($sformatf("slice %0d index %0d beat %0d data %h, expected %h", packet_slice, packet_index,
                     beat_number, rep_data,
                     stored.beat(packet_chip, packet_slice, packet_index, beat_number)));
    beat_number++;
    if (beat_number >= beat_total)
      receiving = 1'b0;
  endfunction

  // ------------------------------------------------------------------ drivers

  function automatic bit pick_walk(int port, output logic [63:0] word);
    for (int tries = 0; tries < PEERS; tries++) begin
      int peer;
      int node;
      peer = (walk_turn[port] + tries) % PEERS;
      if (!walk_any_port && peer % 2 != port)
        continue;
      if (walk_count[peer] >= walk_window)
        continue;
      node = stored.next_step(walk_position[peer], traffic);
      if (walk_open.exists(peer * ALL_RECORDS + node))
        node = stored.roots[traffic.below(stored.roots.size())];
      if (walk_open.exists(peer * ALL_RECORDS + node))
        continue;
      walk_position[peer] = node;
      walk_turn[port] = peer + 1;
      if (walk_foreign > 0 && traffic.chance(walk_foreign))
        word = request_word(peer, chip ^ CHIP_W'(1 + traffic.below(2047)), node / SLICE_RECORDS,
                            node % SLICE_RECORDS, traffic);
      else
        word = request_word(peer, chip, node / SLICE_RECORDS, node % SLICE_RECORDS, traffic);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_port(int port, bit transfer);
    bit          held;
    logic [63:0] word;
    bit          have;

    held = req_valid[port] && !transfer;
    if (held && (withdraw_all || (port_walk[port] && walk_withdraw > 0 && traffic.chance(walk_withdraw))))
      held = 1'b0;
    if (held)
      return;

    have = 1'b0;
    if (port == 0 && directed0.size() > 0 && directed0[0].at_edge <= edge_count + 1) begin
      word = directed0.pop_front().word;
      have = 1'b1;
      port_walk[port] = 1'b0;
    end
    else if (port == 1 && directed1.size() > 0 && directed1[0].at_edge <= edge_count + 1) begin
      word = directed1.pop_front().word;
      have = 1'b1;
      port_walk[port] = 1'b0;
    end
    else if (walk_on && !withdraw_all) begin
      have = pick_walk(port, word);
      port_walk[port] = 1'b1;
    end

    if (have) begin
      req_valid[port] <= 1'b1;
      if (port == 0)
        req0_data <= word;
      else
        req1_data <= word;
    end
    else
      req_valid[port] <= 1'b0;
  endfunction

  load_item_t load_current;

  function automatic void drive_load(bit transfer);
    if (load_valid && !transfer)
      return;
    if (load_queue.size() > 0) begin
      load_current = load_queue.pop_front();
      load_valid <= 1'b1;
      load_addr  <= load_current.address;
      load_data  <= load_current.data;
    end
    else
      load_valid <= 1'b0;
  endfunction

  // ------------------------------------------------------------------ the edge

  always @(posedge core_clk)
    core_edge();

  function automatic void core_edge();
    bit    transfer0;
    bit    transfer1;
    bit    load_transfer;
    bit    beat_transfer;
    bit    busy;
    bit    live;
    bit    down;
    bit    answered;
    string fault;

    edge_count++;

    // reset tracking
    if (!rst_n && rst_before) begin
      reset_fall = edge_count;
      if (receiving)
        cut_packets++;
      forget_traffic();
      note("rst_n low");
    end
    if (rst_n && !rst_before) begin
      reset_rise   = edge_count;
      reset_end_ns = $realtime + (RESET_HOLD + 1) * period_ns;
      if (reset_end_ns + RESTART_NS + 2.0 * period_ns > serve_settled_ns)
        serve_settled_ns = reset_end_ns + RESTART_NS + 2.0 * period_ns;
      note("rst_n high");
    end
    rst_before = rst_n;
    busy = reset_busy();
    if (!started && rst_n && edge_count > reset_rise + RESET_HOLD && reset_rise > 0)
      started = 1'b1;
    live = started && checks_on && !busy;

    // The book is read here, before this edge changes it, because Verilator
    // may reuse a value read ahead of a method call that changes the object.
    answered = book.answered();
    if (chip_before_valid && $realtime > chip_before_until && answered && !receiving)
      chip_before_valid = 1'b0;
    if (live && edge_count % 256 == 0) begin
      longint oldest;
      int     node;
      node = book.oldest_node(oldest);
      if (node >= 0 && edge_count - oldest > request_timeout)
        fail($sformatf("request for chip %h slice %0d index %0d from edge %0d has no reply",
                       CHIP_W'(node / ALL_RECORDS), node % ALL_RECORDS / SLICE_RECORDS, node % SLICE_RECORDS,
                       oldest));
    end

    transfer0     = req_valid[0] && req0_ready;
    transfer1     = req_valid[1] && req1_ready;
    load_transfer = load_valid && load_ready;
    beat_transfer = rep_valid && rep_ready;
    if (transfer0)
      port_taken_edge[0] = edge_count;
    if (transfer1)
      port_taken_edge[1] = edge_count;
    if (load_transfer)
      load_taken_edge = edge_count;
    if (req0_ready || req1_ready)
      ready_edge = edge_count;

    // every output known once reset has acted
    if (started && !busy && $isunknown({req0_ready, req1_ready, rep_valid, rep_data, rep_mask,
                                        load_ready, pwr_off_ack, scan_out}))
      fail("unknown value on an output after reset");

    // the load window and request acceptance never overlap
    if (started && !busy && load_ready && (req0_ready || req1_ready))
      fail($sformatf("load_ready high in the same cycle as a request ready: req ready %b%b",
                     req1_ready, req0_ready));

    // outputs held low by the reset
    if (checks_on && reset_quiet() &&
        (req0_ready || req1_ready || load_ready || rep_valid || pwr_off_ack))
      fail($sformatf("port active in reset: req ready %b%b load_ready %b rep_valid %b ack %b",
                     req1_ready, req0_ready, load_ready, rep_valid, pwr_off_ack));

    // power sequencer
    if (busy) begin
      if (edge_count == reset_rise + RESET_HOLD && rst_n)
        void'(power.edge_step(pwr_off_req, pwr_off_ack, 1'b0, 1'b0, down));
      else
        power.reset();
    end
    else begin
      bit may_serve;
      bit draining;
      may_serve = power.may_serve();
      draining  = power.draining();
      if (live && !may_serve && (req0_ready || req1_ready || load_ready))
        fail($sformatf("ready high while the sequencer is not in RUN: req %b%b load %b",
                       req1_ready, req0_ready, load_ready));
      if (live && pwr_off_ack && draining && (!answered || receiving))
        fail("pwr_off_ack high before every accepted request was answered");
      fault = power.edge_step(pwr_off_req, pwr_off_ack,
                              checks_on && edge_count > reset_rise + RESET_HOLD + 2,
                              (req0_ready || req1_ready) && checks_on && may_serve, down);
      if (fault != "")
        fail(fault);
      if (live && down_before && rep_valid)
        fail("rep_valid high while the slices are down");
      if (down && live)
        forget_traffic();
    end
    down_before = down && !busy;

    // acceptance rules
    if (live) begin
      if ((req0_ready || req1_ready) && !serve_shadow && $realtime > serve_settled_ns)
        fail("request ready high although serve_enable has been 0 for longer than two rounds");
      if ((req0_ready || req1_ready) && edge_count <= last_load_edge + 4)
        fail("request ready high while a load credit is still out");
      if (load_ready && serve_shadow && $realtime > serve_settled_ns)
        fail("load_ready high although serve_enable has been 1 for longer than two rounds");
      // reported once while it lasts, so one lost request does not use up the failure count
      if (load_ready && (!answered || receiving) && !load_early_seen)
        fail("load_ready high while requests are in flight");
      load_early_seen = load_ready && (!answered || receiving);
      if (load_ready && (rep_valid || edge_count <= last_request_edge + 1))
        fail("load_ready high before the request path and output FIFO are empty");
    end

    // reply protocol
    if (live && rep_held && !(rep_valid && rep_data == rep_data_held && rep_mask == rep_mask_held))
      fail("rep_valid dropped or rep_data/rep_mask changed before the beat was taken");
    rep_held      = rep_valid && !rep_ready;
    rep_data_held = rep_data;
    rep_mask_held = rep_mask;

    // transfers
    if (live) begin
      if (transfer0)
        take_request(0, req0_data, port_walk[0]);
      if (transfer1)
        take_request(1, req1_data, port_walk[1]);
      if (load_transfer) begin
        stored.write(load_current.address, load_current.data);
        load_transfers++;
        if (load_first_edge < 0)
          load_first_edge = edge_count;
        load_final_edge = edge_count;
        last_load_edge  = edge_count;
      end
      if (beat_transfer)
        take_beat();
    end
    else begin
      // a reset cuts the packet and drops what the ports took
      if (load_transfer) begin
        stored.present[int'(load_current.address)] = 1'b0;
        last_load_edge = edge_count;
      end
      if (beat_transfer)
        receiving = 1'b0;
    end

    if (edge_count % 256 == 0)
      book.tidy();

    // next inputs
    drive_port(0, transfer0);
    drive_port(1, transfer1);
    drive_load(load_transfer);
    if (rep_ready_percent >= 100)
      rep_ready <= 1'b1;
    else if (rep_ready_percent <= 0)
      rep_ready <= 1'b0;
    else
      rep_ready <= traffic.chance(rep_ready_percent);
  endfunction

  // ==========================================================================
  // Ring edge: commands and ring_out check
  // ==========================================================================

  typedef struct {
    bit shift;
    bit update;
    bit data;
    bit reset;
    bit sample;
  } ring_command_t;

  ring_command_t ring_queue [$];
  ring_command_t ring_current;
  bit            ring_samples [$];
  bit            ring_started   = 1'b0;
  longint        ring_edges     = 0;
  real           ring_reset_ns  = -1000.0;

  always @(posedge ring_clk)
    ring_edge();

  // The model fields are compared with the bench's own copies and never read
  // before the step, because Verilator 5.046 reuses a class member read from
  // before a method call that changes it.
  function automatic void ring_edge();
    logic [RING_LEN-1:0] status;

    ring_edges++;

    if (ring_started && $isunknown(ring_out))
      fail("ring_out unknown");
    if (ring_started && ring_model.out_known() && ring_out !== ring_model.out_value())
      fail($sformatf("ring_out %b, the segment holds %b", ring_out, ring_model.out_value()));
    if (ring_current.sample)
      ring_samples.push_back(ring_out);

    status = '0;
    if (ring_current.reset) begin
      ring_model.reset();
      ring_started  = 1'b1;
      ring_reset_ns = $realtime;
    end
    else
      ring_model.edge_step(ring_current.shift, ring_current.update, ring_current.data, status, '0);

    // the core takes new shadows within two rounds
    if (ring_model.serve_enable != serve_shadow || ring_model.chip_id != chip)
      copy_past.push_back('{serve_shadow, chip, $realtime + (ring_current.reset ? RING_PERIOD_NS : 0.0) +
                            UPDATE_NS + 2.0 * period_ns});
    while (copy_past.size() > 0 && copy_past[0].until_ns < $realtime)
      void'(copy_past.pop_front());
    if (ring_model.serve_enable != serve_shadow) begin
      serve_shadow     = ring_model.serve_enable;
      serve_settled_ns = $realtime + (ring_current.reset ? RING_PERIOD_NS : 0.0) + UPDATE_NS +
                         2.0 * period_ns;
    end
    if (ring_model.chip_id != chip) begin
      chip_before       = chip;
      chip_before_valid = 1'b1;
      chip_before_until = $realtime + RING_PERIOD_NS + UPDATE_NS + 2.0 * period_ns;
      chip              = ring_model.chip_id;
    end

    if (ring_queue.size() > 0)
      ring_current = ring_queue.pop_front();
    else
      ring_current = '{0, 0, 0, 0, 0};
    ring_shift  <= ring_current.shift;
    ring_update <= ring_current.update;
    ring_in     <= ring_current.data;
    ring_rst_n  <= !ring_current.reset;
  endfunction

  // ==========================================================================
  // Program utility tasks
  // ==========================================================================

  // The program resumes just after each edge, so it always sees the edge
  // engine's counters and samples of that edge.
  task automatic tick();
    @(posedge core_clk);
    #0.001;
  endtask

  task automatic wait_edges(int count);
    repeat (count)
      tick();
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // ------------------------------------------------------------------ ring access

  task automatic ring_run();
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
      #0.001;
    end
    @(posedge ring_clk);
    #0.001;
  endtask

  function automatic void ring_push(bit shift, bit update, bit data, bit reset, bit sample);
    ring_queue.push_back('{shift, update, data, reset, sample});
  endfunction

  task automatic ring_write(bit serve, logic [CHIP_W-1:0] chip_value);
    logic [RING_LEN-1:0] word;
    word = rns_ring_model::write_value(serve, chip_value);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, word[bit_index], 1'b0, 1'b0);
    ring_push(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    ring_run();
  endtask

  // write with ones in every read-only position, which must be ignored
  task automatic ring_write_raw(logic [RING_LEN-1:0] word);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, word[bit_index], 1'b0, 1'b0);
    ring_push(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    ring_run();
  endtask

  task automatic ring_read(output logic [RING_LEN-1:0] word);
    ring_samples.delete();
    ring_push(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, source.chance(50), 1'b0, 1'b1);
    ring_run();
    word = '0;
    foreach (ring_samples[k])
      if (k < RING_LEN)
        word[k] = ring_samples[k];
  endtask

  task automatic ring_reset_pulse();
    ring_push(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    ring_run();
  endtask

  // status bits as read; -1 leaves a bit unchecked
  task automatic check_status(string when, int slices_up, int serving, int foreign_seen);
    logic [RING_LEN-1:0] word;
    ring_read(word);
    if (slices_up >= 0 && word[RING_SLICES_UP] != slices_up[0])
      fail($sformatf("%s: slices_up reads %b", when, word[RING_SLICES_UP]));
    if (serving >= 0 && word[RING_SERVING] != serving[0])
      fail($sformatf("%s: serving reads %b", when, word[RING_SERVING]));
    if (foreign_seen >= 0 && word[RING_FOREIGN_SEEN] != foreign_seen[0])
      fail($sformatf("%s: foreign_seen reads %b", when, word[RING_FOREIGN_SEEN]));
  endtask

  // serve_enable written and seen by the core within two rounds
  task automatic set_serve(bit serve);
    ring_write(serve, chip);
    wait_ns(UPDATE_NS + (STATUS_EDGES + 1) * RING_PERIOD_NS);
    check_status(serve ? "serve_enable set" : "serve_enable cleared", 1, serve, serve ? -1 : 0);
  endtask

  // ------------------------------------------------------------------ traffic

  function automatic void send(int port, int peer, int slice, int index, longint at_edge);
    directed_t item;
    item.word    = request_word(peer, chip, slice, index, source);
    item.at_edge = at_edge;
    if (port == 0)
      directed0.push_back(item);
    else
      directed1.push_back(item);
  endfunction

  function automatic void send_word(int port, logic [63:0] word, longint at_edge);
    directed_t item;
    item.word    = word;
    item.at_edge = at_edge;
    if (port == 0)
      directed0.push_back(item);
    else
      directed1.push_back(item);
  endfunction

  // stop offering, then wait for every reply
  task automatic drain(string when, int limit = 6000);
    int waited;
    walk_on = 1'b0;
    waited  = 0;
    while ((directed0.size() > 0 || directed1.size() > 0 ||
            (req_valid[0] && !port_walk[0]) || (req_valid[1] && !port_walk[1])) && waited < limit) begin
      tick();
      waited++;
    end
    withdraw_all = 1'b1;
    wait_edges(2);
    withdraw_all = 1'b0;
    rep_ready_percent = 100;
    while ((!book.answered() || receiving || rep_valid) && waited < limit) begin
      tick();
      waited++;
    end
    // report lost requests once, then forget them so later checks stay meaningful
    if (waited >= limit) begin
      fail($sformatf("%s: %0d requests still without a reply", when, book.open_requests()));
      forget_traffic();
    end
    wait_edges(4);
  endtask

  task automatic wait_loads(string when, int limit = 20000);
    int waited;
    waited = 0;
    while ((load_queue.size() > 0 || load_valid) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d records not taken", when, load_queue.size()));
  endtask

  // ------------------------------------------------------------------ resets

  // rst_n low for whole cycles, changing mid-cycle at the given fraction
  task automatic core_reset(int cycles, real phase);
    tick();
    #(period_ns * phase);
    rst_n = 1'b0;
    repeat (cycles)
      tick();
    #(period_ns * phase);
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------ tree

  task automatic load_plan(string when, bit shuffle);
    int order [$];
    foreach (plan.present[k])
      if (plan.present[k])
        order.push_back(k);
    if (shuffle)
      for (int k = order.size() - 1; k > 0; k--) begin
        int other;
        int swap;
        other = source.below(k + 1);
        swap  = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
    foreach (order[n])
      load_queue.push_back('{LOAD_ADDR_W'(order[n]), plan.records[order[n]]});
    wait_loads(when);
    stored.walkable = plan.walkable;
    stored.roots    = plan.roots;
  endtask

  task automatic new_tree(int depth);
    plan = new();
    if (depth > 0)
      plan.build_upper(source, depth, 50);
    else
      plan.build_full(source, 30);
  endtask

  // Reload sequence: serve_enable off, records, serve_enable on
  task automatic reload(string when, int depth);
    if (serve_shadow)
      set_serve(1'b0);
    new_tree(depth);
    stored.clear();
    load_plan(when, 1'b1);
    set_serve(1'b1);
  endtask

  // Reset both domains, set chip_id, load a tree and serve
  task automatic bring_up(int depth);
    logic [RING_LEN-1:0] word;
    wait_edges(core_reset_min + 2);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    wait_edges(RESET_HOLD + 2);
    checks_on = 1'b1;
    chip_value_pick();
    ring_write(1'b0, chip_choice);
    check_status("after power-on", 1, 0, 0);
    reload("first tree load", depth);
  endtask

  logic [CHIP_W-1:0] chip_choice = '0;

  function automatic void chip_value_pick();
    chip_choice = CHIP_W'(1 + source.below(2046));
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ------------------------------------------------------------------ workload
  task automatic run_workload();
    longint first_edge;
    longint beats_before;
    longint requests_before;
    longint packets_before;
    real    start_ns;
    real    throughput;
    int     window;

    bring_up(3);
    walk_window = 4;
    walk_on     = 1'b1;
    wait_edges(400);

    window          = 2500;
    first_edge      = edge_count;
    beats_before    = beats_seen;
    requests_before = requests_taken;
    packets_before  = packets_seen;
    start_ns     = $realtime;
    wait_edges(window);
    throughput = real'(beats_seen - beats_before) / real'(edge_count - first_edge);
    $display("workload window: edges %0d to %0d (%0d cycles), %0d beats, %0d requests, %0d packets",
             first_edge, edge_count, edge_count - first_edge, beats_seen - beats_before,
             requests_taken - requests_before, packets_seen - packets_before);
    $display("FIGURE reply_beats_per_cycle %0.4f", throughput);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    if (throughput < 0.98)
      fail($sformatf("reply throughput %0.4f beats per cycle, the specification asks at least 0.98",
                     throughput));
    drain("workload");
  endtask

  // ------------------------------------------------------------------ uncontended
  task automatic run_uncontended();
    bring_up(3);
    measure_latency = 1'b1;
    for (int n = 0; n < 48; n++) begin
      int node;
      node = stored.walkable[source.below(stored.walkable.size())];
      send(source.below(2), source.below(PEERS), node / SLICE_RECORDS, node % SLICE_RECORDS,
           edge_count + 2);
      drain("uncontended request");
      wait_edges(2 + source.below(6));
    end
    measure_latency = 1'b0;
    if (latency_count != 48)
      fail($sformatf("%0d of 48 lone requests answered", latency_count));
    $display("uncontended: %0d lone requests, largest latency %0d edges", latency_count,
             latency_largest);
    $display("FIGURE uncontended_latency_cycles %0d", latency_largest);
  endtask

  // ------------------------------------------------------------------ collide

  // one node, a second request k edges after the first
  task automatic collide_pair(int offset, bit same_peer, bit other_port, bit leaf, int slice_wanted = -1);
    int node;
    int slice;
    int index;
    int first_peer;
    int second_peer;
    longint first_edge;
    longint second_edge;
    int gap;
    int found;

    do begin
      node = stored.walkable[source.below(stored.walkable.size())];
    end while (rns_tree::is_leaf(stored.records[node]) != leaf ||
               (slice_wanted >= 0 && node / SLICE_RECORDS != slice_wanted));
    slice       = node / SLICE_RECORDS;
    index       = node % SLICE_RECORDS;
    first_peer  = source.below(PEERS);
    second_peer = same_peer ? first_peer : (first_peer + 1 + source.below(PEERS - 1)) % PEERS;

    sent_log.delete();
    packet_log.delete();
    log_packets = 1'b1;
    send(0, first_peer, slice, index, edge_count + 3);
    send(other_port ? 1 : 0, second_peer, slice, index, edge_count + 3 + offset);
    drain("collide pair");
    log_packets = 1'b0;

    if (sent_log.size() != 2) begin
      fail($sformatf("collide: %0d requests sent instead of 2", sent_log.size()));
      return;
    end
    first_edge  = sent_log[0].stamp;
    second_edge = sent_log[1].stamp;
    gap         = int'(second_edge - first_edge);

    // lookup at E2 of the second request against the grant seen before E8
    if (gap + LOOKUP_EDGES < PIPELINE_EDGES - BEAT_EXIT_EDGES) begin
      mask_t expected;
      expected = '0;
      expected[first_peer]  = 1'b1;
      expected[second_peer] = 1'b1;
      if (packet_log.size() != 1 || packet_log[0].mask != expected)
        fail($sformatf("collide offset %0d peers %0d,%0d: %0d packets (mask %h), one with mask %h expected",
                       gap, first_peer, second_peer, packet_log.size(),
                       packet_log.size() > 0 ? packet_log[0].mask : 16'h0, expected));
    end
    else begin
      found = packet_log.size();
      if (found != 2 || packet_log[0].mask != (16'h1 << first_peer) ||
          packet_log[1].mask != (16'h1 << second_peer))
        fail($sformatf("collide offset %0d peers %0d,%0d: %0d packets, two expected (masks %h then %h)",
                       gap, first_peer, second_peer, found, 16'h1 << first_peer,
                       16'h1 << second_peer));
    end
    if (packet_log.size() > 0 && packet_log[0].stamp - first_edge != PIPELINE_EDGES)
      fail($sformatf("collide offset %0d: first packet after %0d edges, the pipeline gives %0d",
                     gap, packet_log[0].stamp - first_edge, PIPELINE_EDGES));
  endtask

  // Table full behind a stalled reply port, then a second peer for every open
  // entry. The output FIFO takes the first OUT_FIFO_DEPTH leaf packets, so the
  // next one waits at beat 0 as the closing entry and its hit must still merge.
  task automatic closing_hit_table_full(int slice);
    int leaves [$];
    int first_peer [$];

    foreach (stored.walkable[k])
      if (stored.walkable[k] / SLICE_RECORDS == slice &&
          rns_tree::is_leaf(stored.records[stored.walkable[k]]) &&
          leaves.size() < OUT_FIFO_DEPTH + ENTRIES)
        leaves.push_back(stored.walkable[k] % SLICE_RECORDS);
    if (leaves.size() < OUT_FIFO_DEPTH + ENTRIES) begin
      fail($sformatf("bench: slice %0d has only %0d leaves for the closing-hit case", slice, leaves.size()));
      return;
    end

    rep_ready_percent = 0;
    wait_edges(2);
    packet_log.delete();
    log_packets = 1'b1;
    foreach (leaves[n]) begin
      first_peer.push_back(source.below(PEERS));
      send(0, first_peer[n], slice, leaves[n], edge_count + 2);
    end
    wait_edges(leaves.size() + 60);

    // second peers, youngest entry first, so the closing entry is looked up last
    for (int n = leaves.size() - 1; n >= OUT_FIFO_DEPTH; n--)
      send(0, (first_peer[n] + 1 + n % (PEERS - 1)) % PEERS, slice, leaves[n], edge_count + 2);
    wait_edges(ENTRIES + 40);
    if (directed0.size() > 0 || req_valid[0])
      fail($sformatf("closing hit on slice %0d: a hit on an open entry waited with the table full", slice));
    drain("closing hit with the table full");
    log_packets = 1'b0;

    foreach (leaves[n]) begin
      mask_t expected;
      int    found;
      expected = '0;
      expected[first_peer[n]] = 1'b1;
      if (n >= OUT_FIFO_DEPTH)
        expected[(first_peer[n] + 1 + n % (PEERS - 1)) % PEERS] = 1'b1;
      found = 0;
      foreach (packet_log[k])
        if (packet_log[k].node == rns_tree::key(slice, leaves[n])) begin
          found++;
          if (packet_log[k].mask != expected)
            fail($sformatf("closing hit on slice %0d: index %0d packet mask %h, expected %h", slice,
                           leaves[n], packet_log[k].mask, expected));
        end
      if (found != 1)
        fail($sformatf("closing hit on slice %0d: index %0d got %0d packets, one expected", slice,
                       leaves[n], found));
    end
  endtask

  task automatic run_collide();
    bring_up(3);

    // second peer, and a repeat of the first peer, at every offset
    for (int offset = 1; offset <= 10; offset++) begin
      collide_pair(offset, 1'b0, offset % 2 == 1, offset % 3 == 0);
      collide_pair(offset, 1'b1, offset % 2 == 0, offset % 4 == 1);
    end

    // the closing edge on every slice
    for (int slice = 0; slice < SLICES; slice++)
      for (int offset = 4; offset <= 7; offset++)
        collide_pair(offset, offset % 2 == 1, offset >= 6, offset == 5, slice);

    // pairs while rep_ready stalls the grants: any split the rules allow
    rep_ready_percent = 50;
    for (int n = 0; n < 24; n++) begin
      int node;
      int first_peer;
      node = stored.walkable[source.below(stored.walkable.size())];
      first_peer = source.below(PEERS);
      send(0, first_peer, node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2);
      send(1, n % 3 == 0 ? first_peer : (first_peer + 3) % PEERS, node / SLICE_RECORDS,
           node % SLICE_RECORDS, edge_count + 3 + n % 12);
      wait_edges(3 + source.below(8));
    end
    drain("pairs with rep_ready stalls");
    rep_ready_percent = 100;

    // many peers on one node over both ports
    for (int round = 0; round < 3; round++) begin
      int node;
      node = stored.roots[source.below(stored.roots.size())];
      for (int peer = 0; peer < PEERS; peer++)
        send(peer % 2, peer, node / SLICE_RECORDS, node % SLICE_RECORDS,
             edge_count + 2 + peer / 2 + round * 3);
      drain("one node from sixteen peers");
    end

    // table full on every slice: more distinct nodes than entries, hits behind them
    for (int slice = 0; slice < SLICES; slice++) begin
      int nodes [$];
      rep_ready_percent = 0;
      foreach (stored.walkable[k])
        if (stored.walkable[k] / SLICE_RECORDS == slice && nodes.size() < ENTRIES + 8)
          nodes.push_back(stored.walkable[k]);
      foreach (nodes[n])
        send(n % 2, n % PEERS, slice, nodes[n] % SLICE_RECORDS, edge_count + 2);
      foreach (nodes[n])
        if (n < 6)
          send((n + 1) % 2, (n + 5) % PEERS, slice, nodes[n] % SLICE_RECORDS, edge_count + 2);
      wait_edges(160);
      if (req_valid == 2'b00)
        fail($sformatf("table full on slice %0d: the ports were not left waiting", slice));
      if (req0_ready && req_valid[0] || req1_ready && req_valid[1])
        fail($sformatf("table full on slice %0d: request ready still high after 160 cycles without rep_ready",
                       slice));
      rep_ready_percent = slice % 2 == 0 ? 100 : 40;
      drain("table full");
    end

    // a hit on the closing entry while the table is full merges
    for (int slice = 0; slice < SLICES; slice++)
      closing_hit_table_full(slice);
  endtask

  // ------------------------------------------------------------------ full
  task automatic run_full();
    bring_up(3);
    walk_window   = 12;
    walk_any_port = 1'b1;
    walk_on       = 1'b1;
    request_timeout = 8000;
    for (int round = 0; round < 3; round++) begin
      longint earlier;
      wait_edges(150 + source.below(200));
      rep_ready_percent = 0;
      wait_edges(300);
      earlier = port_transfers[0] + port_transfers[1];
      wait_edges(100);
      if (port_transfers[0] + port_transfers[1] != earlier)
        fail("requests still taken after 400 cycles of rep_ready low");
      if (rep_valid !== 1'b1)
        fail("rep_valid low after 400 cycles of rep_ready low with packets waiting");
      rep_ready_percent = round == 1 ? 10 : 100;
      wait_edges(300);
      rep_ready_percent = 100;
    end
    drain("full");
  endtask

  // ------------------------------------------------------------------ backpressure
  task automatic run_backpressure();
    int slice;
    bring_up(3);

    // walk with random rep_ready at several densities
    walk_window   = 6;
    walk_any_port = 1'b1;
    walk_on       = 1'b1;
    for (int k = 0; k < 3; k++) begin
      rep_ready_percent = k == 0 ? 30 : (k == 1 ? 70 : 95);
      wait_edges(700);
    end
    drain("random rep_ready");

    // both ports to one slice, distinct nodes, allocation order per port
    slice = source.below(SLICES);
    order_on = 1'b1;
    rep_ready_percent = 60;
    begin
      int nodes [$];
      foreach (stored.walkable[k])
        if (stored.walkable[k] / SLICE_RECORDS == slice && nodes.size() < 40)
          nodes.push_back(stored.walkable[k] % SLICE_RECORDS);
      foreach (nodes[n]) begin
        send(n % 2, n % PEERS, slice, nodes[n], edge_count + 2);
        order_expect[2 * slice + n % 2].push_back(nodes[n]);
      end
    end
    drain("both ports to one slice");
    order_on = 1'b0;

    // both ports streaming hits: to one slice, then to two slices
    for (int shared = 1; shared >= 0; shared--) begin
      int node0;
      int node1;
      longint before0;
      longint before1;
      node0 = stored.roots[0 + source.below(CHILDREN)];
      node1 = shared ? node0 + 0 : stored.roots[CHILDREN + source.below(CHILDREN)];
      if (!shared && node1 / SLICE_RECORDS == node0 / SLICE_RECORDS)
        fail("bench: the two streams fall into one slice");
      rep_ready_percent = 100;
      for (int n = 0; n < 240; n++) begin
        send(0, (2 * n) % PEERS, node0 / SLICE_RECORDS, node0 % SLICE_RECORDS, 0);
        send(1, (2 * n + 1) % PEERS, node1 / SLICE_RECORDS, node1 % SLICE_RECORDS, 0);
      end
      wait_edges(30);
      before0 = port_transfers[0];
      before1 = port_transfers[1];
      wait_edges(160);
      if (shared) begin
        if (port_transfers[0] - before0 + port_transfers[1] - before1 < 144)
          fail($sformatf("one slice from two ports took %0d requests in 160 cycles",
                         port_transfers[0] - before0 + port_transfers[1] - before1));
        if (port_transfers[0] - before0 < 64 || port_transfers[1] - before1 < 64)
          fail($sformatf("one slice from two ports is unfair: %0d and %0d requests",
                         port_transfers[0] - before0, port_transfers[1] - before1));
      end
      else if (port_transfers[0] - before0 < 144 || port_transfers[1] - before1 < 144)
        fail($sformatf("two slices from two ports took %0d and %0d requests in 160 cycles",
                       port_transfers[0] - before0, port_transfers[1] - before1));
      drain("two streams");
    end
  endtask

  // ------------------------------------------------------------------ load
  task automatic run_load();
    int   node;
    int   group;
    record_t changed;

    wait_edges(core_reset_min + 2);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    wait_edges(RESET_HOLD + 2);
    checks_on = 1'b1;
    chip_value_pick();
    ring_write(1'b0, chip_choice);
    check_status("load: after power-on", 1, 0, 0);

    // every record, then rewrites of a few, offered back to back
    new_tree(0);
    stored.clear();
    begin
      int order [$];
      for (int k = 0; k < ALL_RECORDS; k++)
        order.push_back(k);
      for (int k = 0; k < 16; k++) begin
        int again;
        again = source.below(ALL_RECORDS);
        load_queue.push_back('{LOAD_ADDR_W'(again), source.wide()});
      end
      // interleave the slices so every credit counter is busy
      foreach (order[k])
        load_queue.push_back('{LOAD_ADDR_W'((k % SLICES) * SLICE_RECORDS + k / SLICES),
                               plan.records[(k % SLICES) * SLICE_RECORDS + k / SLICES]});
      for (int k = 0; k < 16; k++) begin
        int again;
        again = source.below(ALL_RECORDS);
        plan.records[again] = rns_tree::with_child(source.wide(), LEAF_CHILD);
        load_queue.push_back('{LOAD_ADDR_W'(again), plan.records[again]});
      end
    end
    load_first_edge = -1;
    load_transfers  = 0;
    wait_loads("full tree load");
    $display("load: %0d records in %0d cycles", load_transfers, load_final_edge - load_first_edge + 1);
    if (load_final_edge - load_first_edge + 1 != load_transfers)
      fail($sformatf("tree load took %0d cycles for %0d records, one per cycle expected",
                     load_final_edge - load_first_edge + 1, load_transfers));
    stored.walkable = plan.walkable;
    stored.roots    = plan.roots;
    for (int k = 0; k < ALL_RECORDS; k++)
      if (stored.records[k] != plan.records[k])
        fail($sformatf("bench: stored record %0d differs from the plan", k));

    // records streamed to one slice at a time, each burst rewriting two
    // addresses on consecutive and on alternate edges; the last write wins
    begin
      int     rewritten [$];
      longint records_before;
      records_before  = load_transfers;
      load_first_edge = -1;
      for (int slice = 0; slice < SLICES; slice++) begin
        int first;
        int second;
        int pattern [12];
        first   = source.below(SLICE_RECORDS);
        second  = (first + 1 + source.below(SLICE_RECORDS - 1)) % SLICE_RECORDS;
        pattern = '{first, first, second, first, second, -1, first, first, -1, second, -1, second};
        foreach (pattern[k]) begin
          int node;
          node = slice * SLICE_RECORDS + (pattern[k] < 0 ? source.below(SLICE_RECORDS) : pattern[k]);
          plan.records[node] = rns_tree::with_child(source.wide(),
                                                    plan.records[node][REC_FIRST_CHILD_LSB +: INDEX_W]);
          load_queue.push_back('{LOAD_ADDR_W'(node), plan.records[node]});
        end
        rewritten.push_back(slice * SLICE_RECORDS + first);
        rewritten.push_back(slice * SLICE_RECORDS + second);
      end
      wait_loads("records streamed to one slice");
      if (load_final_edge - load_first_edge + 1 != load_transfers - records_before)
        fail($sformatf("one-slice streams: %0d records in %0d cycles, one per cycle expected",
                       load_transfers - records_before, load_final_edge - load_first_edge + 1));
      for (int k = 0; k < ALL_RECORDS; k++)
        if (stored.records[k] != plan.records[k])
          fail($sformatf("bench: stored record %0d differs from the plan after the bursts", k));
      set_serve(1'b1);

      // the rewritten records, each asked for by two peers
      foreach (rewritten[n]) begin
        send(n % 2, n % PEERS, rewritten[n] / SLICE_RECORDS, rewritten[n] % SLICE_RECORDS, edge_count + 2);
        send((n + 1) % 2, (n + 7) % PEERS, rewritten[n] / SLICE_RECORDS, rewritten[n] % SLICE_RECORDS,
             edge_count + 30);
      end
      drain("rewritten records");
    end

    // read back through requests
    walk_window   = 4;
    walk_any_port = 1'b1;
    walk_on       = 1'b1;
    rep_ready_percent = 80;
    wait_edges(1200);

    // a load offered while serving waits until serve_enable is cleared
    do begin
      node = source.below(ALL_RECORDS);
    end while (rns_tree::is_leaf(stored.records[node]));
    group   = rns_tree::child_group(stored.records[node]);
    changed = rns_tree::with_child(source.wide(), rns_tree::pointer_to(group, source));
    load_first_edge = -1;
    load_queue.push_back('{LOAD_ADDR_W'(node), changed});
    wait_edges(300);
    if (load_first_edge >= 0)
      fail("a load was taken while requests were served");
    ring_write(1'b0, chip);
    wait_edges(8);
    walk_on = 1'b0;
    drain("load while serving");
    wait_loads("load after serve_enable cleared", 2000);
    if (load_first_edge < 0)
      fail("the waiting load was never taken");
    set_serve(1'b1);

    // foreign requests on both ports while serve_enable falls, a load waiting
    load_first_edge = -1;
    load_queue.push_back('{LOAD_ADDR_W'(node), changed});
    for (int n = 0; n < 400; n++) begin
      send_word(0, request_word(n % PEERS, chip ^ 11'h401, 3, n, source), 0);
      send_word(1, request_word((n + 1) % PEERS, chip ^ 11'h0F2, 5, n, source), 0);
    end
    wait_edges(20);
    ring_write(1'b0, chip);
    wait_edges(100);
    directed0.delete();
    directed1.delete();
    wait_loads("load after a foreign stream", 400);
    if (load_first_edge < 0)
      fail("the load after a foreign stream was never taken");
    set_serve(1'b1);

    // the new record and its children
    for (int peer = 0; peer < 3; peer++)
      send(peer % 2, peer, node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2 + 12 * peer);
    drain("request after a load");
    if (stored.records[node] != changed)
      fail("bench: reloaded record not in the model");
  endtask

  // ------------------------------------------------------------------ ring
  task automatic run_ring();
    logic [RING_LEN-1:0] word;
    logic [CHIP_W-1:0]   patterns [5];

    bring_up(2);
    walk_window   = 3;
    walk_any_port = 1'b1;

    // reset, then a write and read-back starting on the first edge after it
    ring_push(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    word = rns_ring_model::write_value(1'b0, 11'h5A3);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, word[bit_index], 1'b0, 1'b0);
    ring_push(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    ring_push(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    ring_samples.delete();
    ring_run();
    if (ring_model.chip_id != 11'h5A3)
      fail("bench: ring model lost the first write after reset");
    wait_ns(UPDATE_NS + 40.0);
    check_status("after ring reset", 1, 0, 0);

    // every chip_id bit both ways, the read-only bits written as ones
    patterns = '{11'h555, 11'h2AA, 11'h7FF, 11'h001, 11'h400};
    foreach (patterns[k]) begin
      ring_write_raw(rns_ring_model::write_value(1'b0, patterns[k]) | 24'hFFF000 |
                     24'(1 << RING_SLICES_UP));
      ring_read(word);
      if (word[RING_CHIP_ID_LSB +: CHIP_W] != patterns[k] || word[23:19] != 0 || word[15:12] != 0)
        fail($sformatf("ring read %h after writing chip_id %h", word, patterns[k]));
      set_serve(1'b1);
      walk_on = 1'b1;
      wait_edges(200);
      drain("chip_id pattern");
      set_serve(1'b0);
    end

    // hold cycles inside a read leave the segment unchanged
    ring_samples.delete();
    ring_push(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++) begin
      if (bit_index % 5 == 2) begin
        ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
        ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      end
      ring_push(1'b1, 1'b0, 1'b1, 1'b0, 1'b1);
    end
    ring_run();

    // a read-modify-write, and a long shift that passes the written word through
    ring_push(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    word = rns_ring_model::write_value(1'b1, chip);
    for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, word[bit_index], 1'b0, 1'b1);
    ring_push(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 2 * RING_LEN; bit_index++)
      ring_push(1'b1, 1'b0, source.chance(50), 1'b0, 1'b0);
    ring_run();
    wait_ns(UPDATE_NS + 40.0);
    check_status("after read-modify-write", 1, 1, 0);

    // foreign requests set foreign_seen, cleared while serve_enable is 0
    walk_on      = 1'b1;
    walk_foreign = 20;
    wait_edges(300);
    walk_foreign = 0;
    drain("foreign requests");
    wait_ns(4 * RING_PERIOD_NS);
    check_status("after foreign requests", 1, 1, 1);
    set_serve(1'b0);
    check_status("foreign_seen after serve_enable cleared", 1, 0, 0);
    set_serve(1'b1);
    check_status("foreign_seen stays clear", 1, 1, 0);
    send(0, 3, stored.roots[2 * CHILDREN] / SLICE_RECORDS, stored.roots[2 * CHILDREN] % SLICE_RECORDS,
         edge_count + 2);
    send_word(1, request_word(5, chip + 11'd1, 1, 7, source), edge_count + 2);
    drain("one foreign request");
    wait_ns(4 * RING_PERIOD_NS);
    check_status("after one foreign request", 1, 1, 1);

    // a core reset clears foreign_seen and keeps the shadows
    core_reset(core_reset_min, 0.5);
    wait_ns(RESTART_NS + 4 * RING_PERIOD_NS);
    check_status("after a core reset", 1, 1, 0);
    ring_read(word);
    if (word[RING_SERVE_ENABLE] != 1'b1 || word[RING_CHIP_ID_LSB +: CHIP_W] != chip)
      fail($sformatf("shadows %h changed by a core reset", word));
    walk_on = 1'b1;
    wait_edges(200);
    drain("after a core reset");
  endtask

  // ------------------------------------------------------------------ resets

  // drive every input at random, with checks off
  task automatic scramble(int cycles);
    checks_on = 1'b0;
    walk_on   = 1'b0;
    directed0.delete();
    directed1.delete();
    load_queue.delete();
    repeat (cycles) begin
      tick();
      req_valid   <= 2'(source.below(4));
      req0_data   <= {source.next()};
      req1_data   <= {source.next()};
      load_valid  <= source.chance(50);
      load_addr   <= LOAD_ADDR_W'(source.below(ALL_RECORDS));
      load_data   <= source.wide();
      pwr_off_req <= source.chance(20);
      rep_ready_percent = source.below(100);
      if (ring_queue.size() < 2)
        ring_push(source.chance(70), source.chance(40), source.chance(50), 1'b0, 1'b0);
    end
  endtask

  // Both resets at their minimum lengths, starting in one ring cycle
  task automatic reset_both_minimum();
    req_valid   <= 2'b00;
    load_valid  <= 1'b0;
    pwr_off_req <= 1'b0;
    rep_ready_percent = 100;
    fork
      core_reset(core_reset_min, 0.3 + 0.4 * real'(source.below(100)) / 100.0);
      ring_reset_pulse();
    join
  endtask

  // After both resets the bench sets the ring, loads and serves again
  task automatic recover_after_both(string when);
    tick();
    req_valid   <= 2'b00;
    load_valid  <= 1'b0;
    pwr_off_req <= 1'b0;
    rep_ready_percent = 100;
    ring_queue.delete();
    wait_edges(RESET_HOLD + 4);
    forget_traffic();
    checks_on = 1'b1;
    ring_write(1'b0, chip_choice);
    check_status(when, 1, 0, 0);
    reload(when, 2);
  endtask

  // a request is taken within three rounds of the end of a core reset
  task automatic expect_taken_after_reset(string when);
    longint earlier;
    real    end_ns;
    earlier = port_transfers[0] + port_transfers[1];
    end_ns = $realtime + (RESET_HOLD + 2) * period_ns + RESTART_NS + 2.0 * period_ns;
    while (port_transfers[0] + port_transfers[1] == earlier && $realtime < end_ns)
      tick();
    if (port_transfers[0] + port_transfers[1] == earlier)
      fail($sformatf("%s: no request taken within three rounds of the reset end", when));
  endtask

  // requests refused from two rounds after a ring reset
  task automatic expect_refused_after_ring_reset(string when);
    while ($realtime < ring_reset_ns + RING_PERIOD_NS + UPDATE_NS + 2.0 * period_ns)
      tick();
    repeat (8) begin
      tick();
      if (req0_ready || req1_ready)
        fail($sformatf("%s: requests still taken two rounds after a ring reset", when));
    end
  endtask

  task automatic run_resets();
    logic [RING_LEN-1:0] word;

    // random inputs while the first reset holds
    scramble(12);
    req_valid   <= 2'b00;
    load_valid  <= 1'b0;
    pwr_off_req <= 1'b0;
    rep_ready_percent = 100;
    bring_up(2);
    walk_window   = 4;
    walk_any_port = 1'b1;

    // core reset alone in mid-traffic; the walk keeps offering through it,
    // so a request is waiting in the first cycle after the reset
    for (int round = 0; round < 3; round++) begin
      walk_on = 1'b1;
      rep_ready_percent = round == 1 ? 60 : 100;
      wait_edges(100 + source.below(60));
      core_reset(round == 0 ? core_reset_min : core_reset_min + 2 * round, 0.2 + 0.3 * round);
      expect_taken_after_reset("core reset in mid-traffic");
      wait_edges(100);
      drain("after a core reset");
    end

    // ring reset alone in mid-traffic, then a read on the first ring edge after it
    for (int round = 0; round < 2; round++) begin
      walk_on = 1'b1;
      rep_ready_percent = 70;
      wait_edges(120);
      ring_push(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      ring_push(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
      for (int bit_index = 0; bit_index < RING_LEN; bit_index++)
        ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      ring_samples.delete();
      ring_run();
      expect_refused_after_ring_reset("ring reset in mid-traffic");
      drain("after a ring reset");
      ring_write(1'b0, chip_choice);
      set_serve(1'b1);
    end

    // ring reset in each ring cycle of a transfer, at shifting phases
    for (int step = 0; step < 8; step++) begin
      ring_write(1'b0, chip);
      wait_ns(UPDATE_NS);
      ring_stretch = period_ns * (0.13 + 0.11 * real'(step));
      ring_write(1'b1, chip);
      repeat (step)
        ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      ring_push(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      ring_run();
      expect_refused_after_ring_reset($sformatf("ring reset %0d edges into a transfer", step));
      ring_write(1'b0, chip_choice);
      ring_write(1'b1, chip_choice);
      wait_ns(UPDATE_NS + (STATUS_EDGES + 1) * RING_PERIOD_NS);
      check_status($sformatf("ring reset %0d edges into a transfer, then serve_enable set", step),
                   1, 1, 0);
      send(step % 2, step, stored.roots[step * CHILDREN + 1] / SLICE_RECORDS,
           stored.roots[step * CHILDREN + 1] % SLICE_RECORDS, edge_count + 2);
      drain($sformatf("request after a ring reset %0d edges into a transfer", step), 800);
      wait_ns((STATUS_EDGES + 1) * RING_PERIOD_NS);
      check_status($sformatf("ring reset %0d edges into a transfer, after one request", step),
                   1, 1, 0);
    end

    // core reset in each ring cycle of a transfer: the copy is taken again
    walk_window = 2;
    for (int step = 0; step < 8; step++) begin
      @(posedge ring_clk);
      wait_ns(real'(step) * (RING_PERIOD_NS + 0.29));
      walk_on = 1'b1;
      core_reset(core_reset_min, 0.5);
      expect_taken_after_reset($sformatf("core reset %0d ring cycles into a round", step));
      drain("after a core reset in a transfer", 800);
    end
    walk_window = 4;

    // both resets at their minimum lengths from a random state, twice
    for (int round = 0; round < 2; round++) begin
      walk_on = 1'b1;
      wait_edges(80);
      scramble(40);
      reset_both_minimum();
      recover_after_both("after both resets");
      walk_on = 1'b1;
      rep_ready_percent = 80;
      wait_edges(200);
      drain("after both resets");
    end

    // each reset alone at its minimum length
    ring_reset_pulse();
    ring_read(word);
    if (word[RING_SERVE_ENABLE +: 1 + CHIP_W] != 0)
      fail($sformatf("ring fields %h after a ring reset", word));
    ring_write(1'b0, chip_choice);
    set_serve(1'b1);
    core_reset(core_reset_min, 0.8);
    wait_ns(RESTART_NS + 4 * RING_PERIOD_NS);
    check_status("after a minimum core reset", 1, 1, 0);
    walk_on = 1'b1;
    wait_edges(200);
    drain("after minimum resets");
  endtask

  // ------------------------------------------------------------------ power

  // clamp, wait for the acknowledge, power up and serve again
  task automatic power_cycle(string when, int offset, bit serve_first);
    int waited;

    if (serve_first) begin
      set_serve(1'b0);
      walk_on = 1'b0;
    end
    else begin
      // raise the request on an edge that takes a request
      waited = 0;
      while (!(req_valid[0] && req0_ready) && waited < 400) begin
        tick();
        waited++;
      end
      wait_edges(offset);
    end
    #(period_ns * 0.2);
    pwr_off_req = 1'b1;
    power_down_up(when);
  endtask

  // pwr_off_req is already raised: wait for the acknowledge, stay off, power up
  // and reload
  longint power_ack_edge = 0;

  task automatic power_down_up(string when);
    int waited;

    walk_on = 1'b0;
    tick();
    withdraw_all = 1'b1;
    waited = 0;
    while (!pwr_off_ack && waited < 3000) begin
      tick();
      waited++;
    end
    power_ack_edge = edge_count;
    withdraw_all = 1'b0;
    if (!pwr_off_ack)
      fail($sformatf("%s: no pwr_off_ack within 3000 cycles", when));

    // off: outputs idle, ring alive, SRAM contents gone
    stored.clear();
    repeat (40) begin
      tick();
      if (rep_valid || req0_ready || req1_ready || load_ready || !pwr_off_ack)
        fail($sformatf("%s: outputs not idle while off", when));
    end
    check_status("while off", 0, 0, -1);
    if (serve_shadow)
      ring_write(1'b0, chip);

    // power-up
    tick();
    #(period_ns * 0.2);
    pwr_off_req = 1'b0;
    wait_edges(2);
    if (pwr_off_ack)
      fail($sformatf("%s: pwr_off_ack still high after pwr_off_req fell", when));
    wait_ns(UPDATE_NS);
    check_status("after power-up", 1, 0, -1);
    reload(when, 2);
  endtask

  // pwr_off_req sampled on the edge that takes a lone request into an idle
  // server: the drain must carry the request to its reply before the acknowledge
  task automatic power_down_at_transfer(string when, int port);
    int     node;
    longint taken_before;
    longint packets_before;

    drain(when);
    wait_edges(IDLE_EDGES + 4);
    node = stored.walkable[source.below(stored.walkable.size())];
    taken_before   = port_transfers[port];
    packets_before = packets_seen;
    send(port, source.below(PEERS), node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2);
    tick();
    #(period_ns * 0.2);
    pwr_off_req = 1'b1;
    tick();
    if (port_transfers[port] != taken_before + 1)
      fail($sformatf("bench: %s: the request was not taken on the edge that sampled pwr_off_req", when));
    power_down_up(when);
    if (packets_seen != packets_before + 1)
      fail($sformatf("%s: %0d packets for the request taken with pwr_off_req, one expected", when,
                     packets_seen - packets_before));
  endtask

  // A record enters the slice's load FIFO one edge after its transfer at the
  // earliest and leaves it one edge later, and the slice's captured idle must
  // then read high on IDLE_EDGES edges before CLAMP and OFF. pwr_off_ack can so
  // be set 8 edges after the last record at the earliest; the check allows 7.
  localparam int LOAD_ACK_EDGES = 7;

  // pwr_off_req in the middle of records streamed to one slice
  task automatic power_down_in_load(string when, int slice);
    longint records_before;
    longint last_record;
    int     stream;
    int     waited;

    drain(when);
    if (serve_shadow)
      set_serve(1'b0);
    for (int k = 0; k < 48; k++)
      load_queue.push_back('{LOAD_ADDR_W'(slice * SLICE_RECORDS + source.below(SLICE_RECORDS)),
                             source.wide()});
    records_before = load_transfers;
    stream = 12 + source.below(16);
    waited = 0;
    while (load_transfers < records_before + stream && waited < 2000) begin
      tick();
      waited++;
    end
    if (load_transfers < records_before + stream)
      fail($sformatf("%s: the records to slice %0d were not taken", when, slice));
    #(period_ns * 0.2);
    pwr_off_req = 1'b1;
    tick();

    // withdraw the records not yet taken
    load_queue.delete();
    load_valid = 1'b0;
    last_record = last_load_edge;
    if (last_record != edge_count)
      fail($sformatf("bench: %s: no record taken on the edge that sampled pwr_off_req", when));
    power_down_up(when);
    if (power_ack_edge < last_record + LOAD_ACK_EDGES)
      fail($sformatf("%s: pwr_off_ack set %0d edges after the last record to slice %0d, %0d at least",
                     when, power_ack_edge - last_record, slice, LOAD_ACK_EDGES));
  endtask

  task automatic pulse_off_request(bit level);
    tick();
    #(period_ns * 0.3);
    pwr_off_req = level;
  endtask

  task automatic run_power();
    bring_up(2);
    walk_window   = 4;
    walk_any_port = 1'b1;

    // pwr_off_req in mid-traffic at several offsets from a request transfer
    for (int offset = 0; offset < 4; offset++) begin
      walk_on = 1'b1;
      rep_ready_percent = offset == 2 ? 50 : 100;
      wait_edges(150);
      power_cycle($sformatf("power-down at offset %0d", offset), offset, 1'b0);
      walk_on = 1'b1;
      wait_edges(150);
      drain("served after power-up");
    end

    // pwr_off_req sampled with a lone request, on each port
    for (int port = 1; port >= 0; port--)
      power_down_at_transfer($sformatf("power-down at a lone request on port %0d", port), port);

    // pwr_off_req while records stream to one slice
    for (int slice = 0; slice < SLICES; slice++)
      power_down_in_load($sformatf("power-down in a tree load to slice %0d", slice), slice);

    // software order: serve_enable cleared first
    walk_on = 1'b1;
    wait_edges(100);
    power_cycle("power-down after serve_enable cleared", 0, 1'b1);

    // pwr_off_req raised again k edges into the power-up: OFF first, then ack
    set_serve(1'b0);
    pulse_off_request(1'b1);
    wait_edges(60);
    if (!pwr_off_ack)
      fail("no pwr_off_ack from an idle server");
    for (int k = 0; k < 6; k++) begin
      int hold;
      hold = k == 0 ? 1 : (k == 1 ? 2 : (k == 2 ? 9 : (k == 3 ? 17 : (k == 4 ? 18 : 19))));
      pulse_off_request(1'b0);
      wait_edges(hold);
      #(period_ns * 0.3);
      pwr_off_req = 1'b1;
      wait_edges(hold == 19 ? 60 : 3);
      if (!pwr_off_ack)
        fail($sformatf("pwr_off_req raised %0d edges into the power-up: no pwr_off_ack", hold));
    end
    pulse_off_request(1'b0);
    wait_edges(30);
    stored.clear();
    reload("after interrupted power-ups", 2);

    // a drain whose request falls runs to OFF and powers up again
    walk_on = 1'b1;
    wait_edges(100);
    pulse_off_request(1'b1);
    pulse_off_request(1'b0);
    wait_edges(300);
    drain("after a drain with a short request");
    check_status("after a drain with a short request", 1, 1, -1);

    // reset while off, acknowledge again after it
    set_serve(1'b0);
    pulse_off_request(1'b1);
    wait_edges(100);
    core_reset(core_reset_min, 0.6);
    wait_edges(20);
    if (!pwr_off_ack)
      fail("pwr_off_ack low after a reset with pwr_off_req high");
    pulse_off_request(1'b0);
    wait_edges(30);
    stored.clear();
    reload("after a reset while off", 2);
    walk_on = 1'b1;
    wait_edges(200);
    drain("power");
  endtask

  // ------------------------------------------------------------------ order
  task automatic run_order();
    int slice;
    int leaves [$];
    int inner [$];

    bring_up(3);

    // leaf and five-beat packets of one slice in request order
    for (int round = 0; round < 4; round++) begin
      slice = source.below(SLICES);
      leaves.delete();
      inner.delete();
      foreach (stored.walkable[k])
        if (stored.walkable[k] / SLICE_RECORDS == slice) begin
          if (rns_tree::is_leaf(stored.records[stored.walkable[k]]))
            leaves.push_back(stored.walkable[k] % SLICE_RECORDS);
          else
            inner.push_back(stored.walkable[k] % SLICE_RECORDS);
        end
      order_on = 1'b1;
      rep_ready_percent = round < 2 ? 100 : 50;
      for (int n = 0; n < 24; n++) begin
        int index;
        bit leaf;
        leaf  = (n % 7 < 4) || inner.size() == 0;
        if (leaf && leaves.size() == 0)
          leaf = 1'b0;
        if (leaf)
          index = leaves.pop_front();
        else
          index = inner.pop_front();
        send(round % 2, n % PEERS, slice, index, edge_count + 2);
        order_expect[2 * slice + round % 2].push_back(index);
      end
      drain("packet order of one slice");
      order_on = 1'b0;
    end

    // back-to-back leaf packets from every slice
    for (int n = 0; n < 64; n++) begin
      int node;
      do begin
        node = stored.walkable[source.below(stored.walkable.size())];
      end while (!rns_tree::is_leaf(stored.records[node]));
      send(n % 2, n % PEERS, node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2);
    end
    drain("leaf packets from every slice");

    // core reset with a packet half sent (C4), then served again (C5)
    for (int round = 0; round < 2; round++) begin
      int node;
      int waited;
      real end_ns;
      longint sent_before;
      do begin
        node = stored.walkable[source.below(stored.walkable.size())];
      end while (rns_tree::is_leaf(stored.records[node]));
      send(0, 4, node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2);
      waited = 0;
      while (!(rep_valid && rep_ready) && waited < 100) begin
        tick();
        waited++;
      end
      wait_edges(round);
      rep_ready_percent = 0;
      wait_edges(2);
      core_reset(core_reset_min + round, 0.45);
      rep_ready_percent = 100;
      if (receiving)
        fail("bench: receiver still inside a cut packet");
      sent_before = port_transfers[1];
      send(1, 6, node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 1);
      end_ns = $realtime + (RESET_HOLD + 2) * period_ns + RESTART_NS + 2.0 * period_ns;
      while (port_transfers[1] == sent_before && $realtime < end_ns)
        tick();
      if (port_transfers[1] == sent_before)
        fail("request after a cut packet not taken within three rounds of the reset end");
      drain("after a cut packet");
    end
    if (cut_packets == 0)
      fail("bench: no reset fell inside a packet, the cut packet case was not made");
  endtask

  // ------------------------------------------------------------------ random
  task automatic run_random();
    bring_up(3);
    walk_any_port = 1'b1;
    request_timeout = 8000;
    for (int phase = 0; phase < 14; phase++) begin
      int choice;
      choice = source.below(10);
      walk_window       = 1 + source.below(10);
      walk_foreign      = source.chance(30) ? 5 : 0;
      walk_withdraw     = source.chance(30) ? 3 : 0;
      rep_ready_percent = source.chance(40) ? 100 : 20 + source.below(80);
      case (choice)
        0: begin
          drain("random reload");
          reload("random reload", 2 + source.below(2));
        end
        1: begin
          walk_on = 1'b1;
          wait_edges(50 + source.below(100));
          power_cycle("random power cycle", source.below(4), source.chance(50));
        end
        2: begin
          walk_on = 1'b1;
          wait_edges(50 + source.below(100));
          core_reset(core_reset_min + source.below(3), 0.1 + 0.8 * real'(source.below(10)) / 10.0);
          wait_edges(400);
        end
        3: begin
          int node;
          node = stored.walkable[source.below(stored.walkable.size())];
          for (int peer = 0; peer < PEERS; peer++)
            if (source.chance(60))
              send(source.below(2), peer, node / SLICE_RECORDS, node % SLICE_RECORDS,
                   edge_count + 2 + source.below(16));
          walk_on = 1'b1;
          wait_edges(300);
        end
        4: begin
          walk_on = 1'b1;
          wait_edges(50 + source.below(100));
          power_down_at_transfer("random power-down at a lone request", source.below(2));
        end
        5: begin
          walk_on = 1'b1;
          wait_edges(50 + source.below(100));
          power_down_in_load("random power-down in a tree load", source.below(SLICES));
        end
        default: begin
          walk_on = 1'b1;
          wait_edges(300 + source.below(300));
        end
      endcase
    end
    walk_foreign  = 0;
    walk_withdraw = 0;
    drain("random");
  endtask

  // ------------------------------------------------------------------ reply chip

  bit node_used [int];

  // a walkable node not yet asked for since node_used was cleared
  function automatic int fresh_node(bit inner);
    int node;
    int tries;
    tries = 0;
    do begin
      node = stored.walkable[source.below(stored.walkable.size())];
      tries++;
    end while ((node_used.exists(node) || (inner && rns_tree::is_leaf(stored.records[node]))) &&
               tries < 100000);
    if (tries >= 100000)
      fail("bench: no fresh node left in the tree");
    node_used[node] = 1'b1;
    return node;
  endfunction

  // requests of the current chip_id for fresh nodes, over both ports
  function automatic void send_fresh(int count, bit inner);
    for (int n = 0; n < count; n++) begin
      int node;
      node = fresh_node(inner);
      send(n % 2, source.below(PEERS), node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2 + n / 2);
    end
  endfunction

  task automatic wait_sent(string when, int limit = 400);
    int waited;
    waited = 0;
    while ((directed0.size() > 0 || directed1.size() > 0 || req_valid != 2'b00) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: requests not taken within %0d cycles", when, limit));
  endtask

  task automatic wait_serving(string when, bit value);
    logic [RING_LEN-1:0] word;
    for (int reads = 0; reads < 8; reads++) begin
      ring_read(word);
      if (word[RING_SERVING] == value)
        return;
    end
    fail($sformatf("%s: serving never read %b", when, value));
  endtask

  task automatic serve_as(logic [CHIP_W-1:0] chip_value);
    if (serve_shadow)
      set_serve(1'b0);
    ring_write(1'b0, chip_value);
    set_serve(1'b1);
  endtask

  // Requests for fresh five-beat nodes whose packets wait behind rep_ready
  // low. The output FIFO takes about one such packet, so the beat 0 of every
  // later one is loaded only once rep_ready rises.
  task automatic hold_packets(string when, int count);
    longint beats_before;
    rep_ready_percent = 0;
    wait_edges(2);
    beats_before = beats_seen;
    send_fresh(count, 1'b1);
    wait_sent(when);
    wait_edges(40);
    if (!rep_valid || beats_seen != beats_before)
      fail($sformatf("bench: %s: the packets are not held", when));
  endtask

  task automatic run_reply_chip();
    logic [CHIP_W-1:0] held_chip;

    if (!checks_on)
      bring_up(2);
    drain("reply chip");
    node_used.delete();

    // chip_id written in a reload while packets wait
    serve_as(11'h1DB);
    hold_packets("requests of chip 1db", 6);
    ring_write(1'b0, chip);
    wait_serving("serve_enable cleared with packets held", 1'b0);
    ring_write(1'b0, 11'h444);
    wait_ns(375.0);
    drain("chip_id changed from 1db to 444 with packets held", 2000);

    // served under the new chip_id
    set_serve(1'b1);
    send_fresh(6, 1'b0);
    drain("requests of chip 444", 2000);

    // Serve_enable set by the write that changes chip_id, older packets held.
    // The new requests may be taken at once or only after the old packets
    // have left, so rep_ready rises before they must all be taken.
    hold_packets("requests of chip 444", 6);
    ring_write(1'b0, chip);
    wait_serving("serve_enable cleared under chip 444", 1'b0);
    ring_write(1'b1, 11'h2B7);
    wait_serving("serve_enable set with chip_id 2b7", 1'b1);
    send_fresh(6, 1'b0);
    wait_edges(60);
    rep_ready_percent = 100;
    drain("chip_id changed from 444 to 2b7 with packets held", 2000);

    // ring reset alone while packets wait, at two ring phases
    for (int round = 0; round < 2; round++) begin
      held_chip = chip;
      node_used.delete();
      hold_packets($sformatf("requests of chip %h before a ring reset", held_chip), 6);
      ring_stretch = period_ns * (0.31 + 0.42 * real'(round));
      ring_reset_pulse();
      wait_ns(375.0);
      drain($sformatf("ring reset with packets of chip %h held", held_chip), 2000);
      ring_write(1'b0, held_chip);
      set_serve(1'b1);
    end
  endtask

  // ------------------------------------------------------------------ serve refusal

  int refusal_nodes [$];

  // Port 0 offers requests of chip other on every cycle, for nodes of slice 7,
  // and port 1 offers one leaf of chip served from every peer in turn, while
  // the core copy of serve_enable falls. Kind 0 is a ring reset, kind 1 a
  // write with chip_id unchanged and kind 2 a write of other.
  task automatic refusal_round(string when, int kind, int leaf, logic [CHIP_W-1:0] served,
                               logic [CHIP_W-1:0] other);
    longint command_edge;
    real    stop_ns;

    for (int n = 0; n < 600; n++) begin
      int node;
      node = refusal_nodes[n % refusal_nodes.size()];
      send_word(0, request_word(n % PEERS, other, node / SLICE_RECORDS, node % SLICE_RECORDS, source), 0);
      send_word(1, request_word(n % PEERS, served, leaf / SLICE_RECORDS, leaf % SLICE_RECORDS, source), 0);
    end
    wait_edges(40);

    case (kind)
      0:       ring_reset_pulse();
      1:       ring_write(1'b0, served);
      default: ring_write(1'b0, other);
    endcase
    command_edge = edge_count;

    // offer until the copy has surely changed
    stop_ns = $realtime + UPDATE_NS + RING_PERIOD_NS + 40.0;
    while ($realtime < stop_ns)
      tick();
    directed0.delete();
    directed1.delete();
    withdraw_all = 1'b1;
    wait_edges(2);
    withdraw_all = 1'b0;
    if (port_taken_edge[1] <= command_edge)
      fail($sformatf("bench: %s: port 1 took nothing after the ring command", when));
    drain(when, 2000);
  endtask

  task automatic run_serve_refusal();
    logic [CHIP_W-1:0] served;
    logic [CHIP_W-1:0] other;

    if (!checks_on)
      bring_up(2);
    drain("serve refusal");
    served = chip == '0 ? chip_choice : chip;
    if (!serve_shadow || chip != served)
      serve_as(served);

    refusal_nodes.delete();
    foreach (stored.walkable[k])
      if (stored.walkable[k] / SLICE_RECORDS == SLICES - 1)
        refusal_nodes.push_back(stored.walkable[k]);

    for (int round = 0; round < 9; round++) begin
      int    kind;
      int    leaf;
      string cause;
      string when;
      do begin
        leaf = stored.walkable[source.below(stored.walkable.size())];
      end while (!rns_tree::is_leaf(stored.records[leaf]) || leaf / SLICE_RECORDS == SLICES - 1);
      kind  = round < 5 ? 0 : (round < 7 ? 1 : 2);
      other = kind == 0 ? '0 : served ^ 11'h155;
      case (kind)
        0:       cause = "a ring reset";
        1:       cause = "a write";
        default: cause = "a write of a new chip_id";
      endcase
      when = $sformatf("serve_enable falls by %s, round %0d", cause, round);
      ring_stretch = period_ns * (0.09 + 0.27 * real'(round));
      refusal_round(when, kind, leaf, served, other);
      if (kind != 1)
        ring_write(1'b0, served);
      set_serve(1'b1);
    end
  endtask

  // ------------------------------------------------------------------ chip switch

  // Gaps aimed at, from the copy edge itself up to this many edges before it
  localparam int SWITCH_GAPS = 6;

  task automatic await_readies(string when);
    int waited;
    waited = 0;
    while (!(req0_ready && req1_ready) && waited < 400) begin
      tick();
      waited++;
    end
    if (!(req0_ready && req1_ready))
      fail($sformatf("%s: the request readies did not rise again", when));
  endtask

  // One lone request of chip served on an idle server, offered offset edges
  // after a ring reset (kind 0) or a write of serve_enable 0 with chip_id
  // other (kind 1). The readies fall on the copy edge, so reach returns the
  // edges from the command to the copy edge and gap those from the transfer
  // to the copy edge, -1 when the request came too late to be taken.
  task automatic switch_round(int kind, int port, int offset, logic [CHIP_W-1:0] served,
                              logic [CHIP_W-1:0] other, output int reach, output int gap);
    int     node;
    int     waited;
    longint command_edge;
    longint taken_before;
    longint packets_before;
    string  when;

    node           = stored.walkable[source.below(stored.walkable.size())];
    taken_before   = port_taken_edge[port];
    packets_before = packets_seen;
    when = $sformatf("request of chip %h on port %0d, %0d edges after %s", served, port, offset,
                     kind == 0 ? "a ring reset" : $sformatf("chip_id %h was written", other));

    if (kind == 0)
      ring_reset_pulse();
    else
      ring_write(1'b0, other);
    command_edge = edge_count;
    send_word(port, request_word(source.below(PEERS), served, node / SLICE_RECORDS, node % SLICE_RECORDS,
                                 source), command_edge + offset);

    // offer until the readies have fallen
    waited = 0;
    while ((req0_ready || req1_ready || edge_count < command_edge + offset + 2) && waited < 400) begin
      tick();
      waited++;
    end
    withdraw_all = 1'b1;
    wait_edges(2);
    withdraw_all = 1'b0;
    drain(when, 600);

    reach = int'(ready_edge - command_edge);
    gap   = port_taken_edge[port] != taken_before ? int'(ready_edge - port_taken_edge[port]) : -1;
    if (packets_seen - packets_before != (gap >= 0 ? 1 : 0))
      fail($sformatf("%s: %0d packets, %0d expected", when, packets_seen - packets_before,
                     gap >= 0 ? 1 : 0));
    note($sformatf("%s: copy edge %0d edges after the command, request %0d edges before it", when, reach,
                   gap));

    // serve again under the old chip
    ring_write(1'b1, served);
    await_readies(when);
  endtask

  // The copy edge sits at a fixed distance from the command as long as each
  // round starts from the rise of the readies, so every round is aimed from
  // the distance seen in the round before and tried again if it moved.
  task automatic switch_pass(int kind, logic [CHIP_W-1:0] served, output int reach);
    int gap;
    int tries;

    switch_round(kind, 0, 2, served, served ^ CHIP_W'(1 + source.below(2046)), reach, gap);
    for (int target = 0; target < SWITCH_GAPS; target++)
      for (int port = 0; port < 2; port++) begin
        tries = 0;
        do begin
          switch_round(kind, port, reach - target, served, served ^ CHIP_W'(1 + source.below(2046)), reach,
                       gap);
          tries++;
        end while (gap != target && tries < 3);
        if (gap != target)
          fail($sformatf("bench: %s: no request on port %0d taken %0d edges before the copy edge",
                         kind == 0 ? "ring reset" : "chip_id write", port, target));
      end
  endtask

  task automatic run_chip_switch();
    logic [CHIP_W-1:0] served;
    int                reach [2];

    if (!checks_on)
      bring_up(2);
    drain("chip switch");
    served = chip == '0 ? chip_choice : chip;
    if (!serve_shadow || chip != served)
      serve_as(served);
    await_readies("chip switch");

    for (int kind = 0; kind < 2; kind++)
      switch_pass(kind, served, reach[kind]);
    $display("chip switch: copy edge %0d edges after a ring reset and %0d after a chip_id write",
             reach[0], reach[1]);
  endtask

  // ------------------------------------------------------------------ reset entry

  // request offered as rst_n rises
  task automatic request_at_reset_end(int port, real phase);
    string       when;
    int          node;
    int          peer;
    int          waited;
    int          found;
    longint      taken_before;
    logic [63:0] word;

    when = $sformatf("request on port %0d offered as rst_n rose (%0d cycles low, phase %0.2f)", port,
                     core_reset_min, phase);
    drain(when);
    waited = 0;
    while (!(req0_ready && req1_ready) && waited < 400) begin
      tick();
      waited++;
    end
    if (!(req0_ready && req1_ready))
      fail($sformatf("bench: %s: the request readies are not high before the reset", when));

    node = stored.walkable[source.below(stored.walkable.size())];
    peer = source.below(PEERS);
    word = request_word(peer, chip, node / SLICE_RECORDS, node % SLICE_RECORDS, source);
    packet_log.delete();
    log_packets  = 1'b1;
    taken_before = port_taken_edge[port];

    core_reset(core_reset_min, phase);
    port_walk[port] = 1'b0;
    req_valid[port] = 1'b1;
    if (port == 0)
      req0_data = word;
    else
      req1_data = word;

    waited = 0;
    while (port_taken_edge[port] == taken_before && waited < 800) begin
      tick();
      waited++;
    end
    if (port_taken_edge[port] == taken_before)
      fail($sformatf("%s: never taken", when));
    else if (port_taken_edge[port] <= reset_rise + RESET_HOLD)
      fail($sformatf("%s: taken on edge %0d after the rise, while the core is still in reset", when,
                     port_taken_edge[port] - reset_rise + 1));
    drain(when, 1500);
    wait_edges(2 * PIPELINE_EDGES);
    log_packets = 1'b0;

    found = 0;
    foreach (packet_log[k])
      if (packet_log[k].node == node && packet_log[k].mask[peer] && packet_log[k].stamp > port_taken_edge[port])
        found++;
    if (found == 0)
      fail($sformatf("%s: no reply for slice %0d index %0d", when, node / SLICE_RECORDS,
                     node % SLICE_RECORDS));
  endtask

  // record offered as rst_n rises
  task automatic load_at_reset_end(real phase);
    string   when;
    int      node;
    int      waited;
    longint  taken_before;
    record_t record;

    when = $sformatf("record offered as rst_n rose (%0d cycles low, phase %0.2f)", core_reset_min, phase);
    drain(when);
    set_serve(1'b0);
    waited = 0;
    while (!load_ready && waited < 400) begin
      tick();
      waited++;
    end
    if (!load_ready)
      fail($sformatf("bench: %s: load_ready is not high before the reset", when));

    node   = stored.walkable[source.below(stored.walkable.size())];
    record = rns_tree::with_child(source.wide(), stored.records[node][REC_FIRST_CHILD_LSB +: INDEX_W]);
    taken_before = load_taken_edge;

    core_reset(core_reset_min, phase);
    load_current = '{LOAD_ADDR_W'(node), record};
    load_valid   = 1'b1;
    load_addr    = LOAD_ADDR_W'(node);
    load_data    = record;

    waited = 0;
    while (load_taken_edge == taken_before && waited < 800) begin
      tick();
      waited++;
    end
    if (load_taken_edge == taken_before)
      fail($sformatf("%s: never taken", when));
    else if (load_taken_edge <= reset_rise + RESET_HOLD)
      fail($sformatf("%s: taken on edge %0d after the rise, while the core is still in reset", when,
                     load_taken_edge - reset_rise + 1));

    // The record counts as written wherever it was taken, so a lost one
    // shows as a wrong node record in the reply below.
    stored.write(LOAD_ADDR_W'(node), record);
    set_serve(1'b1);
    send(0, source.below(PEERS), node / SLICE_RECORDS, node % SLICE_RECORDS, edge_count + 2);
    drain(when, 1500);
  endtask

  task automatic run_reset_entry();
    if (!checks_on)
      bring_up(2);
    if (!serve_shadow)
      set_serve(1'b1);
    for (int step = 0; step < 4; step++) begin
      request_at_reset_end(0, 0.12 + 0.25 * real'(step));
      request_at_reset_end(1, 0.37 + 0.25 * real'(step % 3));
      if (step % 2 == 0)
        load_at_reset_end(0.3 + 0.5 * real'(step / 2));
    end
  endtask

  // ------------------------------------------------------------------ load exclusion

  // releases of rep_ready tried on either side of the one aimed at
  localparam int EXCLUSION_SPAN = 4;

  // edges after the copy edge that cleared serve_enable, -1 where it did not happen
  typedef struct {
    int load_rise;
    int load_fall;
    int ready_rise;
  } handover_t;

  function automatic int inner_node(int slice);
    int candidates [$];
    foreach (stored.walkable[k])
      if (stored.walkable[k] / SLICE_RECORDS == slice &&
          !rns_tree::is_leaf(stored.records[stored.walkable[k]]))
        candidates.push_back(stored.walkable[k]);
    if (candidates.size() == 0) begin
      fail($sformatf("bench: slice %0d has no five-beat node", slice));
      return stored.walkable[0];
    end
    return candidates[source.below(candidates.size())];
  endfunction

  // Five-beat packets wait in slices 0, 2, 4 and 6 behind rep_ready low while
  // serve_enable is cleared and set again. Edges are counted from the copy
  // edge that clears it, where the request readies fall, and rep_ready is
  // released the given number of edges later, or once the readies have risen
  // again when the number is negative.
  task automatic exclusion_trial(string when, int offset, output handover_t seen);
    logic [RING_LEN-1:0] word;
    longint              beats_before;
    int                  waited;
    bit                  released;
    bit                  overlap_seen;

    seen = '{-1, -1, -1};

    // packets held in four slices
    rep_ready_percent = 0;
    wait_edges(2);
    beats_before = beats_seen;
    for (int n = 0; n < 4; n++) begin
      int node;
      node = inner_node(2 * n);
      send(n % 2, source.below(PEERS), 2 * n, node % SLICE_RECORDS, edge_count + 2);
    end
    wait_sent(when);
    wait_edges(40);
    if (!rep_valid || beats_seen != beats_before)
      fail($sformatf("bench: %s: the packets are not held", when));

    // serve_enable cleared
    ring_write(1'b0, chip);
    waited = 0;
    while ((req0_ready || req1_ready) && waited < 400) begin
      tick();
      waited++;
    end
    if (req0_ready || req1_ready)
      fail($sformatf("%s: the request readies stayed high after serve_enable was cleared", when));

    // The ring starts a fixed number of its edges after that copy edge, so the
    // write that sets serve_enable reaches the core at the same distance from
    // it in every trial.
    fork
      // status read, then serve_enable set
      begin
        for (int k = 0; k <= STATUS_EDGES; k++)
          ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
        ring_read(word);
        if (word[RING_SERVING])
          fail($sformatf("%s: serving still reads 1 after the request readies fell", when));
        ring_write(1'b1, chip);
      end
      // release rep_ready, watch the handover
      begin
        waited       = 0;
        released     = 1'b0;
        overlap_seen = 1'b0;
        while (!(released && seen.ready_rise >= 0 && waited >= seen.ready_rise + 8) && waited < 1200) begin
          if (!released && (offset >= 0 ? waited == offset : seen.ready_rise >= 0)) begin
            rep_ready_percent = 100;
            released = 1'b1;
          end
          tick();
          waited++;
          if (load_ready && seen.load_rise < 0)
            seen.load_rise = waited;
          if (!load_ready && seen.load_rise >= 0 && seen.load_fall < 0)
            seen.load_fall = waited;
          if ((req0_ready || req1_ready) && seen.ready_rise < 0)
            seen.ready_rise = waited;
          if (load_ready && seen.ready_rise >= 0 && !overlap_seen) begin
            fail($sformatf("%s: load_ready high with the request readies up, %0d edges after they rose", when,
                           waited - seen.ready_rise));
            overlap_seen = 1'b1;
          end
        end
      end
    join
    if (seen.ready_rise < 0)
      fail($sformatf("%s: the request readies did not rise", when));
    note($sformatf("%s: load_ready from edge %0d to %0d, request readies from edge %0d", when,
                   seen.load_rise, seen.load_fall, seen.ready_rise));

    drain(when, 2000);
    await_readies(when);
  endtask

  // A late release finds the copy edge that sets serve_enable: with no load
  // window the request readies rise on it. An early one gives the edges from
  // the release to the opening of the window. The sweep then steps the
  // release across the point at which the slices turn idle on the copy edge.
  task automatic run_load_exclusion();
    handover_t seen [$];
    handover_t trial;
    string     when [$];
    int        offsets [$];
    int        reach;
    int        opening;
    int        aim;
    int        opened;
    int        crossing;
    int        after_copy;
    int        first_after;

    if (!checks_on)
      bring_up(2);
    drain("load exclusion");
    if (!serve_shadow)
      set_serve(1'b1);
    await_readies("load exclusion");

    offsets.push_back(-1);
    offsets.push_back(0);
    for (int k = 0; k < offsets.size(); k++) begin
      when.push_back(offsets[k] < 0 ?
                     "load exclusion, rep_ready released after the request readies rose" :
                     $sformatf("load exclusion, rep_ready released %0d edges after serve_enable fell",
                               offsets[k]));
      exclusion_trial(when[k], offsets[k], trial);
      seen.push_back(trial);

      // aim once both probes are in
      if (k == 1) begin
        reach   = seen[0].ready_rise;
        opening = seen[1].load_rise;
        if (seen[0].load_rise >= 0 || opening < 0 || opening >= reach) begin
          fail($sformatf("load exclusion: no window to aim at (readies rise on edge %0d, load_ready on %0d)",
                         reach, opening));
          break;
        end
        aim = reach - opening;
        for (int offset = aim - EXCLUSION_SPAN; offset < aim + EXCLUSION_SPAN; offset++)
          if (offset > 0)
            offsets.push_back(offset);
      end
    end

    // The closed trials give the copy edge, and must all agree. The crossing
    // is the first closed trial of the sweep after one whose window opened on
    // the edge before the copy edge.
    opened   = 0;
    crossing = -1;
    foreach (seen[k]) begin
      if (seen[k].load_rise >= 0)
        opened++;
      else if (seen[k].ready_rise != reach)
        fail($sformatf("bench: %s: the copy edge moved from edge %0d to %0d", when[k], reach,
                       seen[k].ready_rise));
      if (crossing < 0 && k > 2 && seen[k - 1].load_rise == reach - 1 && seen[k].ready_rise == reach)
        crossing = offsets[k];
    end
    $display("load exclusion: %0d trials, load_ready rose in %0d, copy edge %0d edges after the readies fell",
             seen.size(), opened, reach);
    if (crossing < 0)
      fail("load exclusion: no release turned the slices idle on the copy edge");
    else
      $display("load exclusion: slices idle on the copy edge with rep_ready released on edge %0d", crossing);

    // the load window closes on the copy edge
    after_copy  = 0;
    first_after = -1;
    foreach (seen[k])
      if (seen[k].load_rise >= 0 && (seen[k].load_fall < 0 || seen[k].load_fall > reach)) begin
        after_copy++;
        if (first_after < 0)
          first_after = k;
      end
    if (after_copy > 0)
      fail($sformatf("%s: load_ready high after the copy edge that set serve_enable (%0d of %0d trials)",
                     when[first_after], after_copy, seen.size()));
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // A run may name several tests joined by commas, which run in order in one
  // simulation, each from the state that the one before it leaves.
  string tests [$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  function automatic real test_limit_ns(string name);
    case (name)
      "workload":       return 30000.0;
      "uncontended":    return 20000.0;
      "collide":        return 30000.0;
      "full":           return 30000.0;
      "backpressure":   return 30000.0;
      "load":           return 40000.0;
      "ring":           return 60000.0;
      "resets":         return 80000.0;
      "power":          return 80000.0;
      "order":          return 30000.0;
      "random":         return 80000.0;
      "reply_chip":     return 40000.0;
      "serve_refusal":  return 60000.0;
      "reset_entry":    return 40000.0;
      "chip_switch":    return 40000.0;
      "load_exclusion": return 40000.0;
      default:          return -1.0;
    endcase
  endfunction

  initial begin
    core_clk     = 1'b0;
    ring_clk     = 1'b0;
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    req_valid    = 2'b00;
    req0_data    = '0;
    req1_data    = '0;
    rep_ready    = 1'b1;
    load_valid   = 1'b0;
    load_addr    = '0;
    load_data    = '0;
    pwr_off_req  = 1'b0;
    ring_in      = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    ring_current = '{0, 0, 0, 1, 0};
    port_transfers = '{0, 0};
    port_taken_edge = '{-100, -100};
    walk_turn    = '{0, 0};
    port_walk    = '{0, 0};
    foreach (walk_count[p]) begin
      walk_count[p]    = 0;
      walk_position[p] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_min=%d", core_reset_min));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    trace = $test$plusargs("trace");
    split_tests();

    source     = new(64'(seed) * 64'd1000003 + 64'(tests[0].len()));
    traffic    = new(64'(seed) * 64'd7919 + 64'd17);
    plan       = new();
    stored     = new();
    book       = new();
    ring_model = new();
    power      = new();
    chip_value_pick();
    chip = '0;

    watchdog_ns = 0.0;
    foreach (tests[k]) begin
      if (test_limit_ns(tests[k]) < 0.0) begin
        $display("BENCH FAIL unknown test %s", tests[k]);
        $error("BENCH FAIL unknown test");
        $finish;
      end
      watchdog_ns += test_limit_ns(tests[k]);
    end
    $display("rns_tb: test %s seed %0d core_clk %0.3f ns rst_n low %0d cycles", test_name, seed,
             period_ns, core_reset_min);

    fork
      core_clock_loop();
      ring_clock_loop();
      watchdog();
    join_none

    foreach (tests[k]) begin
      case (tests[k])
        "workload":       run_workload();
        "uncontended":    run_uncontended();
        "collide":        run_collide();
        "full":           run_full();
        "backpressure":   run_backpressure();
        "load":           run_load();
        "ring":           run_ring();
        "resets":         run_resets();
        "power":          run_power();
        "order":          run_order();
        "random":         run_random();
        "reply_chip":     run_reply_chip();
        "serve_refusal":  run_serve_refusal();
        "reset_entry":    run_reset_entry();
        "chip_switch":    run_chip_switch();
        "load_exclusion": run_load_exclusion();
        default: ;
      endcase
      if (tests.size() > 1)
        $display("rns_tb: test %s done at %0.1f ns, %0d failures so far", tests[k], $realtime, failures);
    end

    if (!book.answered())
      fail($sformatf("%0d requests never answered", book.open_requests()));
    $display("rns_tb: %0d requests, %0d packets, %0d beats, %0d foreign, %0d loads, %0d edges",
             requests_taken, packets_seen, beats_seen, foreign_taken, load_transfers, edge_count);
    if (failures > 0)
      $error("BENCH FAIL %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
