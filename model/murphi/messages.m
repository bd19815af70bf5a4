-- Messages between the requester and the slice for one QP with one
-- loss-recovery entry. Records, completions and sent updates are applied
-- whole, one per step.

-- SIZES
const
  READS: 2;                       -- READs the requester makes
  FIRST_LENGTH: 3;                -- PSNs of the first READ
  SECOND_LENGTH: 2;               -- PSNs of the second READ
  WINDOW: 4;                      -- bitmap slots, PSN modulo 4
  BANKS: 2;                       -- bank is PSN modulo 2
  BLOCK: 4;                       -- SACK block, aligned
  REORDER: 1;
  RETRY: 1;
  ABORTS: 1;                      -- aborts the model allows in one run
  EPOCHS: 3;
  HOST_SLOTS: 3;
  NET_SLOTS: 3;
  RECORD_SLOTS: 2;
  SENT_SLOTS: 1;
  RESEND_SLOTS: 1;
  LAST_PSN: FIRST_LENGTH + SECOND_LENGTH - 1;
  OUT_MAX: HOST_SLOTS + RESEND_SLOTS;

  -- Delivery of a PSN waits until the first response of every PSN more
  -- than REORDER below it in its READ has arrived or been lost, so that
  -- host completions and paths together reorder by at most REORDER. With
  -- false, host completions may return further out of order.
  BOUNDED_REORDER: true;

  -- With true, the deadline may expire while the first read of its PSN is
  -- still at the host or its sent update still queued.
  SLOW_HOST: false;

  -- Variants that the checks must reject
  EARLY_RELEASE: false;           -- release without waiting for reads
  SENT_CLEARS_ACK: false;         -- a first send writes {0, 1}
  KEEP_STALE_SENT: false;         -- a READ leaves queued sent updates
  TIMER_BEFORE_FIRST: false;      -- expiry re-reads a PSN not yet read

-- TYPES
type
  psn_t: 0..LAST_PSN;
  cum_t: -1..LAST_PSN;
  next_t: 0..LAST_PSN + 1;
  slot_t: 0..WINDOW - 1;
  bit_t: 0..BLOCK - 1;
  block_t: 0..LAST_PSN / BLOCK;
  epoch_t: 0..EPOCHS - 1;
  count_t: 0..OUT_MAX;
  read_t: 0..READS;
  kind_t: enum { READ, ACK, SACK, NAK };
  reply_t: enum { NO_REPLY, ACK_REPLY, SACK_REPLY, NAK_REPLY };
  entry_state_t: enum { FREE, LIVE, ABORTING };

  slot_bits_t: record
    acked: boolean;
    sent: boolean;
  end;

  record_t: record
    kind: kind_t;
    psn: cum_t;                   -- READ first PSN, cumulative PSN, NAK PSN
    last: psn_t;                  -- READ only
    block: block_t;               -- SACK only
    mask: array [bit_t] of boolean;
  end;

  host_read_t: record
    psn: psn_t;
    resend: boolean;
    epoch: epoch_t;
  end;

  response_t: record
    psn: psn_t;
    resend: boolean;
    epoch: epoch_t;
  end;

  sent_update_t: record
    psn: psn_t;
    epoch: epoch_t;
  end;

  entry_t: record
    state: entry_state_t;
    first: psn_t;
    last: psn_t;
    cursor: cum_t;
    highest: cum_t;
    outstanding: count_t;
    next_read: next_t;
    expiries: 0..RETRY;
    rescan: boolean;
    nak_pending: boolean;
    nak_psn: psn_t;
    epoch: epoch_t;
  end;

-- STATE
var
  entry: entry_t;
  context_base: psn_t;
  context_epoch: epoch_t;
  bitmap: array [slot_t] of slot_bits_t;
  resend_queue: array [0..RESEND_SLOTS - 1] of psn_t;
  sent_queue: array [0..SENT_SLOTS - 1] of sent_update_t;
  host: array [0..HOST_SLOTS - 1] of host_read_t;
  network: array [0..NET_SLOTS - 1] of response_t;
  records: array [0..RECORD_SLOTS - 1] of record_t;

  -- requester
  current: read_t;
  asked: boolean;
  received: array [psn_t] of boolean;

  -- observation only
  next_epoch: epoch_t;
  aborts_left: 0..ABORTS;
  settled: array [psn_t] of boolean;
  lossy: boolean;

