-- Link messages: host, hub forward path and one downstream device

const
  IDS: 6;          -- header identities, reused cyclically
  SLOTS: 3;        -- header store slots
  REGIONS: 1;      -- payload regions
  HMAX: 3;         -- most credits a partner holds (four in the hub)
  DEVBUF: 2;       -- device receive header buffers
  CHAN: 3;         -- messages in flight per direction

type
  hid_t: 0..IDS-1;
  seq_t: 0..7;
  slot_t: 0..SLOTS-1;
  slot_state_t: enum { FREE, WAITING, SENT };
  port_t: enum { P_U0, P_U1, P_REC, P_OFF };
  down_kind_t: enum { D_HDR, D_LRTY };
  up_kind_t: enum { U_LGOOD, U_LBAD, U_LCRD };

  slot_rec: record
    st: slot_state_t;
    id: hid_t;
    seq: seq_t;
    deferred: boolean;
    has_region: boolean;
  end;

  down_msg: record
    kind: down_kind_t;
    seq: seq_t;
    id: hid_t;
    bad: boolean;
    deferred: boolean;
  end;

  up_msg: record
    kind: up_kind_t;
    seq: seq_t;
  end;

var
  -- host
  host_next: hid_t;
  host_credits: 0..HMAX;

  -- hub
  slot: array [slot_t] of slot_rec;
  order: array [0..SLOTS-1] of slot_t;
  order_n: 0..SLOTS;
  unacked: array [0..SLOTS-1] of slot_t;
  unacked_n: 0..SLOTS;
  resend_n: 0..SLOTS;
  tx_seq: seq_t;
  dev_credits: 0..DEVBUF;
  regions_used: 0..REGIONS;
  port: port_t;

  -- device
  expect: seq_t;
  next_id: hid_t;
  buffered: 0..DEVBUF;
  wait_lrty: boolean;
  delivered: boolean;
  losses: 0..1;

  -- lanes between hub and device
  down: array [0..CHAN-1] of down_msg;
  down_n: 0..CHAN;
  up: array [0..CHAN-1] of up_msg;
  up_n: 0..CHAN;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].st = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure push_down(k: down_kind_t; q: seq_t; i: hid_t; d: boolean);
begin
  assert down_n < CHAN "downstream lane overflows";
  down[down_n].kind := k;
  down[down_n].seq := q;
  down[down_n].id := i;
  down[down_n].bad := false;
  down[down_n].deferred := d;
  down_n := down_n + 1;
end;

procedure push_up(k: up_kind_t; q: seq_t);
begin
  assert up_n < CHAN "upstream lane overflows";
  up[up_n].kind := k;
  up[up_n].seq := q;
  up_n := up_n + 1;
end;

procedure pop_down();
begin
  for i: 0..CHAN-2 do
    if i + 1 < down_n then
      down[i] := down[i+1];
    else
      undefine down[i];
    endif;
  endfor;
  undefine down[CHAN-1];
  down_n := down_n - 1;
end;

procedure drop_up(k: 0..CHAN-1);
begin
  for i: 0..CHAN-2 do
    if i >= k then
      if i + 1 < up_n then
        up[i] := up[i+1];
      else
        undefine up[i];
      endif;
    endif;
  endfor;
  undefine up[CHAN-1];
  up_n := up_n - 1;
end;

procedure pop_up();
begin
  drop_up(0);
end;

procedure pop_order();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < order_n then
      order[i] := order[i+1];
    else
      undefine order[i];
    endif;
  endfor;
  undefine order[SLOTS-1];
  order_n := order_n - 1;
end;

procedure pop_unacked();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < unacked_n then
      unacked[i] := unacked[i+1];
    else
      undefine unacked[i];
    endif;
  endfor;
  undefine unacked[SLOTS-1];
  unacked_n := unacked_n - 1;
end;

procedure free_slot(s: slot_t);
begin
  if slot[s].has_region then
    regions_used := regions_used - 1;
  endif;
  slot[s].st := FREE;
  undefine slot[s].id;
  undefine slot[s].seq;
  slot[s].deferred := false;
  slot[s].has_region := false;
end;

procedure clear_lanes();
begin
  undefine down;
  down_n := 0;
  undefine up;
  up_n := 0;
end;

-- Port states that keep slots (U0, U1, U3 and Recovery); P_OFF frees them
procedure lose_port();
begin
  for s: slot_t do
    if slot[s].st != FREE then
      free_slot(s);
    endif;
  endfor;
  undefine order;
  order_n := 0;
  undefine unacked;
  unacked_n := 0;
  resend_n := 0;
  dev_credits := 0;
  clear_lanes();
  port := P_OFF;
end;

