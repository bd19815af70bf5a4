-- Record pipeline, bitmap banks and loss-recovery entries, one rule per
-- core cycle. The requester, the host and the read issuer act between
-- cycles.

-- SIZES
const
  QPS: 2;
  ENTRIES: 2;
  BANKS: 2;                       -- bank is PSN modulo 2
  SLOTS: 2;
  WINDOW: BANKS * SLOTS;          -- position is PSN modulo 4
  PSN_TOP: 3;
  REORDER: 0;
  RETRY: 1;                       -- expiries allowed before an abort
  PICK_PLACES: 1;
  SENT_PLACES: 1;
  RECORDS: 1;                     -- records that do not move a cursor
  LOSSES: 0;
  ABORTS: 0;                      -- ABORT register writes
  LEAVES: 0;                      -- requesters that go away
  STALE: 0;                       -- records of an earlier READ
  READS_MAX: WINDOW + 2;
  SECOND_READ: true;              -- QP 1 has a READ, else only records
  OTHERS: 1;                      -- records of QP 1 without a READ
  EXPIRIES: 2;                    -- deadline expiries, and again after a leave

  -- Variants that the checks must reject
  NO_BYPASS: false;               -- back-to-back operations read the bank
  NO_RESERVATION: false;          -- picks see only the issuer's free places
  TIMER_IGNORES_ACK: false;       -- a pending expiry survives a cursor move
  NO_STALL: false;                -- a record on another QP does not wait
  NO_RANGE_CHECK: false;          -- records outside the entry are applied
  LATE_COUNT: false;              -- picks count once the issuer sends them
  NO_RETRY_LIMIT: false;          -- expiries never abort

-- TYPES
type
  qp_t: 0..QPS - 1;
  entry_t: 0..ENTRIES - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  psn_t: 0..PSN_TOP;
  cum_t: -1..PSN_TOP;
  wide_t: -1..PSN_TOP + WINDOW;   -- a PSN as the positions alias it
  reads_t: 0..READS_MAX;
  plan_t: 0..2;
  psn_set_t: array [psn_t] of boolean;

  bits_t: record
    acked: boolean;
    sent: boolean;
  end;
  word_t: array [slot_t] of bits_t;
  words_t: array [bank_t] of word_t;
  bank_set_t: array [bank_t] of boolean;

  record_kind_t: enum { READ_RECORD, ACK_RECORD, SACK_RECORD, NAK_RECORD };
  op_kind_t: enum { READ_OP, ACK_OP, SACK_OP, NAK_OP, SENT_OP, SCAN_OP, TIMER_OP, ABORT_OP, REPORT_OP };
  work_t: enum { REPORT_WORK, TIMER_WORK, SCAN_WORK };

  record_t: record
    kind: record_kind_t;
    qp: qp_t;
    psn: cum_t;                   -- READ first PSN, cumulative PSN, NAK PSN
    last: psn_t;                  -- READ only
    mask: psn_set_t;              -- SACK only
  end;

  entry_state_t: record
    live: boolean;
    aborting: boolean;
    qp: qp_t;
    first: psn_t;
    last: psn_t;
    cursor: cum_t;                -- newest PSN acknowledged in order
    high: cum_t;                  -- highest SACKed PSN, first minus 1 when none
    retry: 0..RETRY + 1;
    expired: boolean;
    expired_cursor: cum_t;        -- TIMER_IGNORES_ACK only
    scan: boolean;
    reads: reads_t;
    generation: 0..1;             -- observation only
  end;

  -- lookup to loop stage
  op_t: record
    kind: op_kind_t;
    qp: qp_t;
    entry: entry_t;
    hit: boolean;
    pick_enable: boolean;
    banks: bank_set_t;            -- banks written by the loop stage
    psn: cum_t;                   -- record or sent PSN
    mask: psn_set_t;
    generation: 0..1;             -- sent update, observation only
    first: psn_t;
    last: psn_t;
    cursor: cum_t;
    high: cum_t;
    retry: 0..RETRY + 1;
    expired: boolean;
    expired_cursor: cum_t;
    words: words_t;
  end;

  -- loop to merge stage
  merge_t: record
    entry: entry_t;
    evaluates: boolean;
    leftover: boolean;
    took_place: boolean;
    picks: psn_set_t;
  end;

  group_t: record
    entry: entry_t;
    picks: psn_set_t;
  end;

  sent_update_t: record
    entry: entry_t;
    qp: qp_t;
    psn: psn_t;
    generation: 0..1;
    issued: boolean;              -- in the lookup or loop stage
  end;

