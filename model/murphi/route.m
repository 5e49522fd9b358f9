-- Router and header store pipeline, cycle by cycle, two downstream ports

const
  PORTS: 2;
  SLOTS: 3;
  CREDITS: 1;      -- most credits a device gives the hub
  IDS: 3;          -- per-port header identities, reused cyclically
  SEND: 3;         -- cycles a link needs to send one header
  GAP: 5;          -- fewest cycles between two headers on lane 0

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  hid_t: 0..IDS-1;
  slot_state_t: enum { FREE, QUEUED, READING, SENT };
  choice_t: 0..PORTS;                -- PORTS means none
  event_t: 0..2*PORTS;               -- acknowledge port e, LBAD on port e-PORTS, or none
  power_t: 0..2*PORTS;               -- U1 entry on port e, U0 reached on port e-PORTS, or none
  state_t: enum { S_U0, S_U1, S_WAKE };

  slot_rec: record
    st: slot_state_t;
    port: port_t;
    id: hid_t;
    deferred: boolean;
  end;

  link_rec: record
    state: state_t;
    credits: 0..CREDITS;
    busy: 0..SEND;
    expect: hid_t;                   -- next new identity the device must receive
    sent: array [0..SLOTS-1] of slot_t;   -- unacknowledged, oldest first
    sent_n: 0..SLOTS;
    resend: 0..SLOTS;                -- how many of the newest still to resend
    toggle: boolean;                 -- flips at every new header taken
  end;

var
  slot: array [slot_t] of slot_rec;
  queue: array [port_t] of array [0..SLOTS-1] of slot_t;
  queue_n: array [port_t] of 0..SLOTS;
  link: array [port_t] of link_rec;
  next_id: array [port_t] of hid_t;

  -- lane 0 header pipeline: check result (cycle 8) and commit (cycle 9)
  p8_valid: boolean;
  p8_slot: slot_t;
  p9_valid: boolean;
  p9_slot: slot_t;
  cooldown: 0..GAP;

  -- stored header read: two row reads, header at the link two cycles after the second
  rd_valid: boolean;
  rd_slot: slot_t;
  rd_retry: boolean;
  rd_stage: 0..3;

function new_ready(p: port_t): boolean;
begin
  return link[p].state = S_U0 & link[p].credits > 0 & link[p].busy = 0 & link[p].resend = 0 & link[p].sent_n < SLOTS;
end;

function retry_ready(p: port_t): boolean;
begin
  return link[p].state = S_U0 & link[p].busy = 0 & link[p].resend > 0;
end;

function retry_slot(p: port_t): slot_t;
begin
  return link[p].sent[link[p].sent_n - link[p].resend];
end;

