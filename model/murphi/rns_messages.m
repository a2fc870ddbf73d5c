-- ============================================================================
-- rns_messages.m : combining protocol at message level
-- ============================================================================

const
  PEER_COUNT     : 2;
  NODE_COUNT     : 2;
  ENTRY_COUNT    : 2;
  PORT_COUNT     : 2;
  PORT_DEPTH     : 2;
  REQ_FIFO_DEPTH : 4;
  LOAD_FIFO_DEPTH: 2;
  OUT_DEPTH      : 2;
  WINDOW         : 2;

type
  peer_t    : scalarset(PEER_COUNT);
  node_t    : scalarset(NODE_COUNT);
  entry_t   : scalarset(ENTRY_COUNT);
  port_t    : scalarset(PORT_COUNT);
  version_t : 0..1;
  count_t   : 0..WINDOW;

  request_t : record
    peer : peer_t;
    node : node_t;
  end;

  entry_state_t : enum { FREE, WAITING, OFFERED, CLOSING };

  entry_rec_t : record
    state   : entry_state_t;
    node    : node_t;
    mask    : array[peer_t] of boolean;
    covered : array[peer_t] of count_t;
    data    : version_t;
  end;

  packet_t : record
    node    : node_t;
    mask    : array[peer_t] of boolean;
    covered : array[peer_t] of count_t;
    data    : version_t;
  end;

  reply_t : record
    node    : node_t;
    data    : version_t;
    covered : count_t;
  end;

  port_queue_t : record
    count : 0..PORT_DEPTH;
    item  : array[0..PORT_DEPTH-1] of request_t;
  end;

  inbox_t : record
    count : 0..WINDOW;
    item  : array[0..WINDOW-1] of reply_t;
  end;

var
  -- software and tree memory
  serve_enable    : boolean;
  stored          : array[node_t] of version_t;

  -- peers
  outstanding     : array[peer_t] of array[node_t] of count_t;
  inbox           : array[peer_t] of inbox_t;

  -- top request route
  port            : array[port_t] of port_queue_t;

  -- top load route
  load_port_count : 0..1;
  load_port       : node_t;

  -- slice request and load FIFOs
  fifo_count      : 0..REQ_FIFO_DEPTH;
  fifo            : array[0..REQ_FIFO_DEPTH-1] of request_t;
  load_fifo_count : 0..LOAD_FIFO_DEPTH;
  load_fifo       : array[0..LOAD_FIFO_DEPTH-1] of node_t;

  -- combining table
  entry           : array[entry_t] of entry_rec_t;

  -- ready packets in offer order
  offer_count     : 0..ENTRY_COUNT;
  offer           : array[0..ENTRY_COUNT-1] of entry_t;

  -- top reply path
  top_pending     : 0..ENTRY_COUNT;
  grants          : 0..ENTRY_COUNT;
  out_count       : 0..OUT_DEPTH;
  out_queue       : array[0..OUT_DEPTH-1] of packet_t;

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

function IsOpen(e: entry_t): boolean;
begin
  return entry[e].state = WAITING | entry[e].state = OFFERED;
end;

function OpenEntryFor(n: node_t): boolean;
begin
  return exists e: entry_t do IsOpen(e) & entry[e].node = n end;
end;

function TableIdle(): boolean;
begin
  return forall e: entry_t do entry[e].state = FREE end;
end;

function RequestPathEmpty(): boolean;
begin
  return fifo_count = 0 & forall q: port_t do port[q].count = 0 end;
end;

function RequestGate(): boolean;
begin
  return serve_enable & load_port_count = 0 & load_fifo_count = 0;
end;

function LoadGate(): boolean;
begin
  return !serve_enable & RequestPathEmpty() & TableIdle()
         & offer_count = 0 & top_pending = 0 & grants = 0 & out_count = 0;
end;

function Quiescent(): boolean;
begin
  return forall p: peer_t do forall n: node_t do outstanding[p][n] = 0 end end;
end;

function RequestsHeld(p: peer_t; n: node_t): 0..255;
var held: 0..255;
begin
  held := 0;
  for q: port_t do
    for i := 0 to PORT_DEPTH - 1 do
      if i < port[q].count then
        if port[q].item[i].peer = p & port[q].item[i].node = n then
          held := held + 1;
        end;
      end;
    end;
  end;

  for i := 0 to REQ_FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].peer = p & fifo[i].node = n then
        held := held + 1;
      end;
    end;
  end;

  for e: entry_t do
    if IsOpen(e) then
      if entry[e].node = n then
        held := held + entry[e].covered[p];
      end;
    end;
  end;

  for i := 0 to OUT_DEPTH - 1 do
    if i < out_count then
      if out_queue[i].node = n then
        held := held + out_queue[i].covered[p];
      end;
    end;
  end;

  for i := 0 to WINDOW - 1 do
    if i < inbox[p].count then
      if inbox[p].item[i].node = n then
        held := held + inbox[p].item[i].covered;
      end;
    end;
  end;
  return held;