-- STATE
var
  -- record input stage
  link: record_t;                 -- ack_valid and ack_data
  ack_ready: boolean;
  record_reg: record_t;
  skid: record_t;

  -- pipeline
  op: op_t;
  merge: merge_t;
  abort_pending: boolean;
  abort_qp: qp_t;
  chosen_valid: boolean;
  chosen_entry: entry_t;
  chosen_work: work_t;
  taken: boolean;
  taken_before: boolean;
  last_served: entry_t;
  favor_sent: boolean;
  pick_places: 0..PICK_PLACES;

  -- tables
  entry: array [entry_t] of entry_state_t;
  bank: array [qp_t] of words_t;
  sent_queue: array [0..SENT_PLACES - 1] of sent_update_t;

  -- read issuer and host
  groups: array [0..PICK_PLACES - 1] of group_t;
  first_pending: array [entry_t] of psn_set_t;
  resend_pending: array [entry_t] of array [psn_t] of 0..2;

  -- requester
  plan: array [qp_t] of plan_t;
  asked: array [qp_t] of boolean;
  gone: array [qp_t] of boolean;
  received: array [qp_t] of psn_set_t;
  arriving: array [qp_t] of psn_set_t;
  records_left: 0..RECORDS;
  losses_left: 0..LOSSES;
  aborts_left: 0..ABORTS;
  leaves_left: 0..LEAVES;
  stale_left: 0..STALE;
  others_left: 0..OTHERS;
  expiries_left: 0..EXPIRIES + RETRY + 1;
  generation: array [entry_t] of 0..1;   -- observation only

-- READ PLAN
-- QP 0 reads PSNs 2 and 3. Records of the READ before it, on PSNs 0 and 1,
-- may still arrive. QP 1 reads PSN 0 and only collides with QP 0 in the
-- pipeline.
function plan_count(q: qp_t): plan_t;
begin
  return (q = 1 & !SECOND_READ ? 0 : 1);
end;

function plan_first(q: qp_t; n: plan_t): psn_t;
begin
  return (q = 0 ? 2 : 0);
end;

function plan_last(q: qp_t; n: plan_t): psn_t;
begin
  return (q = 0 ? 3 : 0);
end;

-- HELPERS
function bank_of(p: psn_t): bank_t;
begin
  return (p % WINDOW) % BANKS;
end;

function slot_of(p: psn_t): slot_t;
begin
  return (p % WINDOW) / BANKS;
end;

function inside(e: entry_state_t; p: wide_t): boolean;
begin
  return p >= e.first & p <= e.last;
end;

-- The PSN of the entry that shares a position with p, as the banks see it
function alias_psn(first: psn_t; p: cum_t): wide_t;
begin
  return first + ((p - first + 2 * WINDOW) % WINDOW);
end;

function max_cum(a: wide_t; b: wide_t): wide_t;
begin
  return (a > b ? a : b);
end;

function cum_of(r: psn_set_t; first: psn_t): cum_t;
var c: cum_t;
begin
  c := first - 1;
  for p: psn_t do
    if p >= first & r[p] & c = p - 1 then c := p; endif;
  endfor;
  return c;
end;

function any_set(s: psn_set_t): boolean;
begin
  return exists p: psn_t do s[p] endexists;
end;

function set_count(s: psn_set_t): 0..PSN_TOP + 1;
var n: 0..PSN_TOP + 1;
begin
  n := 0;
  for p: psn_t do
    if s[p] then n := n + 1; endif;
  endfor;
  return n;
end;

function group_count(): 0..PICK_PLACES;
var n: 0..PICK_PLACES;
begin
  n := 0;
  for i: 0..PICK_PLACES - 1 do
    if !isundefined(groups[i].entry) then n := n + 1; endif;
  endfor;
  return n;
end;

function sent_ready(): boolean;
begin
  return !isundefined(sent_queue[0].psn) & !sent_queue[0].issued;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return forall s: slot_t do
           a[s].acked = b[s].acked & a[s].sent = b[s].sent
         endforall;
end;

function op_valid(): boolean;
begin
  return !isundefined(op.kind);
end;

function op_internal(): boolean;
begin
  return op_valid() & op.kind != READ_OP & op.kind != ACK_OP
         & op.kind != SACK_OP & op.kind != NAK_OP;
end;

function op_writes(b: bank_t): boolean;
begin
  return op_valid() & op.hit & op.banks[b];
end;

function op_writes_any(): boolean;
begin
  return exists b: bank_t do op_writes(b) endexists;
end;

function done(e: entry_t): boolean;
begin
  return entry[e].cursor >= entry[e].last;
end;

function idle(e: entry_t): boolean;
begin
  return entry[e].reads = 0;
end;

function match(q: qp_t): boolean;
begin
  return exists e: entry_t do entry[e].live & entry[e].qp = q endexists;
end;

function match_index(q: qp_t): entry_t;
var m: entry_t;
begin
  undefine m;
  for e: entry_t do
    if entry[e].live & entry[e].qp = q then m := e; endif;
  endfor;
  return m;
end;

-- Reads of the entry that exist now, whether counted yet or not
function true_reads(e: entry_t): 0..3 * (PSN_TOP + 1);
var n: 0..3 * (PSN_TOP + 1);
begin
  n := set_count(first_pending[e]);
  for p: psn_t do
    n := n + resend_pending[e][p];
  endfor;
  for i: 0..PICK_PLACES - 1 do
    if !isundefined(groups[i].entry) & groups[i].entry = e then
      n := n + set_count(groups[i].picks);
    endif;
  endfor;
  return n;
end;

function picks_in_pipeline(e: entry_t): boolean;
begin
  return !isundefined(merge.entry) & merge.entry = e & any_set(merge.picks);