function free_slot(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := SLOTS;
  for s: slot_t do
    if n = SLOTS & slot[s].st = FREE then
      n := s;
    endif;
  endfor;
  return n;
end;

function reading(p: port_t): boolean;
begin
  return rd_valid & slot[rd_slot].port = p;
end;

-- The link takes a new header
procedure accept(p: port_t; s: slot_t);
begin
  assert new_ready(p) "link takes a new header it cannot take";
  assert slot[s].id = link[p].expect "a newer header overtakes an older one";
  link[p].credits := link[p].credits - 1;
  link[p].busy := SEND;
  link[p].expect := (link[p].expect + 1) % IDS;
  link[p].toggle := !link[p].toggle;
  link[p].sent[link[p].sent_n] := s;
  link[p].sent_n := link[p].sent_n + 1;
  slot[s].st := SENT;
end;

-- The link takes a resent header
procedure accept_retry(p: port_t; s: slot_t);
begin
  assert retry_ready(p) "link takes a resent header it did not ask for";
  assert s = retry_slot(p) "headers are resent out of order";
  link[p].busy := SEND;
  link[p].resend := link[p].resend - 1;
end;

procedure pop_queue(p: port_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < queue_n[p] then
      queue[p][i] := queue[p][i+1];
    else
      undefine queue[p][i];
    endif;
  endfor;
  undefine queue[p][SLOTS-1];
  queue_n[p] := queue_n[p] - 1;
end;

procedure pop_sent(p: port_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < link[p].sent_n then
      link[p].sent[i] := link[p].sent[i+1];
    else
      undefine link[p].sent[i];
    endif;
  endfor;
  undefine link[p].sent[SLOTS-1];
  link[p].sent_n := link[p].sent_n - 1;
end;

startstate
begin
  for s: slot_t do
    slot[s].st := FREE;
    slot[s].deferred := false;
  endfor;
  for p: port_t do
    queue_n[p] := 0;
    link[p].state := S_U0;
    link[p].credits := CREDITS;
    link[p].busy := 0;
    link[p].expect := 0;
    link[p].sent_n := 0;
    link[p].resend := 0;
    link[p].toggle := false;
    next_id[p] := 0;
  endfor;
  p8_valid := false;
  p9_valid := false;
  cooldown := 0;
  rd_valid := false;
  rd_retry := false;
  rd_stage := 0;
end;

-- One PCLK cycle with the inputs that may change in it
ruleset arrive: choice_t; credit: choice_t; event: event_t; power: power_t do
  rule "cycle"
    (arrive = PORTS | (cooldown = 0 & !p8_valid & free_slot() < SLOTS))
    & (credit = PORTS | link[credit].credits + link[credit].sent_n < CREDITS)
    & (event = 2*PORTS
       | (event < PORTS & link[event].sent_n > 0 & link[event].resend = 0 & !(reading(event) & rd_retry))
       | (event >= PORTS & event < 2*PORTS & link[event-PORTS].sent_n > 0 & link[event-PORTS].resend = 0))
    & (power = 2*PORTS
       | (power < PORTS & link[power].state = S_U0 & link[power].busy = 0 & link[power].sent_n = 0 & queue_n[power] = 0 & !reading(power)
          & !(p8_valid & slot[p8_slot].port = power) & !(p9_valid & slot[p9_slot].port = power))
       | (power >= PORTS & power < 2*PORTS & link[power-PORTS].state = S_WAKE))
  ==>
  var write_now: boolean;
      s: slot_t;
      p: port_t;
      started: boolean;
  begin
    write_now := p8_valid | p9_valid;

    -- commit (cycle 9): direct launch only with no older header for that port waiting or being read
    if p9_valid then
      s := p9_slot;
      p := slot[s].port;
      if new_ready(p) & queue_n[p] = 0 & !reading(p) then
        accept(p, s);
      else
        slot[s].st := QUEUED;
        queue[p][queue_n[p]] := s;
        queue_n[p] := queue_n[p] + 1;
      endif;
      p9_valid := false;
      undefine p9_slot;
    endif;

    -- stored header read pipeline; resends go before new headers
    if rd_valid then
      if rd_stage = 1 then
        assert !write_now "store read collides with a header write";
      endif;
      if rd_stage = 3 then
        p := slot[rd_slot].port;
        if rd_retry then
          if retry_ready(p) & rd_slot = retry_slot(p) then
            accept_retry(p, rd_slot);
          endif;
        elsif new_ready(p) then
          accept(p, rd_slot);
        else
          -- the link asked for resends meanwhile: the header goes back to the head of its queue
          for i: 0..SLOTS-1 do
            if SLOTS-1-i >= 1 & SLOTS-1-i <= queue_n[p] then
              queue[p][SLOTS-1-i] := queue[p][SLOTS-2-i];
            endif;
          endfor;
          queue[p][0] := rd_slot;
          queue_n[p] := queue_n[p] + 1;
          slot[rd_slot].st := QUEUED;
        endif;
        rd_valid := false;
        undefine rd_slot;
        rd_retry := false;
        rd_stage := 0;
      else
        rd_stage := rd_stage + 1;
      endif;
    else
      started := false;
      for q: port_t do
        if !started & !write_now & arrive = PORTS then
          if retry_ready(q) then
            rd_valid := true;
            rd_slot := retry_slot(q);
            rd_retry := true;
            rd_stage := 1;
            started := true;
          elsif queue_n[q] > 0 & new_ready(q) then
            s := queue[q][0];
            pop_queue(q);
            slot[s].st := READING;
            rd_valid := true;
            rd_slot := s;
            rd_retry := false;
            rd_stage := 1;
            started := true;
          endif;
        endif;
      endfor;
    endif;

    -- check result (cycle 8) moves to commit
    if p8_valid then
      p9_valid := true;
      p9_slot := p8_slot;
      p8_valid := false;
      undefine p8_slot;
    endif;

    -- a new header reaches its check result: it takes a slot; a sleeping port is woken
    if cooldown > 0 then
      cooldown := cooldown - 1;
    endif;
    if arrive != PORTS then
      s := free_slot();
      slot[s].st := QUEUED;
      slot[s].port := arrive;
      slot[s].id := next_id[arrive];
      slot[s].deferred := (link[arrive].state != S_U0);
      next_id[arrive] := (next_id[arrive] + 1) % IDS;
      p8_valid := true;
      p8_slot := s;
      cooldown := GAP - 1;
      if link[arrive].state = S_U1 then
        link[arrive].state := S_WAKE;
      endif;
    endif;

    -- links send, credits return, acknowledgements free slots, LBAD asks for resends
    for q: port_t do
      if link[q].busy > 0 then
        link[q].busy := link[q].busy - 1;
      endif;
    endfor;
    if credit != PORTS then
      link[credit].credits := link[credit].credits + 1;
    endif;
    if event < PORTS then
      s := link[event].sent[0];
      pop_sent(event);
      slot[s].st := FREE;
      undefine slot[s].port;
      undefine slot[s].id;
      slot[s].deferred := false;
    elsif event < 2*PORTS then
      link[event-PORTS].resend := link[event-PORTS].sent_n;
    endif;
    if power < PORTS then
      link[power].state := S_U1;
    elsif power < 2*PORTS then
      link[power-PORTS].state := S_U0;
    endif;
  end;
endruleset;

function owners(s: slot_t): 0..5;
var n: 0..5;
begin
  n := 0;
  for p: port_t do
    for i: 0..SLOTS-1 do
      if i < queue_n[p] & queue[p][i] = s then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if rd_valid & !rd_retry & rd_slot = s then
    n := n + 1;
  endif;
  if p9_valid & p9_slot = s then
    n := n + 1;
  endif;
  if p8_valid & p8_slot = s then
    n := n + 1;
  endif;
  return n;
end;

function unacknowledged(s: slot_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for p: port_t do
    for i: 0..SLOTS-1 do
      if i < link[p].sent_n & link[p].sent[i] = s then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "a waiting slot has exactly one place"
  forall s: slot_t do
    (slot[s].st = QUEUED | slot[s].st = READING) -> (owners(s) = 1 & unacknowledged(s) = 0)
  endforall;

invariant "a sent slot is unacknowledged on exactly one link"
  forall s: slot_t do
    slot[s].st = SENT -> (owners(s) = 0 & unacknowledged(s) = 1)
  endforall;

invariant "a free slot has no owner"
  forall s: slot_t do
    slot[s].st = FREE -> (owners(s) = 0 & unacknowledged(s) = 0)
  endforall;

invariant "queues hold their own port's headers in arrival order"
  forall p: port_t do
    forall i: 0..SLOTS-2 do
      (i + 1 < queue_n[p]) -> (slot[queue[p][i]].port = p & (slot[queue[p][i]].id + 1) % IDS = slot[queue[p][i+1]].id)
    endforall
  endforall;

invariant "no header is sent to a sleeping port"
  forall p: port_t do
    link[p].state != S_U0 -> link[p].busy = 0
  endforall;

-- Progress properties
liveness "every port can take another header"
  forall p: port_t do link[p].toggle endforall;

liveness "every port can take yet another header"
  forall p: port_t do !link[p].toggle endforall;
