-- Frame contexts, bitmap slots and packet replay of one stream, at message level.

const
  N: 2;                                 -- payload packets per frame
  NUM_BLOCKS: 3;
  NUM_LANES: 2;
  NUM_CONTEXTS: 3;
  BURSTS: 1;                            -- bursts per payload packet
  QUEUE: 3;                             -- operations of one packet
  OUTSTANDING: 1;                       -- bursts the write master holds

type
  pid_t: 0..N + 1;
  kind_t: 0..N + 1;
  block_t: 1..NUM_BLOCKS;
  newest_t: 0..NUM_BLOCKS;
  ctx_t: scalarset(NUM_CONTEXTS);
  slot_t: scalarset(2);
  lane_t: scalarset(NUM_LANES);
  count_t: 0..N + 2;
  lanes_t: 0..NUM_LANES;
  out_t: 0..OUTSTANDING;
  left_t: 0..BURSTS;
  qn_t: 0..QUEUE;

  op_t: enum { OP_BIND, OP_RETIRE, OP_CHECK, OP_MARK };

  pk_t: record
    op: op_t;
    ctx: ctx_t;
    pid: pid_t;
    lane: lane_t;
    block: block_t;
  end;

  state_t: enum { FREE, LIVE, RETIRING };

  context_t: record
    st: state_t;
    block: block_t;
    slot: slot_t;
    present: count_t;
    full: boolean;                      -- every bit was set at retirement
  end;

  phase_t: enum { L_IDLE, L_CHECK, L_WRITE, L_FINAL };   -- L_FINAL holds a duplicate

  lane_rec_t: record
    ph: phase_t;
    ctx: ctx_t;
    pid: pid_t;
    block: block_t;
    left: left_t;
  end;

  life_t: enum { UNSEEN, STARTED, DONE };

  frame_t: record
    life: life_t;
    good: array [pid_t] of boolean;     -- packets written in full and reported good
    out: out_t;                         -- bursts without a B response
  end;

var
  -- PARSER
  newest: newest_t;
  pk: array [0..QUEUE - 1] of pk_t;
  pk_n: qn_t;

  -- LANES
  lane: array [lane_t] of lane_rec_t;

  -- HOLE MAP
  hm: array [ctx_t] of context_t;
  in_lanes: array [ctx_t] of lanes_t;
  bits: array [slot_t] of array [pid_t] of boolean;

  -- WRITE MASTER
  wm_out: array [ctx_t] of out_t;

  -- ENVIRONMENT AND OBSERVER
  frame: array [block_t] of frame_t;
  owner: array [slot_t] of block_t;

-- HELPERS

function parser_hit(b: block_t): boolean;
begin
  for c: ctx_t do
    if hm[c].st = LIVE then
      if hm[c].block = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function live_contexts(): 0..NUM_CONTEXTS;
var n: 0..NUM_CONTEXTS;
begin
  n := 0;
  for c: ctx_t do
    if hm[c].st = LIVE then
      n := n + 1;
    end;
  end;
  return n;
end;

function total_out(): 0..OUTSTANDING * NUM_CONTEXTS;
var n: 0..OUTSTANDING * NUM_CONTEXTS;
begin
  n := 0;
  for c: ctx_t do
    n := n + wm_out[c];
  end;
  return n;
end;

