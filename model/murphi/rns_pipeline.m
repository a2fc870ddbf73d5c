-- ============================================================================
-- rns_pipeline.m : slice combining pipeline, cycle by cycle
-- ============================================================================

const
  PEER_COUNT     : 2;
  NODE_COUNT     : 2;
  ENTRY_COUNT    : 2;
  SLOT_MAX       : 2;
  REQ_FIFO_DEPTH : 4;
  WINDOW         : 2;
  PACKET_BEATS   : 5;

type
  peer_t    : scalarset(PEER_COUNT);
  node_t    : scalarset(NODE_COUNT);
  entry_t   : scalarset(ENTRY_COUNT);
  slot_t    : 0..SLOT_MAX-1;
  count_t   : 0..WINDOW;
  beat_t    : 0..PACKET_BEATS-1;

  request_t : record
    peer : peer_t;
    node : node_t;
  end;

  entry_rec_t : record
    valid   : boolean;
    node    : node_t;
    mask    : array[peer_t] of boolean;
    covered : array[peer_t] of count_t;
    read    : boolean;
    slot    : slot_t;
  end;

  slot_stage_t  : enum { EMPTY, NODE_READ, RECORD_HELD, OFFERED, SENDING };
  child_stage_t : enum { NO_ROWS, ROW0_SAMPLED, ROW1_SAMPLED, ROWS_WRITTEN };

  slot_rec_t : record
    stage  : slot_stage_t;
    entry  : entry_t;
    node   : node_t;
    leaf   : boolean;
    child  : child_stage_t;
    beats  : 0..PACKET_BEATS;
  end;

  -- Length as the top queues it, with the slot kept only for checking.
  packet_t : record
    single : boolean;
    slot   : slot_t;
  end;

var
  -- configuration
  slot_count   : 1..SLOT_MAX;
  leaf         : array[node_t] of boolean;

  -- peers
  outstanding  : array[peer_t] of array[node_t] of count_t;

  -- request FIFO and credit return
  fifo_count   : 0..REQ_FIFO_DEPTH;
  fifo         : array[0..REQ_FIFO_DEPTH-1] of request_t;
  credit_pulse : boolean;

  -- combining table, allocation order for node reads
  entry        : array[entry_t] of entry_rec_t;
  age_count    : 0..ENTRY_COUNT;
  age          : array[0..ENTRY_COUNT-1] of entry_t;

  -- reply buffer slots, child reads and offer order
  slot         : array[slot_t] of slot_rec_t;
  child_count  : 0..SLOT_MAX;
  child_queue  : array[0..SLOT_MAX-1] of slot_t;
  ready_count  : 0..SLOT_MAX;
  ready        : array[0..SLOT_MAX-1] of slot_t;

  -- slice output registers
  rep_pending  : boolean;
  rep_offer    : packet_t;

  -- top capture, length queue and packet arbiter
  capture      : boolean;
  capture_offer: packet_t;
  queue_count  : 0..SLOT_MAX;
  queue        : array[0..SLOT_MAX-1] of packet_t;
  remaining    : 0..PACKET_BEATS-1;
  current_slot : slot_t;
  rep_grant    : boolean;
  grant_slot   : slot_t;
  grant_beat   : beat_t;

-- ============================================================================
-- Functions
-- ============================================================================

function PeerLoad(p: peer_t): 0..WINDOW * NODE_COUNT;
var total: 0..WINDOW * NODE_COUNT;
begin
  total := 0;
  for n: node_t do
    total := total + outstanding[p][n];
  end;
  return total;
end;

function Credits(): 0..REQ_FIFO_DEPTH;
begin
  return REQ_FIFO_DEPTH - fifo_count - (credit_pulse ? 1 : 0);
end;

function PacketBeats(single: boolean): 1..PACKET_BEATS;
begin
  return single ? 1 : PACKET_BEATS;
end;

-- The entry whose beat 0 is loaded at the coming edge.
function Closing(e: entry_t): boolean;
begin
  return rep_grant & ready_count > 0
         & slot[ready[0]].beats = 0 & slot[ready[0]].entry = e;
end;

function Quiescent(): boolean;
begin
  return (forall p: peer_t do forall n: node_t do outstanding[p][n] = 0 end end)
         & (forall s: slot_t do slot[s].stage = EMPTY end);
end;

function RequestsHeld(p: peer_t; n: node_t): 0..255;
var held: 0..255;
begin
  held := 0;
  for i := 0 to REQ_FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].peer = p & fifo[i].node = n then
        held := held + 1;
      end;
    end;
  end;

  for e: entry_t do
    if entry[e].valid then
      if entry[e].node = n then
        held := held + entry[e].covered[p];
      end;
    end;
  end;
  return held;
