-- Record pipeline, bitmap banks and loss-recovery entries of two QPs, one
-- rule per core cycle. Records, completions, read requests and deadline
-- expiries come from the environment between cycles.

-- SIZES
const
  QPS: 2;
  ENTRY_QPS: 1;                   -- QPs that get a READ
  RECORDS: 3;                     -- records before the final ACK
  EXPIRIES: 2;                    -- deadline expiries in a run
  HOST_RESENDS: 2;                -- resend reads at the host for one QP
  BANKS: 2;                       -- bank is PSN modulo 2
  SLOTS: 2;                       -- slots in a bank word
  PSNS: BANKS * SLOTS;            -- one READ of PSN 0 to 3 on each QP
  LAST_PSN: PSNS - 1;
  REORDER: 0;
  RESEND_SLOTS: 1;
  SENT_SLOTS: 1;
  COUNT_MAX: PSNS + HOST_RESENDS + 2 * RESEND_SLOTS;

  -- Variants that the checks must reject
  NO_BYPASS: false;               -- back-to-back operations read the bank
  NO_RESERVATION: false;          -- picks see only the queue's own places
  TIMER_IGNORES_ACK: false;       -- expiry writes {0, 0} over an ack
  NO_STALL: false;                -- a record on another QP does not wait

-- TYPES
type
  qp_t: 0..QPS - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  psn_t: 0..LAST_PSN;
  cum_t: -1..LAST_PSN;
  count_t: 0..COUNT_MAX;

  bits_t: record
    acked: boolean;
    sent: boolean;
  end;
  word_t: array [slot_t] of bits_t;
  words_t: array [bank_t] of word_t;
  psn_set_t: array [psn_t] of boolean;

  kind_t: enum { READ_OP, ACK_OP, SACK_OP, NAK_OP, SCAN_OP, TIMER_OP };

  -- c0 and c1
  op_t: record
    kind: kind_t;
    qp: qp_t;
    cum: cum_t;                   -- cumulative PSN, NAK PSN minus 1
    mask: psn_set_t;              -- SACK only
  end;

  -- c2: the entry as looked up in c1 and the words from the banks
  update_t: record
    kind: kind_t;
    qp: qp_t;
    cum: cum_t;
    mask: psn_set_t;
    hit: boolean;
    cursor: cum_t;
    highest: cum_t;
    nak_pending: boolean;
    nak_psn: psn_t;
    words: words_t;
  end;

  -- c3 and c4
  result_t: record
    kind: kind_t;
    qp: qp_t;
    hit: boolean;
    cum: cum_t;
    top: cum_t;
    nak: boolean;
    nak_psn: psn_t;
    left: boolean;
    picks: array [bank_t] of psn_t;
  end;

  entry_t: record
    live: boolean;
    cursor: cum_t;
    highest: cum_t;
    outstanding: count_t;
    rescan: boolean;
    expired: boolean;
    nak_pending: boolean;
    nak_psn: psn_t;
  end;

  pending_t: record
    qp: qp_t;
    psn: psn_t;
  end;

  sent_write_t: record
    qp: qp_t;
    psn: psn_t;
    word: word_t;
  end;

-- STATE
var
  c0: op_t;
  c1: op_t;
  c2: update_t;
  c3: result_t;
  c4: result_t;
  bank: array [qp_t] of words_t;
  entry: array [qp_t] of entry_t;
  resend_queue: array [0..RESEND_SLOTS - 1] of pending_t;
  sent_queue: array [0..SENT_SLOTS - 1] of pending_t;
  sent_write: sent_write_t;       -- read done, write in this cycle

  -- host and requester
  first_out: array [qp_t] of psn_set_t;
  resend_out: array [qp_t] of 0..PSNS;
  received: array [qp_t] of psn_set_t;
  read_sent: array [qp_t] of boolean;
  records_left: 0..RECORDS;
  expiries_left: 0..EXPIRIES;

  -- observation only
  picked: array [qp_t] of psn_set_t;

-- HELPERS
function bank_of(p: psn_t): bank_t;
begin
  return p % BANKS;
end;

function slot_of(p: psn_t): slot_t;
begin
  return p / BANKS;
end;

function cum_of(r: psn_set_t): cum_t;
var c: cum_t;
begin
  c := -1;
  for p: psn_t do
    if r[p] & c = p - 1 then c := p; endif;
  endfor;
  return c;