-- HELPERS
function read_first(r: read_t): psn_t;
begin
  return (r = 0 ? 0 : FIRST_LENGTH);
end;

function read_last(r: read_t): psn_t;
begin
  return (r = 0 ? FIRST_LENGTH - 1 : LAST_PSN);
end;

function read_of(p: psn_t): read_t;
begin
  return (p < FIRST_LENGTH ? 0 : 1);
end;

function requester_cum(): cum_t;
var c: cum_t;
begin
  c := -1;
  for p: psn_t do
    if received[p] & c = p - 1 then
      c := p;
    endif;
  endfor;
  return c;
end;

function in_entry(p: cum_t): boolean;
begin
  return entry.state = LIVE & p >= entry.first & p <= entry.last;
end;

function resend_count(): 0..RESEND_SLOTS;
var n: 0..RESEND_SLOTS;
begin
  n := 0;
  for i: 0..RESEND_SLOTS - 1 do
    if !isundefined(resend_queue[i]) then n := n + 1; endif;
  endfor;
  return n;
end;

function live_copies(p: psn_t): 0..10;
var n: 0..10;
begin
  n := 0;
  for i: 0..HOST_SLOTS - 1 do
    if !isundefined(host[i].psn) & host[i].psn = p then n := n + 1; endif;
  endfor;
  for i: 0..NET_SLOTS - 1 do
    if !isundefined(network[i].psn) & network[i].psn = p then n := n + 1; endif;
  endfor;
  for i: 0..RESEND_SLOTS - 1 do
    if !isundefined(resend_queue[i]) & resend_queue[i] = p then n := n + 1; endif;
  endfor;
  if in_entry(p) & p >= entry.next_read then n := n + 1; endif;
  return n;
end;

-- Unordered collections are kept sorted so that equal contents are one state.
function host_key(h: host_read_t): 0..1000;
begin
  if isundefined(h.psn) then return 1000; endif;
  return (h.psn * 2 + (h.resend ? 1 : 0)) * EPOCHS + h.epoch;
end;

procedure sort_host();
var t: host_read_t;
begin
  for i: 0..HOST_SLOTS - 2 do
    for j: 0..HOST_SLOTS - 2 do
      if host_key(host[j]) > host_key(host[j + 1]) then
        t := host[j]; host[j] := host[j + 1]; host[j + 1] := t;
      endif;
    endfor;
  endfor;
end;

function response_key(r: response_t): 0..1000;
begin
  if isundefined(r.psn) then return 1000; endif;
  return (r.psn * 2 + (r.resend ? 1 : 0)) * EPOCHS + r.epoch;
end;

procedure sort_network();
var t: response_t;
begin
  for i: 0..NET_SLOTS - 2 do
    for j: 0..NET_SLOTS - 2 do
      if response_key(network[j]) > response_key(network[j + 1]) then
        t := network[j]; network[j] := network[j + 1]; network[j + 1] := t;
      endif;
    endfor;
  endfor;
end;

function record_key(r: record_t): 0..100000;
var k: 0..100000;
begin
  if isundefined(r.kind) then return 100000; endif;
  switch r.kind
    case READ: k := 0;
    case ACK: k := 1;
    case SACK: k := 2;
    case NAK: k := 3;
  endswitch;
  k := k * (LAST_PSN + 2) + r.psn + 1;
  if r.kind = READ then
    k := k * (LAST_PSN + 1) + r.last;
  endif;
  if r.kind = SACK then
    k := k * (LAST_PSN / BLOCK + 1) + r.block;
    for b: bit_t do
      k := k * 2 + (r.mask[b] ? 1 : 0);
    endfor;
  endif;
  return k;
end;

procedure sort_records();
var t: record_t;
begin
  for i: 0..RECORD_SLOTS - 2 do
    for j: 0..RECORD_SLOTS - 2 do
      if record_key(records[j]) > record_key(records[j + 1]) then
        t := records[j]; records[j] := records[j + 1]; records[j + 1] := t;
      endif;
    endfor;
  endfor;
end;