end;

procedure ClearEntry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].node;
  undefine entry[e].mask;
  undefine entry[e].covered;
  entry[e].read := false;
  undefine entry[e].slot;
end;

procedure ClearSlot(s: slot_t);
begin
  slot[s].stage := EMPTY;
  undefine slot[s].entry;
  undefine slot[s].node;
  undefine slot[s].leaf;
  slot[s].child := NO_ROWS;
  slot[s].beats := 0;
end;

procedure RemoveAge(e: entry_t);
var found: boolean;
begin
  found := false;
  for i := 0 to ENTRY_COUNT - 1 do
    if i < age_count then
      if age[i] = e then
        found := true;
      end;
      if found & i + 1 < age_count then
        age[i] := age[i + 1];
      end;
    end;
  end;
  assert found "freed entry missing from the allocation order";
  age_count := age_count - 1;
  undefine age[age_count];
end;

procedure PopReady();
begin
  for i := 0 to SLOT_MAX - 2 do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
end;

procedure PopChild();
begin
  for i := 0 to SLOT_MAX - 2 do
    if i + 1 < child_count then
      child_queue[i] := child_queue[i + 1];
    end;
  end;
  child_count := child_count - 1;
  undefine child_queue[child_count];
end;

procedure PopQueue();
begin
  for i := 0 to SLOT_MAX - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure PopFifo();
begin
  for i := 0 to REQ_FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- ============================================================================
-- One core_clk edge
-- ============================================================================

procedure Deliver(e: entry_rec_t);
var any: boolean;
begin
  any := false;
  for p: peer_t do
    if e.mask[p] then
      any := true;
      assert e.covered[p] > 0 "mask bit without a requester";
      assert e.covered[p] <= outstanding[p][e.node] "reply answers more requests than were made";
      cover "one reply answers a repeat" e.covered[p] = 2;
      outstanding[p][e.node] := outstanding[p][e.node] - e.covered[p];
    else
      assert e.covered[p] = 0 "requester missing from the mask";
    end;
  end;
  assert any "packet with an empty mask";
end;

-- Every decision is taken from the registers as they stand before the edge.
-- The stages read the copies and write the live state.
procedure Clock(allow: boolean);
var
  entry_before : array[entry_t] of entry_rec_t;
  slot_before  : array[slot_t] of slot_rec_t;
  ready_before : 0..SLOT_MAX;
  grant_seen   : boolean;
  grant_slot_seen : slot_t;
  grant_beat_seen : beat_t;
  pending_seen : boolean;
  offer_seen   : packet_t;
  closing      : boolean;
  closing_entry: entry_t;
  bypassed     : boolean;
  row1_due     : boolean;
  offered      : boolean;
  free_slot    : boolean;
  chosen_slot  : slot_t;
  reader_found : boolean;
  reader       : entry_t;
  head         : request_t;
  hit          : boolean;
  hit_entry    : entry_t;
  room         : boolean;
  room_entry   : entry_t;
  h            : slot_t;
  b            : 0..PACKET_BEATS;
  e            : entry_t;
