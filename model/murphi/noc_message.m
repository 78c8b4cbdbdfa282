-- Porthcawl-NOC message model

-- Three tiles in a row: chiplet A on tile 0, a shared target on tile 1 and
-- chiplet B on tile 2. A and B send requests to each other and to the target.
-- Every move is one flit or one credit; the order between moves is free.

const
  TILES: 3;
  TARGET: 1;
  RESET_TILE: 2;
  DENY_TILE: 0;
  TWO_REQUEST_TILE: 0;
  MESH_DEPTH: 1;
  LOCAL_DEPTH: 2;
  CHIPLET_DEPTH: 1;
  MAX_OUTSTANDING: 2;
  RESETS: 1;
  GENERATIONS: 2;

  -- ports of the model's row
  LOCAL: 0;
  WEST: 1;
  EAST: 2;
  NOBODY: 3;

type
  tile_t: 0..TILES-1;
  port_t: 0..2;
  owner_t: 0..3;
  vc_t: 0..1;
  kind_t: enum { HEAD, TAIL, SINGLE };
  op_t: enum { RD, WR, DATA, ACK, ERR };
  gen_t: 0..GENERATIONS-1;
  tag_t: 0..MAX_OUTSTANDING-1;
  count_t: 0..LOCAL_DEPTH;

  -- tails carry only kind and bad; head fields stay undefined on them
  flit_t: record
    kind: kind_t;
    op: op_t;
    src: tile_t;
    dst: tile_t;
    gen: gen_t;
    tag: tag_t;
    bad: boolean;
  end;

  queue_t: record
    slots: array[0..LOCAL_DEPTH-1] of flit_t;
    count: count_t;
    open: boolean;
  end;

  request_t: record
    valid: boolean;
    dst: tile_t;
    op: op_t;
    receiving: boolean;
    orphan: boolean;
  end;

  chiplet_t: record
    out: array[tag_t] of request_t;
    send_tail: boolean;
    credit: array[vc_t] of count_t;
    serving: boolean;
    ready: boolean;
    sent_head: boolean;
    serve_src: tile_t;
    serve_op: op_t;
    serve_gen: gen_t;
    serve_tag: tag_t;
    serve_bad: boolean;
  end;

var
  buf: array[tile_t] of array[port_t] of array[vc_t] of queue_t;
  owner: array[tile_t] of array[port_t] of array[vc_t] of owner_t;
  credit: array[tile_t] of array[port_t] of array[vc_t] of count_t;
  returning: array[tile_t] of array[port_t] of array[vc_t] of count_t;
  egress: array[tile_t] of array[vc_t] of queue_t;
  chiplet: array[tile_t] of chiplet_t;
  errq: array[tile_t] of queue_t;
  outstanding: array[tile_t] of array[vc_t] of count_t;
  mon_open: array[tile_t] of array[vc_t] of boolean;
  mon_drop: array[tile_t] of array[vc_t] of boolean;
  close_pending: array[tile_t] of array[vc_t] of boolean;
  discard: array[tile_t] of array[vc_t] of boolean;
  link_up: array[tile_t] of boolean;
  gen: array[tile_t] of gen_t;
  resets_left: 0..RESETS;

-- topology

function has_port(t: tile_t; p: port_t): boolean;
begin
  if p = WEST then return t > 0; end;
  if p = EAST then return t < TILES-1; end;
  return true;
end;

function neighbour(t: tile_t; p: port_t): tile_t;
begin
  if p = WEST then return t-1; end;
  return t+1;
end;

function opposite(p: port_t): port_t;
begin
  if p = WEST then return EAST; end;
  return WEST;
end;

function route(t: tile_t; d: tile_t): port_t;
begin
  if d > t then return EAST; end;
  if d < t then return WEST; end;
  return LOCAL;
end;

function capacity(p: port_t): count_t;
begin
  if p = LOCAL then return LOCAL_DEPTH; end;
  return MESH_DEPTH;
end;