startstate
begin
  host_next := 0;
  host_credits := 0;
  for s: slot_t do
    slot[s].st := FREE;
    slot[s].deferred := false;
    slot[s].has_region := false;
  endfor;
  order_n := 0;
  unacked_n := 0;
  resend_n := 0;
  tx_seq := 0;
  dev_credits := 0;
  regions_used := 0;
  port := P_U0;
  expect := 0;
  next_id := 0;
  buffered := 0;
  wait_lrty := false;
  delivered := false;
  losses := 0;
  down_n := 0;
  up_n := 0;
  -- the device advertises its buffer at U0 entry
  push_up(U_LCRD, 0);
end;

-- Hub grants the host a credit under the specification's rule
rule "hub grants host credit"
  host_credits < HMAX
  & host_credits < free_slots()
  & host_credits < (REGIONS - regions_used) + 2
==>
begin
  host_credits := host_credits + 1;
end;

-- Host sends a header (with a payload) using a credit; the hub commits it
rule "host sends header"
  host_credits > 0
==>
var s: slot_t;
    found: boolean;
begin
  host_credits := host_credits - 1;
  if port = P_OFF then
    -- dropped: a port in any other state takes no slot
    host_next := (host_next + 1) % IDS;
  else
    found := false;
    for i: slot_t do
      if !found & slot[i].st = FREE then
        s := i;
        found := true;
      endif;
    endfor;
    assert found "header arrives with no free slot";
    slot[s].st := WAITING;
    slot[s].id := host_next;
    slot[s].deferred := (port = P_U1);
    slot[s].has_region := (regions_used < REGIONS);
    if slot[s].has_region then
      regions_used := regions_used + 1;
    endif;
    order[order_n] := s;
    order_n := order_n + 1;
    host_next := (host_next + 1) % IDS;
  endif;
end;

-- Hub sends the oldest waiting header to the device
rule "hub sends header"
  port = P_U0 & resend_n = 0 & order_n > 0 & dev_credits > 0 & unacked_n < SLOTS & down_n < CHAN
==>
var s: slot_t;
begin
  s := order[0];
  pop_order();
  slot[s].st := SENT;
  slot[s].seq := tx_seq;
  tx_seq := (tx_seq + 1) % 8;
  dev_credits := dev_credits - 1;
  unacked[unacked_n] := s;
  unacked_n := unacked_n + 1;
  push_down(D_HDR, slot[s].seq, slot[s].id, slot[s].deferred);
end;

-- Hub resends an unacknowledged header after LBAD (no credit taken)
rule "hub resends header"
  port = P_U0 & resend_n > 0 & down_n < CHAN
==>
var s: slot_t;
begin
  s := unacked[unacked_n - resend_n];
  push_down(D_HDR, slot[s].seq, slot[s].id, slot[s].deferred);
  resend_n := resend_n - 1;
end;

-- A header is corrupted on the lane
ruleset i: 0..CHAN-1 do
  rule "lane corrupts header"
    i < down_n & down[i].kind = D_HDR & !down[i].bad
  ==>
  begin
    down[i].bad := true;
  end;
endruleset;

-- A link command is lost on the lane
ruleset i: 0..CHAN-1 do
  rule "lane loses link command"
    i < up_n
  ==>
  begin
    drop_up(i);
  end;
endruleset;

-- LRTY is lost on the lane
ruleset i: 0..CHAN-1 do
  rule "lane loses LRTY"
    i < down_n & down[i].kind = D_LRTY
  ==>
  begin
    for j: 0..CHAN-2 do
      if j >= i then
        if j + 1 < down_n then
          down[j] := down[j+1];
        else
          undefine down[j];
        endif;
      endif;
    endfor;
    undefine down[CHAN-1];
    down_n := down_n - 1;
  end;
endruleset;

-- Device receives a header or LRTY
rule "device receives"
  port = P_U0 & down_n > 0 & up_n < CHAN
==>
var m: down_msg;
begin
  m := down[0];
  pop_down();
  if m.kind = D_LRTY then
    assert wait_lrty "device gets LRTY it did not ask for";
    wait_lrty := false;
  elsif wait_lrty then
    -- dropped until LRTY
  elsif m.bad | m.seq != expect then
    push_up(U_LBAD, 0);
    wait_lrty := true;
  else
    assert buffered < DEVBUF "device receive buffer overflows";
    assert m.id = next_id "headers reach the device out of order";
    buffered := buffered + 1;
    push_up(U_LGOOD, expect);
    expect := (expect + 1) % 8;
    next_id := (next_id + 1) % IDS;
    delivered := !delivered;
  endif;
end;

-- Device consumes a header and returns its credit
rule "device consumes header"
  port = P_U0 & buffered > 0 & up_n < CHAN