end;

-- Unordered sets are canonical, queues are packed to the front.
procedure push_sent(u: sent_update_t);
var done_push: boolean;
begin
  done_push := false;
  for i: 0..SENT_PLACES - 1 do
    if !done_push & isundefined(sent_queue[i].psn) then
      sent_queue[i] := u;
      done_push := true;
    endif;
  endfor;
end;

procedure pop_sent();
begin
  for i: 0..SENT_PLACES - 1 do
    if i < SENT_PLACES - 1 then
      sent_queue[i] := sent_queue[i + 1];
    else
      undefine sent_queue[i];
    endif;
  endfor;
end;

procedure pop_group();
begin
  for i: 0..PICK_PLACES - 1 do
    if i < PICK_PLACES - 1 then
      groups[i] := groups[i + 1];
    else
      undefine groups[i];
    endif;
  endfor;
end;

procedure free_entry(e: entry_t);
begin
  if true_reads(e) > 0 | picks_in_pipeline(e) then
    error "entry freed with a read outstanding or queued";
  endif;
  undefine entry[e];
  entry[e].live := false;
  undefine first_pending[e];
  undefine resend_pending[e];
  for p: psn_t do
    first_pending[e][p] := false;
    resend_pending[e][p] := 0;
  endfor;
end;

-- LOOP STAGE
-- Applies the operation in the loop stage to its words, and fills in the
-- merge stage. Entry fields are written here too, at the same edge.
procedure loop_stage(var words: words_t; var next_merge: merge_t;
                     var writes: boolean; cancel: boolean);
var e: entry_t;
    ok: boolean;
    cum: wide_t;
    top: cum_t;
    high: cum_t;
    psn: wide_t;
    mask: psn_set_t;
    acked_now: psn_set_t;
    pick_allowed: boolean;
    candidate: boolean;
    allowed: boolean;
    found: array [bank_t] of boolean;
    p: psn_t;
    b: bank_t;
    s: slot_t;
    first: psn_t;
    last: psn_t;