end;

function cum_after(r: psn_set_t; p: cum_t): cum_t;
var n: psn_set_t;
begin
  n := r;
  if p >= 0 then n[p] := true; endif;
  return cum_of(n);
end;

function top_of(r: psn_set_t): cum_t;
var t: cum_t;
begin
  t := -1;
  for p: psn_t do
    if r[p] then t := p; endif;
  endfor;
  return t;
end;

function max_cum(a: cum_t; b: cum_t): cum_t;
begin
  return (a > b ? a : b);
end;

function queue_count(): 0..RESEND_SLOTS;
var n: 0..RESEND_SLOTS;
begin
  n := 0;
  for i: 0..RESEND_SLOTS - 1 do
    if !isundefined(resend_queue[i].qp) then n := n + 1; endif;
  endfor;
  return n;
end;

function pick_count(r: result_t): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  if !isundefined(r.kind) then
    for b: bank_t do
      if !isundefined(r.picks[b]) then n := n + 1; endif;
    endfor;
  endif;
  return n;
end;

-- Places a pick in c2 may take: the queue's free places less the picks
-- already made in c3 and c4.
function free_places(): 0..RESEND_SLOTS;
var n: 0..RESEND_SLOTS + 2 * BANKS;
begin
  n := queue_count();
  if !NO_RESERVATION then
    n := n + pick_count(c3) + pick_count(c4);
  endif;
  return (n >= RESEND_SLOTS ? 0 : RESEND_SLOTS - n);
end;

function busy(q: qp_t): boolean;
begin
  return (!isundefined(c0.kind) & c0.qp = q)
         | (!isundefined(c1.kind) & c1.qp = q)
         | (!isundefined(c2.kind) & c2.qp = q)
         | (!isundefined(c3.kind) & c3.qp = q)
         | (!isundefined(c4.kind) & c4.qp = q);
end;

function picks_in_flight(q: qp_t): boolean;
begin
  return (!isundefined(c3.kind) & c3.qp = q & pick_count(c3) > 0)
         | (!isundefined(c4.kind) & c4.qp = q & pick_count(c4) > 0)
         | exists i: 0..RESEND_SLOTS - 1 do
             !isundefined(resend_queue[i].qp) & resend_queue[i].qp = q
           endexists;
end;

procedure try_release(q: qp_t);
begin
  if entry[q].live & entry[q].cursor >= LAST_PSN & entry[q].outstanding = 0 then
    if picks_in_flight(q) then
      error "entry freed with a resend queued";
    endif;
    if resend_out[q] > 0 | exists p: psn_t do first_out[q][p] endexists then
      error "entry freed with a read outstanding";
    endif;
    undefine entry[q];
    entry[q].live := false;
  endif;
end;

-- C2: BANK UPDATE AND FIND-FIRST
-- Applies one operation to the words of its QP and returns what c3 needs.
-- The words written back are left in words.
procedure bank_update(u: update_t; var words: words_t; var r: result_t);
var cum: cum_t;
    top: cum_t;
    places: 0..RESEND_SLOTS;
    p: psn_t;
    found: boolean;
    wanted: psn_set_t;
    was_acked: boolean;