begin
  entry_before := entry;
  slot_before := slot;
  ready_before := ready_count;
  grant_seen := rep_grant;
  if grant_seen then
    grant_slot_seen := grant_slot;
    grant_beat_seen := grant_beat;
  end;
  pending_seen := rep_pending;
  if pending_seen then
    offer_seen := rep_offer;
  end;
  closing := false;
  for f: entry_t do
    if Closing(f) then
      closing := true;
      closing_entry := f;
    end;
  end;

  -- top packet arbiter
  bypassed := false;
  rep_grant := false;
  undefine grant_slot;
  undefine grant_beat;
  if remaining > 0 then
    cover "grant withheld inside a packet" !allow;
    if allow then
      rep_grant := true;
      grant_slot := current_slot;
      grant_beat := PACKET_BEATS - remaining;
      remaining := remaining - 1;
      if remaining = 0 then
        undefine current_slot;
      end;
    end;
  elsif allow & (queue_count > 0 | capture) then
    if queue_count > 0 then
      grant_slot := queue[0].slot;
      remaining := PacketBeats(queue[0].single) - 1;
      PopQueue();
    else
      grant_slot := capture_offer.slot;
      remaining := PacketBeats(capture_offer.single) - 1;
      bypassed := true;
    end;
    cover "grant from the capture register" bypassed;
    rep_grant := true;
    grant_beat := 0;
    if remaining > 0 then
      current_slot := grant_slot;
    end;
  end;

  -- top capture and length queue
  if capture & !bypassed then
    if queue_count = slot_count then
      error "top length queue overflow";
    end;
    queue[queue_count] := capture_offer;
    queue_count := queue_count + 1;
    cover "two packets queued in the top" queue_count = 2;
  end;
  capture := pending_seen;
  if pending_seen then
    capture_offer := offer_seen;
  else
    undefine capture_offer;
  end;

  -- bank arbiter: child rows first, then one node read
  offered := false;
  rep_pending := false;
  undefine rep_offer;
  row1_due := exists s: slot_t do slot_before[s].child = ROW0_SAMPLED end;
  cover "node read held by a child read"
    (row1_due | child_count > 0)
    & exists f: entry_t do entry_before[f].valid & !entry_before[f].read end;
  if row1_due then
    -- row 1 of the group whose row 0 was sampled at the last edge
  elsif child_count > 0 then
    h := child_queue[0];
    assert slot_before[h].stage = RECORD_HELD & slot_before[h].child = NO_ROWS
      "child read for a slot without a record";
    PopChild();
    slot[h].child := ROW0_SAMPLED;
    slot[h].stage := OFFERED;
    offered := true;
    rep_pending := true;
    rep_offer.single := false;
    rep_offer.slot := h;
    ready[ready_count] := h;
    ready_count := ready_count + 1;
  else
    free_slot := false;
    for s: slot_t do
      if !free_slot & s < slot_count & slot_before[s].stage = EMPTY then
        free_slot := true;
        chosen_slot := s;
      end;
    end;
    reader_found := false;
    for i := 0 to ENTRY_COUNT - 1 do
      if !reader_found & i < age_count then
        if !entry_before[age[i]].read then
          reader_found := true;
          reader := age[i];
        end;
      end;
    end;
    cover "entry waits for a reply slot" reader_found & !free_slot;
    if free_slot & reader_found then
      entry[reader].read := true;
      entry[reader].slot := chosen_slot;
      slot[chosen_slot].stage := NODE_READ;
      slot[chosen_slot].entry := reader;
      slot[chosen_slot].node := entry_before[reader].node;
      slot[chosen_slot].child := NO_ROWS;
      slot[chosen_slot].beats := 0;
    end;
  end;

  -- leaf offer from the record written at the last edge
  for s: slot_t do
    if slot_before[s].stage = RECORD_HELD & slot_before[s].leaf then
      if offered then
        error "two packets offered in one cycle";
      end;
      offered := true;
      slot[s].stage := OFFERED;
      rep_pending := true;
      rep_offer.single := true;
      rep_offer.slot := s;
      ready[ready_count] := s;
      ready_count := ready_count + 1;
    end;
  end;

  -- child rows advance, row 1 one edge after row 0
  for s: slot_t do
    if slot_before[s].child = ROW0_SAMPLED then
      slot[s].child := ROW1_SAMPLED;
    elsif slot_before[s].child = ROW1_SAMPLED then
      slot[s].child := ROWS_WRITTEN;
    end;
  end;

  -- node record written into its slot
  for s: slot_t do
    if slot_before[s].stage = NODE_READ then
      slot[s].stage := RECORD_HELD;
      slot[s].leaf := leaf[slot_before[s].node];
      if !slot[s].leaf then
        child_queue[child_count] := s;
        child_count := child_count + 1;
      end;
    end;
  end;

  -- table lookup at the FIFO head
  credit_pulse := false;
  if fifo_count > 0 then
    head := fifo[0];
    hit := false;
    room := false;
    for f: entry_t do
      if entry_before[f].valid then
        if entry_before[f].node = head.node & !(closing & f = closing_entry) then
          hit := true;
          hit_entry := f;
        end;
      else
        room := true;
        room_entry := f;
      end;
    end;

    cover "merge after the node read" hit & entry_before[hit_entry].read;
    cover "repeat from a peer in the mask" hit & entry_before[hit_entry].mask[head.peer];
    cover "closing-cycle lookup allocates"
      closing & !hit & room & entry_before[closing_entry].node = head.node;
    cover "closing-cycle lookup meets a full table"
      closing & !hit & !room & entry_before[closing_entry].node = head.node;
    cover "miss waits on a full table" !hit & !room;
    if hit then
      entry[hit_entry].mask[head.peer] := true;
      entry[hit_entry].covered[head.peer] := entry[hit_entry].covered[head.peer] + 1;
      PopFifo();
      credit_pulse := true;
    elsif room then
      entry[room_entry].valid := true;
      entry[room_entry].node := head.node;
      for p: peer_t do
        entry[room_entry].mask[p] := false;
        entry[room_entry].covered[p] := 0;
      end;
      entry[room_entry].mask[head.peer] := true;
      entry[room_entry].covered[head.peer] := 1;
      entry[room_entry].read := false;
      undefine entry[room_entry].slot;
      age[age_count] := room_entry;
      age_count := age_count + 1;
      PopFifo();
      credit_pulse := true;
    end;
  end;

  -- output register loads the granted beat
  if grant_seen then
    if ready_before = 0 then
      error "grant with no ready packet";
    end;
    h := ready[0];
    b := slot_before[h].beats;
    assert h = grant_slot_seen "packet sent out of offer order";
    assert b = grant_beat_seen "slice and top disagree on the beat";
    assert b < PacketBeats(slot_before[h].leaf) "beat granted past the end of the packet";
    if b = 0 then
      assert slot_before[h].stage = OFFERED "beat 0 of a packet not offered";
    elsif b <= 2 then
      assert slot_before[h].child = ROW1_SAMPLED | slot_before[h].child = ROWS_WRITTEN
        "beat loaded before child row 0 was written";
    else
      assert slot_before[h].child = ROWS_WRITTEN "beat loaded before child row 1 was written";
    end;

    -- The mask is taken from the register before the edge, so a merge
    -- landing on this edge is not in the packet.
    if b = 0 then
      e := slot_before[h].entry;
      assert entry_before[e].valid & entry_before[e].node = slot_before[h].node
        "packet without its table entry";
      Deliver(entry_before[e]);
      ClearEntry(e);
      RemoveAge(e);
    end;

    if b + 1 = PacketBeats(slot_before[h].leaf) then
      ClearSlot(h);
      PopReady();
    else
      slot[h].stage := SENDING;
      slot[h].beats := b + 1;
    end;
  end;