begin
  words := op.words;
  writes := false;
  undefine next_merge;
  if !op.hit | cancel then
    if op.pick_enable then
      -- the place goes back at the merge stage
      next_merge.took_place := true;
      next_merge.evaluates := false;
      next_merge.leftover := false;
      for pp: psn_t do next_merge.picks[pp] := false; endfor;
    endif;
    return;
  endif;

  -- Every word read must be the bank's present word.
  for bb: bank_t do
    if op.banks[bb] & op.kind != READ_OP & !same_word(op.words[bb], bank[op.qp][bb]) then
      error "loop stage used a stale bank word";
    endif;
  endfor;

  e := op.entry;
  first := op.first;
  last := op.last;
  next_merge.entry := e;
  next_merge.took_place := op.pick_enable;
  next_merge.evaluates := false;
  next_merge.leftover := false;
  for pp: psn_t do
    next_merge.picks[pp] := false;
    acked_now[pp] := false;
  endfor;

  switch op.kind
  case READ_OP:
    for bb: bank_t do
      for ss: slot_t do
        words[bb][ss].acked := false;
        words[bb][ss].sent := false;
      endfor;
    endfor;
    writes := true;

  case SENT_OP:
    if inside(entry[e], op.psn) then
      if op.generation != entry[e].generation then
        error "sent update of an ended READ reached a live entry";
      endif;
      if words[bank_of(op.psn)][slot_of(op.psn)].sent then
        error "first send found its slot already sent";
      endif;
      words[bank_of(op.psn)][slot_of(op.psn)].sent := true;
      writes := true;
    endif;

  case ABORT_OP:
    entry[e].aborting := true;
    entry[e].expired := false;
    entry[e].scan := false;

  case TIMER_OP:
    if op.expired & op.cursor < last then
      if op.retry >= RETRY & !NO_RETRY_LIMIT then
        entry[e].aborting := true;
        entry[e].expired := false;
        entry[e].scan := false;
      else
        writes := true;
        if TIMER_IGNORES_ACK then
          p := op.expired_cursor + 1;
        else
          p := op.cursor + 1;
        endif;
        if words[bank_of(p)][slot_of(p)].acked then
          error "expiry re-read an acknowledged PSN";
        endif;
        if op.pick_enable then
          words[bank_of(p)][slot_of(p)].sent := false;
          next_merge.picks[p] := true;
        endif;
        if entry[e].retry <= RETRY then
          entry[e].retry := op.retry + 1;
        endif;
        entry[e].expired := false;
      endif;
    endif;

  else
    -- ACK, SACK, NAK and scan
    psn := (op.kind = SCAN_OP ? first - 1 : op.psn);
    mask := op.mask;
    if op.kind != SCAN_OP then
      if op.kind = NAK_OP then
        ok := inside(entry[e], psn);
      else
        ok := inside(entry[e], psn) | psn = first - 1;
      endif;
      if NO_RANGE_CHECK then
        -- the banks see only positions
        if !ok & psn >= 0 then
          psn := alias_psn(first, psn);
          ok := true;
        endif;
        for pp: psn_t do
          if mask[pp] & !inside(entry[e], pp) then
            mask[pp] := false;
            if alias_psn(first, pp) <= PSN_TOP then
              mask[alias_psn(first, pp)] := true;
            endif;
          endif;
        endfor;
      endif;
      if !ok then
        return;
      endif;
    endif;
    writes := true;
    next_merge.evaluates := true;

    -- acknowledged bits
    cum := (op.kind = NAK_OP ? psn - 1 : psn);
    top := first - 1;
    if op.kind = SCAN_OP then
      cum := first - 1;
    endif;
    for pp: psn_t do
      if inside(entry[e], pp) & (pp <= cum | (op.kind = SACK_OP & mask[pp])) then
        acked_now[pp] := true;
        if op.kind = SACK_OP & mask[pp] then top := pp; endif;
      endif;
    endfor;
    if op.kind = SACK_OP & !(exists pp: psn_t do mask[pp] & pp > top endexists) then
      high := max_cum(op.high, top);
    else
      -- a highest mask bit past the last PSN leaves the highest SACKed PSN
      high := op.high;
    endif;
    for pp: psn_t do
      if acked_now[pp] then
        if !received[op.qp][pp] then
          error "PSN acknowledged that the requester never received";
        endif;
        words[bank_of(pp)][slot_of(pp)].acked := true;
      endif;
    endfor;

    -- entry fields
    if op.kind != SCAN_OP then
      if cum > op.cursor then
        entry[e].cursor := (cum > last ? last : cum);
        entry[e].retry := 0;
        if !TIMER_IGNORES_ACK then
          entry[e].expired := false;
        endif;
      endif;
      entry[e].high := high;
    endif;

    -- oldest candidate of each bank from the start, picked when allowed
    pick_allowed := op.pick_enable;
    for bb: bank_t do found[bb] := false; endfor;
    for pp: psn_t do
      b := bank_of(pp);
      s := slot_of(pp);
      candidate := inside(entry[e], pp) & pp > cum
                   & words[b][s].sent & !words[b][s].acked
                   & !(op.kind = SACK_OP & mask[pp]);
      allowed := pp > max_cum(cum, op.cursor)
                 & (pp < op.high - REORDER
                    | (op.kind = SACK_OP & pp < high - REORDER)
                    | (op.kind = NAK_OP & pp = psn));
      if candidate then
        if !found[b] & allowed & pick_allowed then
          next_merge.picks[pp] := true;
          words[b][s].sent := false;
        elsif allowed then
          next_merge.leftover := true;
        endif;
        found[b] := true;
      endif;
    endfor;
  endswitch;

  -- an acked bit is cleared only by a READ
  if writes & op.kind != READ_OP then
    for bb: bank_t do
      for ss: slot_t do
        if op.banks[bb] & bank[op.qp][bb][ss].acked & !words[bb][ss].acked then
          error "acked slot returned to not acked";
        endif;
      endfor;
    endfor;
  endif;

  -- picks must be PSNs of the entry above its cursor
  for pp: psn_t do
    if next_merge.picks[pp] & (!inside(entry[e], pp) | pp <= entry[e].cursor) then
      error "pick outside the entry";
    endif;
  endfor;
end;

-- CORE CYCLE
-- A cycle that would change nothing is not taken, so that a state in which
-- nothing can happen before the run has ended is reported as a deadlock.
function quiet(): boolean;
begin
  return isundefined(link.kind) & isundefined(record_reg.kind) & isundefined(skid.kind)
         & !op_valid() & isundefined(merge.took_place) & !abort_pending
         & !chosen_valid & !taken & !taken_before & isundefined(sent_queue[0].psn)
         & forall e: entry_t do
             !(entry[e].live & entry[e].aborting & idle(e))
             & !(entry[e].live & !entry[e].aborting & (entry[e].expired | entry[e].scan))
             & !(entry[e].live & !entry[e].aborting & done(e) & idle(e))
           endforall;
end;

rule "cycle"
  !quiet()
==>
var words: words_t;
    writes: boolean;
    cancel: boolean;
    stall: boolean;
    advance: boolean;
    transfer: boolean;
    next_merge: merge_t;
    next_op: op_t;
    release: array [entry_t] of boolean;
    request: array [entry_t] of boolean;
    work: array [entry_t] of work_t;
    chosen_can: boolean;
    issue_abort: boolean;
    issue_chosen: boolean;
    issue_sent: boolean;
    reads_banks: bank_set_t;
    lookup_qp: qp_t;
    pick_take: boolean;
    pick_return: boolean;
    place: boolean;
    e: entry_t;
    q: qp_t;
    done_add: boolean;
    r: record_t;
    pick: 0..ENTRIES - 1;
    any_request: boolean;
    next_taken: boolean;
    before: words_t;