function held(t: tile_t; v: vc_t): count_t;
begin
  if v = 0 then return errq[t].count; end;
  return 0;
end;

function is_requester(t: tile_t): boolean;
begin
  return t != TARGET;
end;

-- queues, with a framing check on every write

procedure push(var q: queue_t; f: flit_t; limit: count_t);
begin
  assert q.count < limit "write to a full buffer";
  if f.kind = TAIL then
    assert q.open "tail written with no open packet";
    q.open := false;
  else
    assert !q.open "head written inside an open packet";
    q.open := f.kind = HEAD;
  end;
  q.slots[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..LOCAL_DEPTH-2 do
    q.slots[i] := q.slots[i+1];
  end;
  undefine q.slots[LOCAL_DEPTH-1];
  q.count := q.count - 1;
end;

procedure empty(var q: queue_t);
begin
  undefine q.slots;
  q.count := 0;
  q.open := false;
end;

function make_head(k: kind_t; o: op_t; s: tile_t; d: tile_t; g: gen_t; tg: tag_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := k;
  f.op := o;
  f.src := s;
  f.dst := d;
  f.gen := g;
  f.tag := tg;
  f.bad := false;
  return f;
end;

function make_tail(b: boolean): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := TAIL;
  f.bad := b;
  return f;
end;

-- slot credits follow live occupancy; a release is never held back, so it
-- is folded into the move that frees the slot
procedure release(t: tile_t);
begin
  if link_up[t] then
    for v: vc_t do
      outstanding[t][v] := LOCAL_DEPTH - buf[t][LOCAL][v].count - held(t, v);
      chiplet[t].credit[v] := outstanding[t][v];
    end;
  end;
end;

-- monitor on the local input

procedure write_local(t: tile_t; v: vc_t; f: flit_t);
begin
  assert buf[t][LOCAL][v].count + held(t, v) < LOCAL_DEPTH "local slot not covered by a credit";
  push(buf[t][LOCAL][v], f, LOCAL_DEPTH);
end;

procedure monitor_in(t: tile_t; v: vc_t; f: flit_t; deny: boolean);
var answer: flit_t;
    g: flit_t;
begin
  assert chiplet[t].credit[v] > 0 "chiplet sent without a slot credit";
  chiplet[t].credit[v] := chiplet[t].credit[v] - 1;
  outstanding[t][v] := outstanding[t][v] - 1;
  if f.kind = TAIL then
    assert mon_open[t][v] "monitor saw a tail with no open packet";
    mon_open[t][v] := false;
    if mon_drop[t][v] then
      mon_drop[t][v] := false;
    else
      write_local(t, v, f);
    end;
  else
    assert !mon_open[t][v] "monitor saw a head inside an open packet";
    mon_open[t][v] := f.kind = HEAD;
    if deny then
      -- the denied head keeps its slot through the error queue entry
      assert v = 0 "response denied";
      answer := make_head(SINGLE, ERR, f.dst, t, gen[t], f.tag);
      push(errq[t], answer, LOCAL_DEPTH);
      mon_drop[t][v] := f.kind = HEAD;
    else
      g := f;
      if v = 0 then
        g.gen := gen[t];
      end;
      write_local(t, v, g);
    end;
  end;
  release(t);
end;

-- router

-- Credits travel back only on the reset tile's egress loop, which the reset
-- cuts. Every other credit lands in the same move that frees its slot.
procedure give_credit(t: tile_t; o: port_t; v: vc_t);
begin
  if t = RESET_TILE & o = LOCAL then
    returning[t][o][v] := returning[t][o][v] + 1;
  else
    credit[t][o][v] := credit[t][o][v] + 1;
  end;
end;

function out_port(t: tile_t; p: port_t; v: vc_t): port_t;
begin
  if buf[t][p][v].slots[0].kind = TAIL then
    for o: port_t do
      if owner[t][o][v] = p then
        return o;
      end;
    end;
    error "tail at an input that owns no output";
  end;
  return route(t, buf[t][p][v].slots[0].dst);
end;

function local_output_ready(t: tile_t; v: vc_t; f: flit_t): boolean;
begin
  if !link_up[t] then
    -- the closing tail goes into local input VC 1 ahead of any sink answer
    if v = 0 & f.kind != TAIL then
      return !close_pending[t][1] & buf[t][LOCAL][1].count + outstanding[t][1] < LOCAL_DEPTH;
    end;
    return true;
  end;
  if discard[t][v] then
    return true;
  end;
  if v = 1 & f.kind != TAIL then
    if f.gen != gen[t] then
      return true;
    end;
  end;
  return credit[t][LOCAL][v] > 0;
end;

function can_forward(t: tile_t; p: port_t; v: vc_t): boolean;
var o: port_t;
begin
  if !has_port(t, p) | buf[t][p][v].count = 0 then
    return false;
  end;
  o := out_port(t, p, v);
  if buf[t][p][v].slots[0].kind != TAIL & owner[t][o][v] != NOBODY then
    return false;
  end;
  if o = LOCAL then
    return local_output_ready(t, v, buf[t][p][v].slots[0]);
  end;
  return credit[t][o][v] > 0;
end;

-- a chiplet takes every response in the move that delivers it
procedure take_response(t: tile_t; f: flit_t);
var tg: tag_t;
begin
    if f.kind = TAIL then
      assert exists i: tag_t do chiplet[t].out[i].valid & chiplet[t].out[i].receiving end
        "response tail not expected";
      for i: tag_t do
        if chiplet[t].out[i].valid & chiplet[t].out[i].receiving then
          tg := i;
        end;
      end;
      undefine chiplet[t].out[tg];
      chiplet[t].out[tg].valid := false;
    else
      assert f.dst = t "response delivered to the wrong chiplet";
      assert f.gen = gen[t] "stale response passed the generation filter";
      tg := f.tag;
      assert chiplet[t].out[tg].valid "response with no request outstanding";
      assert !chiplet[t].out[tg].orphan "response to a request lost in a reset";
      assert chiplet[t].out[tg].dst = f.src "response from the wrong tile";
      assert !chiplet[t].out[tg].receiving "second response head";
      assert f.op = ERR
             | (f.op = DATA & chiplet[t].out[tg].op = RD)
             | (f.op = ACK & chiplet[t].out[tg].op = WR) "response of the wrong kind";
      if f.kind = HEAD then
        chiplet[t].out[tg].receiving := true;
      else
        undefine chiplet[t].out[tg];
        chiplet[t].out[tg].valid := false;
      end;
    end;
end;

procedure deliver_local(t: tile_t; v: vc_t; f: flit_t);
var answer: flit_t;
begin
  if !link_up[t] then
    -- link-down sink answers request heads on VC 1
    if v = 0 & f.kind != TAIL then
      answer := make_head(SINGLE, ERR, t, f.src, f.gen, f.tag);
      push(buf[t][LOCAL][1], answer, LOCAL_DEPTH);
    end;

    -- a packet that starts in the sink ends there, even if the link comes up first
    discard[t][v] := f.kind = HEAD;
  elsif discard[t][v] then
    assert f.kind = TAIL "packet under discard did not end with a tail";
    discard[t][v] := false;
  elsif v = 1 & f.kind != TAIL & f.gen != gen[t] then
    discard[t][v] := f.kind = HEAD;
  else
    assert credit[t][LOCAL][v] > 0 "local output sent without a chiplet credit";
    credit[t][LOCAL][v] := credit[t][LOCAL][v] - 1;
    push(egress[t][v], f, CHIPLET_DEPTH);
    if v = 1 then
      take_response(t, f);
      pop(egress[t][v]);
      give_credit(t, LOCAL, v);
    end;
  end;
end;

ruleset t: tile_t; p: port_t; v: vc_t do
  rule "forward"
    can_forward(t, p, v)
  ==>
  var f: flit_t;
      o: port_t;
  begin
    f := buf[t][p][v].slots[0];
    o := out_port(t, p, v);
    if f.kind = HEAD then
      owner[t][o][v] := p;
    elsif f.kind = TAIL then
      owner[t][o][v] := NOBODY;
    end;
    if o = LOCAL then
      deliver_local(t, v, f);
    else
      credit[t][o][v] := credit[t][o][v] - 1;
      push(buf[neighbour(t, o)][opposite(o)][v], f, MESH_DEPTH);
    end;
    pop(buf[t][p][v]);
    if p != LOCAL then
      give_credit(neighbour(t, p), opposite(p), v);
    end;
    release(t);
  end;
end;

ruleset t: tile_t do
  rule "error queue to local output"
    errq[t].count > 0 & owner[t][LOCAL][1] = NOBODY
    & local_output_ready(t, 1, errq[t].slots[0])
  ==>
  begin
    deliver_local(t, 1, errq[t].slots[0]);
    pop(errq[t]);
    release(t);
  end;
end;

ruleset t: tile_t; o: port_t; v: vc_t do
  rule "credit returns"
    returning[t][o][v] > 0
  ==>
  begin
    returning[t][o][v] := returning[t][o][v] - 1;
    credit[t][o][v] := credit[t][o][v] + 1;
  end;
end;


-- chiplets

function free_tag(t: tile_t): tag_t;
begin
  for i: tag_t do
    if !chiplet[t].out[i].valid then
      return i;
    end;
  end;
  error "no free tag";
end;

-- The chiplets write only to the target and read from each other, and only
-- the requests of DENY_TILE to the target are denied. make model checks one
-- copy with DENY_TILE at A and one with it at B, the reset tile. Other
-- choices would take a run past five minutes.
function allowed_request(t: tile_t; d: tile_t; write: boolean; deny: boolean): boolean;
begin
  if d != TARGET then
    return !write & !deny;
  end;
  return deny -> t = DENY_TILE;
end;

-- only A keeps two requests open, B and the target stay at one
function has_free_tag(t: tile_t): boolean;
begin
  if t != TWO_REQUEST_TILE then
    return forall i: tag_t do !chiplet[t].out[i].valid end;
  end;
  return exists i: tag_t do !chiplet[t].out[i].valid end;
end;

ruleset t: tile_t; d: tile_t; write: boolean; deny: boolean do
  rule "chiplet sends a request head"
    is_requester(t) & d != t & link_up[t] & has_free_tag(t) & allowed_request(t, d, write, deny)
    & !chiplet[t].send_tail & chiplet[t].credit[0] > 0
  ==>
  var tg: tag_t;
  begin
    tg := free_tag(t);
    chiplet[t].out[tg].valid := true;
    chiplet[t].out[tg].dst := d;
    chiplet[t].out[tg].receiving := false;
    chiplet[t].out[tg].orphan := false;
    if write then
      chiplet[t].out[tg].op := WR;
      chiplet[t].send_tail := true;
      monitor_in(t, 0, make_head(HEAD, WR, t, d, 0, tg), deny);
    else
      chiplet[t].out[tg].op := RD;
      monitor_in(t, 0, make_head(SINGLE, RD, t, d, 0, tg), deny);
    end;
  end;
end;

ruleset t: tile_t do
  rule "chiplet sends a request tail"
    chiplet[t].send_tail & chiplet[t].credit[0] > 0
  ==>
  begin
    chiplet[t].send_tail := false;
    monitor_in(t, 0, make_tail(false), false);
  end;

  rule "chiplet takes a request"
    egress[t][0].count > 0
    & (egress[t][0].slots[0].kind = TAIL | !chiplet[t].serving)
  ==>
  var f: flit_t;
  begin
    f := egress[t][0].slots[0];
    if f.kind = TAIL then
      assert chiplet[t].serving & !chiplet[t].ready "request tail not expected";
      chiplet[t].ready := true;
      chiplet[t].serve_bad := f.bad;
    else
      assert f.dst = t "request delivered to the wrong chiplet";
      assert f.op = RD | f.op = WR "response on the request VC";
      chiplet[t].serving := true;
      chiplet[t].ready := f.kind = SINGLE;
      chiplet[t].sent_head := false;
      chiplet[t].serve_src := f.src;
      chiplet[t].serve_op := f.op;
      chiplet[t].serve_gen := f.gen;
      chiplet[t].serve_tag := f.tag;
      chiplet[t].serve_bad := false;
    end;
    pop(egress[t][0]);
    give_credit(t, LOCAL, 0);
  end;

  rule "chiplet sends a response flit"
    chiplet[t].serving & chiplet[t].ready & chiplet[t].credit[1] > 0
  ==>
  var c: chiplet_t;
  begin
    c := chiplet[t];
    if c.serve_op = RD & !c.serve_bad & !c.sent_head then
      chiplet[t].sent_head := true;
      monitor_in(t, 1, make_head(HEAD, DATA, t, c.serve_src, c.serve_gen, c.serve_tag), false);
    else
      if c.sent_head then
        monitor_in(t, 1, make_tail(false), false);
      elsif c.serve_bad then
        monitor_in(t, 1, make_head(SINGLE, ERR, t, c.serve_src, c.serve_gen, c.serve_tag), false);
      else
        monitor_in(t, 1, make_head(SINGLE, ACK, t, c.serve_src, c.serve_gen, c.serve_tag), false);
      end;
      chiplet[t].serving := false;
      chiplet[t].ready := false;
      chiplet[t].sent_head := false;
      chiplet[t].serve_bad := false;
      undefine chiplet[t].serve_src;
      undefine chiplet[t].serve_op;
      undefine chiplet[t].serve_gen;
      undefine chiplet[t].serve_tag;
    end;
  end;


  -- a request that the reset destroyed is given up by its requester
  rule "requester times out a lost request"
    exists i: tag_t do chiplet[t].out[i].valid & chiplet[t].out[i].orphan end
  ==>
  begin
    for i: tag_t do
      if chiplet[t].out[i].valid & chiplet[t].out[i].orphan then
        undefine chiplet[t].out[i];
        chiplet[t].out[i].valid := false;
      end;
    end;
  end;
end;

-- chiplet reset and boundary

procedure orphan(f: flit_t);
begin
  if chiplet[f.src].out[f.tag].valid & chiplet[f.src].out[f.tag].dst = RESET_TILE then
    chiplet[f.src].out[f.tag].orphan := true;
  end;
end;

rule "chiplet B reset"
  resets_left > 0 & link_up[RESET_TILE]
==>
var t: tile_t;
    c: chiplet_t;
begin
  t := RESET_TILE;
  c := chiplet[t];
  resets_left := resets_left - 1;

  -- mark requests that die with the chiplet
  if egress[t][0].count > 0 & egress[t][0].slots[0].kind != TAIL then
    orphan(egress[t][0].slots[0]);
  end;
  if c.serving & !c.sent_head then
    if chiplet[c.serve_src].out[c.serve_tag].valid then
      chiplet[c.serve_src].out[c.serve_tag].orphan := true;
    end;
  end;

  -- chiplet side
  for i: tag_t do
    undefine chiplet[t].out[i];
    chiplet[t].out[i].valid := false;
  end;
  chiplet[t].send_tail := false;
  chiplet[t].serving := false;
  chiplet[t].ready := false;
  chiplet[t].sent_head := false;
  chiplet[t].serve_bad := false;
  undefine chiplet[t].serve_src;
  undefine chiplet[t].serve_op;
  undefine chiplet[t].serve_gen;
  undefine chiplet[t].serve_tag;
  for v: vc_t do
    chiplet[t].credit[v] := 0;
    empty(egress[t][v]);
  end;

  -- fabric side of the boundary (the error queue survives)
  for v: vc_t do
    outstanding[t][v] := 0;
    credit[t][LOCAL][v] := 0;
    returning[t][LOCAL][v] := 0;
    close_pending[t][v] := mon_open[t][v] & !mon_drop[t][v];
    mon_open[t][v] := mon_open[t][v] & !mon_drop[t][v];
    mon_drop[t][v] := false;
    discard[t][v] := owner[t][LOCAL][v] != NOBODY;
  end;
  link_up[t] := false;
  gen[t] := (gen[t] + 1) % GENERATIONS;
end;

ruleset v: vc_t do
  rule "boundary closes an open packet"
    close_pending[RESET_TILE][v]
    & buf[RESET_TILE][LOCAL][v].count + held(RESET_TILE, v) < LOCAL_DEPTH
  ==>
  begin
    write_local(RESET_TILE, v, make_tail(true));
    mon_open[RESET_TILE][v] := false;
    close_pending[RESET_TILE][v] := false;
  end;
end;

rule "link comes up"
  !link_up[RESET_TILE] & !close_pending[RESET_TILE][0] & !close_pending[RESET_TILE][1]
==>
begin
  link_up[RESET_TILE] := true;
  for v: vc_t do
    returning[RESET_TILE][LOCAL][v] := CHIPLET_DEPTH;
  end;
  release(RESET_TILE);
end;

startstate
begin
  for t: tile_t do
    for p: port_t do
      for v: vc_t do
        empty(buf[t][p][v]);
        owner[t][p][v] := NOBODY;
        returning[t][p][v] := 0;
        if p = LOCAL then
          credit[t][p][v] := CHIPLET_DEPTH;
        elsif has_port(t, p) then
          credit[t][p][v] := MESH_DEPTH;
        else
          credit[t][p][v] := 0;
        end;
      end;
    end;
    undefine chiplet[t];
    for i: tag_t do
      chiplet[t].out[i].valid := false;
    end;
    chiplet[t].send_tail := false;
    chiplet[t].serving := false;
    chiplet[t].ready := false;
    chiplet[t].sent_head := false;
    chiplet[t].serve_bad := false;
    empty(errq[t]);
    for v: vc_t do
      chiplet[t].credit[v] := 0;
      empty(egress[t][v]);
      outstanding[t][v] := 0;
      mon_open[t][v] := false;
      mon_drop[t][v] := false;
      close_pending[t][v] := false;
      discard[t][v] := false;
    end;
    link_up[t] := true;
    gen[t] := 0;
    release(t);
  end;
  resets_left := RESETS;
end;

-- credits

invariant "mesh credits conserved"
  forall t: tile_t do forall o: port_t do forall v: vc_t do
    (o != LOCAL & has_port(t, o))
    -> credit[t][o][v] + returning[t][o][v] + buf[neighbour(t, o)][opposite(o)][v].count = MESH_DEPTH
  end end end;

invariant "local slots never oversubscribed"
  forall t: tile_t do forall v: vc_t do
    buf[t][LOCAL][v].count + outstanding[t][v] + held(t, v) <= LOCAL_DEPTH
    & chiplet[t].credit[v] = outstanding[t][v]
  end end;

invariant "chiplet credits conserved while the link is up"
  forall t: tile_t do forall v: vc_t do
    link_up[t]
    -> credit[t][LOCAL][v] + returning[t][LOCAL][v] + egress[t][v].count = CHIPLET_DEPTH
  end end;

invariant "link down only at the reset tile, with nothing sent"
  forall t: tile_t do
    !link_up[t] -> (t = RESET_TILE & outstanding[t][0] = 0 & outstanding[t][1] = 0)
  end;

-- ownership

invariant "an owned output has its packet under way"
  forall t: tile_t do forall o: port_t do forall v: vc_t do
    owner[t][o][v] != NOBODY
    -> (has_port(t, owner[t][o][v])
        & (buf[t][owner[t][o][v]][v].open
           | (buf[t][owner[t][o][v]][v].count > 0 & buf[t][owner[t][o][v]][v].slots[0].kind = TAIL)))
  end end end;