end;

procedure ClearEntry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].node;
  undefine entry[e].mask;
  undefine entry[e].covered;
  undefine entry[e].data;
end;

procedure PopFifo();
begin
  for i := 0 to REQ_FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[REQ_FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure CheckNoLoad();
begin
  if load_port_count != 0 | load_fifo_count != 0 then
    error "request reaches the table while a load is in flight";
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  serve_enable := false;
  for n: node_t do
    stored[n] := 0;
  end;

  for p: peer_t do
    for n: node_t do
      outstanding[p][n] := 0;
    end;
    inbox[p].count := 0;
    undefine inbox[p].item;
  end;

  for q: port_t do
    port[q].count := 0;
    undefine port[q].item;
  end;

  load_port_count := 0;
  undefine load_port;
  fifo_count := 0;
  undefine fifo;
  load_fifo_count := 0;
  undefine load_fifo;

  for e: entry_t do
    ClearEntry(e);
  end;

  offer_count := 0;
  undefine offer;
  top_pending := 0;
  grants := 0;
  out_count := 0;
  undefine out_queue;
end;

-- ============================================================================
-- Software
-- ============================================================================

rule "serve_enable set"
  !serve_enable
==>
begin
  serve_enable := true;
end;

rule "serve_enable cleared"
  serve_enable
==>
begin
  serve_enable := false;
end;

-- ============================================================================
-- Peers
-- ============================================================================

ruleset p: peer_t; n: node_t; q: port_t do
  rule "peer sends request"
    RequestGate() & PeerLoad(p) < WINDOW & port[q].count < PORT_DEPTH
  ==>
  begin
    port[q].item[port[q].count].peer := p;
    port[q].item[port[q].count].node := n;
    port[q].count := port[q].count + 1;
    outstanding[p][n] := outstanding[p][n] + 1;
  end;
end;

ruleset p: peer_t do
  rule "peer receives reply"
    inbox[p].count > 0
  ==>
  var reply: reply_t;
  begin
    reply := inbox[p].item[0];
    if outstanding[p][reply.node] = 0 then
      error "reply for a node the peer has not requested";
    end;
    assert reply.covered > 0 "reply answers no request";
    assert reply.covered <= outstanding[p][reply.node] "reply answers more requests than were made";
    cover "one reply answers a repeat" reply.covered = 2;
    outstanding[p][reply.node] := outstanding[p][reply.node] - reply.covered;

    for i := 0 to WINDOW - 2 do
      inbox[p].item[i] := inbox[p].item[i + 1];
    end;
    undefine inbox[p].item[WINDOW - 1];
    inbox[p].count := inbox[p].count - 1;
  end;
end;

-- ============================================================================
-- Top request route
-- ============================================================================

ruleset q: port_t do
  rule "route request to slice"
    port[q].count > 0 & fifo_count < REQ_FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count] := port[q].item[0];
    fifo_count := fifo_count + 1;

    for i := 0 to PORT_DEPTH - 2 do
      port[q].item[i] := port[q].item[i + 1];
    end;
    undefine port[q].item[PORT_DEPTH - 1];
    port[q].count := port[q].count - 1;
  end;
end;

-- ============================================================================
-- Tree load
-- ============================================================================

ruleset n: node_t do
  rule "loader sends record"
    LoadGate() & load_port_count = 0
  ==>
  begin
    load_port := n;
    load_port_count := 1;
  end;
end;

rule "route load to slice"
  load_port_count > 0 & load_fifo_count < LOAD_FIFO_DEPTH
==>
begin
  load_fifo[load_fifo_count] := load_port;
  load_fifo_count := load_fifo_count + 1;
  undefine load_port;
  load_port_count := 0;
end;

rule "load written to bank"
  load_fifo_count > 0
==>
var n: node_t;
begin
  if fifo_count != 0 | !TableIdle() | offer_count != 0 then
    error "load written while the slice holds requests";
  end;

  n := load_fifo[0];
  stored[n] := 1 - stored[n];

  for i := 0 to LOAD_FIFO_DEPTH - 2 do
    if i + 1 < load_fifo_count then
      load_fifo[i] := load_fifo[i + 1];
    end;
  end;
  load_fifo_count := load_fifo_count - 1;
  undefine load_fifo[load_fifo_count];
end;

-- ============================================================================
-- Combining table
-- ============================================================================

