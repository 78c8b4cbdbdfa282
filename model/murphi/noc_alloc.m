-- Porthcawl-NOC allocation pipeline model

-- One router, one rule per fabric cycle. Three inputs with two VCs each
-- compete for two outputs. VC allocation, switch allocation, the credit
-- update and traversal happen in the same cycle; a credit spent in cycle c
-- is usable again in c+5.

const
  INPUTS: 3;
  OUTPUTS: 2;
  VCS: 2;
  DEPTH: 2;
  FREE: INPUTS;
  NONE: VCS;
  LOOP: 5;
  WAIT_LIMIT: 24;
  WATCH_INPUT: 0;
  WATCH_VC: 0;

  -- arrival choices at one input: none, or (VC, new packet kind, route)
  CHOICES: 1 + VCS * 4;

type
  in_t: 0..INPUTS-1;
  out_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  owner_t: 0..INPUTS;
  count_t: 0..DEPTH;
  choice_t: 0..CHOICES-1;
  wait_t: 0..WAIT_LIMIT;

  -- packets are one flit (HT) or two (HEAD, TAIL)
  kind_t: enum { HT, HEAD, TAIL };

  -- the route is stored beside the head only
  flit_t: record
    kind: kind_t;
    route: out_t;
  end;

  queue_t: record
    slots: array[0..DEPTH-1] of flit_t;
    count: count_t;
  end;

  stage_t: 0..VCS;

  expect_t: enum { EXPECT_HEAD, EXPECT_TAIL };

var
  -- router tables
  buf: array[in_t] of array[vc_t] of queue_t;
  owner: array[out_t] of array[vc_t] of owner_t;
  credit: array[out_t] of array[vc_t] of count_t;
  credit_out: array[in_t] of array[vc_t] of boolean;
  in_pointer: array[in_t] of vc_t;
  out_pointer: array[out_t] of in_t;

  -- Credit loop of each output, one stage a cycle: output register, link
  -- register, downstream buffer, downstream credit register, credit input
  -- register. Only the VC of the flit or credit is kept in a stage, since the
  -- stream is checked where it leaves the crossbar.
  loop: array[out_t] of array[0..LOOP-2] of stage_t;
  credit_in: array[out_t] of array[vc_t] of boolean;
  down_expect: array[out_t] of array[vc_t] of expect_t;
  down_src: array[out_t] of array[vc_t] of in_t;

  -- upstream of each input
  up_credit: array[in_t] of array[vc_t] of count_t;
  up_open: array[in_t] of array[vc_t] of boolean;

  -- cycles that the front flit of the watched input VC has waited
  waited: wait_t;

function is_head(k: kind_t): boolean;
begin
  return k = HT | k = HEAD;
end;

function owned_output(i: in_t; v: vc_t): owner_t;
begin
  for o: out_t do
    if owner[o][v] = i then
      return o;
    end;
  end;
  return FREE;
end;

-- output that the front flit of an input VC asks for, or FREE for none
function request(i: in_t; v: vc_t): owner_t;
var o: owner_t;
begin
  if buf[i][v].count = 0 then
    return FREE;
  end;
  if is_head(buf[i][v].slots[0].kind) then
    o := buf[i][v].slots[0].route;
    if owner[o][v] != FREE then
      return FREE;
    end;
  else
    o := owned_output(i, v);
    assert o != FREE "body or tail at an input that owns no output";
  end;
  if credit[o][v] = 0 & !credit_in[o][v] then
    return FREE;
  end;
  return o;
end;

-- Traffic. Input 0 sends on VC 0 and input 2 on VC 1, both to output 0;
-- input 1 sends on both VCs to either output. Output 0 then has three
-- inputs to choose from, each of its VCs has two, and input 1 alone
-- arbitrates between VCs. Every input sends whenever it holds a credit, and
-- the rest of an open packet goes before a new packet, as the neighbouring
-- router would send it.
function uses_vc(i: in_t; v: vc_t): boolean;
begin
  return (i != 0 | v = 0) & (i != 2 | v = 1);