end;

procedure Arrive(p: peer_t; n: node_t);
begin
  fifo[fifo_count].peer := p;
  fifo[fifo_count].node := n;
  fifo_count := fifo_count + 1;
  outstanding[p][n] := outstanding[p][n] + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset slots: 1..SLOT_MAX; leaf_first: boolean; leaf_second: boolean do
  startstate "reset"
  var first: boolean;
  begin
    slot_count := slots;
    first := true;
    for n: node_t do
      leaf[n] := first ? leaf_first : leaf_second;
      first := false;
    end;

    for p: peer_t do
      for n: node_t do
        outstanding[p][n] := 0;
      end;
    end;

    fifo_count := 0;
    undefine fifo;
    credit_pulse := false;

    for e: entry_t do
      ClearEntry(e);
    end;
    age_count := 0;
    undefine age;

    for s: slot_t do
      ClearSlot(s);
    end;
    child_count := 0;
    undefine child_queue;
    ready_count := 0;
    undefine ready;

    rep_pending := false;
    undefine rep_offer;
    capture := false;
    undefine capture_offer;
    queue_count := 0;
    undefine queue;
    remaining := 0;
    undefine current_slot;
    rep_grant := false;
    undefine grant_slot;
    undefine grant_beat;
  end;
end;

-- ============================================================================
-- Clock edges
-- ============================================================================

-- The top may withhold any grant (output FIFO full, another slice granted).
ruleset allow: boolean do
  rule "edge"
    true
  ==>
  begin
    Clock(allow);
  end;

  ruleset p: peer_t; n: node_t do
    rule "edge with request"
      Credits() > 0 & PeerLoad(p) < WINDOW
    ==>
    begin
      Clock(allow);
      Arrive(p, n);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A closing entry is freed on the edge that allocates its successor, so two
-- valid entries never hold one node, closing or not.
invariant "one valid entry per node"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & entry[a].valid & entry[b].valid) -> entry[a].node != entry[b].node
    end
  end;

invariant "mask holds exactly the attached peers"
  forall e: entry_t do
    entry[e].valid ->
      forall p: peer_t do entry[e].mask[p] = (entry[e].covered[p] > 0) end
  end;

-- Every outstanding request sits in exactly one place: the FIFO or the mask
-- of one table entry. Replies are counted when beat 0 is loaded.
invariant "every request accounted for once"
  forall p: peer_t do
    forall n: node_t do
      outstanding[p][n] = RequestsHeld(p, n)
    end
  end;

invariant "entry and slot agree"
  forall e: entry_t do
    (entry[e].valid & entry[e].read) ->
      (slot[entry[e].slot].entry = e
       & (slot[entry[e].slot].stage = NODE_READ
          | slot[entry[e].slot].stage = RECORD_HELD
          | slot[entry[e].slot].stage = OFFERED))
  end;

invariant "only the head packet is part sent"
  forall s: slot_t do
    slot[s].stage = SENDING -> (ready_count > 0 & ready[0] = s)
  end;

liveness "outstanding requests can complete"
  Quiescent();
