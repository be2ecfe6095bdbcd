-- one relay queue in bank 0, filled by one neighbour on its grants and
-- read by two uplinks, one cycle per rule
const
  DEPTH: 3;
  IDS: 4;
  SLOT: 12;
  GRANT_READ: 2;
  SKEW: 2;
  ACCEPT_DELAY: 2;
  REWIND: 4;
  REFUSE: false;

type
  cycle: 0..SLOT-1;
  uplink: 0..1;
  index: 0..DEPTH-1;
  amount: 0..DEPTH;
  id: 0..IDS-1;
  age: 0..2;

  read: record
    valid: boolean;
    id: id;
    uplink: uplink;
    epoch: boolean;
  end;

  entry: record
    id: id;
    epoch: boolean;
  end;

  txbuffer: record
    n: 0..2;
    e: array[0..1] of entry;
  end;

  arrival: record
    valid: boolean;
    previous: boolean;
  end;

var
  c: cycle;
  epoch: boolean;

  -- bank
  sram: array[index] of id;
  head: index;
  tail: index;
  count: amount;
  unread: amount;
  rd: index;
  owner: uplink;
  wb: array[0..1] of id;
  wbn: 0..2;
  wbage: age;

  -- receive side
  rx: array[0..1] of id;
  rxn: 0..2;
  arrived: arrival;

  -- read pipeline and transmit
  macro: read;
  late: read;
  tx: array[uplink] of txbuffer;
  accepted: array[1..ACCEPT_DELAY] of boolean;

  -- grant engine, res[0] for the current slot and res[1] for the previous.
  -- slot s-2 is dropped at the slot start rather than at the grant write,
  -- which no descriptor or grant can tell apart
  occ: amount;
  res: array[0..1] of amount;
  chain: amount;
  credit: amount;

  nextid: id;
  nextaccept: id;

procedure accept_event();
begin
  assert count > 0 "acceptance of an empty queue";
  undefine sram[head];
  head := (head + 1) % DEPTH;
  count := count - 1;
  assert occ > 0 "occupancy below zero";
  occ := occ - 1;
end;

function room(u: uplink): 0..2;
var n: 0..3;
begin
  n := tx[u].n;
  if macro.valid & macro.uplink = u then n := n + 1; end;
  if late.valid & late.uplink = u then n := n + 1; end;
  if n >= 2 then return 0; end;
  return 2 - n;
end;

startstate
begin
  c := 0;
  epoch := false;
  undefine sram;
  head := 0;
  tail := 0;
  count := 0;
  unread := 0;
  rd := 0;
  undefine owner;
  undefine wb;
  wbn := 0;
  wbage := 0;
  undefine rx;
  rxn := 0;
  arrived.valid := false;
  undefine arrived.previous;
  undefine macro;
  macro.valid := false;
  undefine late;
  late.valid := false;
  for u: uplink do
    undefine tx[u];
    tx[u].n := 0;
  end;
  for i: 1..ACCEPT_DELAY do
    accepted[i] := false;
  end;
  occ := 0;
  res[0] := 0;
  res[1] := 0;
  undefine chain;
  credit := 0;
  nextid := 0;
  nextaccept := 0;
end;