begin
  -- values before the edge
  for ee: entry_t do
    release[ee] := entry[ee].live & !entry[ee].aborting & done(ee) & idle(ee);
    request[ee] := false;
    undefine work[ee];
    if entry[ee].live & entry[ee].aborting & idle(ee) then
      request[ee] := true;
      work[ee] := REPORT_WORK;
    elsif entry[ee].live & !entry[ee].aborting & pick_places > 0 then
      if entry[ee].expired then
        request[ee] := true;
        work[ee] := TIMER_WORK;
      elsif entry[ee].scan then
        request[ee] := true;
        work[ee] := SCAN_WORK;
      endif;
    endif;
  endfor;
  place := pick_places > 0;
  transfer := !isundefined(link.kind) & ack_ready;

  -- record stall and internal cancel
  stall := !isundefined(record_reg.kind) & record_reg.kind != READ_RECORD
           & op_valid() & !op_internal() & op_writes_any() & record_reg.qp != op.qp
           & !NO_STALL;
  cancel := op_internal() & op_writes_any()
            & !isundefined(record_reg.kind) & record_reg.kind != READ_RECORD
            & record_reg.qp != op.qp;
  advance := !isundefined(record_reg.kind) & !stall;

  -- MERGE STAGE
  done_add := false;
  pick_return := false;
  if !isundefined(merge.took_place) then
    if any_set(merge.picks) then
      if !LATE_COUNT then
        entry[merge.entry].reads := entry[merge.entry].reads + set_count(merge.picks);
      endif;
      if group_count() = PICK_PLACES then
        error "pick group found no place at the read issuer";
      endif;
      groups[group_count()].entry := merge.entry;
      groups[group_count() - 1].picks := merge.picks;
      if NO_RESERVATION then
        pick_places := pick_places - 1;
      endif;
      done_add := true;
    elsif merge.took_place & !NO_RESERVATION then
      pick_return := true;
    endif;
    if merge.evaluates then
      entry[merge.entry].scan := merge.leftover & !entry[merge.entry].aborting;
    endif;
  endif;

  -- LOOP STAGE
  undefine next_merge;
  writes := false;
  if op_valid() then
    before := bank[op.qp];
    loop_stage(words, next_merge, writes, cancel);
    if writes then
      for bb: bank_t do
        if op.banks[bb] then bank[op.qp][bb] := words[bb]; endif;
      endfor;
    endif;
    if op.kind = SENT_OP then
      if cancel then
        sent_queue[0].issued := false;
      else
        pop_sent();
      endif;
    endif;
  endif;

  -- release, after the merge has added its picks at this edge
  for ee: entry_t do
    if release[ee] then
      if !isundefined(next_merge.entry) & next_merge.entry = ee & any_set(next_merge.picks) then
        error "entry freed with a pick in the loop stage";
      endif;
      free_entry(ee);
    endif;
  endfor;

  -- LOOKUP STAGE
  chosen_can := chosen_valid & !taken & !taken_before
                & (chosen_work = REPORT_WORK | place)
                & !(chosen_work != REPORT_WORK & op_writes_any() & chosen_entry != op.entry);
  issue_abort := isundefined(record_reg.kind) & abort_pending;
  issue_chosen := isundefined(record_reg.kind) & !abort_pending & chosen_can
                  & (!sent_ready() | !favor_sent);
  issue_sent := isundefined(record_reg.kind) & !abort_pending & !issue_chosen & sent_ready()
                & !(op_writes(bank_of(sent_queue[0].psn)) & sent_queue[0].qp != op.qp);
  if issue_chosen then favor_sent := true; elsif issue_sent then favor_sent := false; endif;

  undefine next_op;
  pick_take := false;
  for bb: bank_t do reads_banks[bb] := false; endfor;
  if advance then
    r := record_reg;
    q := r.qp;
    next_op.qp := q;
    if r.kind = READ_RECORD then
      next_op.kind := READ_OP;
      if !match(q) & exists ee: entry_t do !entry[ee].live & !release[ee] endexists then
        -- first free entry before the edge
        e := 0;
        for ee: entry_t do
          if !entry[ENTRIES - 1 - ee].live & !release[ENTRIES - 1 - ee] then
            e := ENTRIES - 1 - ee;
          endif;
        endfor;
        entry[e].live := true;
        entry[e].aborting := false;
        entry[e].qp := q;
        entry[e].first := r.psn;
        entry[e].last := r.last;
        entry[e].cursor := r.psn - 1;
        entry[e].high := r.psn - 1;
        entry[e].retry := 0;
        entry[e].expired := false;
        entry[e].scan := false;
        entry[e].reads := r.last - r.psn + 1;
        generation[e] := 1 - generation[e];
        entry[e].generation := generation[e];
        for p: psn_t do
          first_pending[e][p] := p >= r.psn & p <= r.last;
        endfor;
        next_op.entry := e;
        next_op.hit := true;
        for bb: bank_t do next_op.banks[bb] := true; endfor;
      else
        error "READ dropped";
      endif;
    else
      switch r.kind
        case ACK_RECORD: next_op.kind := ACK_OP;
        case SACK_RECORD: next_op.kind := SACK_OP;
        case NAK_RECORD: next_op.kind := NAK_OP;
      endswitch;
      next_op.psn := r.psn;
      if r.kind = SACK_RECORD then
        next_op.mask := r.mask;
      else
        for p: psn_t do next_op.mask[p] := false; endfor;
      endif;
      next_op.hit := match(q) & !entry[match_index(q)].aborting;
      if next_op.hit then
        next_op.entry := match_index(q);
      endif;
      for bb: bank_t do
        reads_banks[bb] := true;
        next_op.banks[bb] := true;
      endfor;
      pick_take := place;
    endif;
    lookup_qp := q;
  elsif issue_abort then
    next_op.kind := ABORT_OP;
    next_op.qp := abort_qp;
    next_op.hit := match(abort_qp) & !entry[match_index(abort_qp)].aborting;
    if next_op.hit then
      next_op.entry := match_index(abort_qp);
    endif;
    for bb: bank_t do next_op.banks[bb] := false; endfor;
    abort_pending := false;
    undefine abort_qp;
  elsif issue_chosen then
    e := chosen_entry;
    if chosen_work = REPORT_WORK then
      -- the report frees an aborting entry with nothing in the pipeline
      if entry[e].live & entry[e].aborting & idle(e)
         & !(op_valid() & op.hit & op.entry = e)
         & !(!isundefined(merge.took_place) & !isundefined(merge.entry) & merge.entry = e) then
        free_entry(e);
      endif;
    else
      -- work chosen for an entry that has ended since misses
      next_op.kind := (chosen_work = TIMER_WORK ? TIMER_OP : SCAN_OP);
      next_op.entry := e;
      next_op.hit := entry[e].live & !entry[e].aborting;
      next_op.qp := (entry[e].live ? entry[e].qp : 0);
      for bb: bank_t do
        reads_banks[bb] := entry[e].live;
        next_op.banks[bb] := true;
      endfor;
      for p: psn_t do next_op.mask[p] := false; endfor;
      pick_take := place;
      lookup_qp := next_op.qp;
    endif;
  elsif issue_sent then
    next_op.kind := SENT_OP;
    next_op.qp := sent_queue[0].qp;
    next_op.entry := sent_queue[0].entry;
    next_op.psn := sent_queue[0].psn;
    next_op.generation := sent_queue[0].generation;
    e := sent_queue[0].entry;
    next_op.hit := entry[e].live & !entry[e].aborting & entry[e].qp = sent_queue[0].qp;
    for bb: bank_t do
      next_op.banks[bb] := bb = bank_of(sent_queue[0].psn);
      reads_banks[bb] := next_op.banks[bb];
    endfor;
    lookup_qp := sent_queue[0].qp;
    sent_queue[0].issued := true;
  endif;

  -- entry fields and words for the loop stage, with the loop stage's write
  -- already in place (forwarding and bypass)
  if !isundefined(next_op.kind) & next_op.hit then
    e := next_op.entry;
    next_op.first := entry[e].first;
    next_op.last := entry[e].last;
    next_op.cursor := entry[e].cursor;
    next_op.high := entry[e].high;
    next_op.retry := entry[e].retry;
    next_op.expired := entry[e].expired;
    if TIMER_IGNORES_ACK & next_op.kind = TIMER_OP then
      next_op.expired_cursor := entry[e].expired_cursor;
    endif;
  endif;
  if !isundefined(next_op.kind) then
    for bb: bank_t do
      if reads_banks[bb] then
        if writes & op_writes(bb) & op.qp != lookup_qp then
          error "bank read and write of two QPs in one cycle";
        elsif writes & op_writes(bb) & NO_BYPASS then
          -- the macro returns the word from before the write
          next_op.words[bb] := before[bb];
        else
          next_op.words[bb] := bank[lookup_qp][bb];
        endif;
      endif;
    endfor;
  endif;
  if !isundefined(next_op.kind) then
    next_op.pick_enable := pick_take;
  endif;

  -- PICK PLACES
  if !NO_RESERVATION then
    pick_places := pick_places - (pick_take ? 1 : 0) + (pick_return ? 1 : 0);
  elsif !isundefined(next_op.kind) then
    next_op.pick_enable := group_count() < PICK_PLACES;
  endif;

  -- ENTRY PICKER
  -- The choice is registered, so the two choices after a taken one are
  -- dropped.
  next_taken := issue_chosen;
  taken_before := taken;
  taken := next_taken;
  any_request := exists ee: entry_t do request[ee] endexists;
  chosen_valid := any_request;
  if any_request then
    -- first request after the last served entry, else the first of all
    pick := 0;
    for ee: entry_t do
      if request[ENTRIES - 1 - ee] then pick := ENTRIES - 1 - ee; endif;
    endfor;
    for ee: entry_t do
      if request[ENTRIES - 1 - ee] & ENTRIES - 1 - ee > last_served then
        pick := ENTRIES - 1 - ee;
      endif;
    endfor;
    chosen_entry := pick;
    chosen_work := work[pick];
  else
    undefine chosen_entry;
    undefine chosen_work;
  endif;
  if issue_chosen then
    last_served := e;
  endif;

  -- RECORD INPUT STAGE
  if !isundefined(skid.kind) & !advance & transfer then
    error "record lost at the input stage";
  endif;
  if (isundefined(record_reg.kind) | advance) then
    if !isundefined(skid.kind) then
      record_reg := skid;
      undefine skid;
      if transfer then
        skid := link;
      endif;
    elsif transfer then
      record_reg := link;
    else
      undefine record_reg;
    endif;
  elsif transfer then
    skid := link;
  endif;
  if !isundefined(skid.kind) & !ack_ready then
    error "ack_ready low for two cycles";
  endif;
  ack_ready := isundefined(skid.kind);
  if transfer then
    undefine link;
  endif;

  -- advance
  op := next_op;
  merge := next_merge;
  if !isundefined(merge.took_place) & !merge.took_place & !merge.evaluates then
    undefine merge;
  endif;
