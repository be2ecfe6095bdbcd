-- rack 0 grants and relays, racks 1 and 2 send local traffic to it on
-- credits, and the destination rack is seen through its receive side only
const
  SLOTS: 3;
  DEPTH: 2;
  CAP: 1;
  FIFO: 1;
  LINK: 2;
  NDESC: 2;
  RESETS: 1;
  WORDS_WITHIN_SLOT: true;
  DEADLINE_BEFORE_PULSE: true;
  FIRST_SLOT_GRANTS: true;

type
  rackid: 0..2;
  senderid: 1..2;
  uplink: 0..1;
  slotnum: 0..SLOTS-1;
  count: 0..DEPTH;
  descid: 1..NDESC;
  kind: enum { OFFER, ACCEPT, CREDIT, DESC };

  word: record
    kind: kind;
    tag: slotnum;
    cnt: count;
    credits: 0..FIFO;
    id: descid;
  end;

  link: record
    n: 0..LINK;
    w: array[0..LINK-1] of word;
  end;

  queue: record
    n: count;
    e: array[0..DEPTH-1] of descid;
  end;

  kept: record
    valid: boolean;
    tag: slotnum;
    cnt: count;
  end;

  grantor: record
    on: boolean;
    slot: slotnum;
    resetslot: slotnum;
    fresh: boolean;
    granted: boolean;
    kept: array[uplink] of kept;
    res: array[slotnum] of count;
    rq: queue;
    lcred: 0..FIFO;
    lcnext: 0..FIFO;
  end;

  sender: record
    slot: slotnum;
    credit: 0..CAP;
    lq: queue;
    lcred: 0..FIFO;
    lcnext: 0..FIFO;
  end;

  sink: record
    slot: slotnum;
    fifo: 0..FIFO;
    promised: 0..FIFO;
    previous: 0..FIFO;
  end;

  place: enum { NOWHERE, LOCAL, RELAY, WIRE, DELIVERED, LOST };

var
  g: grantor;
  senders: array[senderid] of sender;
  x: sink;
  togrant: array[senderid] of link;
  fromgrant: array[senderid] of link;
  down: array[rackid] of link;
  up: array[rackid] of link;
  flight: array[slotnum] of 0..4 * 2 * LINK;
  injected: 0..NDESC;
  resets: 0..RESETS;
  origin: array[descid] of senderid;
  fate: array[descid] of place;

-- rack r meets the destination in slot r
function next(s: slotnum): slotnum;
begin
  return (s + 1) % SLOTS;
end;

function prev(s: slotnum): slotnum;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

-- links
procedure push(var l: link; w: word);
begin
  assert l.n < LINK "link overrun";
  l.w[l.n] := w;
  l.n := l.n + 1;
  flight[w.tag] := flight[w.tag] + 1;
end;

procedure pop(var l: link; var w: word);
begin
  w := l.w[0];
  for i: 0..LINK-2 do
    if i + 1 < l.n then
      l.w[i] := l.w[i + 1];
    end;
  end;
  l.n := l.n - 1;
  undefine l.w[l.n];
  flight[w.tag] := flight[w.tag] - 1;
end;

function word_of(k: kind; s: slotnum; c: count; n: 0..FIFO; id: descid): word;
var w: word;
begin
  undefine w;
  w.kind := k;
  w.tag := s;
  switch k
  case OFFER, ACCEPT: w.cnt := c;
  case CREDIT: w.credits := n;
  case DESC: w.id := id;
  end;
  return w;
end;

-- queues
procedure enqueue(var q: queue; id: descid);
begin
  q.e[q.n] := id;
  q.n := q.n + 1;
end;

procedure dequeue(var q: queue);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    end;
  end;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure lose(var q: queue);
begin
  for i: 0..DEPTH-1 do
    if i < q.n then
      fate[q.e[i]] := LOST;
    end;
  end;
  undefine q.e;
  q.n := 0;
end;

-- pulses stay within one slot of each other
function behind(s: slotnum): boolean;
begin
  return (g.on & g.slot = s)
    | exists i: senderid do senders[i].slot = s end
    | x.slot = s;
