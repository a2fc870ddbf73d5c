// ============================================================================
// rns_model.sv : transaction model of the remote node server
// ============================================================================

package rns_model;

  import rns_pkg::*;

  typedef logic [RECORD_W-1:0] record_t;
  typedef logic [BEAT_W-1:0]   beat_t;
  typedef logic [MASK_W-1:0]   mask_t;

  localparam int SLICE_RECORDS = 1 << INDEX_W;
  localparam int SLICE_GROUPS  = 1 << GROUP_W;
  localparam int ALL_RECORDS   = SLICES * SLICE_RECORDS;

  // Edges from a request transfer to the first reply beat transfer, uncontended
  localparam int PIPELINE_EDGES = 11;

  // Shortest path from a request transfer to its table lookup, and from the
  // load of beat 0 into the slice output register to its transfer at the port
  localparam int LOOKUP_EDGES    = 2;
  localparam int BEAT_EXIT_EDGES = 3;

  // A request transferred later than this before a beat 0 cannot be in its mask
  localparam int MERGE_WINDOW = LOOKUP_EDGES + 1 + BEAT_EXIT_EDGES;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  class rns_random;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction

  endclass

  // ==========================================================================
  // Node records of all slices
  // ==========================================================================

  class rns_tree;

    record_t records [ALL_RECORDS];
    bit      present [ALL_RECORDS];

    // upper tree nodes that may be requested, as slice * 1024 + index
    int      walkable [$];
    int      roots    [$];

    function new();
      clear();
    endfunction

    // SRAM contents are lost when the slices are switched off
    function void clear();
      foreach (present[k]) begin
        present[k] = 1'b0;
        records[k] = '0;
      end
      walkable.delete();
      roots.delete();
    endfunction

    static function int key(int slice, int index);
      return slice * SLICE_RECORDS + index;
    endfunction

    static function bit is_leaf(record_t record);
      return record[REC_FIRST_CHILD_LSB +: INDEX_W] == LEAF_CHILD;
    endfunction

    static function int child_group(record_t record);
      return int'(record[REC_FIRST_CHILD_LSB + 3 +: GROUP_W]);
    endfunction

    function void write(logic [LOAD_ADDR_W-1:0] address, record_t data);
      records[int'(address)] = data;
      present[int'(address)] = 1'b1;
    endfunction

    function record_t read(int slice, int index);
      return records[key(slice, index)];
    endfunction

    // node and every child it would return are loaded
    function bit servable(int slice, int index);
      record_t node;
      int group;
      if (!present[key(slice, index)])
        return 1'b0;
      node = read(slice, index);
      if (is_leaf(node))
        return 1'b1;
      group = child_group(node);
      for (int child = 0; child < CHILDREN; child++)
        if (!present[key(slice, group * CHILDREN + child)])
          return 1'b0;
      return 1'b1;
    endfunction

    function int beats_of(int slice, int index);
      return is_leaf(read(slice, index)) ? 1 : PACKET_BEATS;
    endfunction

    function logic [HEADER_W-1:0] header(logic [CHIP_W-1:0] chip, int slice, int index);
      logic [HEADER_W-1:0] value;
      bit leaf;
      leaf  = is_leaf(read(slice, index));
      value = '0;
      value[INDEX_W-1:0]                         = INDEX_W'(index);
      value[INDEX_W +: SLICE_W]                  = SLICE_W'(slice);
      value[INDEX_W + SLICE_W +: CHIP_W]         = chip;
      value[HDR_BEATS_LSB +: HDR_BEATS_W]        = leaf ? 3'd1 : 3'd5;
      value[HDR_LEAF_BIT]                        = leaf;
      return value;
    endfunction

    // beat 0 carries header and node, beat k carries children 2k-2 and 2k-1
    function beat_t beat(logic [CHIP_W-1:0] chip, int slice, int index, int number);
      record_t node;
      int first;
      node = read(slice, index);
      if (number == 0)
        return {node, header(chip, slice, index)};
      first = child_group(node) * CHILDREN + 2 * number - 2;
      return {read(slice, first + 1), read(slice, first)};
    endfunction

    // ------------------------------------------------------------ tree building

    static function record_t payload(rns_random source);
      return source.wide();
    endfunction

    static function record_t with_child(record_t record, logic [INDEX_W-1:0] first_child);
      record_t value;
      value = record;
      value[REC_FIRST_CHILD_LSB +: INDEX_W] = first_child;
      return value;
    endfunction

    // The low three bits of a child pointer are ignored by the hardware, so
    // they carry random values, except in group 127 where 3'b111 means leaf.
    static function logic [INDEX_W-1:0] pointer_to(int group, rns_random source);
      logic [2:0] low;
      low = 3'(source.below(group == SLICE_GROUPS - 1 ? 7 : 8));
      return {GROUP_W'(group), low};
    endfunction

    // Upper tree per slice: a root group, one child group per root, and a
    // child group for about half of the second level. Groups are placed at
    // random positions so every row of the banks is used over many seeds.
    function void build_upper(rns_random source, int depth, int branch_percent);
      int order [$];
      int level [$];
      int next_level [$];
      int used;
      clear();
      for (int slice = 0; slice < SLICES; slice++) begin
        order.delete();
        for (int group = 0; group < SLICE_GROUPS; group++)
          order.push_back(group);
        for (int k = SLICE_GROUPS - 1; k > 0; k--) begin
          int other;
          int swap;
          other    = source.below(k + 1);
          swap     = order[k];
          order[k] = order[other];
          order[other] = swap;
        end
        used = 0;

        level.delete();
        for (int child = 0; child < CHILDREN; child++) begin
          level.push_back(order[0] * CHILDREN + child);
          roots.push_back(key(slice, order[0] * CHILDREN + child));
        end
        used = 1;

        for (int depth_index = 0; depth_index < depth; depth_index++) begin
          next_level.delete();
          foreach (level[n]) begin
            record_t node;
            bit branch;
            branch = (depth_index + 1 < depth) &&
                     (depth_index == 0 || source.chance(branch_percent)) &&
                     (used < SLICE_GROUPS);
            node = payload(source);
            if (branch) begin
              node = with_child(node, pointer_to(order[used], source));
              for (int child = 0; child < CHILDREN; child++)
                next_level.push_back(order[used] * CHILDREN + child);
              used++;
            end
            else begin
              node = with_child(node, LEAF_CHILD);
            end
            write(LOAD_ADDR_W'(key(slice, level[n])), node);
            walkable.push_back(key(slice, level[n]));
          end
          level = next_level;
        end
      end
    endfunction

    // Every record of every slice, each non-leaf pointing at a random group
    function void build_full(rns_random source, int leaf_percent);
      clear();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < SLICE_RECORDS; index++) begin
          record_t node;
          node = payload(source);
          if (source.chance(leaf_percent))
            node = with_child(node, LEAF_CHILD);
          else
            node = with_child(node, pointer_to(source.below(SLICE_GROUPS), source));
          write(LOAD_ADDR_W'(key(slice, index)), node);
          walkable.push_back(key(slice, index));
          if (index < CHILDREN)
            roots.push_back(key(slice, index));
        end
      end
    endfunction

    // a node in the same slice that the walk may visit after this one
    function int next_step(int node_key, rns_random source);
      record_t node;
      int slice;
      int child;
      node = records[node_key];
      slice = node_key / SLICE_RECORDS;
      if (is_leaf(node))
        return roots[source.below(roots.size())];
      child = key(slice, child_group(node) * CHILDREN + source.below(CHILDREN));
      if (!servable(slice, child % SLICE_RECORDS))
        return roots[source.below(roots.size())];
      return child;
    endfunction

  endclass

  // ==========================================================================
  // Combining check of one node
  // ==========================================================================

  // One request as seen at a request port. An optional request may have been
  // discarded, so it may or may not be answered.
  typedef struct {
    int     peer;
    longint stamp;
    bit     optional;
  } request_t;

  // The requests for one node from one port are looked up in their port
  // order, and every packet of the node covers the next contiguous run of
  // lookups. The port interleaving is not visible, so the check keeps every
  // pair of consumed counts (port 0, port 1) that the packets so far allow.
  class rns_node_book;

    request_t port0 [$];
    request_t port1 [$];
    int       taken0 [$];
    int       taken1 [$];

    function new();
      taken0.push_back(0);
      taken1.push_back(0);
    endfunction

    function void add(int port, int peer, longint stamp, bit optional);
      request_t request;
      request.peer     = peer;
      request.stamp     = stamp;
      request.optional = optional;
      if (port == 0)
        port0.push_back(request);
      else
        port1.push_back(request);
    endfunction

    // Returns 1 when the packet can be the next reply of this node
    function bit take(mask_t mask, longint stamp);
      int next0 [$];
      int next1 [$];
      int end0 [$];
      int end1 [$];
      mask_t must0 [$];
      mask_t must1 [$];
      mask_t may0 [$];
      mask_t may1 [$];
      bit    seen [int];

      foreach (taken0[h]) begin
        mask_t must;
        mask_t may;

        // runs that port 0 can add
        end0.delete();
        must0.delete();
        may0.delete();
        must = '0;
        may  = '0;
        for (int count = taken0[h]; count <= port0.size(); count++) begin
          if (count > taken0[h]) begin
            request_t request;
            request = port0[count - 1];
            if (request.stamp > stamp - MERGE_WINDOW)
              break;
            may[request.peer] = 1'b1;
            if (!request.optional)
              must[request.peer] = 1'b1;
          end
          if ((must & ~mask) != 0)
            break;
          end0.push_back(count);
          must0.push_back(must);
          may0.push_back(may);
        end

        // runs that port 1 can add
        end1.delete();
        must1.delete();
        may1.delete();
        must = '0;
        may  = '0;
        for (int count = taken1[h]; count <= port1.size(); count++) begin
          if (count > taken1[h]) begin
            request_t request;
            request = port1[count - 1];
            if (request.stamp > stamp - MERGE_WINDOW)
              break;
            may[request.peer] = 1'b1;
            if (!request.optional)
              must[request.peer] = 1'b1;
          end
          if ((must & ~mask) != 0)
            break;
          end1.push_back(count);
          must1.push_back(must);
          may1.push_back(may);
        end

        // combinations whose peers give exactly the mask
        foreach (end0[a])
          foreach (end1[b]) begin
            int pair;
            if (end0[a] == taken0[h] && end1[b] == taken1[h])
              continue;
            if (((must0[a] | must1[b]) & ~mask) != 0)
              continue;
            if ((mask & ~(may0[a] | may1[b])) != 0)
              continue;
            pair = end0[a] * 65536 + end1[b];
            if (!seen.exists(pair)) begin
              seen[pair] = 1'b1;
              next0.push_back(end0[a]);
              next1.push_back(end1[b]);
            end
          end
      end

      if (next0.size() == 0)
        return 1'b0;
      taken0 = next0;
      taken1 = next1;
      trim();
      return 1'b1;
    endfunction

    // drop requests that every hypothesis has consumed
    function void trim();
      int low0;
      int low1;
      low0 = taken0[0];
      low1 = taken1[0];
      foreach (taken0[h]) begin
        if (taken0[h] < low0)
          low0 = taken0[h];
        if (taken1[h] < low1)
          low1 = taken1[h];
      end
      repeat (low0)
        void'(port0.pop_front());
      repeat (low1)
        void'(port1.pop_front());
      foreach (taken0[h]) begin
        taken0[h] -= low0;
        taken1[h] -= low1;
      end
    endfunction

    static function bit rest_optional(request_t requests [$], int from);
      for (int k = from; k < requests.size(); k++)
        if (!requests[k].optional)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit answered();
      foreach (taken0[h])
        if (rest_optional(port0, taken0[h]) && rest_optional(port1, taken1[h]))
          return 1'b1;
      return 1'b0;
    endfunction

    // Edge of the oldest request that no hypothesis has answered, or -1
    function longint oldest_open();
      int high0;
      int high1;
      longint oldest;
      high0 = 0;
      high1 = 0;
      foreach (taken0[h]) begin
        if (taken0[h] > high0)
          high0 = taken0[h];
        if (taken1[h] > high1)
          high1 = taken1[h];
      end
      oldest = -1;
      for (int k = high0; k < port0.size(); k++)
        if (!port0[k].optional && (oldest < 0 || port0[k].stamp < oldest))
          oldest = port0[k].stamp;
      for (int k = high1; k < port1.size(); k++)
        if (!port1[k].optional && (oldest < 0 || port1[k].stamp < oldest))
          oldest = port1[k].stamp;
      return oldest;
    endfunction

    function int hypotheses();
      return taken0.size();
    endfunction

    function int requests_held();
      return port0.size() + port1.size();
    endfunction

  endclass

  // ==========================================================================
  // Combining check of the whole server
  // ==========================================================================

  class rns_reply_book;

    rns_node_book nodes [int];

    function new();
      clear();
    endfunction

    function void clear();
      nodes.delete();
    endfunction

    // A packet answers only the requests taken under its header's chip, so
    // every node has one book for each chip.
    static function int key(logic [CHIP_W-1:0] chip, int slice, int index);
      return int'(chip) * ALL_RECORDS + rns_tree::key(slice, index);
    endfunction

    function void add(logic [CHIP_W-1:0] chip, int slice, int index, int port, int peer,
                      longint stamp, bit optional);
      int node_key;
      node_key = key(chip, slice, index);
      if (!nodes.exists(node_key))
        nodes[node_key] = new();
      nodes[node_key].add(port, peer, stamp, optional);
    endfunction

    function bit take(logic [CHIP_W-1:0] chip, int slice, int index, mask_t mask, longint stamp);
      int node_key;
      node_key = key(chip, slice, index);
      if (!nodes.exists(node_key))
        return 1'b0;
      return nodes[node_key].take(mask, stamp);
    endfunction

    function bit holds(logic [CHIP_W-1:0] chip, int slice, int index);
      return nodes.exists(key(chip, slice, index));
    endfunction

    // another chip under which requests for the node wait, or -1
    function int chip_waiting(logic [CHIP_W-1:0] chip, int slice, int index);
      foreach (nodes[k])
        if (k % ALL_RECORDS == rns_tree::key(slice, index) && k / ALL_RECORDS != int'(chip) &&
            !nodes[k].answered())
          return k / ALL_RECORDS;
      return -1;
    endfunction

    function bit answered();
      foreach (nodes[k])
        if (!nodes[k].answered())
          return 1'b0;
      return 1'b1;
    endfunction

    // book key of the oldest unanswered request, or -1
    function int oldest_node(output longint stamp);
      int found;
      found = -1;
      stamp  = -1;
      foreach (nodes[k]) begin
        longint oldest;
        oldest = nodes[k].oldest_open();
        if (oldest >= 0 && (stamp < 0 || oldest < stamp)) begin
          stamp  = oldest;
          found = k;
        end
      end
      return found;
    endfunction

    function int open_requests();
      int count;
      count = 0;
      foreach (nodes[k])
        if (!nodes[k].answered())
          count += nodes[k].requests_held();
      return count;
    endfunction

    // drop books with nothing left
    function void tidy();
      int empty [$];
      foreach (nodes[k])
        if (nodes[k].requests_held() == 0)
          empty.push_back(k);
      foreach (empty[n])
        nodes.delete(empty[n]);
    endfunction

  endclass

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  // Bits of the shift register that the check compares at ring_out; status
  // bits are marked unknown unless the caller knows their value.
  class rns_ring_model;

    logic [RING_LEN-1:0] shift_register;
    logic [RING_LEN-1:0] known;
    bit                  serve_enable;
    logic [CHIP_W-1:0]   chip_id;

    // nothing is known before the first ring reset
    function new();
      reset();
      known = '0;
    endfunction

    function void reset();
      shift_register = '0;
      known          = '1;
      serve_enable   = 1'b0;
      chip_id        = '0;
    endfunction

    function logic [RING_LEN-1:0] read_value(bit slices_up, bit serving, bit foreign_seen);
      logic [RING_LEN-1:0] value;
      value = '0;
      value[RING_SERVE_ENABLE]                = serve_enable;
      value[RING_CHIP_ID_LSB +: CHIP_W]       = chip_id;
      value[RING_SLICES_UP]                   = slices_up;
      value[RING_SERVING]                     = serving;
      value[RING_FOREIGN_SEEN]                = foreign_seen;
      return value;
    endfunction

    static function logic [RING_LEN-1:0] write_value(bit serve, logic [CHIP_W-1:0] chip);
      logic [RING_LEN-1:0] value;
      value = '0;
      value[RING_SERVE_ENABLE]          = serve;
      value[RING_CHIP_ID_LSB +: CHIP_W] = chip;
      return value;
    endfunction

    // one ring_clk edge; status_known marks status bits whose value is given
    function void edge_step(bit shift, bit update, bit ring_in,
                            logic [RING_LEN-1:0] status, logic [RING_LEN-1:0] status_known);
      if (shift && !update) begin
        shift_register = {ring_in, shift_register[RING_LEN-1:1]};
        known          = {1'b1, known[RING_LEN-1:1]};
      end
      else if (!shift && update) begin
        serve_enable = shift_register[RING_SERVE_ENABLE];
        chip_id      = shift_register[RING_CHIP_ID_LSB +: CHIP_W];
      end
      else if (shift && update) begin
        logic [RING_LEN-1:0] status_bits;
        status_bits    = (1 << RING_SLICES_UP) | (1 << RING_SERVING) | (1 << RING_FOREIGN_SEEN);
        shift_register = read_value(status[RING_SLICES_UP], status[RING_SERVING],
                                    status[RING_FOREIGN_SEEN]);
        known          = ~status_bits | (status_known & status_bits);
      end
    endfunction

    function bit out_known();
      return known[0];
    endfunction

    function bit out_value();
      return shift_register[0];
    endfunction

  endclass

  // ==========================================================================
  // Power sequencer as seen at the ports
  // ==========================================================================

  // DRAIN and CLAMP are one state here because their split is not visible.
  // UNSURE is a drain that lost its request, which passes OFF and UP_HOLD at
  // an edge that the ports do not show.
  typedef enum int {
    POWER_OFF,
    POWER_UP,
    POWER_RUN,
    POWER_DRAIN,
    POWER_UNSURE
  } power_state_t;

  // slice reset hold plus unclamp cycles from OFF to RUN
  localparam int POWER_UP_EDGES = SLICE_RESET_HOLD + UNCLAMP_CYCLES;

  // shortest DRAIN and CLAMP before the acknowledge can be seen
  localparam int POWER_DOWN_EDGES = 2;

  class rns_power_model;

    power_state_t state;
    int           count;
    bit           request_before;
    bit           ack_expected;
    bit           ack_known;

    function new();
      reset();
    endfunction

    // held in reset: OFF, acknowledge low but its first value after the
    // reset is not checked because the synchronizer may add one edge
    function void reset();
      state          = POWER_OFF;
      count          = 0;
      request_before = 1'b0;
      ack_expected   = 1'b0;
      ack_known      = 1'b0;
    endfunction

    // One core_clk edge. The acknowledge is the value seen just before the
    // edge, set on the previous edge: high exactly when pwr_off_req was
    // sampled high there and the sequencer was in OFF after it.
    // A ready seen high shows that an unsure power-up has reached RUN.
    function string edge_step(bit off_request, bit ack, bit check_ack, bit ready_seen,
                              output bit down);
      string fault;
      fault = "";

      if (ready_seen && state == POWER_UNSURE)
        state = POWER_RUN;

      if (!check_ack)
        ack = ack_expected;

      if (state == POWER_DRAIN || state == POWER_UNSURE) begin
        if (ack && !request_before)
          fault = "pwr_off_ack high although pwr_off_req was low";
        else if (ack) begin
          if (state == POWER_DRAIN && count < POWER_DOWN_EDGES)
            fault = "pwr_off_ack high before the drain could end";
          state = POWER_OFF;
          count = 0;
        end
      end
      else if (ack_known && ack != ack_expected)
        fault = $sformatf("pwr_off_ack %0d, expected %0d", ack, ack_expected);

      case (state)
        POWER_OFF: begin
          if (!off_request) begin
            state = POWER_UP;
            count = 0;
          end
        end
        POWER_UP: begin
          count++;
          if (off_request) begin
            state = POWER_OFF;
            count = 0;
          end
          else if (count >= POWER_UP_EDGES)
            state = POWER_RUN;
        end
        POWER_RUN: begin
          if (off_request) begin
            state = POWER_DRAIN;
            count = 0;
          end
        end
        POWER_DRAIN: begin
          count++;
          if (!off_request)
            state = POWER_UNSURE;
        end
        POWER_UNSURE: begin
          count++;
        end
        default: ;
      endcase

      down           = state == POWER_OFF || state == POWER_UP;
      ack_expected   = off_request && state == POWER_OFF;
      ack_known      = state != POWER_DRAIN && state != POWER_UNSURE;
      request_before = off_request;
      return fault;
    endfunction

    // Requests and loads may be taken in the coming cycle. After an unsure
    // drain the sequencer needs at least CLAMP, OFF and the power-up.
    function bit may_serve();
      if (state == POWER_UNSURE)
        return count > POWER_DOWN_EDGES + 1 + POWER_UP_EDGES;
      return state == POWER_RUN;
    endfunction

    function bit draining();
      return state == POWER_DRAIN;
    endfunction

  endclass

endpackage