==>
begin
  buffered := buffered - 1;
  push_up(U_LCRD, 0);
end;

-- Hub receives a link command from the device
rule "hub receives"
  port = P_U0 & up_n > 0 & down_n < CHAN
==>
var m: up_msg;
    s: slot_t;
begin
  m := up[0];
  pop_up();
  switch m.kind
  case U_LGOOD:
    assert unacked_n > 0 "LGOOD with nothing outstanding";
    s := unacked[0];
    if slot[s].seq = m.seq then
      pop_unacked();
      if resend_n > unacked_n then
        resend_n := unacked_n;
      endif;
      free_slot(s);
    else
      -- an LGOOD was lost: the specification takes the link to Recovery
      clear_lanes();
      port := P_REC;
    endif;
  case U_LBAD:
    assert unacked_n > 0 "LBAD with nothing outstanding";
    push_down(D_LRTY, 0, 0, false);
    resend_n := unacked_n;
  case U_LCRD:
    assert dev_credits < DEVBUF "device gives more credits than buffers";
    dev_credits := dev_credits + 1;
  endswitch;
end;

-- Pending-header timeout: a header unacknowledged too long, at any moment
rule "pending header timeout"
  port = P_U0 & unacked_n > 0
==>
begin
  clear_lanes();
  port := P_REC;
end;

-- Credit timeout: a header waiting with no credit too long, at any moment
rule "credit timeout"
  port = P_U0 & order_n > 0 & dev_credits = 0
==>
begin
  clear_lanes();
  port := P_REC;
end;

-- Idle port enters U1
rule "port enters U1"
  port = P_U0 & unacked_n = 0 & order_n = 0 & down_n = 0 & up_n = 0 & buffered = 0
==>
begin
  port := P_U1;
end;

-- Port leaves U1 by LFPS into Recovery
rule "port wakes"
  port = P_U1
==>
begin
  port := P_REC;
end;

-- Recovery ends: the device advertises its last accepted header and its free buffers
rule "recovery to U0"
  port = P_REC
==>
var done: boolean;
    tmp: array [0..SLOTS-1] of slot_t;
    n: 0..SLOTS;
begin
  wait_lrty := false;
  clear_lanes();
  done := false;
  while unacked_n > 0 & !done do
    if slot[unacked[0]].seq != expect then
      free_slot(unacked[0]);
      pop_unacked();
    else
      done := true;
    endif;
  end;
  -- the rest go first, with their own numbers, once credits are back
  n := 0;
  if unacked_n > 0 then
    tx_seq := slot[unacked[0]].seq;
  endif;
  for i: 0..SLOTS-1 do
    if i < unacked_n then
      tmp[n] := unacked[i];
      slot[unacked[i]].st := WAITING;
      n := n + 1;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if i < order_n then
      tmp[n] := order[i];
      n := n + 1;
    endif;
  endfor;
  undefine order;
  for i: 0..SLOTS-1 do
    if i < n then
      order[i] := tmp[i];
    endif;
  endfor;
  order_n := n;
  undefine unacked;
  unacked_n := 0;
  resend_n := 0;
  dev_credits := 0;
  port := P_U0;
  for i: 0..DEVBUF-1 do
    if i < DEVBUF - buffered then
      push_up(U_LCRD, 0);
    endif;
  endfor;
end;

-- Over-current or disable: the port leaves the states that keep slots
rule "port lost"
  port != P_OFF & losses = 0
==>
begin
  losses := 1;
  lose_port();
  expect := 0;
  buffered := 0;
  wait_lrty := false;
  tx_seq := 0;
end;

-- Port enabled again and trained to U0
rule "port returns"
  port = P_OFF
==>
begin
  port := P_U0;
  next_id := (host_next) % IDS;
  push_up(U_LCRD, 0);
end;

invariant "credits held never exceed free slots"
  host_credits <= free_slots();

function in_order(s: slot_t): boolean;
begin
  return exists i: 0..SLOTS-1 do (i < order_n & order[i] = s) endexists;
end;

function in_unacked(s: slot_t): boolean;
begin
  return exists i: 0..SLOTS-1 do (i < unacked_n & unacked[i] = s) endexists;
end;

function regions_held(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].st != FREE & slot[s].has_region then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a free slot has no owner"
  forall s: slot_t do
    slot[s].st = FREE -> (!in_order(s) & !in_unacked(s))
  endforall;

invariant "a used slot is waiting or unacknowledged, not both"
  forall s: slot_t do
    slot[s].st != FREE -> (in_order(s) != in_unacked(s))
  endforall;

invariant "regions are held only by used slots"
  regions_used = regions_held();

-- Progress: from every state some header can still reach the device
liveness "a header can be delivered"
  delivered;

liveness "another header can be delivered"
  !delivered;