end;

function pulse_allowed(s: slotnum): boolean;
begin
  if behind(prev(s)) then return false; end;
  -- words of a slot arrive before anyone enters the slot after next
  if WORDS_WITHIN_SLOT & flight[prev(s)] > 0 then
    return false;
  end;
  -- the offer deadline expires before any neighbour's next pulse
  if DEADLINE_BEFORE_PULSE & g.on & g.slot = s & !g.granted then
    return false;
  end;
  return true;
end;

procedure destination_slot(s: slotnum);
begin
  x.slot := s;
  x.previous := x.promised;
  x.promised := 0;
end;

procedure grantor_slot(s: slotnum);
begin
  g.slot := s;
  g.granted := false;
  g.lcred := g.lcnext;
  g.lcnext := 0;
end;

procedure sender_slot(i: senderid; s: slotnum);
begin
  alias k: senders[i] do
    k.slot := s;
    if s = i then
      push(togrant[i], word_of(OFFER, s, 0, 0, 1));
    else
      push(togrant[i], word_of(OFFER, s, k.lq.n, 0, 1));
    end;
    k.credit := 0;
    k.lcred := k.lcnext;
    k.lcnext := 0;
  end;
end;

startstate
begin
  undefine g;
  g.on := true;
  g.fresh := false;
  g.lcnext := 0;
  g.rq.n := 0;
  for u: uplink do
    g.kept[u].valid := false;
  end;
  for t: slotnum do
    g.res[t] := 0;
  end;
  grantor_slot(0);
  for t: slotnum do
    flight[t] := 0;
  end;
  for r: rackid do
    undefine down[r];
    down[r].n := 0;
    undefine up[r];
    up[r].n := 0;
  end;
  for i: senderid do
    undefine togrant[i];
    togrant[i].n := 0;
    undefine fromgrant[i];
    fromgrant[i].n := 0;
    undefine senders[i];
    senders[i].lq.n := 0;
    senders[i].lcnext := 0;
    sender_slot(i, 0);
  end;
  x.slot := 0;
  x.fifo := 0;
  x.promised := 0;
  x.previous := 0;
  injected := 0;
  resets := 0;
  undefine origin;
  for i: descid do
    fate[i] := NOWHERE;
  end;
end;

-- buffer manager
ruleset i: senderid do
  rule "enqueue"
    injected < NDESC & senders[i].lq.n < DEPTH
  ==>
  begin
    injected := injected + 1;
    origin[injected] := i;
    fate[injected] := LOCAL;
    enqueue(senders[i].lq, injected);
  end;
end;

-- slot pulses and core reset
rule "grantor pulse"
  g.on & pulse_allowed(g.slot)
==>
begin
  g.fresh := false;
  grantor_slot(next(g.slot));
  destination_slot(g.slot);
end;

rule "grantor reset"
  g.on & resets < RESETS
==>
begin
  resets := resets + 1;
  g.on := false;
  g.fresh := true;
  g.resetslot := g.slot;
  undefine g.slot;
  g.granted := false;
  for u: uplink do
    g.kept[u].valid := false;
    undefine g.kept[u].tag;
    undefine g.kept[u].cnt;
  end;
  for t: slotnum do
    g.res[t] := 0;
  end;
  lose(g.rq);
  g.lcred := 0;
  g.lcnext := 0;
end;

-- the destination pulses with the grantor
rule "destination pulse"
  !g.on & pulse_allowed(x.slot)
==>
begin
  destination_slot(next(x.slot));
end;

rule "grantor enable"
  !g.on & next(x.slot) != g.resetslot & pulse_allowed(x.slot)
==>
begin
  destination_slot(next(x.slot));
  g.on := true;
  grantor_slot(x.slot);
end;

ruleset i: senderid do
  rule "sender pulse"
    pulse_allowed(senders[i].slot) & togrant[i].n < LINK
  ==>
  begin
    sender_slot(i, next(senders[i].slot));
  end;
end;

-- grants, at the deadline at the latest
rule "grant"
  g.on & !g.granted & fromgrant[1].n < LINK & fromgrant[2].n < LINK