begin
  words := u.words;
  undefine r;
  r.kind := u.kind;
  r.qp := u.qp;
  r.hit := u.hit;

  -- READ clears the word, whatever the lookup found
  if u.kind = READ_OP then
    for b: bank_t do
      for s: slot_t do
        words[b][s].acked := false;
        words[b][s].sent := false;
      endfor;
    endfor;
    return;
  endif;
  if !u.hit then
    return;
  endif;

  -- acked bits of the record
  cum := -1;
  top := -1;
  r.nak := false;
  switch u.kind
    case ACK_OP:
      cum := u.cum;
    case SACK_OP:
      cum := u.cum;
      top := top_of(u.mask);
    case NAK_OP:
      cum := u.cum;
      r.nak := true;
      r.nak_psn := cum + 1;
  endswitch;
  for p: psn_t do
    if p <= cum | (u.kind = SACK_OP & u.mask[p]) then
      words[bank_of(p)][slot_of(p)].acked := true;
    endif;
  endfor;
  r.cum := cum;
  r.top := top;
  cum := max_cum(u.cursor, cum);
  top := max_cum(u.highest, top);

  places := free_places();

  -- expiry re-reads the PSN after the cursor
  if u.kind = TIMER_OP then
    r.left := false;
    if u.cursor < LAST_PSN then
      p := u.cursor + 1;
      was_acked := words[bank_of(p)][slot_of(p)].acked;
      if places = 0 then
        r.left := true;
      elsif !was_acked | TIMER_IGNORES_ACK then
        words[bank_of(p)][slot_of(p)].acked := false;
        words[bank_of(p)][slot_of(p)].sent := false;
        r.picks[bank_of(p)] := p;
        picked[u.qp][p] := true;
      endif;
    endif;
    return;
  endif;

  -- candidates
  for p: psn_t do
    wanted[p] := !words[bank_of(p)][slot_of(p)].acked
                 & words[bank_of(p)][slot_of(p)].sent
                 & p > cum
                 & (top - p > REORDER
                    | (r.nak & r.nak_psn = p)
                    | (u.nak_pending & u.nak_psn = p));
  endfor;

  -- lowest candidate of each bank, while places last
  r.left := false;
  for p: psn_t do
    if wanted[p] then
      if isundefined(r.picks[bank_of(p)]) & places > 0 then
        if picked[u.qp][p] then
          error "PSN picked twice in one loss episode";
        endif;
        picked[u.qp][p] := true;
        r.picks[bank_of(p)] := p;
        words[bank_of(p)][slot_of(p)].acked := false;
        words[bank_of(p)][slot_of(p)].sent := false;
        places := places - 1;
      else
        r.left := true;
      endif;
    endif;
  endfor;
end;

-- C3: ENTRY UPDATE
procedure entry_update(r: result_t);
var q: qp_t;
    n: 0..BANKS;
begin
  q := r.qp;
  if r.kind = READ_OP then
    if !entry[q].live then
      entry[q].live := true;
      entry[q].cursor := -1;
      entry[q].highest := -1;
      entry[q].outstanding := PSNS;
      entry[q].rescan := false;
      entry[q].expired := false;
      entry[q].nak_pending := false;
      for p: psn_t do
        first_out[q][p] := true;
        picked[q][p] := false;
      endfor;
    endif;
    return;
  endif;
  if !r.hit then
    return;
  endif;

  n := pick_count(r);
  if !entry[q].live then
    if n > 0 then
      error "pick for a freed entry";
    endif;
    return;
  endif;
  entry[q].outstanding := entry[q].outstanding + n;
  if r.kind = TIMER_OP then
    if r.left & entry[q].cursor < LAST_PSN then
      entry[q].expired := true;
    endif;
    try_release(q);
    return;
  endif;

  entry[q].cursor := max_cum(entry[q].cursor, r.cum);
  entry[q].highest := max_cum(entry[q].highest, r.top);
  entry[q].rescan := r.left;
  if r.nak then
    entry[q].nak_pending := true;
    entry[q].nak_psn := r.nak_psn;
  endif;
  if entry[q].nak_pending then
    if entry[q].nak_psn <= entry[q].cursor
       | exists b: bank_t do
           !isundefined(r.picks[b]) & r.picks[b] = entry[q].nak_psn
         endexists then
      entry[q].nak_pending := false;
      undefine entry[q].nak_psn;
    endif;
  endif;
  if entry[q].cursor >= LAST_PSN then
    entry[q].expired := false;
  endif;
  try_release(q);
end;

-- An operation may not enter c1 behind one on another QP, because the
-- write in c2 then holds the bank port that its read needs.
function may_follow(ahead: update_t; q: qp_t): boolean;
begin
  return isundefined(ahead.kind) | ahead.qp = q | NO_STALL;
end;

-- CORE CYCLE
rule "cycle"
  true
==>
var words: words_t;
    r: result_t;
    next_c2: update_t;
    wrote: boolean;
    sent_wrote: boolean;
    done: boolean;
    q: qp_t;
    b: bank_t;
    next_sent: sent_write_t;
    before: words_t;