end;

-- REQUESTER
ruleset q: qp_t do
  rule "READ presented"
    isundefined(link.kind) & !asked[q] & !gone[q] & plan[q] < plan_count(q)
    & !match(q)
  ==>
  var c: cum_t;
  begin
    c := cum_of(received[q], plan_first(q, plan[q]));
    link.kind := READ_RECORD;
    link.qp := q;
    link.psn := c + 1;
    link.last := plan_last(q, plan[q]);
    asked[q] := true;
  end;

  rule "requester goes away"
    leaves_left > 0 & asked[q] & !gone[q] & q = 0
  ==>
  begin
    leaves_left := leaves_left - 1;
    gone[q] := true;
    expiries_left := RETRY + 1;
  end;

  rule "ABORT register written"
    aborts_left > 0 & match(q) & q = 0
  ==>
  begin
    aborts_left := aborts_left - 1;
    abort_pending := true;
    abort_qp := q;
  end;
end;

-- Each record may carry one more received PSN. A record that moves the
-- requester's cumulative PSN is free, others use the budget. A NAK names
-- the PSN after the cumulative one.
function cum_with(q: qp_t; p: cum_t): cum_t;
var r: psn_set_t;
begin
  r := received[q];
  if p >= 0 then r[p] := true; endif;
  return cum_of(r, plan_first(q, plan[q]));