==>
var grant: array[uplink] of count;
    free: count;
    total: count;
    offering: 0..2;
begin
  if DEPTH - g.rq.n - g.res[prev(g.slot)] > 0 then
    free := DEPTH - g.rq.n - g.res[prev(g.slot)];
  else
    free := 0;
  end;
  total := 0;
  offering := 0;
  for u: uplink do
    grant[u] := 0;
    if g.kept[u].valid & g.kept[u].tag = g.slot then
      if g.kept[u].cnt > 0 then
        offering := offering + 1;
      end;
      if FIRST_SLOT_GRANTS | !g.fresh then
        grant[u] := g.kept[u].cnt;
        if grant[u] > free - total then grant[u] := free - total; end;
        if grant[u] > CAP then grant[u] := CAP; end;
      end;
      g.kept[u].valid := false;
      undefine g.kept[u].tag;
      undefine g.kept[u].cnt;
    end;
    total := total + grant[u];
    push(fromgrant[u + 1], word_of(ACCEPT, g.slot, grant[u], 0, 1));
  end;
  if free >= 2 & offering = 2 & (FIRST_SLOT_GRANTS | !g.fresh) then
    assert grant[0] > 0 & grant[1] > 0 "grant share";
  end;
  g.res[next(g.slot)] := 0;
  g.res[g.slot] := total;
  g.granted := true;
end;

-- descriptors
ruleset i: senderid do
  rule "send indirect"
    senders[i].credit > 0
    & senders[i].lq.n > 0 & togrant[i].n < LINK
  ==>
  begin
    alias k: senders[i] do
      assert k.slot != i "credit while connected to the destination";
      push(togrant[i], word_of(DESC, k.slot, 0, 0, k.lq.e[0]));
      fate[k.lq.e[0]] := WIRE;
      dequeue(k.lq);
      k.credit := k.credit - 1;
    end;
  end;

  rule "send direct"
    senders[i].slot = i & senders[i].lcred > 0
    & senders[i].lq.n > 0 & down[i].n < LINK
  ==>
  begin
    alias k: senders[i] do
      push(down[i], word_of(DESC, k.slot, 0, 0, k.lq.e[0]));
      fate[k.lq.e[0]] := WIRE;
      dequeue(k.lq);
      k.lcred := k.lcred - 1;
    end;
  end;
end;

rule "send relay"
  g.on & g.slot = 0 & g.lcred > 0 & g.rq.n > 0 & down[0].n < LINK
==>
begin
  push(down[0], word_of(DESC, g.slot, 0, 0, g.rq.e[0]));
  fate[g.rq.e[0]] := WIRE;
  dequeue(g.rq);
  g.lcred := g.lcred - 1;
end;

-- receive at the grantor
ruleset i: senderid do
  rule "grantor receive"
    togrant[i].n > 0
  ==>
  var w: word;
  begin
    pop(togrant[i], w);
    if !g.on then
      if w.kind = DESC then fate[w.id] := LOST; end;
    else
      switch w.kind
      case OFFER:
        -- a word of the current slot that comes after the grant is late
        if (w.tag = g.slot & !g.granted) | w.tag = next(g.slot) then
          if g.kept[i - 1].valid & g.kept[i - 1].tag = g.slot & w.tag != g.slot then
            error "next-slot offer while the current one waits for its grant";
          end;
          g.kept[i - 1].valid := true;
          g.kept[i - 1].tag := w.tag;
          g.kept[i - 1].cnt := w.cnt;
        end;
      case DESC:
        if (w.tag = g.slot | w.tag = prev(g.slot)) & g.res[w.tag] > 0 then
          g.res[w.tag] := g.res[w.tag] - 1;
        end;
        if g.rq.n = DEPTH then
          error "granted relay descriptor dropped";
        end;
        enqueue(g.rq, w.id);
        fate[w.id] := RELAY;
      else
        error "unexpected word at the grantor";
      end;
    end;
  end;

  rule "sender receive"
    fromgrant[i].n > 0
  ==>
  var w: word;
  begin
    pop(fromgrant[i], w);
    if w.kind != ACCEPT then
      error "unexpected word at a sender";
    end;
    if w.tag = senders[i].slot then
      senders[i].credit := w.cnt;
    end;
  end;