ruleset e: entry_t do
  rule "lookup hits open entry"
    fifo_count > 0 & IsOpen(e) & entry[e].node = fifo[0].node
  ==>
  var p: peer_t;
  begin
    CheckNoLoad();
    p := fifo[0].peer;
    cover "repeat from a peer in the mask" entry[e].mask[p];
    entry[e].mask[p] := true;
    entry[e].covered[p] := entry[e].covered[p] + 1;
    PopFifo();
  end;

  -- A closing entry no longer matches, so a lookup for its node lands here.
  rule "lookup misses and allocates"
    fifo_count > 0 & entry[e].state = FREE & !OpenEntryFor(fifo[0].node)
  ==>
  begin
    CheckNoLoad();
    cover "miss beside the closing entry of the node"
      exists f: entry_t do entry[f].state = CLOSING & entry[f].node = fifo[0].node end;
    entry[e].state := WAITING;
    entry[e].node := fifo[0].node;
    for p: peer_t do
      entry[e].mask[p] := false;
      entry[e].covered[p] := 0;
    end;
    entry[e].mask[fifo[0].peer] := true;
    entry[e].covered[fifo[0].peer] := 1;
    PopFifo();
  end;

  rule "node read and packet offered"
    entry[e].state = WAITING
  ==>
  begin
    entry[e].data := stored[entry[e].node];
    entry[e].state := OFFERED;
    offer[offer_count] := e;
    offer_count := offer_count + 1;
    top_pending := top_pending + 1;
  end;

  rule "entry freed"
    entry[e].state = CLOSING
  ==>
  begin
    ClearEntry(e);
  end;
end;

-- ============================================================================
-- Reply path
-- ============================================================================

rule "top grants packet"
  top_pending > 0 & out_count + grants < OUT_DEPTH
==>
begin
  top_pending := top_pending - 1;
  grants := grants + 1;
end;

-- The mask is copied when the grant is seen. Any merge after this point must
-- miss, because the copy has already been taken.
rule "slice loads granted packet"
  grants > 0
==>
var e: entry_t;
begin
  if offer_count = 0 then
    error "grant with no ready packet";
  end;
  e := offer[0];
  assert entry[e].state = OFFERED "granted entry not offered";

  out_queue[out_count].node := entry[e].node;
  out_queue[out_count].mask := entry[e].mask;
  out_queue[out_count].covered := entry[e].covered;
  out_queue[out_count].data := entry[e].data;
  out_count := out_count + 1;
  entry[e].state := CLOSING;

  for i := 0 to ENTRY_COUNT - 2 do
    if i + 1 < offer_count then
      offer[i] := offer[i + 1];
    end;
  end;
  offer_count := offer_count - 1;
  undefine offer[offer_count];
  grants := grants - 1;
end;

rule "reply port transfer"
  out_count > 0
==>
var packet: packet_t;
begin
  packet := out_queue[0];
  if packet.data != stored[packet.node] then
    error "reply carries a stale record";
  end;
  cover "reply after a reload" packet.data = 1;
  cover "reply to both peers" forall p: peer_t do packet.mask[p] end;

  for p: peer_t do
    if packet.mask[p] then
      assert packet.covered[p] > 0 "mask bit without a requester";
      if inbox[p].count = WINDOW then
        error "more replies in flight than requests";
      end;
      inbox[p].item[inbox[p].count].node := packet.node;
      inbox[p].item[inbox[p].count].data := packet.data;
      inbox[p].item[inbox[p].count].covered := packet.covered[p];
      inbox[p].count := inbox[p].count + 1;
    else
      assert packet.covered[p] = 0 "requester missing from the mask";
    end;
  end;

  for i := 0 to OUT_DEPTH - 2 do
    out_queue[i] := out_queue[i + 1];
  end;
  undefine out_queue[OUT_DEPTH - 1];
  out_count := out_count - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one open entry per node"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & IsOpen(a) & IsOpen(b)) -> entry[a].node != entry[b].node
    end
  end;

invariant "open mask holds exactly the attached peers"
  forall e: entry_t do
    IsOpen(e) ->
      forall p: peer_t do entry[e].mask[p] = (entry[e].covered[p] > 0) end
  end;

-- Every outstanding request sits in exactly one place: a port, the slice FIFO,
-- an open entry, a packet on the reply path or a peer's inbox.
invariant "every request accounted for once"
  forall p: peer_t do
    forall n: node_t do
      outstanding[p][n] = RequestsHeld(p, n)
    end
  end;

cover "miss waits on a full table"
  fifo_count > 0 & !OpenEntryFor(fifo[0].node)
  & forall e: entry_t do entry[e].state != FREE end;

liveness "outstanding requests can complete"
  Quiescent();