function record_space(): boolean;
begin
  return exists i: 0..RECORD_SLOTS - 1 do isundefined(records[i].kind) endexists;
end;

procedure send_record(r: record_t);
var done: boolean;
begin
  done := false;
  for i: 0..RECORD_SLOTS - 1 do
    if !done & isundefined(records[i].kind) then
      records[i] := r;
      done := true;
    endif;
  endfor;
  assert done "record link full";
  sort_records();
end;

-- BITMAP
procedure write_slot(p: psn_t; acked: boolean; sent: boolean);
begin
  if bitmap[p % WINDOW].acked & !acked then
    error "acked slot returned to not acked";
  endif;
  bitmap[p % WINDOW].acked := acked;
  bitmap[p % WINDOW].sent := sent;
end;

function candidate(p: psn_t): boolean;
begin
  return in_entry(p) & p > entry.cursor
         & !bitmap[p % WINDOW].acked & bitmap[p % WINDOW].sent
         & entry.highest - p > REORDER;
end;

-- ENTRY
procedure try_release();
begin
  if entry.state = LIVE & entry.cursor >= entry.last
     & ((entry.outstanding = 0 & entry.next_read > entry.last) | EARLY_RELEASE) then
    entry.state := FREE;
  elsif entry.state = ABORTING & entry.outstanding = 0 then
    entry.state := FREE;
  endif;
  if entry.state = FREE then
    undefine entry;
    entry.state := FREE;
  endif;
end;

procedure start_abort();
begin
  assert aborts_left > 0 "abort beyond the model's budget";
  aborts_left := aborts_left - 1;
  for i: 0..RESEND_SLOTS - 1 do
    if !isundefined(resend_queue[i]) then
      undefine resend_queue[i];
      entry.outstanding := entry.outstanding - 1;
    endif;
  endfor;
  entry.state := ABORTING;
  entry.next_read := entry.last + 1;
  entry.rescan := false;
  entry.nak_pending := false;
  undefine entry.nak_psn;
  undefine entry.cursor;
  undefine entry.highest;
  undefine entry.expiries;
  try_release();
end;

procedure queue_resend(p: psn_t);
var done: boolean;
begin
  done := false;
  for i: 0..RESEND_SLOTS - 1 do
    if !done & isundefined(resend_queue[i]) then
      resend_queue[i] := p;
      done := true;
    endif;
  endfor;
  assert done "pick without a free place";
  entry.outstanding := entry.outstanding + 1;
end;

-- Picks the lowest candidates, at most one in each bank, while the resend
-- queue has places. The caller has marked the candidates.
procedure pick(var wanted: array [psn_t] of boolean; by_record: boolean);
var used: array [0..BANKS - 1] of boolean;
    left: boolean;
begin
  for b: 0..BANKS - 1 do used[b] := false; endfor;
  left := false;
  for p: psn_t do
    if wanted[p] then
      if !used[p % BANKS] & resend_count() < RESEND_SLOTS then
        if by_record & live_copies(p) > 0 then
          error "PSN picked while a copy of it is still in flight";
        endif;
        if by_record & !lossy then
          error "PSN picked with no loss";
        endif;
        used[p % BANKS] := true;
        write_slot(p, false, false);
        queue_resend(p);
        if entry.nak_pending & entry.nak_psn = p then
          entry.nak_pending := false;
          undefine entry.nak_psn;
        endif;
      else
        left := true;
      endif;
    endif;
  endfor;
  entry.rescan := left;
end;

procedure mark_and_pick();
var wanted: array [psn_t] of boolean;
begin
  for p: psn_t do
    wanted[p] := candidate(p)
                 | (entry.nak_pending & entry.nak_psn = p & in_entry(p)
                    & !bitmap[p % WINDOW].acked & bitmap[p % WINDOW].sent);
  endfor;
  if entry.nak_pending
     & !(in_entry(entry.nak_psn) & !bitmap[entry.nak_psn % WINDOW].acked
         & bitmap[entry.nak_psn % WINDOW].sent) then
    entry.nak_pending := false;
    undefine entry.nak_psn;
  endif;
  pick(wanted, true);
end;