begin
  -- c4: resends queued
  if !isundefined(c4.kind) then
    for bb: bank_t do
      if !isundefined(c4.picks[bb]) then
        done := false;
        for i: 0..RESEND_SLOTS - 1 do
          if !done & isundefined(resend_queue[i].qp) then
            resend_queue[i].qp := c4.qp;
            resend_queue[i].psn := c4.picks[bb];
            done := true;
          endif;
        endfor;
        if !done then
          error "resend queue full, pick lost";
        endif;
      endif;
    endfor;
  endif;

  -- c3: entry update
  if !isundefined(c3.kind) then
    entry_update(c3);
  endif;

  -- c2: bank update and write
  wrote := false;
  undefine before;
  if !isundefined(c2.kind) then
    if c2.kind != READ_OP & c2.hit & c2.words != bank[c2.qp] then
      error "operation used a stale bank word";
    endif;
    bank_update(c2, words, r);
    if c2.kind = READ_OP | c2.hit then
      for bb: bank_t do
        for s: slot_t do
          if c2.kind != READ_OP & bank[c2.qp][bb][s].acked & !words[bb][s].acked then
            error "acked slot returned to not acked";
          endif;
        endfor;
      endfor;
      before := bank[c2.qp];
      bank[c2.qp] := words;
      wrote := true;
    endif;
  else
    undefine r;
  endif;

  -- sent update write, keeping the acked bit
  sent_wrote := false;
  if !isundefined(sent_write.qp) then
    if wrote then
      error "sent update and operation on one bank port";
    endif;
    q := sent_write.qp;
    b := bank_of(sent_write.psn);
    bank[q][b] := sent_write.word;
    bank[q][b][slot_of(sent_write.psn)].sent := true;
    picked[q][sent_write.psn] := false;
    sent_wrote := true;
  endif;

  -- c1 to c2: bank read, or the word written in this cycle when the QP
  -- matches
  undefine next_c2;
  if !isundefined(c1.kind) then
    q := c1.qp;
    next_c2.kind := c1.kind;
    next_c2.qp := q;
    if c1.kind = ACK_OP | c1.kind = SACK_OP | c1.kind = NAK_OP then
      next_c2.cum := c1.cum;
    endif;
    if c1.kind = SACK_OP then
      next_c2.mask := c1.mask;
    endif;
    next_c2.hit := entry[q].live;
    if entry[q].live then
      next_c2.cursor := entry[q].cursor;
      next_c2.highest := entry[q].highest;
      next_c2.nak_pending := entry[q].nak_pending;
      if entry[q].nak_pending then
        next_c2.nak_psn := entry[q].nak_psn;
      endif;
    endif;
    if c1.kind != READ_OP then
      for bb: bank_t do
        if wrote & c2.qp = q & !NO_BYPASS then
          next_c2.words[bb] := bank[q][bb];
        elsif wrote & c2.qp != q & !NO_STALL then
          error "bank read and write of another QP in one cycle";
        elsif sent_wrote & bb = bank_of(sent_write.psn) & sent_write.qp != q then
          error "bank read and sent update of another QP in one cycle";
        elsif wrote & NO_BYPASS then
          next_c2.words[bb] := before[bb];
        else
          next_c2.words[bb] := bank[q][bb];
        endif;
      endfor;
    endif;
  endif;

  -- sent update read, in a cycle that leaves the port free in this cycle
  -- and the next
  undefine next_sent;
  if !isundefined(sent_queue[0].qp)
     & isundefined(c1.kind) & isundefined(c2.kind)
     & (isundefined(c0.kind) | c0.qp = sent_queue[0].qp) then
    q := sent_queue[0].qp;
    if entry[q].live then
      next_sent.qp := q;
      next_sent.psn := sent_queue[0].psn;
      next_sent.word := bank[q][bank_of(sent_queue[0].psn)];
    endif;
    for i: 0..SENT_SLOTS - 1 do
      if i < SENT_SLOTS - 1 then
        sent_queue[i] := sent_queue[i + 1];
      else
        undefine sent_queue[i];
      endif;
    endfor;
  endif;

  -- advance
  c4 := c3;
  if !isundefined(c4.kind) & pick_count(c4) = 0 then
    undefine c4;
  endif;
  c3 := r;
  c2 := next_c2;
  if !isundefined(c0.kind) & may_follow(next_c2, c0.qp) then
    c1 := c0;
    undefine c0;
  else
    undefine c1;
    -- idle cycle: expiry first, then a scan
    if isundefined(c0.kind) then
      for qq: qp_t do
        if isundefined(c1.kind) & entry[qq].live & may_follow(next_c2, qq)
           & (isundefined(next_sent.qp) | next_sent.qp = qq) then
          if entry[qq].expired & free_places() > 0 then
            c1.kind := TIMER_OP;
            c1.qp := qq;
            entry[qq].expired := false;
          endif;
        endif;
      endfor;
      for qq: qp_t do
        if isundefined(c1.kind) & entry[qq].live & may_follow(next_c2, qq)
           & (isundefined(next_sent.qp) | next_sent.qp = qq) then
          if entry[qq].rescan & free_places() > 0 then
            c1.kind := SCAN_OP;
            c1.qp := qq;
          endif;
        endif;
      endfor;
    endif;
  endif;
  sent_write := next_sent;