end;

function must_continue(i: in_t): boolean;
begin
  return exists v: vc_t do up_open[i][v] & up_credit[i][v] > 0 end;
end;

function arrival_ok(i: in_t; c: choice_t): boolean;
var v: vc_t;
begin
  if c = 0 then
    return !exists v: vc_t do uses_vc(i, v) & up_credit[i][v] > 0 end;
  end;
  v := (c - 1) / 4;
  if !uses_vc(i, v) | up_credit[i][v] = 0 then
    return false;
  end;
  if up_open[i][v] then
    return (c - 1) % 4 = 0;
  end;
  if i != 1 & (c - 1) % 2 = 1 then
    return false;
  end;
  return !must_continue(i);
end;

procedure arrive(i: in_t; c: choice_t);
var v: vc_t;
    k: 0..3;
    f: flit_t;
begin
  if c != 0 then
    v := (c - 1) / 4;
    k := (c - 1) % 4;
    undefine f;
    if up_open[i][v] then
      f.kind := TAIL;
      up_open[i][v] := false;
    else
      f.route := k % 2;
      if k < 2 then
        f.kind := HT;
      else
        f.kind := HEAD;
        up_open[i][v] := true;
      end;
    end;
    assert buf[i][v].count < DEPTH "input buffer overflow";
    buf[i][v].slots[buf[i][v].count] := f;
    buf[i][v].count := buf[i][v].count + 1;
    up_credit[i][v] := up_credit[i][v] - 1;
  end;
end;

procedure pop(var q: queue_t);
begin
  for s: 0..DEPTH-2 do
    q.slots[s] := q.slots[s+1];
  end;
  undefine q.slots[DEPTH-1];
  q.count := q.count - 1;
end;

-- stream check on every output VC, in the order the downstream buffer sees it
procedure receive(o: out_t; v: vc_t; i: in_t; k: kind_t);
begin
  switch down_expect[o][v]
  case EXPECT_HEAD:
    assert is_head(k) "flit without a head";
    if k = HEAD then
      down_expect[o][v] := EXPECT_TAIL;
      down_src[o][v] := i;
    end;
  case EXPECT_TAIL:
    assert k = TAIL & i = down_src[o][v] "packet tail lost, repeated or interleaved";
    down_expect[o][v] := EXPECT_HEAD;
    undefine down_src[o][v];
  end;
end;