-- RECORDS AT THE SLICE
procedure apply_read(r: record_t);
begin
  if entry.state != FREE then
    return;                                         -- READ_DROPS
  endif;
  entry.state := LIVE;
  entry.first := r.psn;
  entry.last := r.last;
  entry.cursor := r.psn - 1;
  entry.highest := r.psn - 1;
  entry.outstanding := 0;
  entry.next_read := r.psn;
  entry.expiries := 0;
  entry.rescan := false;
  entry.nak_pending := false;
  entry.epoch := next_epoch;
  next_epoch := (next_epoch + 1) % EPOCHS;
  context_base := r.psn;
  context_epoch := entry.epoch;
  for s: slot_t do
    bitmap[s].acked := false;
    bitmap[s].sent := false;
  endfor;

  -- Every update still queued for the QP belongs to an earlier READ, and
  -- one from an aborted READ of the same PSNs would pass the range check.
  if !KEEP_STALE_SENT then
    undefine sent_queue;
  endif;

  for p: psn_t do
    if p >= r.psn & p <= r.last then settled[p] := false; endif;
  endfor;
end;

procedure apply_ack(r: record_t);
var cum: cum_t;
    top: cum_t;
begin
  if entry.state != LIVE then
    return;                                         -- RECORD_DROPS
  endif;
  if r.kind = NAK then
    if r.psn < entry.first | r.psn > entry.last then return; endif;
    cum := r.psn - 1;
  else
    if r.psn < entry.first - 1 | r.psn > entry.last then return; endif;
    cum := r.psn;
  endif;

  -- cumulative part
  for p: psn_t do
    if in_entry(p) & p <= cum & !bitmap[p % WINDOW].acked then
      write_slot(p, true, bitmap[p % WINDOW].sent);
    endif;
  endfor;
  if cum > entry.cursor then
    entry.cursor := cum;
    entry.expiries := 0;
  endif;

  -- selective part
  if r.kind = SACK then
    top := -1;
    for b: bit_t do
      if r.mask[b] & in_entry(r.block * BLOCK + b) then
        top := r.block * BLOCK + b;
        write_slot(r.block * BLOCK + b, true, bitmap[(r.block * BLOCK + b) % WINDOW].sent);
      endif;
    endfor;
    if top > entry.highest then entry.highest := top; endif;
  endif;

  if r.kind = NAK then
    entry.nak_pending := true;
    entry.nak_psn := r.psn;
  endif;

  mark_and_pick();
  try_release();
end;

-- REQUESTER
-- The requester asks for its current READ when no READ record is on the
-- link and the entry is not serving it. It asks again from its cumulative
-- PSN after a drop or an abort, once its earlier records and the responses
-- on the network have arrived or been lost, because its own timeout is far
-- longer than the network's delay. It then drops what it holds above its
-- cumulative PSN.
rule "requester sends READ"
  current < READS
  & record_space()
  & (!asked
     | (forall i: 0..RECORD_SLOTS - 1 do isundefined(records[i].kind) endforall
        & forall i: 0..NET_SLOTS - 1 do isundefined(network[i].psn) endforall))
  & !(exists i: 0..RECORD_SLOTS - 1 do
         !isundefined(records[i].kind) & records[i].kind = READ
       endexists)
  & !(entry.state = LIVE & entry.last = read_last(current))
==>
var r: record_t;
    c: cum_t;
begin
  c := requester_cum();
  if asked then
    for p: psn_t do
      if p > c then received[p] := false; endif;
    endfor;
  endif;
  undefine r;
  r.kind := READ;
  r.psn := (c + 1 > read_first(current) ? c + 1 : read_first(current));
  r.last := read_last(current);
  send_record(r);
  asked := true;
end;