end;

-- destination rack
ruleset r: rackid do
  rule "destination receive"
    down[r].n > 0
  ==>
  var w: word;
  begin
    pop(down[r], w);
    if w.kind != DESC then
      error "control word toward the destination";
    end;
    if w.tag = x.slot & x.promised > 0 then
      x.promised := x.promised - 1;
    elsif w.tag = prev(x.slot) & x.previous > 0 then
      x.previous := x.previous - 1;
    else
      error "delivery without a link credit";
    end;
    if x.fifo = FIFO then
      error "delivery FIFO overrun";
    end;
    x.fifo := x.fifo + 1;
    if fate[w.id] != WIRE then
      error "descriptor delivered twice";
    end;
    fate[w.id] := DELIVERED;
  end;

  rule "promise"
    x.slot = r & FIFO - x.fifo - x.promised - x.previous > 0 & up[r].n < LINK
  ==>
  var n: 0..FIFO;
  begin
    n := FIFO - x.fifo - x.promised - x.previous;
    push(up[r], word_of(CREDIT, x.slot, 0, n, 1));
    x.promised := x.promised + n;
  end;

  rule "link credit"
    up[r].n > 0
  ==>
  var w: word;
  begin
    pop(up[r], w);
    if r = 0 then
      if g.on then
        if w.tag = g.slot then
          g.lcred := g.lcred + w.credits;
        elsif w.tag = next(g.slot) then
          g.lcnext := g.lcnext + w.credits;
        end;
      end;
    else
      alias k: senders[r] do
        if w.tag = k.slot then
          k.lcred := k.lcred + w.credits;
        elsif w.tag = next(k.slot) then
          k.lcnext := k.lcnext + w.credits;
        end;
      end;
    end;
  end;
end;

rule "deliver"
  x.fifo > 0
==>
begin
  x.fifo := x.fifo - 1;
end;

-- sixteen cycles after the slot start
rule "clear previous"
  x.previous > 0 & (!WORDS_WITHIN_SLOT | (flight[prev(x.slot)] = 0 & !behind(prev(x.slot))))
==>
begin
  x.previous := 0;
end;

-- properties
function copies_consistent(): boolean;
var n: 0..16;
    live: 0..NDESC;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if i < g.rq.n then
      if fate[g.rq.e[i]] != RELAY then return false; end;
      n := n + 1;
    end;
    for j: senderid do
      if i < senders[j].lq.n then
        if fate[senders[j].lq.e[i]] != LOCAL then return false; end;
        n := n + 1;
      end;
    end;
  end;
  for i: 0..LINK-1 do
    for j: senderid do
      if i < togrant[j].n then
        if togrant[j].w[i].kind = DESC then
          if fate[togrant[j].w[i].id] != WIRE then return false; end;
          n := n + 1;
        end;
      end;
    end;
    for r: rackid do
      if i < down[r].n then
        if fate[down[r].w[i].id] != WIRE then return false; end;
        n := n + 1;
      end;
    end;
  end;
  live := 0;
  for i: descid do
    if i <= injected & fate[i] != DELIVERED & fate[i] != LOST then
      live := live + 1;
    end;
  end;
  return n = live;
end;

invariant "no descriptor lost or duplicated"
  copies_consistent();

invariant "queue order"
  forall i: 0..DEPTH-1 do
    (i + 1 >= g.rq.n
     | origin[g.rq.e[i]] != origin[g.rq.e[i + 1]]
     | g.rq.e[i] < g.rq.e[i + 1])
    & forall j: senderid do
        i + 1 >= senders[j].lq.n | senders[j].lq.e[i] < senders[j].lq.e[i + 1]
      end
  end;

invariant "relay queue within its reservations"
  !g.on | g.rq.n + g.res[g.slot] + g.res[prev(g.slot)] <= DEPTH;

liveness "every descriptor delivered or lost"
  forall i: descid do
    i > injected | fate[i] = DELIVERED | fate[i] = LOST
  end;