ruleset a0: choice_t; a1: choice_t; a2: choice_t do
  rule "cycle"
    arrival_ok(0, a0) & arrival_ok(1, a1) & arrival_ok(2, a2)
  ==>
  var want: array[in_t] of array[vc_t] of owner_t;
      pick: array[in_t] of 0..VCS;
      grant: array[out_t] of owner_t;
      taken: array[out_t] of array[vc_t] of boolean;
      sent: array[out_t] of stage_t;
      granted: array[in_t] of array[vc_t] of boolean;
      i: in_t;
      v: vc_t;
      f: flit_t;
  begin
    -- requests from registered state only
    for x: in_t do
      for y: vc_t do
        want[x][y] := request(x, y);
        granted[x][y] := false;
      end;
    end;

    -- input arbiters choose one VC each, round robin
    for x: in_t do
      pick[x] := VCS;
      for n: 0..VCS-1 do
        if pick[x] = VCS & want[x][(in_pointer[x] + n) % VCS] != FREE then
          pick[x] := (in_pointer[x] + n) % VCS;
        end;
      end;
    end;

    -- output arbiters choose one input each, round robin
    for o: out_t do
      grant[o] := FREE;
      for n: 0..INPUTS-1 do
        i := (out_pointer[o] + n) % INPUTS;
        if grant[o] = FREE & pick[i] != VCS then
          if want[i][pick[i]] = o then
            grant[o] := i;
          end;
        end;
      end;
    end;

    -- traversal into the output registers, ownership and pointers
    for o: out_t do
      sent[o] := NONE;
      for y: vc_t do
        taken[o][y] := false;
      end;
      if grant[o] != FREE then
        i := grant[o];
        v := pick[i];
        f := buf[i][v].slots[0];
        if f.kind = HEAD then
          assert owner[o][v] = FREE "output VC granted twice";
          owner[o][v] := i;
        elsif f.kind = TAIL then
          owner[o][v] := FREE;
        end;
        receive(o, v, i, f.kind);
        sent[o] := v;
        taken[o][v] := true;
        granted[i][v] := true;
        pop(buf[i][v]);
        in_pointer[i] := (v + 1) % VCS;
        out_pointer[o] := (i + 1) % INPUTS;
      end;
    end;

    -- credit update with the credit input register bypassed into it
    for o: out_t do
      for y: vc_t do
        credit[o][y] := credit[o][y] + (credit_in[o][y] ? 1 : 0) - (taken[o][y] ? 1 : 0);
      end;
    end;

    -- shift the credit loops; the downstream pops each flit the cycle after it is written
    for o: out_t do
      for y: vc_t do
        credit_in[o][y] := loop[o][LOOP-2] = y;
      end;
      for n := LOOP-2 to 1 by -1 do
        loop[o][n] := loop[o][n-1];
      end;
      loop[o][0] := sent[o];
    end;

    -- upstream credits and arrivals
    for x: in_t do
      for y: vc_t do
        if credit_out[x][y] then
          up_credit[x][y] := up_credit[x][y] + 1;
        end;
        credit_out[x][y] := granted[x][y];
      end;
    end;
    arrive(0, a0);
    arrive(1, a1);
    arrive(2, a2);

    -- waiting time of the watched front flit
    if granted[WATCH_INPUT][WATCH_VC] | buf[WATCH_INPUT][WATCH_VC].count = 0 then
      waited := 0;
    else
      assert waited < WAIT_LIMIT "input VC starved";
      waited := waited + 1;
    end;
  end;
end;

startstate
begin
  waited := 0;
  for i: in_t do
    in_pointer[i] := 0;
    for v: vc_t do
      undefine buf[i][v].slots;
      buf[i][v].count := 0;
      credit_out[i][v] := false;
      up_credit[i][v] := DEPTH;
      up_open[i][v] := false;
    end;
  end;
  for o: out_t do
    out_pointer[o] := 0;
    for n: 0..LOOP-2 do
      loop[o][n] := NONE;
    end;
    for v: vc_t do
      owner[o][v] := FREE;
      credit[o][v] := DEPTH;
      credit_in[o][v] := false;
      down_expect[o][v] := EXPECT_HEAD;
      undefine down_src[o][v];
    end;
  end;
end;

-- credits

function in_flight(o: out_t; v: vc_t): 0..LOOP;
var n: 0..LOOP;
begin
  n := 0;
  for stage: 0..LOOP-2 do
    if loop[o][stage] = v then
      n := n + 1;
    end;
  end;
  if credit_in[o][v] then
    n := n + 1;
  end;
  return n;
end;

invariant "output credits conserved"
  forall o: out_t do forall v: vc_t do
    credit[o][v] + in_flight(o, v) = DEPTH
  end end;

invariant "input credits conserved"
  forall i: in_t do forall v: vc_t do
    up_credit[i][v] + (credit_out[i][v] ? 1 : 0) + buf[i][v].count = DEPTH
  end end;

-- ownership

invariant "one owner per output VC, holding a packet under way"
  forall o: out_t do forall v: vc_t do
    owner[o][v] != FREE
    -> (down_expect[o][v] != EXPECT_HEAD | in_flight(o, v) > 0 | buf[owner[o][v]][v].count > 0
        | up_open[owner[o][v]][v])
  end end;

invariant "an input VC owns at most one output VC"
  forall i: in_t do forall v: vc_t do
    !(owner[0][v] = i & owner[1][v] = i)
  end end;