-- Each arrival may cause one record of the kinds that fit what was received.
-- A NAK names the PSN after the cumulative one when the arrival lies more
-- than REORDER above it.
ruleset i: 0..NET_SLOTS - 1; choice: reply_t do
  rule "response arrives"
    !isundefined(network[i].psn)
    & (choice = NO_REPLY | record_space())
    & (!BOUNDED_REORDER
       | forall p: psn_t do
           (p >= read_first(read_of(network[i].psn)) & p + REORDER < network[i].psn)
           -> settled[p]
         endforall)
  ==>
  var d: psn_t;
      r: record_t;
      c: cum_t;
  begin
    d := network[i].psn;
    if !network[i].resend then settled[d] := true; endif;
    undefine network[i];
    sort_network();
    received[d] := true;
    while current < READS & requester_cum() >= read_last(current) do
      current := current + 1;
      asked := false;
    endwhile;

    c := requester_cum();
    undefine r;
    switch choice
      case NO_REPLY:
      case ACK_REPLY:
        r.kind := ACK;
        r.psn := c;
        send_record(r);
      case SACK_REPLY:
        if d > c then
          r.kind := SACK;
          r.psn := c;
          r.block := d / BLOCK;
          for b: bit_t do
            r.mask[b] := (r.block * BLOCK + b <= LAST_PSN) & received[r.block * BLOCK + b];
          endfor;
          send_record(r);
        endif;
      case NAK_REPLY:
        if d > c + 1 + REORDER then
          r.kind := NAK;
          r.psn := c + 1;
          send_record(r);
        endif;
    endswitch;
  end;
end;

-- NETWORK
ruleset i: 0..NET_SLOTS - 1 do
  rule "response lost"
    !isundefined(network[i].psn)
  ==>
  begin
    if !network[i].resend then settled[network[i].psn] := true; endif;
    undefine network[i];
    sort_network();
    lossy := true;
  end;
end;

ruleset i: 0..RECORD_SLOTS - 1 do
  rule "record lost"
    !isundefined(records[i].kind) & records[i].kind != READ
  ==>
  begin
    undefine records[i];
    sort_records();
    lossy := true;
  end;

  rule "record arrives"
    !isundefined(records[i].kind)
  ==>
  var r: record_t;
  begin
    r := records[i];
    undefine records[i];
    sort_records();
    if r.kind = READ then
      apply_read(r);
    else
      apply_ack(r);
    endif;
  end;
end;

-- READ ISSUER
rule "first read issued"
  entry.state = LIVE & entry.next_read <= entry.last
  & exists i: 0..HOST_SLOTS - 1 do isundefined(host[i].psn) endexists
==>
var done: boolean;
begin
  done := false;
  for i: 0..HOST_SLOTS - 1 do
    if !done & isundefined(host[i].psn) then
      host[i].psn := entry.next_read;
      host[i].resend := false;
      host[i].epoch := entry.epoch;
      done := true;
    endif;
  endfor;
  sort_host();
  entry.next_read := entry.next_read + 1;
  entry.outstanding := entry.outstanding + 1;
end;

rule "resend read issued"
  !isundefined(resend_queue[0])
  & exists i: 0..HOST_SLOTS - 1 do isundefined(host[i].psn) endexists
==>
var done: boolean;
begin
  assert entry.state = LIVE "resend queued for an ended entry";
  done := false;
  for i: 0..HOST_SLOTS - 1 do
    if !done & isundefined(host[i].psn) then
      host[i].psn := resend_queue[0];
      host[i].resend := true;
      host[i].epoch := entry.epoch;
      done := true;
    endif;
  endfor;
  sort_host();
  for i: 0..RESEND_SLOTS - 1 do
    if i < RESEND_SLOTS - 1 then
      resend_queue[i] := resend_queue[i + 1];
    else
      undefine resend_queue[i];
    endif;
  endfor;
end;

-- COMPLETIONS
ruleset i: 0..HOST_SLOTS - 1 do
  rule "completion"
    !isundefined(host[i].psn)
    & (entry.state != LIVE
       | exists j: 0..NET_SLOTS - 1 do isundefined(network[j].psn) endexists)
  ==>
  var h: host_read_t;
      done: boolean;
  begin
    h := host[i];
    undefine host[i];
    sort_host();
    if entry.state = FREE | entry.epoch != h.epoch then
      error "completion of an ended entry reached a live one";
    endif;
    entry.outstanding := entry.outstanding - 1;
    if entry.state = LIVE then
      if context_epoch != h.epoch then
        error "response built from another READ's context";
      endif;
      done := false;
      for j: 0..NET_SLOTS - 1 do
        if !done & isundefined(network[j].psn) then
          network[j].psn := h.psn;
          network[j].resend := h.resend;
          network[j].epoch := h.epoch;
          done := true;
        endif;
      endfor;
      sort_network();
      if !h.resend & isundefined(sent_queue[SENT_SLOTS - 1].psn) then
        done := false;
        for j: 0..SENT_SLOTS - 1 do
          if !done & isundefined(sent_queue[j].psn) then
            sent_queue[j].psn := h.psn;
            sent_queue[j].epoch := h.epoch;
            done := true;
          endif;
        endfor;
      endif;                                        -- else SENT_DROPS
    endif;
    try_release();
  end;