end;

ruleset q: qp_t; kind: record_kind_t; p: cum_t do
  rule "record presented"
    isundefined(link.kind) & !gone[q] & kind != READ_RECORD
    & (asked[q] | (q = 1 & !SECOND_READ & p = -1 & others_left > 0))
    & (p = -1 | arriving[q][p])
    & (cum_with(q, p) > cum_with(q, -1) | (records_left > 0 & q = 0) | !asked[q])
    & (q != 0 -> kind = ACK_RECORD)
    & (kind = NAK_RECORD -> cum_with(q, p) < plan_last(q, plan[q]))
  ==>
  var first: psn_t;
      last: psn_t;
      c: cum_t;
  begin
    first := plan_first(q, plan[q]);
    last := plan_last(q, plan[q]);
    if !asked[q] then
      others_left := others_left - 1;
    elsif cum_with(q, p) = cum_with(q, -1) then
      records_left := records_left - 1;
    endif;
    if p >= 0 then
      arriving[q][p] := false;
      received[q][p] := true;
    endif;
    c := cum_of(received[q], first);
    link.kind := kind;
    link.qp := q;
    switch kind
      case ACK_RECORD:
        link.psn := c;
      case SACK_RECORD:
        link.psn := c;
        for pp: psn_t do
          link.mask[pp] := received[q][pp] & pp >= first & pp <= last;
        endfor;
      case NAK_RECORD:
        link.psn := c + 1;
    endswitch;
  end;
end;

-- A record of the READ before, delayed in the network
ruleset kind: record_kind_t; p: psn_t do
  rule "stale record presented"
    isundefined(link.kind) & stale_left > 0 & asked[0]
    & kind != READ_RECORD & p < plan_first(0, 0)
  ==>
  begin
    stale_left := stale_left - 1;
    link.kind := kind;
    link.qp := 0;
    link.psn := p;
    if kind = SACK_RECORD then
      link.psn := p - 1;
      for pp: psn_t do link.mask[pp] := pp = p; endfor;
    endif;
  end;
end;

ruleset q: qp_t; p: psn_t do
  rule "response lost"
    arriving[q][p] & losses_left > 0 & q = 0
  ==>
  begin
    losses_left := losses_left - 1;
    arriving[q][p] := false;
  end;
end;

-- The requester moves to its next READ, or asks again after an abort,
-- once the entry of its QP has ended.
ruleset q: qp_t do
  rule "requester sees its READ end"
    asked[q] & !match(q)
    & !(!isundefined(link.kind) & link.qp = q & link.kind = READ_RECORD)
    & !(!isundefined(record_reg.kind) & record_reg.qp = q & record_reg.kind = READ_RECORD)
    & !(!isundefined(skid.kind) & skid.qp = q & skid.kind = READ_RECORD)
  ==>
  begin
    asked[q] := false;
    -- after an abort the requester gives up the READ
    plan[q] := plan[q] + 1;
    undefine arriving[q];
    for pp: psn_t do arriving[q][pp] := false; endfor;
  end;
end;