function slot_used(s: slot_t): boolean;
begin
  for c: ctx_t do
    if hm[c].st = LIVE then
      if hm[c].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function bit_count(s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: pid_t do
    if bits[s][p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function settled(): boolean;
begin
  if pk_n != 0 then
    return false;
  end;
  for i: lane_t do
    if lane[i].ph != L_IDLE then
      return false;
    end;
  end;
  for c: ctx_t do
    if hm[c].st = RETIRING | wm_out[c] != 0 then
      return false;
    end;
    if hm[c].st = LIVE & hm[c].present = N + 2 then
      return false;
    end;
  end;
  return true;
end;

procedure push(op: op_t; c: ctx_t; p: pid_t; l: lane_t; b: block_t);
begin
  assert pk_n < QUEUE "parser queue overflow";
  pk[pk_n].op := op;
  pk[pk_n].ctx := c;
  pk[pk_n].pid := p;
  pk[pk_n].lane := l;
  pk[pk_n].block := b;
  pk_n := pk_n + 1;
end;

procedure pop();
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < pk_n then
      pk[i] := pk[i + 1];
    end;
  end;
  pk_n := pk_n - 1;
  undefine pk[pk_n];
end;

procedure clear_lane(i: lane_t);
begin
  lane[i].ph := L_IDLE;
  undefine lane[i].ctx;
  undefine lane[i].pid;
  undefine lane[i].block;
  undefine lane[i].left;
end;

-- A duplicate only raises DROP, so its ID and block are forgotten.
procedure drop(i: lane_t);
begin
  lane[i].ph := L_FINAL;
  undefine lane[i].pid;
  undefine lane[i].block;
  undefine lane[i].left;
end;

procedure release(c: ctx_t);
begin
  undefine owner[hm[c].slot];
  undefine hm[c].slot;
end;

-- A retired frame's verdict is fixed here, so its packets are no longer tracked.
procedure retire(c: ctx_t);
var b: block_t;
begin
  b := hm[c].block;
  hm[c].st := RETIRING;
  hm[c].full := hm[c].present = N + 2;
  for p: pid_t do
    assert frame[b].good[p] | !hm[c].full "full context with a packet missing";
  end;
  undefine frame[b].good;
  release(c);
end;

procedure frame_done(c: ctx_t; incomplete: boolean);
var b: block_t;
begin
  b := hm[c].block;
  assert frame[b].life = STARTED "FRAME_DONE twice or without FRAME_START";
  assert frame[b].out = 0 "FRAME_DONE before the last B response";
  for i: lane_t do
    if lane[i].ph = L_WRITE then
      assert lane[i].block != b "FRAME_DONE while a packet of the frame may still commit";
    end;
  end;
  if !incomplete & hm[c].st = LIVE then
    for p: pid_t do
      assert frame[b].good[p] "frame reported complete with a packet missing";
    end;
  end;
  frame[b].life := DONE;
  undefine frame[b].good;
  undefine frame[b].out;
  hm[c].st := FREE;
  undefine hm[c].block;
  undefine hm[c].present;
  undefine hm[c].full;
end;

procedure set_bit(c: ctx_t; p: pid_t; b: block_t);
begin
  assert hm[c].block = b "bit set in a context bound to another frame";
  assert owner[hm[c].slot] = b "bit set in a slot owned by another frame";
  if !bits[hm[c].slot][p] then
    bits[hm[c].slot][p] := true;
    hm[c].present := hm[c].present + 1;
  end;
  frame[b].good[p] := true;
end;

-- START

startstate
begin
  newest := 0;
  for c: ctx_t do
    hm[c].st := FREE;
    undefine hm[c].block;
    undefine hm[c].slot;
    undefine hm[c].present;
    undefine hm[c].full;
    in_lanes[c] := 0;
    wm_out[c] := 0;
    end;
  undefine pk;
  pk_n := 0;
  for i: lane_t do
    clear_lane(i);
  end;
  undefine bits;
  for b: block_t do
    frame[b].life := UNSEEN;
    undefine frame[b].good;
    undefine frame[b].out;
    end;
  undefine owner;
end;

-- PARSER

-- The parser takes a packet once the operations of the one before have been
-- accepted, so its view of the contexts is the hole map's. A completion can
-- still overtake the operations of the packet. A packet of the next block
-- binds a context (c), whatever its kind, and a payload packet takes an idle
-- lane (l). Packets of finished blocks are dropped at once and are left out.
ruleset b: block_t; k: kind_t; c: ctx_t; l: lane_t do
  rule "packet"
    pk_n = 0
    & (parser_hit(b) ? (hm[c].st = LIVE & hm[c].block = b) : (b = newest + 1 & hm[c].st = FREE))
    & ((k >= 1 & k <= N) ? lane[l].ph = L_IDLE : true)
  ==>
  var old: ctx_t;
  var found: boolean;
  begin
    if hm[c].st = FREE then
      if live_contexts() = 2 then
        found := false;
        for o: ctx_t do
          if hm[o].st = LIVE then
            if !found then
              old := o;
              found := true;
            elsif hm[o].block < hm[old].block then
              old := o;
            end;
          end;
        end;
        push(OP_RETIRE, old, 0, l, b);
      end;
      push(OP_BIND, c, 0, l, b);
      newest := b;
    end;
    if k = 0 | k = N + 1 then
      push(OP_MARK, c, k, l, b);
    else
      lane[l].ph := L_CHECK;
      lane[l].ctx := c;
      lane[l].pid := k;
      lane[l].block := b;
      push(OP_CHECK, c, k, l, b);
    end;
  end;
end;

-- HOLE MAP, PARSER OPERATIONS

ruleset s: slot_t do
  rule "bind"
    pk_n > 0 & pk[0].op = OP_BIND & !slot_used(s)
  ==>
  var op: pk_t;
  begin
    op := pk[0];
    pop();
    assert hm[op.ctx].st = FREE "BIND of a context in use";
    assert wm_out[op.ctx] = 0 "BIND clears bursts still in flight";
    hm[op.ctx].st := LIVE;
    hm[op.ctx].block := op.block;
    hm[op.ctx].slot := s;
    hm[op.ctx].present := 0;
    for p: pid_t do
      bits[s][p] := false;
    end;
    owner[s] := op.block;
    assert frame[op.block].life = UNSEEN "block bound twice";
    frame[op.block].life := STARTED;
    frame[op.block].out := 0;
    for p: pid_t do
      frame[op.block].good[p] := false;
    end;
  end;
end;

rule "bind without a slot"
  pk_n > 0 & pk[0].op = OP_BIND & live_contexts() >= 2
==>
begin
  error "no bitmap slot at BIND";
end;

rule "operation"
  pk_n > 0 & pk[0].op != OP_BIND
==>
var op: pk_t;
begin
  op := pk[0];
  pop();
  switch op.op
  case OP_RETIRE:
    if hm[op.ctx].st = LIVE then
      retire(op.ctx);
    end;
  case OP_CHECK:
    assert lane[op.lane].ph = L_CHECK "CHECK answer to a lane that waits for none";
    in_lanes[op.ctx] := in_lanes[op.ctx] + 1;
    if hm[op.ctx].st = LIVE then
      assert hm[op.ctx].block = op.block "CHECK of a context bound to another frame";
      if bits[hm[op.ctx].slot][op.pid] then
        drop(op.lane);
      else
        lane[op.lane].ph := L_WRITE;
        lane[op.lane].left := BURSTS;
      end;
    else
      -- Completed while the CHECK was on its way, so answered as a duplicate.
      drop(op.lane);
    end;
  case OP_MARK:
    if hm[op.ctx].st = LIVE then
      set_bit(op.ctx, op.pid, op.block);
    end;
  end;
end;

-- LANES

ruleset i: lane_t do
  rule "commit burst"
    lane[i].ph = L_WRITE & lane[i].left > 0 & total_out() < OUTSTANDING
  ==>
  var c: ctx_t;
  begin
    c := lane[i].ctx;
    assert hm[c].st != FREE "burst committed for a finished context";
    assert hm[c].block = lane[i].block "burst counted for another frame";
    wm_out[c] := wm_out[c] + 1;
    frame[lane[i].block].out := frame[lane[i].block].out + 1;
    lane[i].left := lane[i].left - 1;
  end;

  -- The last beat and the lane's hs are one step, since nothing in the hole
  -- map can tell them apart.
  rule "good hs"
    lane[i].ph = L_WRITE & lane[i].left = 0
  ==>
  var c: ctx_t;
  begin
    c := lane[i].ctx;
    assert in_lanes[c] > 0 "hs without a counted CHECK";
    in_lanes[c] := in_lanes[c] - 1;
    assert hm[c].st != FREE "good packet of a finished context";
    if hm[c].st = LIVE then
      set_bit(c, lane[i].pid, lane[i].block);
    else
      assert hm[c].block = lane[i].block "late packet counted for another frame";
    end;
    clear_lane(i);
  end;

  rule "bad flag or fault hs"
    lane[i].ph = L_WRITE
  ==>
  var c: ctx_t;
  begin
    c := lane[i].ctx;
    assert in_lanes[c] > 0 "hs without a counted CHECK";
    in_lanes[c] := in_lanes[c] - 1;
    clear_lane(i);
  end;

  rule "duplicate hs"
    lane[i].ph = L_FINAL
  ==>
  var c: ctx_t;
  begin
    c := lane[i].ctx;
    assert in_lanes[c] > 0 "hs without a counted CHECK";
    in_lanes[c] := in_lanes[c] - 1;
    clear_lane(i);
  end;
end;

-- WRITE MASTER

ruleset c: ctx_t do
  rule "B response"
    wm_out[c] > 0
  ==>
  var b: block_t;
  begin
    assert hm[c].st != FREE "B response for a finished context";
    b := hm[c].block;
    wm_out[c] := wm_out[c] - 1;
    frame[b].out := frame[b].out - 1;
  end;
end;

-- HOLE MAP, COMPLETION AND RETIREMENT

ruleset c: ctx_t do
  rule "complete"
    hm[c].st = LIVE & hm[c].present = N + 2 & wm_out[c] = 0 & in_lanes[c] = 0
  ==>
  begin
    release(c);
    frame_done(c, false);
  end;

  rule "retired done"
    hm[c].st = RETIRING & wm_out[c] = 0 & in_lanes[c] = 0
  ==>
  begin
    frame_done(c, !hm[c].full);
  end;
end;

-- RESEND TIMER AND HOLE SCAN

-- The scan is one step here. Its overlap with sets is in hole_pipe.m.
ruleset c: ctx_t do
  rule "timeout and scan"
    hm[c].st = LIVE
  ==>
  begin
    assert owner[hm[c].slot] = hm[c].block "scan reads a slot of another frame";
    for p: pid_t do
      if !bits[hm[c].slot][p] then
        assert !frame[hm[c].block].good[p] "RESEND of a packet that is present";
      end;
    end;
  end;
end;

-- A settled stream may rest, so that the deadlock check flags only a stuck one.
rule "rest"
  settled()
==>
begin
end;

-- PROPERTIES

invariant "a slot has one owner"
  forall c1: ctx_t do forall c2: ctx_t do
    (c1 != c2 & hm[c1].st = LIVE & hm[c2].st = LIVE) -> hm[c1].slot != hm[c2].slot
  end end;

invariant "at most two live contexts"
  live_contexts() <= 2;

invariant "present count matches the bits"
  forall c: ctx_t do
    hm[c].st = LIVE -> hm[c].present = bit_count(hm[c].slot)
  end;

invariant "a set bit is a good packet of the slot's frame"
  forall c: ctx_t do forall p: pid_t do
    (hm[c].st = LIVE & bits[hm[c].slot][p]) -> frame[hm[c].block].good[p]
  end end;

-- From every state the stream can drain: every retired or full context has
-- reported FRAME_DONE and nothing is left in the parser, the lanes or the
-- write master.
liveness "settles" settled();