end;

-- A first send sets its sent bit in a later bank cycle. Updates outside the
-- live entry are dropped when they reach the bank.
rule "sent update lands"
  !isundefined(sent_queue[0].psn)
==>
var u: sent_update_t;
begin
  u := sent_queue[0];
  for i: 0..SENT_SLOTS - 1 do
    if i < SENT_SLOTS - 1 then
      sent_queue[i] := sent_queue[i + 1];
    else
      undefine sent_queue[i];
    endif;
  endfor;
  if in_entry(u.psn) then
    if u.epoch != entry.epoch then
      error "sent update of an ended READ reached the live entry";
    endif;
    if bitmap[u.psn % WINDOW].sent then
      error "first send found its slot already sent";
    endif;
    if SENT_CLEARS_ACK then
      write_slot(u.psn, false, true);
    else
      write_slot(u.psn, bitmap[u.psn % WINDOW].acked, true);
    endif;
  endif;
end;

-- TIMER
-- The deadline can expire at any time while the entry waits for its cursor,
-- except while the first read of the PSN after the cursor is still at the
-- host or its sent update is queued, because RTO is taken to exceed both.
-- Once the abort budget is spent, the expiry that would abort re-reads
-- instead.
function first_read_pending(p: psn_t): boolean;
begin
  return (exists i: 0..HOST_SLOTS - 1 do
            !isundefined(host[i].psn) & host[i].psn = p & !host[i].resend
          endexists)
         | (exists i: 0..SENT_SLOTS - 1 do
              !isundefined(sent_queue[i].psn) & sent_queue[i].psn = p
            endexists);
end;

rule "retransmit deadline expires"
  entry.state = LIVE & entry.cursor < entry.last
  & (SLOW_HOST | !first_read_pending(entry.cursor + 1))
  & resend_count() < RESEND_SLOTS
==>
var p: psn_t;
begin
  if entry.expiries = RETRY & aborts_left > 0 then
    start_abort();
  else
    if entry.expiries < RETRY then
      entry.expiries := entry.expiries + 1;
    endif;
    p := entry.cursor + 1;

    -- A PSN whose first read is still queued is left to it.
    if p < entry.next_read | TIMER_BEFORE_FIRST then
      write_slot(p, false, false);
      queue_resend(p);
    endif;
  endif;
end;

rule "ABORT register written"
  entry.state = LIVE & aborts_left > 0
==>
begin
  start_abort();
end;

-- Candidates left for lack of a place are picked in a later cycle.
rule "entry scanned"
  entry.state = LIVE & entry.rescan & resend_count() < RESEND_SLOTS
==>
begin
  mark_and_pick();
end;

-- END OF RUN
rule "all delivered"
  current = READS & entry.state = FREE
  & forall i: 0..RECORD_SLOTS - 1 do isundefined(records[i].kind) endforall
  & forall i: 0..NET_SLOTS - 1 do isundefined(network[i].psn) endforall
  & forall i: 0..SENT_SLOTS - 1 do isundefined(sent_queue[i].psn) endforall
==>
begin
end;

startstate
begin
  undefine entry;
  entry.state := FREE;
  undefine context_base;
  undefine context_epoch;
  for s: slot_t do
    bitmap[s].acked := false;
    bitmap[s].sent := false;
  endfor;
  undefine resend_queue;
  undefine sent_queue;
  undefine host;
  undefine network;
  undefine records;
  current := 0;
  asked := false;
  for p: psn_t do
    received[p] := false;
    settled[p] := false;
  endfor;
  next_epoch := 0;
  aborts_left := ABORTS;
  lossy := false;
end;

liveness "every PSN eventually delivered"
  current = READS;