end;

-- ENVIRONMENT BETWEEN CYCLES
-- A record is presented when c0 is free. Each one may carry one more
-- received PSN than the QP's previous record. QPs from ENTRY_QPS on have
-- no READ and send ACKs that find no entry.
ruleset q: qp_t; kind: kind_t; p: -1..LAST_PSN do
  rule "record presented"
    isundefined(c0.kind)
    & (kind = ACK_OP | kind = SACK_OP | kind = NAK_OP | kind = READ_OP)
    & (q < ENTRY_QPS
       -> ((kind = READ_OP -> (p = -1 & !read_sent[q]))
           & (kind != READ_OP -> read_sent[q])))
    & (q >= ENTRY_QPS -> (kind = ACK_OP & p = -1))
    & (p >= 0 -> !received[q][p])
    & ((kind != READ_OP & cum_after(received[q], p) < LAST_PSN) -> records_left > 0)
    & (kind = NAK_OP -> cum_after(received[q], p) < LAST_PSN)
  ==>
  begin
    if kind = READ_OP then
      read_sent[q] := true;
    elsif cum_after(received[q], p) < LAST_PSN then
      records_left := records_left - 1;
    endif;
    if p >= 0 then
      received[q][p] := true;
    endif;
    c0.kind := kind;
    c0.qp := q;
    if kind != READ_OP then
      c0.cum := cum_of(received[q]);
    endif;
    if kind = SACK_OP then
      c0.mask := received[q];
    endif;
  end;
end;

-- A first send queues its sent update, or is counted as dropped when the
-- queue is full.
ruleset q: qp_t; p: psn_t do
  rule "first completion"
    first_out[q][p]
  ==>
  var done: boolean;
  begin
    first_out[q][p] := false;
    entry[q].outstanding := entry[q].outstanding - 1;
    done := false;
    for i: 0..SENT_SLOTS - 1 do
      if !done & isundefined(sent_queue[i].qp) then
        sent_queue[i].qp := q;
        sent_queue[i].psn := p;
        done := true;
      endif;
    endfor;
    try_release(q);
  end;
end;

ruleset q: qp_t do
  rule "resend completion"
    resend_out[q] > 0
  ==>
  begin
    resend_out[q] := resend_out[q] - 1;
    entry[q].outstanding := entry[q].outstanding - 1;
    try_release(q);
  end;

  rule "deadline expires"
    entry[q].live & !entry[q].expired & entry[q].cursor < LAST_PSN
    & expiries_left > 0
  ==>
  begin
    entry[q].expired := true;
    expiries_left := expiries_left - 1;
  end;
end;

rule "resend read accepted"
  !isundefined(resend_queue[0].qp)
  & resend_out[resend_queue[0].qp] < HOST_RESENDS
==>
begin
  resend_out[resend_queue[0].qp] := resend_out[resend_queue[0].qp] + 1;
  for i: 0..RESEND_SLOTS - 1 do
    if i < RESEND_SLOTS - 1 then
      resend_queue[i] := resend_queue[i + 1];
    else
      undefine resend_queue[i];
    endif;
  endfor;
end;

startstate
begin
  undefine c0;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine c4;
  for q: qp_t do
    for b: bank_t do
      for s: slot_t do
        bank[q][b][s].acked := false;
        bank[q][b][s].sent := false;
      endfor;
    endfor;
    undefine entry[q];
    entry[q].live := false;
    for p: psn_t do
      first_out[q][p] := false;
      received[q][p] := false;
      picked[q][p] := false;
    endfor;
    resend_out[q] := 0;
    read_sent[q] := false;
  endfor;
  undefine resend_queue;
  undefine sent_queue;
  undefine sent_write;
  records_left := RECORDS;
  expiries_left := EXPIRIES;
end;

-- CHECKS
liveness "every READ ends"
  forall q: qp_t do
    (q < ENTRY_QPS -> read_sent[q]) & !entry[q].live & !busy(q)
  endforall;