-- HOST AND READ ISSUER
ruleset e: entry_t; p: psn_t do
  -- The host returns first reads in order; the network reorders.
  rule "first completion"
    first_pending[e][p]
    & forall pp: psn_t do pp < p -> !first_pending[e][pp] endforall
  ==>
  var u: sent_update_t;
  begin
    first_pending[e][p] := false;
    if !entry[e].live then
      error "completion of a freed entry";
    endif;
    entry[e].reads := entry[e].reads - 1;
    if !entry[e].aborting then
      arriving[entry[e].qp][p] := true;
      if isundefined(sent_queue[SENT_PLACES - 1].psn) then
        u.entry := e;
        u.qp := entry[e].qp;
        u.psn := p;
        u.generation := entry[e].generation;
        u.issued := false;
        push_sent(u);
      endif;                                        -- else SENT_DROPS
    endif;
  end;

  rule "resend completion"
    resend_pending[e][p] > 0
  ==>
  begin
    resend_pending[e][p] := resend_pending[e][p] - 1;
    if !entry[e].live then
      error "completion of a freed entry";
    endif;
    entry[e].reads := entry[e].reads - 1;
    if !entry[e].aborting then
      arriving[entry[e].qp][p] := true;
    endif;
  end;

  -- Reads of an aborting entry are cancelled at the issuer.
  rule "first read cancelled"
    first_pending[e][p] & entry[e].aborting
  ==>
  begin
    first_pending[e][p] := false;
    entry[e].reads := entry[e].reads - 1;
  end;
end;

rule "pick group issued"
  !isundefined(groups[0].entry)
==>
var e: entry_t;
begin
  e := groups[0].entry;
  if !entry[e].live then
    error "pick group of a freed entry";
  endif;
  for p: psn_t do
    if groups[0].picks[p] then
      if LATE_COUNT then
        entry[e].reads := entry[e].reads + 1;
      endif;
      if entry[e].aborting then
        entry[e].reads := entry[e].reads - 1;
      else
        assert resend_pending[e][p] < 2 "three resends of one PSN at the host";
        resend_pending[e][p] := resend_pending[e][p] + 1;
      endif;
    endif;
  endfor;
  pop_group();
  pick_places := pick_places + 1;
end;

-- TIMER
-- The deadline is taken to be longer than a first read and its sent update,
-- and than a resend, so it expires only when neither is pending.
ruleset e: entry_t do
  rule "deadline expires"
    entry[e].live & !entry[e].aborting & !done(e) & !entry[e].expired & entry[e].qp = 0
    & expiries_left > 0
    & !first_pending[e][entry[e].cursor + 1]
    & !(exists i: 0..SENT_PLACES - 1 do
          !isundefined(sent_queue[i].psn) & sent_queue[i].entry = e
        endexists)
    & !(op_valid() & op.kind = SENT_OP & op.entry = e)
    & (forall p: psn_t do resend_pending[e][p] = 0 endforall)
    & !(exists i: 0..PICK_PLACES - 1 do
          !isundefined(groups[i].entry) & groups[i].entry = e
        endexists)
    & !picks_in_pipeline(e)
    & !(op_valid() & op.hit & op.entry = e & op.pick_enable)
  ==>
  begin
    expiries_left := expiries_left - 1;
    entry[e].expired := true;
    if TIMER_IGNORES_ACK then
      entry[e].expired_cursor := entry[e].cursor;
    endif;
  end;
end;

startstate
begin
  undefine link;
  ack_ready := true;
  undefine record_reg;
  undefine skid;
  undefine op;
  undefine merge;
  abort_pending := false;
  undefine abort_qp;
  chosen_valid := false;
  undefine chosen_entry;
  undefine chosen_work;
  taken := false;
  taken_before := false;
  last_served := 0;
  favor_sent := false;
  pick_places := PICK_PLACES;
  for e: entry_t do
    undefine entry[e];
    entry[e].live := false;
    for p: psn_t do
      first_pending[e][p] := false;
      resend_pending[e][p] := 0;
    endfor;
  endfor;
  for q: qp_t do
    for b: bank_t do
      for s: slot_t do
        bank[q][b][s].acked := false;
        bank[q][b][s].sent := false;
      endfor;
    endfor;
    plan[q] := 0;
    asked[q] := false;
    gone[q] := false;
    for p: psn_t do
      received[q][p] := false;
      arriving[q][p] := false;
    endfor;
  endfor;
  undefine sent_queue;
  undefine groups;
  records_left := RECORDS;
  losses_left := LOSSES;
  aborts_left := ABORTS;
  leaves_left := LEAVES;
  stale_left := STALE;
  others_left := OTHERS;
  expiries_left := EXPIRIES;
  for e: entry_t do generation[e] := 0; endfor;
end;

-- CHECKS
invariant "outstanding count matches the reads"
  forall e: entry_t do
    (entry[e].live & !LATE_COUNT) -> entry[e].reads = true_reads(e)
  endforall;

-- A run also ends when only an expiry beyond the budget could move it on.
rule "run ended"
  quiet()
  & ((forall q: qp_t do plan[q] = plan_count(q) & !asked[q] endforall
      & forall e: entry_t do !entry[e].live endforall)
     | (expiries_left = 0
        & exists e: entry_t do entry[e].live & !done(e) & !gone[entry[e].qp] endexists))
==>
begin
end;