-- j is the shift, so uplink j meets bank 0
ruleset j: uplink; reading: boolean; ready0: boolean; ready1: boolean;
        arrive: boolean; crossbar: boolean; lapse: boolean; refuse: boolean do
  rule "clock"
    (!arrive | (credit > 0 & rxn < 2))
    & (!refuse | REFUSE)
  ==>
  var ready: array[uplink] of boolean;
      demand: boolean;
      eligible: boolean;
      issued: read;
      free: amount;
      w: entry;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    undefine issued;
    issued.valid := false;

    -- acceptance events reach the bank and the grant engine together
    if accepted[ACCEPT_DELAY] then
      accept_event();
    end;
    for i := ACCEPT_DELAY to 2 by -1 do
      accepted[i] := accepted[i - 1];
    end;
    accepted[1] := false;

    -- arrival event, registered at the receive port
    if arrived.valid then
      assert occ < DEPTH "relay occupancy over the depth";
      occ := occ + 1;
      if !arrived.previous & res[0] > 0 then
        res[0] := res[0] - 1;
      elsif arrived.previous & res[1] > 0 then
        res[1] := res[1] - 1;
      end;
      arrived.valid := false;
      undefine arrived.previous;
    end;

    -- read choice and the single port
    demand := wbn = 2 | wbage = 2;
    eligible := reading & !demand & unread > 0 & room(j) > 0
                & (count = unread | isundefined(owner) | owner = j)
                & (c > REWIND | (REWIND = 0 & c > 0));
    if late.valid then
      -- a refused read takes the port one cycle late and leaves under the
      -- shift of that cycle
      assert !isundefined(sram[rd]) "read of an unwritten entry";
      assert late.uplink = j "read data under another uplink's shift";
      issued.valid := true;
      issued.id := sram[rd];
      issued.uplink := j;
      issued.epoch := late.epoch;
      rd := (rd + 1) % DEPTH;
      unread := unread - 1;
      undefine late;
      late.valid := false;
    elsif eligible & !(refuse & wbn > 0) then
      assert !isundefined(sram[rd]) "read of an unwritten entry";
      issued.valid := true;
      issued.id := sram[rd];
      issued.uplink := j;
      issued.epoch := epoch;
      rd := (rd + 1) % DEPTH;
      unread := unread - 1;
      owner := j;
    else
      if eligible then
        late.valid := true;
        late.uplink := j;
        late.epoch := epoch;
        owner := j;
      end;
      if wbn > 0 then
        if count = DEPTH then
          error "granted relay descriptor dropped";
        end;
        assert isundefined(sram[tail]) "write over a stored entry";
        sram[tail] := wb[0];
        tail := (tail + 1) % DEPTH;
        count := count + 1;
        unread := unread + 1;
        if wbn = 2 then wb[0] := wb[1]; else undefine wb[0]; end;
        undefine wb[1];
        wbn := wbn - 1;
        wbage := 0;
      end;
    end;
    if wbn > 0 & wbage < 2 then
      wbage := wbage + 1;
    end;
    if count = unread then
      undefine owner;
    end;

    -- transmit ports
    for u: uplink do
      if tx[u].n > 0 & ready[u] then
        w := tx[u].e[0];
        assert w.epoch = epoch | c = 0 "old word after the slot boundary";
        assert w.id = nextaccept "descriptor accepted out of order, twice or lost";
        nextaccept := (nextaccept + 1) % IDS;
        if accepted[1] then
          -- the owner rule should keep a second uplink off the queue
          error "two acceptances of one queue in one cycle";
        end;
        accepted[1] := true;
        if tx[u].n = 2 then tx[u].e[0] := tx[u].e[1]; else undefine tx[u].e[0]; end;
        undefine tx[u].e[1];
        tx[u].n := tx[u].n - 1;
      end;
    end;

    -- macro output, rotated into the transmit buffer
    if macro.valid then
      if macro.epoch = epoch then
        w.id := macro.id;
        w.epoch := macro.epoch;
        tx[macro.uplink].e[tx[macro.uplink].n] := w;
        tx[macro.uplink].n := tx[macro.uplink].n + 1;
      end;
    end;
    macro := issued;

    -- receive and crossbar
    if crossbar & rxn > 0 & wbn < 2 then
      wb[wbn] := rx[0];
      wbn := wbn + 1;
      if rxn = 2 then rx[0] := rx[1]; else undefine rx[0]; end;
      undefine rx[1];
      rxn := rxn - 1;
    end;
    if arrive then
      rx[rxn] := nextid;
      rxn := rxn + 1;
      nextid := (nextid + 1) % IDS;
      credit := credit - 1;
      arrived.valid := true;
      arrived.previous := c <= SKEW;
    end;
    if lapse | c = SKEW then
      credit := 0;
    end;

    -- grant chain, offers always above the free space
    if c = GRANT_READ then
      if DEPTH - occ - res[1] > 0 then
        free := DEPTH - occ - res[1];
      else
        free := 0;
      end;
      chain := free;
    end;
    if c = GRANT_READ + 4 then
      res[0] := chain;
      undefine chain;
    end;
    -- accept out, neighbour's first descriptor back at the port
    if c = GRANT_READ + 7 then
      credit := res[0];
    end;

    -- rewind once every acceptance from before the boundary has landed
    if c = REWIND then
      rd := head;
      unread := count;
      undefine owner;
    end;

    -- slot boundary
    if c = SLOT - 1 then
      c := 0;
    else
      c := c + 1;
    end;
    if c = 0 then
      epoch := !epoch;
      res[1] := res[0];
      res[0] := 0;
      if arrived.valid then
        arrived.previous := true;
      end;
    end;
    if c = 1 then
      for u: uplink do
        for i: 0..1 do
          if tx[u].n > 0 then
            if tx[u].e[0].epoch != epoch then
              if tx[u].n = 2 then tx[u].e[0] := tx[u].e[1]; else undefine tx[u].e[0]; end;
              undefine tx[u].e[1];
              tx[u].n := tx[u].n - 1;
            end;
          end;
        end;
      end;
      if late.valid then
        if late.epoch != epoch then
          undefine late;
          late.valid := false;
        end;
      end;
    end;
  end;
end;

invariant "occupancy counts every arrived descriptor"
  occ + (arrived.valid ? 1 : 0) = rxn + wbn + count;

invariant "occupancy and reservations within the depth"
  occ + res[0] + res[1] <= DEPTH;

cover "queue full" count = DEPTH;
cover "uplink 0 reads" macro.valid & macro.uplink = 0;
cover "uplink 1 reads" macro.valid & macro.uplink = 1;
cover "old word sent in the slot start cycle" c = 0 & tx[0].n > 0 & tx[0].e[0].epoch != epoch;
cover "acceptance lands after the slot start" c = ACCEPT_DELAY & accepted[ACCEPT_DELAY];
cover "write left waiting" wbage = 2;
cover "previous-slot arrival uses its reservation" arrived.valid & arrived.previous & res[1] > 0;
