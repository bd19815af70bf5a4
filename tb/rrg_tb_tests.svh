// COMMON STEPS

task automatic configure(int rto, int tick, int reorder);
  if (model.rto != rto) reg_write(REG_RTO, rto);
  if (model.tick != tick) reg_write(REG_TICK, tick);
  if (model.reorder != reorder) reg_write(REG_REORDER, reorder);
endtask

task automatic wait_delivered(bit [7:0] qp, bit [23:0] psn, int times, int limit, string what);
  longint start;
  start = cycle;
  while (requester.deliveries(qp, psn) < times) begin
    cycles(1);
    if (cycle - start > limit) begin
      fail($sformatf("%s: QP %0d PSN %0d arrived %0d times in %0d cycles, expected %0d", what, qp, psn,
                     requester.deliveries(qp, psn), limit, times));
      return;
    end
  end
endtask

task automatic wait_finished(bit [7:0] qp, int limit, string what);
  longint start;
  start = cycle;
  while (!requester.finished(qp)) begin
    cycles(1);
    if (cycle - start > limit) begin
      fail($sformatf("%s: QP %0d not finished in %0d cycles", what, qp, limit));
      return;
    end
  end
endtask

task automatic abort_qp(bit [7:0] qp);
  model.abort_start(qp, cycle);
  reg_write(REG_ABORT, {24'h0, qp});
  model.abort_done(qp, cycle);
endtask

// polls ABORT_STATUS until an abort has ended, returns the value read
task automatic wait_abort_status(int limit, output bit [31:0] status);
  for (int attempt = 0; attempt < limit; attempt++) begin
    reg_read(REG_ABORT_STATUS, status);
    if (status[8]) return;
  end
  fail($sformatf("ABORT_STATUS shows no ended abort after %0d reads (%h)", limit, status));
endtask

task automatic finish_run(string what, bit no_sent_drops);
  int sent_drops;
  check_counters(what, sent_drops);
  if (no_sent_drops && sent_drops != 0) begin
    fail($sformatf("%s: SENT_DROPS %0d under light record traffic, so exact resend counts are not valid", what, sent_drops));
  end
endtask

// REVIEW CASES
// A case prints its line only when no error was found since it began.
function automatic int errors_now();
  return bench_errors + model.errors;
endfunction

function automatic void case_checked(string id, int errors_before);
  if (errors_now() == errors_before) $display("CASE %s checked", id);
endfunction

// reads a context word through CTX_CMD
task automatic read_context(bit [7:0] qp, output bit [119:0] word);
  bit [31:0] data [4];
  reg_write(REG_CTX_QP, {24'h0, qp});
  reg_write(REG_CTX_CMD, 1);
  for (int index = 0; index < 4; index++) reg_read(REG_CTX_DATA + 12'(4 * index), data[index]);
  word = {data[3][23:0], data[2], data[1], data[0]};
endtask

// lets a held first read of a QP go
function automatic void release_original(bit [7:0] qp, bit [47:0] address);
  foreach (host.pending[position]) begin
    if (host.pending[position].qp == qp && host.pending[position].address == address && !host.pending[position].resend) begin
      host.pending[position].allowed = 1;
    end
  end
endfunction

function automatic int resends_of(bit [7:0] qp, int index);
  if (!model.entry_of.exists(qp)) return -1;
  return model.entry_of[qp].resends[index];
endfunction

function automatic int resends_total(rrg_entry entry);
  int total;
  total = 0;
  for (int index = 0; index < entry.count; index++) total += entry.resends[index];
  return total;
endfunction

function automatic int responses_total(rrg_entry entry);
  int total;
  total = 0;
  for (int index = 0; index < entry.count; index++) total += entry.responses[index];
  return total;
endfunction

// WORKLOAD
// Back-to-back 256-byte completions with acknowledgements flowing, bursts of records on one QP
// and context reads on the register port. Measures egress bytes per cycle over the steady part.
bit workload_done;

task automatic test_workload();
  int reads_total;
  int reads_sent;
  bit [23:0] next_psn [16];
  real bytes_per_cycle;
  reads_total = 26;
  reads_sent = 0;
  workload_done = 0;
  model.sent_unsure = 1;
  reg_write(REG_REORDER, 64);
  for (int qp = 0; qp < 16; qp++) begin
    set_context(8'(qp), 0, 0);
    next_psn[qp] = 24'(random.next());
  end
  host.delay_min = 30;
  host.delay_max = 90;
  for (int path = 0; path < PATHS; path++) requester.path_delay[path] = 16 + 2 * path;
  requester.jitter = 4;
  requester.sack_every = 5;
  requester.burst_every = 6;
  requester.burst_length = 3;
  rx_per_mille = 700;

  fork
    workload_registers();
  join_none

  while (reads_sent < reads_total) begin
    bit [7:0] qp;
    longint start;
    qp = 8'(reads_sent % 16);
    start = cycle;
    while (model.read_of.size() > 150 || !model.read_sure(qp, cycle)) begin
      cycles(1);
      if (cycle - start > 20000) begin
        fail("workload: no READ could be placed for 20000 cycles");
        return;
      end
    end
    start_read(qp, next_psn[qp], 64, 4, random_address(0), random.next());
    next_psn[qp] = psn_add(next_psn[qp], 64);
    reads_sent++;
    while (requester.records.size() > 0 || ack_valid_next) cycles(1);
    cycles(1);
    if (!window_open && egress_beats >= 1600) begin
      window_open = 1;
      window_start = cycle;
      window_beats = 0;
    end
  end
  if (window_open) begin
    window_open = 0;
    window_stop = cycle;
  end
  drain(30000, "workload");
  workload_done = 1;
  while (apb_busy) cycles(1);
  finish_run("workload", 0);
  if (window_stop - window_start < 2000) begin
    fail($sformatf("workload: steady window of %0d cycles is too short", window_stop - window_start));
  end else begin
    bytes_per_cycle = 64.0 * real'(window_beats) / real'(window_stop - window_start);
    $display("workload: %0d beats in %0d cycles from cycle %0d", window_beats, window_stop - window_start, window_start);
    $display("FIGURE egress_bytes_per_cycle %0.2f", bytes_per_cycle);
    if (bytes_per_cycle < 63.5) fail($sformatf("workload: %0.2f bytes per cycle, 64 are required", bytes_per_cycle));
    else if (ack_ready_lows == 0) fail("workload: no record met another on a new QP, so records did not mix");
    else if (bench_errors + model.errors == 0) $display("CASE R3 checked");
  end
endtask

// context reads and counter reads beside the traffic
task automatic workload_registers();
  int turn;
  turn = 0;
  while (!workload_done) begin
    bit [7:0] qp;
    bit [31:0] data [4];
    bit [119:0] word;
    qp = 8'((turn * 5 + 3) % 16);
    turn++;
    reg_write(REG_CTX_QP, {24'h0, qp});
    reg_write(REG_CTX_CMD, 1);
    word = model.context_word[qp];
    for (int index = 0; index < 4; index++) reg_read(REG_CTX_DATA + 12'(4 * index), data[index]);
    if ({data[3][23:0], data[2], data[1], data[0]} !== word &&
        model.context_word[qp] == word && model.context_known[qp]) begin
      fail($sformatf("workload: context of QP %0d reads %h, expected %h", qp,
                     {data[3][23:0], data[2], data[1], data[0]}, word));
      if (model.entry_of.exists(qp)) $display("  entry %0d address %h key %h", model.entry_of[qp].serial, model.entry_of[qp].address, model.entry_of[qp].key);
    end
    reg_expect(REG_VERSION, VERSION_VALUE, '1, "workload");
  end
endtask

// LATENCY
task automatic test_latency();
  int ack_worst;
  int sack_worst;
  bit [23:0] first;
  ack_worst = 0;
  sack_worst = 0;
  set_context(1, 0, 0);
  set_context(2, 1, 1);
  set_context(3, 2, 0);
  set_context(4, 3, 1);
  reg_write(REG_PATH_SET + 4, 32'h0000_0f0f);
  host.delay_min = 12;
  host.delay_max = 12;
  model.measure_latency = 1;

  // completions one at a time
  for (int qp = 1; qp <= 4; qp++) begin
    first = 24'(qp * 1000);
    host.hold(8'(qp), 0, 2);
    read_when_free(8'(qp), first, 4, 1 + qp, random_address(qp - 1), random.next());
    while (host.count_qp(8'(qp)) < 4) cycles(1);
    for (int index = 0; index < 4; index++) begin
      void'(host.let_one(8'(qp)));
      cycles(60 + (16 << qp));
    end
    host.release_qp(8'(qp));
    wait_finished(8'(qp), 2000, "latency");
  end
  drain(4000, "latency completions");
  model.measure_latency = 0;

  // NAK to resend, one at a time
  requester.manual[1] = 1;
  first = 24'h00_2000;
  read_when_free(1, first, 8, 4, random_address(0), random.next());
  wait_delivered(1, psn_add(first, 7), 1, 2000, "latency");
  cycles(40);
  for (int turn = 0; turn < 3; turn++) begin
    int index;
    longint sent_at;
    index = 2 + 2 * turn;
    send_record(ack_record(KIND_NAK, 1, psn_add(first, index), 0, 0, 0, 0, 0, 0));
    while (ack_valid_next || requester.records.size() > 0) cycles(1);
    sent_at = last_record_cycle;
    while (last_resend_cycle < sent_at && cycle - sent_at < 100) cycles(1);
    if (last_resend_cycle < sent_at) begin
      fail($sformatf("latency: NAK of PSN %0d at %0d gave no resend", psn_add(first, index), sent_at));
    end else begin
      if (last_resend_address != model.entry_of[1].address_of(index)) fail("latency: resend for the wrong PSN");
      if (last_resend_cycle - sent_at > ack_worst) ack_worst = int'(last_resend_cycle - sent_at);
    end
    wait_delivered(1, psn_add(first, index), 2, 2000, "latency");
    cycles(40);
  end
  send_record(ack_record(KIND_ACK, 1, psn_add(first, 7), 0, 0, 0, 0, 0, 0));
  requester.manual[1] = 0;
  requester.operation_of.delete(1);

  // SACK to resend
  configure(model.rto, model.tick, 2);
  requester.manual[2] = 1;
  first = 24'h00_4000;
  read_when_free(2, first, 16, 8, random_address(1), random.next());
  wait_delivered(2, psn_add(first, 15), 1, 3000, "latency");
  cycles(40);
  begin
    longint sent_at;
    send_record(ack_record(KIND_SACK, 2, psn_add(first, 3), first, 32'h0000_ffe0, 0, 0, 0, 0));
    while (ack_valid_next || requester.records.size() > 0) cycles(1);
    sent_at = last_record_cycle;
    while (last_resend_cycle < sent_at && cycle - sent_at < 100) cycles(1);
    if (last_resend_cycle < sent_at) fail("latency: SACK gave no resend");
    else sack_worst = int'(last_resend_cycle - sent_at);
  end
  wait_delivered(2, psn_add(first, 4), 2, 2000, "latency");
  send_record(ack_record(KIND_ACK, 2, psn_add(first, 15), 0, 0, 0, 0, 0, 0));
  requester.manual[2] = 0;
  requester.operation_of.delete(2);
  drain(4000, "latency resends");
  owner_without_completions();
  finish_run("latency", 1);

  $display("latency: SACK to resend read %0d cycles", sack_worst);
  $display("FIGURE cmp_to_hdr_cycles %0d", model.worst_latency);
  $display("FIGURE ack_to_rdreq_cycles %0d", ack_worst);
  if (model.worst_latency > 9) fail($sformatf("latency: completion to header %0d cycles, limit 9", model.worst_latency));
  if (ack_worst > 8) fail($sformatf("latency: NAK to resend read %0d cycles, limit 8", ack_worst));
  if (sack_worst > 8) fail($sformatf("latency: SACK to resend read %0d cycles, limit 8", sack_worst));
  if (model.worst_latency == 0 || ack_worst == 0) fail("latency: nothing was measured");
endtask

// waits for the model to take the READ of qp that starts at first
task automatic wait_entry(bit [7:0] qp, bit [23:0] first, output rrg_entry entry);
  longint start;
  start = cycle;
  while (!(model.entry_of.exists(qp) && model.entry_of[qp].first == first) && cycle - start < 2000) cycles(1);
  entry = null;
  if (model.entry_of.exists(qp) && model.entry_of[qp].first == first) entry = model.entry_of[qp];
  else fail($sformatf("the READ of QP %0d at PSN %0d took no entry", qp, first));
endtask

// TAG OWNERS WRITTEN WITH THE COMPLETION LINK IDLE
// QP 104 reads nine PSNs and keeps the last one outstanding, so its entry stays live. The first reads of QP 105 are
// then issued while no completion moves, mostly on tags that QP 104 used last. A read that ended on the tag's
// earlier entry would leave both entries counting reads for ever, so neither QP could take a new READ.
task automatic owner_without_completions();
  bit [47:0] address;
  int used_tags [$];
  int shared_tags;
  int moves;
  int quiet;
  int case_start;
  longint start;
  rrg_entry entry;
  case_start = errors_now();
  set_context(104, 0, 0);
  set_context(105, 0, 0);
  host.delay_min = 10;
  host.delay_max = 20;

  // QP 104 keeps its last read outstanding
  address = random_address(0);
  host.hold(104, 0, 2);
  read_when_free(104, 24'h68_0000, 9, 4, address, random.next());
  wait_entry(104, 24'h68_0000, entry);
  if (entry == null) return;
  start = cycle;
  while (host.count_qp(104) < 9 && cycle - start < 2000) cycles(1);
  foreach (host.pending[position]) begin
    if (host.pending[position].qp == 104 && host.pending[position].address != entry.address_of(8)) begin
      used_tags.push_back(host.pending[position].tag);
      host.pending[position].allowed = 1;
    end
  end
  for (int index = 0; index < 8; index++) wait_delivered(104, psn_add(24'h68_0000, index), 1, 2000, "E1");

  // no completion moves from here to the last first read of QP 105
  start = cycle;
  while (!model.read_sure(105, cycle) && cycle - start < 4000) cycles(1);
  quiet = 0;
  while (quiet < 20) begin
    cycles(1);
    quiet = (cmp_valid === 1'b1) ? 0 : quiet + 1;
  end
  host.hold(105, 0, 2);
  start_read(105, 24'h69_0000, 8, 4, random_address(0), random.next());
  moves = 0;
  start = cycle;
  while (host.count_qp(105) < 8 && cycle - start < 2000) begin
    cycles(1);
    if (cmp_valid === 1'b1) moves++;
  end
  shared_tags = 0;
  foreach (host.pending[position]) begin
    if (host.pending[position].qp == 105) begin
      foreach (used_tags[used]) if (used_tags[used] == host.pending[position].tag) shared_tags++;
    end
  end
  if (host.count_qp(105) != 8) fail($sformatf("E1: %0d of the 8 first reads of QP 105 were issued", host.count_qp(105)));
  if (moves != 0) fail($sformatf("E1: cmp_valid was high in %0d cycles while QP 105's first reads were issued", moves));
  if (shared_tags == 0) fail("E1: QP 105 took none of the tags that QP 104 used");

  // both entries end, and each QP takes a new READ
  host.release_qp(105);
  wait_finished(105, 3000, "E1");
  host.release_qp(104);
  wait_finished(104, 3000, "E1");
  drain(3000, "E1");
  read_when_free(104, 24'h68_0100, 2, 4, random_address(0), random.next());
  read_when_free(105, 24'h69_0100, 2, 4, random_address(0), random.next());
  drain(3000, "E1 new READs");
  $display("E1: QP 105 read on %0d tags that QP 104 used last", shared_tags);
  case_checked("E1", case_start);
endtask

// SACK RULES
task automatic test_sack();
  bit [23:0] first;
  rrg_entry entry;
  bit [31:0] status;
  int case_start;
  for (int qp = 10; qp <= 20; qp++) set_context(8'(qp), 0, 0);
  host.delay_min = 20;
  host.delay_max = 26;
  for (int path = 0; path < PATHS; path++) requester.path_delay[path] = 10 + 2 * path;
  configure(model.rto, model.tick, 16);

  // reordering alone gives no resend
  case_start = errors_now();
  first = 24'h00_0100;
  read_when_free(10, first, 96, 4, random_address(0), random.next());
  drain(6000, "sack reorder");
  if (model.resends != 0 || model.candidates_seen != 0) begin
    fail($sformatf("sack: reordering without loss gave %0d resends and %0d candidates", model.resends, model.candidates_seen));
  end

  // one loss gives exactly one resend
  first = psn_add(first, 96);
  requester.lose(10, psn_add(first, 40), 1, 1);
  read_when_free(10, first, 96, 4, random_address(0), random.next());
  drain(6000, "sack one loss");
  entry = model.entry_of[10];
  if (entry.resends[40] != 1 || resends_total(entry) != 1 || model.timer_resends != 0) begin
    fail($sformatf("sack: one loss gave %0d resends of it and %0d in all, %0d by the timer",
                   entry.resends[40], resends_total(entry), model.timer_resends));
  end
  case_checked("R1", case_start);

  // late original overtaken by its resend, resend completion after the ack
  case_start = errors_now();
  configure(model.rto, model.tick, 4);
  host.delay_min = 20;
  host.delay_max = 20;
  for (int path = 0; path < PATHS; path++) requester.path_delay[path] = 20;
  first = 24'h00_5000;
  requester.lose(11, psn_add(first, 20), 1, 1);
  requester.delay(11, psn_add(first, 30), 400);
  read_when_free(11, first, 64, 4, random_address(0), random.next());
  entry = model.entry_of[11];
  host.hold(11, entry.address_of(30), 1);
  host.hold(11, entry.address_of(20), 1);
  wait_delivered(11, psn_add(first, 30), 1, 3000, "sack late original");
  cycles(30);
  if (entry.resends[30] != 1) fail($sformatf("sack: late PSN read again %0d times before its original arrived", entry.resends[30]));
  host.release_rule(11, entry.address_of(30), 1);
  wait_delivered(11, psn_add(first, 30), 2, 1000, "sack late resend");
  cycles(30);
  begin
    bit [31:0] mask;
    mask = 32'hffff_ffff;
    mask[20] = 0;
    repeat (2) send_record(ack_record(KIND_SACK, 11, psn_add(first, 19), psn_add(first, 0), mask, 0, 0, 0, 0));
    send_record(ack_record(KIND_SACK, 11, psn_add(first, 19), psn_add(first, 32), 32'hffff_ffff, 0, 0, 0, 0));
  end
  cycles(60);
  host.release_rule(11, entry.address_of(20), 1);
  drain(4000, "sack late original");
  if (entry.resends[30] != 1 || entry.resends[20] != 1 || resends_total(entry) != 2) begin
    fail($sformatf("sack: late original case read PSN 30 %0d times, PSN 20 %0d times, %0d in all",
                   entry.resends[30], entry.resends[20], resends_total(entry)));
  end
  case_checked("R15", case_start);
  case_checked("M-SENT_CLEARS_ACK", case_start);

  // three SACKs back to back make one lost PSN eligible, each adds acks of its own
  case_start = errors_now();
  configure(model.rto, model.tick, 8);
  first = 24'h00_7000;
  requester.manual[12] = 1;
  requester.lose(12, psn_add(first, 5), 1, 1);
  read_when_free(12, first, 32, 4, random_address(0), random.next());
  wait_delivered(12, psn_add(first, 31), 1, 3000, "sack back to back");
  cycles(40);
  begin
    bit [31:0] mask;
    longint taken [$];
    longint seen;
    // highest SACKed PSN 14 with REORDER 8 leaves only PSN 5 below the reorder distance
    mask = 32'h0000_7fff;
    mask[5] = 0;
    mask[9] = 0;
    mask[10] = 0;
    send_record(ack_record(KIND_SACK, 12, psn_add(first, 4), first, mask, 0, 0, 0, 0));
    mask[9] = 1;
    send_record(ack_record(KIND_SACK, 12, psn_add(first, 4), first, mask, 0, 0, 0, 0));
    mask[10] = 1;
    send_record(ack_record(KIND_SACK, 12, psn_add(first, 4), first, mask, 0, 0, 0, 0));
    seen = last_record_cycle;
    while ((requester.records.size() > 0 || ack_valid_next || taken.size() < 3) && taken.size() < 3) begin
      cycles(1);
      if (last_record_cycle != seen) begin
        seen = last_record_cycle;
        taken.push_back(seen);
      end
    end
    if (taken.size() != 3 || taken[2] - taken[0] != 2) begin
      fail($sformatf("sack back to back: the three SACKs were not accepted in consecutive cycles (%p)", taken));
    end
    wait_delivered(12, psn_add(first, 5), 1, 1000, "sack back to back");
    cycles(60);
    // PSNs 9 and 10 would now be candidates if the later SACKs had lost their acks
    mask = 32'hffff_ffff;
    mask[5] = 0;
    send_record(ack_record(KIND_SACK, 12, psn_add(first, 4), first, mask, 0, 0, 0, 0));
    cycles(100);
  end
  entry = model.entry_of[12];
  if (entry.resends[5] != 1 || entry.resends[9] != 0 || entry.resends[10] != 0 || resends_total(entry) != 1) begin
    fail($sformatf("sack back to back: lost PSN read %0d times, PSNs 9 and 10 %0d and %0d times, %0d in all",
                   entry.resends[5], entry.resends[9], entry.resends[10], resends_total(entry)));
  end
  send_record(ack_record(KIND_ACK, 12, psn_add(first, 31), 0, 0, 0, 0, 0, 0));
  requester.manual[12] = 0;
  drain(3000, "sack back to back");
  case_checked("C5", case_start);
  case_checked("M-NO_BYPASS", case_start);

  // records of an earlier READ on the QP are ignored
  configure(model.rto, model.tick, 8);
  first = 24'h00_9000;
  read_when_free(13, first, 32, 4, random_address(0), random.next());
  drain(4000, "sack earlier READ");
  begin
    int drops_before;
    drops_before = model.record_drops;
    host.hold(13, 0, 2);
    read_when_free(13, psn_add(first, 32), 32, 4, random_address(0), random.next());
    send_record(ack_record(KIND_NAK, 13, psn_add(first, 8), 0, 0, 0, 0, 0, 0));
    send_record(ack_record(KIND_SACK, 13, psn_add(first, 16), first, 32'h0000_ffff, 0, 0, 0, 0));
    send_record(ack_record(KIND_ACK, 13, psn_add(first, 20), 0, 0, 0, 0, 0, 0));
    cycles(40);
    host.release_qp(13);
    drain(4000, "sack earlier READ");
    if (model.record_drops - drops_before != 3) fail($sformatf("sack: model ignored %0d of 3 stale records", model.record_drops - drops_before));
    if (resends_total(model.entry_of[13]) != 0) fail("sack: a stale record caused a resend");
  end

  // records and mask bits outside the live entry across the PSN wrap
  begin
    int drops_before;
    bit [31:0] drops_counted;
    bit [31:0] drops_after;
    bit [31:0] mask;
    configure(model.rto, model.tick, 8);
    first = 24'hff_ffe0;
    requester.manual[15] = 1;
    read_when_free(15, psn_add(first, -64), 32, 4, random_address(0), random.next());
    wait_delivered(15, psn_add(first, -33), 1, 3000, "sack outside");
    send_record(ack_record(KIND_ACK, 15, psn_add(first, -33), 0, 0, 0, 0, 0, 0));
    requester.manual[15] = 0;
    drain(3000, "sack outside");
    requester.operation_of.delete(15);
    requester.manual[15] = 1;
    requester.lose(15, psn_add(first, 3), 1, 1);
    read_when_free(15, first, 64, 4, random_address(0), random.next());
    entry = model.entry_of[15];
    wait_delivered(15, psn_add(first, 63), 1, 4000, "sack outside");
    cycles(40);
    case_start = errors_now();
    drops_before = model.record_drops;
    reg_read(REG_RECORD_DROPS, drops_counted);
    // records whose PSN lies outside: counted and ignored
    send_record(ack_record(KIND_NAK, 15, psn_add(first, -1), 0, 0, 0, 0, 0, 0));
    send_record(ack_record(KIND_NAK, 15, psn_add(first, 64), 0, 0, 0, 0, 0, 0));
    send_record(ack_record(KIND_ACK, 15, psn_add(first, 64), 0, 0, 0, 0, 0, 0));
    send_record(ack_record(KIND_SACK, 15, psn_add(first, -2), first, 32'hffff_fff7, 0, 0, 0, 0));
    send_record(ack_record(KIND_ACK, 15, psn_add(first, -40), 0, 0, 0, 0, 0, 0));
    // inside, with every mask bit 256 PSNs back, on the same bank slots: nothing is acked
    send_record(ack_record(KIND_SACK, 15, psn_add(first, 2), psn_add(first, -256), 32'hffff_ffff, 0, 0, 0, 0));
    // inside, with the highest mask bit past the last PSN: the highest SACKed PSN stays
    mask = 32'h8000_0001;
    send_record(ack_record(KIND_SACK, 15, psn_add(first, 2), psn_add(first, 64), mask, 0, 0, 0, 0));
    send_record(ack_record(KIND_ACK, 15, psn_add(first, 2), 0, 0, 0, 0, 0, 0));
    cycles(100);
    if (resends_total(entry) != 0) fail($sformatf("sack outside: records outside the entry read %0d PSNs again", resends_total(entry)));
    reg_read(REG_RECORD_DROPS, drops_after);
    if (model.record_drops - drops_before != 5 || drops_after - drops_counted != 5) begin
      fail($sformatf("sack outside: RECORD_DROPS rose by %0d, the model by %0d, expected 5",
                     drops_after - drops_counted, model.record_drops - drops_before));
    end
    // a SACK inside, over the wrap, makes the lost PSN a candidate, so its ack was not set by the mask 256 back
    mask = 32'hffff_ffff;
    mask[3] = 0;
    send_record(ack_record(KIND_SACK, 15, psn_add(first, 2), first, mask, 0, 0, 0, 0));
    mask = 32'h0000_ffff;
    send_record(ack_record(KIND_SACK, 15, psn_add(first, 2), psn_add(first, 32), mask, 0, 0, 0, 0));
    wait_delivered(15, psn_add(first, 3), 1, 1000, "sack outside");
    if (entry.resends[3] != 1 || entry.timer_resends[3] != 0 || resends_total(entry) != 1) begin
      fail($sformatf("sack outside: lost PSN read %0d times (%0d by the timer), %0d in all",
                     entry.resends[3], entry.timer_resends[3], resends_total(entry)));
    end
    send_record(ack_record(KIND_ACK, 15, psn_add(first, 63), 0, 0, 0, 0, 0, 0));
    requester.manual[15] = 0;
    drain(3000, "sack outside");
    case_checked("C2", case_start);
  end

  // late first sends meet ACKs under a highest SACKed PSN that moves up the whole window, in two entries that wrap
  // the bank word, so that the last candidate falls on every position once
  configure(model.rto, model.tick, 4);
  for (int qp = 16; qp <= 17; qp++) begin
    bit held [256];
    bit [31:0] mask;
    first = (qp == 16) ? 24'h12_34f9 : 24'h56_78f8;
    host.hold(8'(qp), 0, 0);
    requester.manual[qp] = 1;
    for (int index = 0; index < 256; index++) begin
      requester.lose(8'(qp), psn_add(first, index), 1, 1);
      held[index] = 1;
    end
    read_when_free(8'(qp), first, 256, 4, random_address(0), random.next());
    entry = model.entry_of[qp];
    while (host.count_qp(8'(qp)) < 256) cycles(1);
    for (int top = 6; top < 256; top += 2) begin
      int boundary;
      int below;
      int chosen [4];
      bit [23:0] top_psn;
      top_psn = psn_add(first, top);
      mask = 32'h1 << top_psn[4:0];
      send_record(ack_record(KIND_SACK, 8'(qp), psn_add(first, -1), top_psn, mask, 0, 0, 0, 0));
      held[top] = 0;
      cycles(12);
      // the last candidate, one further below, and the first slot above the candidates, with the next top sent
      // ahead so that its ack must stick
      boundary = top - 5;
      below = random.range(0, boundary - 1);
      chosen = '{boundary, below, top - 4, (top + 2) % 256};
      foreach (chosen[position]) begin
        if (held[chosen[position]]) begin
          release_original(8'(qp), entry.address_of(chosen[position]));
          held[chosen[position]] = 0;
        end else begin
          chosen[position] = -1;
        end
      end
      foreach (chosen[position]) if (chosen[position] >= 0) while (entry.responses[chosen[position]] == 0) cycles(1);
      cycles(SENT_SETTLE + 8);
      send_record(ack_record(KIND_ACK, 8'(qp), psn_add(first, -1), 0, 0, 0, 0, 0, 0));
      cycles(30);
      foreach (chosen[position]) begin
        if (chosen[position] >= 0 && position < 3 && entry.resends[chosen[position]] != int'(position < 2)) begin
          fail($sformatf("late sends: QP %0d PSN index %0d read again %0d times under highest SACKed index %0d",
                         qp, chosen[position], entry.resends[chosen[position]], top));
        end
      end
    end
    send_record(ack_record(KIND_ACK, 8'(qp), psn_add(first, 255), 0, 0, 0, 0, 0, 0));
    cycles(20);
    requester.manual[qp] = 0;
    requester.operation_of.delete(qp);
    host.release_qp(8'(qp));
    drain(6000, "late sends");
  end

  // a new READ finds no stale slot of the aborted one before it
  case_start = errors_now();
  first = 24'h00_0020;
  requester.manual[14] = 1;
  read_when_free(14, first, 32, 4, random_address(0), random.next());
  wait_delivered(14, psn_add(first, 31), 1, 3000, "sack stale slots");
  cycles(40);
  abort_qp(14);
  wait_abort_status(40, status);
  if (status[7:0] != 14 || status[23:16] != 1) fail($sformatf("sack: ABORT_STATUS %h after aborting QP 14", status));
  requester.operation_of.delete(14);
  first = 24'h00_0120;
  host.hold(14, 0, 2);
  read_when_free(14, first, 32, 4, random_address(0), random.next());
  entry = model.entry_of[14];
  while (host.count_qp(14) < 32) cycles(1);
  for (int index = 0; index < 24; index++) host.hold(14, entry.address_of(index), 0);
  host.release_rule(14, 0, 2);
  wait_delivered(14, psn_add(first, 31), 1, 3000, "sack stale slots");
  cycles(40);
  send_record(ack_record(KIND_SACK, 14, psn_add(first, -1), first, 32'hff00_0000, 0, 0, 0, 0));
  cycles(60);
  if (resends_total(entry) != 0) fail($sformatf("sack: a READ over an aborted one read %0d PSNs again", resends_total(entry)));
  requester.manual[14] = 0;
  host.release_qp(14);
  drain(4000, "sack stale slots");
  case_checked("R7", case_start);

  sack_alternating_qps();
  sack_aliased_records();
  finish_run("sack", 1);
endtask

// Records alternating between two live entries in consecutive cycles. SACK k acks PSN k alone, so a record that
// the bank port lost leaves its PSN unacked, and the last SACK then makes it a resend candidate.
task automatic sack_alternating_qps();
  bit [7:0] qp_of [2];
  bit [23:0] first_of [2];
  rrg_entry entries [2];
  int case_start;
  int lows_before;
  int accepted_before;
  int drops_before;
  bit [31:0] drops_counted;
  bit [31:0] drops_after;
  case_start = errors_now();
  configure(model.rto, model.tick, 2);
  qp_of = '{8'd18, 8'd19};
  first_of = '{24'h00_b000, 24'h00_b400};
  for (int side = 0; side < 2; side++) begin
    requester.manual[qp_of[side]] = 1;
    read_when_free(qp_of[side], first_of[side], 24, 4, random_address(0), random.next());
    entries[side] = model.entry_of[qp_of[side]];
  end
  for (int side = 0; side < 2; side++) wait_delivered(qp_of[side], psn_add(first_of[side], 23), 1, 3000, "alternating QPs");
  cycles(SENT_SETTLE + 40);
  drops_before = model.record_drops;
  reg_read(REG_RECORD_DROPS, drops_counted);
  lows_before = ack_ready_lows;
  accepted_before = records_accepted;
  for (int index = 0; index < 20; index++) begin
    for (int side = 0; side < 2; side++) begin
      send_record(ack_record(KIND_SACK, qp_of[side], psn_add(first_of[side], -1), first_of[side], 32'h1 << index, 0, 0, 0, 0));
    end
  end
  while (requester.records.size() > 0 || ack_valid_next) cycles(1);
  if (records_accepted - accepted_before != 40) fail($sformatf("alternating QPs: %0d of 40 records accepted", records_accepted - accepted_before));
  if (ack_ready_lows == lows_before) fail("alternating QPs: ack_ready never fell, so the records did not meet at the bank port");
  cycles(40);

  // highest SACKed PSN 22 with REORDER 2 makes every PSN up to 19 a candidate unless its SACK was applied
  for (int side = 0; side < 2; side++) begin
    send_record(ack_record(KIND_SACK, qp_of[side], psn_add(first_of[side], -1), first_of[side], 32'h1 << 22, 0, 0, 0, 0));
  end
  cycles(100);
  for (int side = 0; side < 2; side++) begin
    if (resends_total(entries[side]) != 0) begin
      fail($sformatf("alternating QPs: QP %0d read %0d PSNs again, so some SACKs were lost", qp_of[side], resends_total(entries[side])));
    end
  end
  reg_read(REG_RECORD_DROPS, drops_after);
  if (drops_after != drops_counted || model.record_drops != drops_before) begin
    fail($sformatf("alternating QPs: RECORD_DROPS rose by %0d, the model by %0d, expected none",
                   drops_after - drops_counted, model.record_drops - drops_before));
  end
  for (int side = 0; side < 2; side++) begin
    send_record(ack_record(KIND_ACK, qp_of[side], psn_add(first_of[side], 23), 0, 0, 0, 0, 0, 0));
    requester.manual[qp_of[side]] = 0;
  end
  drain(4000, "alternating QPs");
  case_checked("M-NO_STALL", case_start);
endtask

// Records of the READ before, whose PSNs lie 256 below PSNs of the live READ and so share their bank slots
task automatic sack_aliased_records();
  bit [23:0] first;
  bit [23:0] live_first;
  rrg_entry entry;
  int case_start;
  int drops_before;
  bit [31:0] drops_counted;
  bit [31:0] drops_after;
  bit [31:0] mask;
  int lost [3];
  case_start = errors_now();
  configure(model.rto, model.tick, 4);
  first = 24'h00_a100;
  read_when_free(20, first, 32, 4, random_address(0), random.next());
  drain(4000, "aliased records");

  // the live READ covers PSNs first + 240 to first + 303, and loses the three that alias the stale records
  live_first = psn_add(first, 240);
  lost = '{24, 32, 36};
  requester.manual[20] = 1;
  foreach (lost[position]) requester.lose(20, psn_add(live_first, lost[position]), 1, 1);
  read_when_free(20, live_first, 64, 4, random_address(0), random.next());
  entry = model.entry_of[20];
  wait_delivered(20, psn_add(live_first, 63), 1, 4000, "aliased records");
  cycles(SENT_SETTLE + 40);
  drops_before = model.record_drops;
  reg_read(REG_RECORD_DROPS, drops_counted);
  send_record(ack_record(KIND_NAK, 20, psn_add(first, 8), 0, 0, 0, 0, 0, 0));
  send_record(ack_record(KIND_SACK, 20, psn_add(first, 16), first, 32'h0000_ffff, 0, 0, 0, 0));
  send_record(ack_record(KIND_ACK, 20, psn_add(first, 20), 0, 0, 0, 0, 0, 0));
  cycles(60);
  reg_read(REG_RECORD_DROPS, drops_after);
  if (model.record_drops - drops_before != 3 || drops_after - drops_counted != 3) begin
    fail($sformatf("aliased records: RECORD_DROPS rose by %0d, the model by %0d, expected 3",
                   drops_after - drops_counted, model.record_drops - drops_before));
  end
  if (resends_total(entry) != 0) fail($sformatf("aliased records: stale records read %0d PSNs again", resends_total(entry)));

  // SACKs of the live READ leave exactly the lost PSNs as candidates, so the stale records set no acked bit
  send_record(ack_record(KIND_SACK, 20, psn_add(live_first, -1), psn_add(first, 224), 32'hffff_0000, 0, 0, 0, 0));
  mask = 32'hffff_ffff;
  mask[8] = 0;
  mask[16] = 0;
  mask[20] = 0;
  send_record(ack_record(KIND_SACK, 20, psn_add(live_first, -1), psn_add(first, 256), mask, 0, 0, 0, 0));
  foreach (lost[position]) wait_delivered(20, psn_add(live_first, lost[position]), 1, 1000, "aliased records");
  cycles(40);
  foreach (lost[position]) begin
    if (entry.resends[lost[position]] != 1 || entry.timer_resends[lost[position]] != 0) begin
      fail($sformatf("aliased records: lost PSN %0d read again %0d times, %0d by the timer", entry.psn_of(lost[position]),
                     entry.resends[lost[position]], entry.timer_resends[lost[position]]));
    end
  end
  if (resends_total(entry) != 3) fail($sformatf("aliased records: %0d PSNs read again, expected the 3 lost", resends_total(entry)));
  send_record(ack_record(KIND_ACK, 20, psn_add(live_first, 63), 0, 0, 0, 0, 0, 0));
  requester.manual[20] = 0;
  drain(4000, "aliased records");
  case_checked("M-NO_RANGE_CHECK", case_start);
endtask

// NAK, TIMER, ENTRY END AND ABORT
task automatic test_nak_timer();
  bit [23:0] first;
  rrg_entry entry;
  bit [31:0] status;
  int case_start;
  rrg_entry other;
  for (int qp = 20; qp <= 29; qp++) set_context(8'(qp), 0, 0);
  // in order, so that every resend comes from a loss
  host.delay_min = 20;
  host.delay_max = 20;
  configure(60, 3, 8);

  // NAK reads the missing PSN again once
  requester.use_nak[20] = 1;
  first = 24'h10_0000;
  requester.lose(20, psn_add(first, 7), 1, 1);
  read_when_free(20, first, 32, 4, random_address(0), random.next());
  drain(4000, "nak");
  entry = model.entry_of[20];
  if (entry.resends[7] != 1 || resends_total(entry) != 1 || entry.timer_resends[7] != 0) begin
    fail($sformatf("nak: lost PSN read %0d times (%0d by timer), %0d in all", entry.resends[7], entry.timer_resends[7], resends_total(entry)));
  end

  // wrong byte count and host error are dropped, the timer recovers
  case_start = errors_now();
  first = 24'hff_fff8;
  begin
    bit [47:0] address;
    address = random_address(0);
    host.fault(21, address + 3 * 256, 1);
    host.fault(21, address + 9 * 256, 2);
    read_when_free(21, first, 16, 4, address, random.next());
  end
  entry = model.entry_of[21];
  drain(6000, "timer");
  if (host.faults_applied != 2) fail($sformatf("timer: %0d of 2 host faults applied", host.faults_applied));
  if (entry.timer_resends[3] < 1 || entry.timer_resends[9] < 1) begin
    fail($sformatf("timer: dropped completions recovered by %0d and %0d timer reads", entry.timer_resends[3], entry.timer_resends[9]));
  end
  if (model.cmp_drops != 2) fail($sformatf("timer: model counted %0d dropped completions, expected 2", model.cmp_drops));
  begin
    bit [31:0] drops;
    reg_read(REG_CMP_DROPS, drops);
    if (drops != 2) fail($sformatf("timer: CMP_DROPS %0d after a wrong byte count and a host error", drops));
  end
  if (entry.responses[3] != 1 || entry.responses[9] != 1) begin
    fail($sformatf("timer: PSNs of the dropped completions left %0d and %0d times", entry.responses[3], entry.responses[9]));
  end
  case_checked("R5", case_start);

  // slow original overtaken by a timer resend, then a READ on the same QP
  case_start = errors_now();
  first = 24'h00_0028;
  begin
    bit [47:0] address;
    address = random_address(0);
    host.hold(22, address + 7 * 256, 0);
    read_when_free(22, first, 8, 4, address, random.next());
  end
  entry = model.entry_of[22];
  wait_delivered(22, psn_add(first, 7), 1, 3000, "slow original");
  wait_finished(22, 500, "slow original");
  cycles(30);
  begin
    int drops_before;
    drops_before = model.read_drops;
    send_record(read_record(22, 24'h00_0064, 8, 4, random_address(0), random.next()));
    cycles(30);
    if (model.read_drops != drops_before + 1) fail("slow original: the model took a READ while a read was outstanding");
  end
  host.release_qp(22);
  wait_delivered(22, psn_add(first, 7), 2, 1000, "slow original");
  if (entry.responses[7] != 2 || entry.timer_resends[7] != 1) begin
    fail($sformatf("slow original: PSN sent %0d times, %0d timer reads", entry.responses[7], entry.timer_resends[7]));
  end
  read_when_free(22, 24'h00_0064, 8, 4, random_address(0), random.next());
  drain(4000, "slow original");
  if (model.entry_of[22].responses[0] != 1) fail("slow original: the READ after it sent nothing");
  case_checked("R2", case_start);
  case_checked("M-EARLY_RELEASE", case_start);

  // no entry ends while one of its resends waits in the queue
  case_start = errors_now();
  configure(model.rto, model.tick, 2);
  first = 24'h00_a000;
  requester.manual[23] = 1;
  requester.lose(23, psn_add(first, 4), 1, 1);
  read_when_free(23, first, 16, 4, random_address(0), random.next());
  entry = model.entry_of[23];
  wait_delivered(23, psn_add(first, 15), 1, 3000, "queued resend");
  cycles(40);
  rdreq_low_until = cycle + 400;
  send_record(ack_record(KIND_SACK, 23, psn_add(first, 3), first, 32'h0000_ffe0, 0, 0, 0, 0));
  cycles(10);
  send_record(ack_record(KIND_ACK, 23, psn_add(first, 15), 0, 0, 0, 0, 0, 0));
  cycles(10);
  send_record(read_record(23, psn_add(first, 16), 8, 4, random_address(0), random.next()));
  cycles(30);
  rdreq_low_until = 0;
  cycles(200);
  if (entry.resends[4] != 1) fail($sformatf("queued resend: PSN read again %0d times", entry.resends[4]));
  begin
    bit pending_read;
    pending_read = 0;
    foreach (model.tentative[position]) if (model.tentative[position].qp == 23) pending_read = 1;
    if (!pending_read) fail("queued resend: a READ was taken while the entry had a resend queued");
  end
  model.settle_tentative();
  requester.manual[23] = 0;
  requester.operation_of.delete(23);
  drain(4000, "queued resend");
  if (entry.responses[4] != 2) fail($sformatf("queued resend: PSN left %0d times, expected twice", entry.responses[4]));
  // the QP takes a READ once the resend has ended
  read_when_free(23, psn_add(first, 16), 8, 4, random_address(0), random.next());
  drain(4000, "queued resend");
  if (model.entry_of[23] == entry || model.entry_of[23].responses[7] != 1) fail("queued resend: the READ after it was not served");
  case_checked("C1", case_start);
  late_count();
  configure(model.rto, model.tick, 8);

  // requester gone: the retry limit ends the entry, while QP 26 carries traffic
  case_start = errors_now();
  read_when_free(26, 24'h00_d000, 200, 4, random_address(0), random.next());
  other = model.entry_of[26];
  reg_write(REG_RETRY, 2);
  requester.gone[24] = 1;
  first = 24'h00_b000;
  read_when_free(24, first, 2, 4, random_address(0), random.next());
  entry = model.entry_of[24];
  cycles(4 * 61 * 4 + 200);
  wait_abort_status(60, status);
  if (status[7:0] != 24 || status[23:16] != 1) fail($sformatf("retry: ABORT_STATUS %h, expected QP 24 and one abort", status));
  model.retry_abort_seen(24, cycle);
  if (entry.timer_resends[0] != 2 || resends_total(entry) != 2) begin
    fail($sformatf("retry: %0d timer reads before the abort with RETRY 2", entry.timer_resends[0]));
  end
  requester.gone[24] = 0;
  requester.operation_of.delete(24);
  reg_write(REG_RETRY, 7);
  reg_read(REG_ABORT_STATUS, status);
  if (status[8]) fail("retry: ABORT_STATUS bit 8 did not clear on read");
  cycles(100);
  read_when_free(24, psn_add(first, 2), 4, 4, random_address(0), random.next());
  drain(4000, "retry");
  if (model.entry_of[24] == entry || model.entry_of[24].responses[3] != 1) fail("retry: the READ after the retry abort was not served");
  case_checked("M-NO_RETRY_LIMIT", case_start);

  // ABORT register waits for the outstanding completions, while QP 27 carries traffic
  drain(6000, "retry");
  if (resends_total(other) != 0 || other.responses[199] != 1) begin
    fail($sformatf("retry: QP 26 beside the aborted entry read %0d PSNs again", resends_total(other)));
  end
  first = 24'h00_c000;
  host.hold(25, 0, 2);
  read_when_free(25, first, 8, 4, random_address(0), random.next());
  while (host.count_qp(25) < 8) cycles(1);
  read_when_free(27, 24'h00_e000, 200, 4, random_address(0), random.next());
  other = model.entry_of[27];
  cycles(100);
  abort_qp(25);
  reg_read(REG_ABORT_STATUS, status);
  if (status[8]) fail($sformatf("abort: ABORT_STATUS %h reports an ended abort while completions are outstanding", status));
  host.release_qp(25);
  wait_abort_status(40, status);
  if (status[7:0] != 25 || status[23:16] != 2) fail($sformatf("abort: ABORT_STATUS %h, expected QP 25 and two aborts", status));
  requester.operation_of.delete(25);
  cycles(100);
  read_when_free(25, psn_add(first, 8), 4, 4, random_address(0), random.next());
  drain(4000, "abort");
  if (resends_total(other) != 0 || other.responses[199] != 1) begin
    fail($sformatf("abort: QP 27 beside the aborted entry read %0d PSNs again", resends_total(other)));
  end
  if (model.entry_of[24].responses[3] != 1 || model.entry_of[25].responses[3] != 1) fail("abort: a READ on an aborted QP was not served");
  case_checked("C3", case_start);

  // every entry expires alone and is freed, twice over, with its only completion lost to a host error. The timeout
  // outlasts placing all 32 READs, so every entry is live at once, and the READs are spaced so that each expiry
  // finds no other work.
  for (int qp = 160; qp < 192; qp++) set_context(8'(qp), 0, 0);
  configure(1000, 3, 8);
  host.delay_min = 20;
  host.delay_max = 20;
  for (int round = 0; round < 2; round++) begin
    for (int qp = 160; qp < 192; qp++) begin
      bit [47:0] address;
      address = random_address(0);
      host.fault(8'(qp), address, 2);
      read_when_free(8'(qp), 24'(qp * 256 + round), 1, 4, address, random.next());
      cycles(100);
    end
    if (cycle - model.entry_of[160].born >= 1000 * 4) fail("every entry: the first entry could expire before the last READ was placed");
    drain(10000, "every entry");
    for (int qp = 160; qp < 192; qp++) begin
      longint waited;
      entry = model.entry_of[qp];
      waited = entry.timer_read_at - entry.born;
      if (entry.timer_resends[0] != 1 || entry.responses[0] != 1 || waited < 1000 * 4 - 8 || waited > 1000 * 4 + 40) begin
        fail($sformatf("every entry: QP %0d read its lost PSN %0d times by the timer, %0d cycles after the READ, and sent it %0d times",
                       qp, entry.timer_resends[0], waited, entry.responses[0]));
      end
    end
  end
  timer_meets_ack();
  timer_before_first();
  expiry_while_queued();
  finish_run("nak_timer", 1);
endtask

// A pick, the final ACK and a new READ on one QP in consecutive cycles, with the pick's read held back
task automatic late_count();
  bit [23:0] first;
  rrg_entry entry;
  int case_start;
  bit [31:0] drops_before;
  bit [31:0] drops_after;
  bit pending_read;
  case_start = errors_now();
  configure(model.rto, model.tick, 2);
  first = 24'h00_a800;
  requester.manual[28] = 1;
  requester.lose(28, psn_add(first, 4), 1, 1);
  read_when_free(28, first, 16, 4, random_address(0), random.next());
  entry = model.entry_of[28];
  wait_delivered(28, psn_add(first, 15), 1, 3000, "late count");
  cycles(40);
  reg_read(REG_READ_DROPS, drops_before);
  rdreq_low_until = cycle + 400;
  send_record(ack_record(KIND_SACK, 28, psn_add(first, 3), first, 32'h0000_ffe0, 0, 0, 0, 0));
  send_record(ack_record(KIND_ACK, 28, psn_add(first, 15), 0, 0, 0, 0, 0, 0));
  send_record(read_record(28, psn_add(first, 16), 8, 4, random_address(0), random.next()));
  cycles(30);
  rdreq_low_until = 0;
  cycles(200);
  if (entry.resends[4] != 1) fail($sformatf("late count: PSN read again %0d times", entry.resends[4]));
  pending_read = 0;
  foreach (model.tentative[position]) if (model.tentative[position].qp == 28) pending_read = 1;
  if (!pending_read) fail("late count: a READ was taken right after the final ACK while a pick was queued");
  model.settle_tentative();
  reg_read(REG_READ_DROPS, drops_after);
  if (drops_after - drops_before != 1) fail($sformatf("late count: READ_DROPS rose by %0d, expected 1", drops_after - drops_before));
  requester.manual[28] = 0;
  requester.operation_of.delete(28);
  drain(4000, "late count");
  if (entry.responses[4] != 2) fail($sformatf("late count: PSN left %0d times, expected twice", entry.responses[4]));
  read_when_free(28, psn_add(first, 16), 8, 4, random_address(0), random.next());
  drain(4000, "late count");
  if (model.entry_of[28] == entry || model.entry_of[28].responses[7] != 1) fail("late count: the READ after it was not served");
  case_checked("M-LATE_COUNT", case_start);
endtask

// An ACK that moves the cursor in the cycles around the deadline. TICK is 0, so the deadline falls on one cycle.
// A reference READ without records gives the cycle of the timer's read, and a NAK gives the record latency. The
// sweep then moves the ACK across the cycle in which the expiry would take the loop stage.
task automatic timer_meets_ack();
  bit [23:0] first;
  rrg_entry entry;
  int case_start;
  longint accepted;
  longint sent_at;
  int reread_at;
  int latency;
  int outcome [int];
  bit seen [2];
  case_start = errors_now();
  configure(120, 0, 8);
  requester.manual[29] = 1;

  // reference
  first = 24'h01_0000;
  read_when_free(29, first, 4, 4, random_address(0), random.next());
  accepted = last_record_cycle;
  entry = model.entry_of[29];
  while (last_resend_cycle < accepted && cycle - accepted < 400) cycles(1);
  if (last_resend_cycle < accepted) begin
    fail("timer and ACK: the deadline gave no read");
    return;
  end
  reread_at = int'(last_resend_cycle - accepted);
  wait_delivered(29, first, 2, 1000, "timer and ACK");
  wait_delivered(29, psn_add(first, 3), 1, 1000, "timer and ACK");
  cycles(SENT_SETTLE + 8);
  send_record(ack_record(KIND_NAK, 29, psn_add(first, 2), 0, 0, 0, 0, 0, 0));
  while (ack_valid_next || requester.records.size() > 0) cycles(1);
  sent_at = last_record_cycle;
  while (last_resend_cycle < sent_at && cycle - sent_at < 100) cycles(1);
  latency = int'(last_resend_cycle - sent_at);
  if (last_resend_cycle < sent_at) begin
    fail("timer and ACK: the NAK gave no resend");
    return;
  end
  wait_delivered(29, psn_add(first, 2), 2, 1000, "timer and ACK");
  send_record(ack_record(KIND_ACK, 29, psn_add(first, 3), 0, 0, 0, 0, 0, 0));
  drain(2000, "timer and ACK");
  $display("timer and ACK: timer read %0d cycles after the READ, NAK to resend %0d cycles", reread_at, latency);

  // sweep
  seen = '{0, 0};
  for (int offset = reread_at - latency - 5; offset <= reread_at - latency + 5; offset++) begin
    longint acked_at;
    longint timer_read;
    first = psn_add(first, 64);
    read_when_free(29, first, 4, 4, random_address(0), random.next());
    accepted = last_record_cycle;
    entry = model.entry_of[29];
    while (cycle < accepted + offset - 2) cycles(1);
    send_record(ack_record(KIND_ACK, 29, psn_add(first, 1), 0, 0, 0, 0, 0, 0));
    while (ack_valid_next || requester.records.size() > 0) cycles(1);
    acked_at = last_record_cycle;
    timer_read = (entry.resends[0] > 0) ? entry.timer_read_at : -1;
    cycles(60);
    if (entry.resends[0] > 0 && timer_read < 0) timer_read = entry.timer_read_at;
    if (entry.resends[1] != 0 || entry.resends[2] != 0 || entry.resends[3] != 0 || entry.resends[0] > 1) begin
      fail($sformatf("timer and ACK: ACK at %0d cycles after the READ, PSNs read again %0d %0d %0d %0d times",
                     acked_at - accepted, entry.resends[0], entry.resends[1], entry.resends[2], entry.resends[3]));
    end
    // the expiry's read is allowed only when the expiry took the loop stage before the ACK did
    if (entry.resends[0] == 1 && timer_read - latency >= acked_at) begin
      fail($sformatf("timer and ACK: PSN below the cursor read at %0d, after the ACK at %0d moved the cursor", timer_read, acked_at));
    end
    outcome[int'(acked_at - accepted)] = entry.resends[0];
    seen[entry.resends[0] > 0] = 1;
    send_record(ack_record(KIND_ACK, 29, psn_add(first, 3), 0, 0, 0, 0, 0, 0));
    drain(2000, "timer and ACK");
  end
  $display("timer and ACK: timer reads by ACK cycle after the READ: %p", outcome);
  if (!seen[0] || !seen[1]) fail($sformatf("timer and ACK: the sweep did not cross the deadline (%p)", outcome));
  begin
    int previous;
    previous = 0;
    foreach (outcome[offset]) begin
      if (outcome[offset] < previous) fail($sformatf("timer and ACK: an earlier ACK let the timer read where a later one did not (%p)", outcome));
      previous = outcome[offset];
    end
  end
  requester.manual[29] = 0;
  requester.operation_of.delete(29);
  case_checked("M-TIMER_IGNORES_ACK", case_start);
endtask

// First reads held past the deadline. The expiry reads the first PSN again ahead of its first read. The response of
// that first read is then lost and the expiry's completion held, so the requester's NAK picks the PSN once more. The
// interface allows a PSN three reads for one loss (the first read, an expiry's read while it is out and one pick after
// its completion) and one more for every further expiry at it. The expiries are counted in TIMEOUTS, and no PSN may
// be read more often than if all of them had been at it.
task automatic timer_before_first();
  bit [23:0] first;
  bit [31:0] timeouts_before;
  bit [31:0] timeouts_after;
  int expiries;
  int allowed;
  rrg_entry entry;
  int case_start;
  longint accepted;
  longint start;
  case_start = errors_now();
  configure(200, 0, 2);
  reg_read(REG_TIMEOUTS, timeouts_before);
  first = 24'h01_8000;
  requester.use_nak[29] = 1;
  requester.lose(29, first, 1, 1);
  host.hold(29, 0, 1);
  rdreq_low_until = cycle + 1000000;
  read_when_free(29, first, 8, 4, random_address(0), random.next());
  accepted = last_record_cycle;
  while (cycle < accepted + 300) cycles(1);
  rdreq_low_until = 0;
  start = cycle;
  while (!(model.entry_of.exists(29) && model.entry_of[29].first == first) && cycle - start < 200) cycles(1);
  entry = model.entry_of[29];
  while (entry.resends[0] < 2 && cycle - start < 600) cycles(1);
  host.release_qp(29);
  drain(3000, "timer before first");
  reg_read(REG_TIMEOUTS, timeouts_after);
  expiries = int'(timeouts_after - timeouts_before);
  allowed = 3 + (expiries > 1 ? expiries - 1 : 0);
  $display("timer before first: PSN %0d read %0d times, %0d expiries", first, entry.resends[0] + 1, expiries);
  if (entry.first != first || expiries < 1) fail("timer before first: no expiry while the first reads waited");
  for (int index = 0; index < 8; index++) begin
    if (entry.resends[index] + 1 > allowed) begin
      fail($sformatf("timer before first: PSN %0d read %0d times with %0d expiries, at most %0d allowed", entry.psn_of(index),
                     entry.resends[index] + 1, expiries, allowed));
    end
  end
  requester.use_nak[29] = 0;
  configure(model.rto, model.tick, 8);
  case_checked("M-TIMER_BEFORE_FIRST", case_start);
endtask

// EXPIRY OF A READ THAT WAITS IN THE READ ISSUER
// rdreq_ready stays low, so QP 10's READ holds the head of the issuer's job queue and QP 20's READ waits behind it
// for about 500 cycles, far past the deadline of 8 cycles. QP 20's context word still holds a remote address that
// the register port wrote. QP 20 must not expire before its own READ has written the word, so every read of QP 20
// lies on a PSN of its READ and every response carries the data of its own PSN.
task automatic expiry_while_queued();
  bit [119:0] word;
  bit [47:0] register_address;
  bit [31:0] drops_before;
  bit [31:0] drops_after;
  bit [31:0] status_before;
  bit [31:0] status_after;
  longint allocated;
  rrg_entry entry;
  int case_start;
  case_start = errors_now();
  configure(2, 3, model.reorder);
  set_context(10, 0, 0);
  register_address = 48'heb5a_3c6d_2120;
  word = {9'h0, 4'd0, 3'd0, 32'h0, register_address, 24'h0};
  reg_write(REG_CTX_DATA + 0, word[31:0]);
  reg_write(REG_CTX_DATA + 4, word[63:32]);
  reg_write(REG_CTX_DATA + 8, word[95:64]);
  reg_write(REG_CTX_DATA + 12, {8'h0, word[119:96]});
  reg_write(REG_CTX_QP, 20);
  reg_write(REG_CTX_CMD, 2);
  reg_read(REG_READ_DROPS, drops_before);
  reg_read(REG_ABORT_STATUS, status_before);

  // both READs wait for the read request link
  rdreq_low_until = cycle + 1000000;
  start_watch("D1", 20, 24'd2000, 16, 48'h200_0000, 2);
  read_when_free(10, 24'd1000, 16, 4, 48'h100_0000, 1);
  allocated = last_record_cycle;
  cycles(20);
  start_read(20, 24'd2000, 16, 4, 48'h200_0000, 2);
  cycles(60);
  read_context(20, word);
  $display("D1: context of QP 20 holds address %h key %h while its READ waits", word[71:24], word[103:72]);
  if (!(word[71:24] == register_address && word[103:72] == 0) && !(word[71:24] == 48'h200_0000 && word[103:72] == 2)) begin
    fail($sformatf("D1: context of QP 20 holds address %h key %h, neither the register's nor its READ's", word[71:24],
                   word[103:72]));
  end

  // With 8 cycles the entries would expire faster than the host and the requester answer, and reach the retry
  // limit. The deadlines armed from here on are 64 cycles.
  reg_write(REG_RTO, 16);
  while (cycle - allocated < 500) cycles(1);
  rdreq_low_until = 0;
  drain(6000, "D1");

  reg_read(REG_READ_DROPS, drops_after);
  reg_read(REG_ABORT_STATUS, status_after);
  if (drops_after != drops_before) fail($sformatf("D1: READ_DROPS rose by %0d, both READs must be taken", drops_after - drops_before));
  if (status_after[23:16] != status_before[23:16]) fail($sformatf("D1: ABORT_STATUS %h, an entry was aborted", status_after));
  entry = model.entry_of[20];
  if (entry.first != 24'd2000) begin
    fail("D1: the READ of QP 20 took no entry");
  end else begin
    for (int index = 0; index < 16; index++) begin
      if (entry.responses[index] == 0) fail($sformatf("D1: QP 20 PSN %0d never left as a response", entry.psn_of(index)));
    end
  end
  $display("D1: QP 20 read %0d times, %0d responses, %0d PSNs resent", watch_reads, watch_responses, resends_total(entry));
  if (watch_reads < 16 || watch_responses < 16) fail($sformatf("D1: %0d reads and %0d responses of QP 20 seen, 16 each expected", watch_reads, watch_responses));
  stop_watch();
  configure(model.rto, model.tick, 8);
  case_checked("D1", case_start);
endtask

// PATH CREDITS
task automatic test_credit();
  bit [23:0] first;
  longint exhausted;
  longint resumed;
  int timer_before;
  int case_start;
  set_context(30, 0, 2);
  set_context(31, 0, 3);
  reg_write(REG_PATH_SET + 4 * 2, 32'h0000_0060);
  reg_write(REG_PATH_SET + 4 * 3, 32'h0000_0200);
  reg_write(REG_PATH_LIMIT + 4 * 5, 4);
  reg_write(REG_PATH_LIMIT + 4 * 9, 4);
  configure(64, 3, 4);
  host.delay_min = 20;
  host.delay_max = 20;

  // a path whose packets are all lost is refilled after one timeout
  case_start = errors_now();
  requester.path_loss[5] = 4;
  first = 24'h20_0000;
  read_when_free(30, first, 128, 4, random_address(0), random.next());
  exhausted = -1;
  resumed = -1;
  for (int turn = 0; turn < 8000 && resumed < 0; turn++) begin
    cycles(1);
    if (exhausted < 0 && model.path_count[5] == 4) exhausted = cycle;
    if (exhausted >= 0 && model.path_count[5] > 4) resumed = cycle;
    if (exhausted >= 0 && cycle - exhausted > 3 * 64 * 4 + 400) break;
  end
  if (resumed < 0) fail($sformatf("credit: path 5 not used again after its credits ran out at %0d", exhausted));
  else $display("credit: path 5 ran out at %0d and was used again at %0d", exhausted, resumed);
  drain(8000, "credit refill");
  if (model.refills < 1) fail("credit: the model saw no path refilled after its timeout");

  // every path loses its one credit, is refilled while idle, and then takes a response at once
  begin
    int used [PATHS];
    longint start;
    bit all_used;
    int lost_before;
    set_context(28, 0, 6);
    for (int path = 0; path < PATHS; path++) reg_write(REG_PATH_LIMIT + 12'(4 * path), 1);
    for (int path = 0; path < PATHS; path++) requester.path_loss[path] = 1;
    lost_before = requester.lost;
    requester.manual[28] = 1;
    first = 24'h22_0000;
    read_when_free(28, first, 16, 4, random_address(0), random.next());
    for (int path = 0; path < PATHS; path++) used[path] = model.path_count[path];
    start = cycle;
    while (requester.lost < lost_before + 16 && cycle - start < 2000) cycles(1);
    send_record(ack_record(KIND_ACK, 28, psn_add(first, 15), 0, 0, 0, 0, 0, 0));
    requester.manual[28] = 0;
    requester.operation_of.delete(28);
    drain(2000, "credit idle refill");
    cycles(64 * 4 + 100);
    for (int path = 0; path < PATHS; path++) begin
      if (requester.path_loss[path] != 0 || model.path_count[path] != used[path] + 1) fail($sformatf("credit: path %0d did not lose its one response", path));
      used[path] = model.path_count[path];
    end
    model.worst_latency = 0;
    model.measure_latency = 1;
    read_when_free(28, psn_add(first, 16), 16, 4, random_address(0), random.next());
    start = cycle;
    all_used = 0;
    while (!all_used && cycle - start < 400) begin
      cycles(1);
      all_used = 1;
      for (int path = 0; path < PATHS; path++) if (model.path_count[path] == used[path]) all_used = 0;
    end
    model.measure_latency = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (model.path_count[path] == used[path]) fail($sformatf("credit: path %0d was not used after its refill", path));
    end
    if (model.worst_latency > 9) fail($sformatf("credit: a response waited %0d cycles on refilled paths", model.worst_latency));
    drain(4000, "credit idle refill");
    for (int path = 0; path < PATHS; path++) reg_write(REG_PATH_LIMIT + 12'(4 * path), 32'h20);
    reg_write(REG_PATH_LIMIT + 4 * 5, 4);
    reg_write(REG_PATH_LIMIT + 4 * 9, 4);
  end
  case_checked("R4", case_start);

  // credits of lost responses come back with later echoes
  configure(4000, 3, 4);
  timer_before = model.timer_resends;
  requester.path_drop_period[9] = 3;
  requester.path_drop_left[9] = 10;
  first = 24'h21_0000;
  read_when_free(31, first, 64, 4, random_address(0), random.next());
  drain(8000, "credit echo");
  if (requester.path_drop_left[9] != 0) fail("credit: not every planned loss on path 9 happened");
  if (model.timer_resends != timer_before) fail($sformatf("credit: %0d timer reads where echoes should recover", model.timer_resends - timer_before));

  // a long run with losses on four busy paths keeps its rate, since echoes return the credits of lost responses
  case_start = errors_now();
  begin
    int refills_before;
    int reads_sent;
    longint start;
    longint stop;
    longint beats_before;
    real bytes_per_cycle;
    bit [23:0] next_psn [12];
    for (int qp = 32; qp < 44; qp++) set_context(8'(qp), 0, 4);
    reg_write(REG_PATH_SET + 4 * 4, 32'h0000_f000);
    for (int path = 12; path < 16; path++) reg_write(REG_PATH_LIMIT + 12'(4 * path), 8);
    configure(400, 3, 24);
    host.delay_min = 30;
    host.delay_max = 60;
    for (int path = 12; path < 16; path++) requester.path_delay[path] = 24 + 2 * path;
    requester.jitter = 3;
    requester.sack_every = 4;
    requester.loss_per_mille = 20;
    refills_before = model.refills;
    for (int qp = 0; qp < 12; qp++) next_psn[qp] = 24'(random.next());
    reads_sent = 0;
    start = -1;
    // each READ goes to the next QP whose entry has ended, so a QP that waits for its timer holds up nothing
    while (reads_sent < 40) begin
      int qp;
      longint waited;
      qp = -1;
      waited = cycle;
      while (qp < 0) begin
        for (int turn = 0; turn < 12 && qp < 0; turn++) begin
          if (model.read_sure(8'(32 + (reads_sent + turn) % 12), cycle)) qp = 32 + (reads_sent + turn) % 12;
        end
        if (qp < 0) cycles(1);
        if (cycle - waited > 20000) begin
          fail("credit long run: no READ could be placed for 20000 cycles");
          break;
        end
      end
      if (qp < 0) break;
      start_read(8'(qp), next_psn[qp - 32], 64, 4, random_address(0), random.next());
      next_psn[qp - 32] = psn_add(next_psn[qp - 32], 64);
      reads_sent++;
      while (requester.records.size() > 0 || ack_valid_next) cycles(1);
      cycles(1);
      if (start < 0 && reads_sent == 12) begin
        start = cycle;
        beats_before = egress_beats;
      end
    end
    stop = cycle;
    bytes_per_cycle = 64.0 * real'(egress_beats - beats_before) / real'(stop - start);
    $display("credit long run: %0d responses lost, %0.2f bytes per cycle over %0d cycles, %0d refills",
             requester.lost, bytes_per_cycle, stop - start, model.refills - refills_before);
    requester.loss_per_mille = 0;
    drain(20000, "credit long run");
    if (stop - start < 3000) fail($sformatf("credit long run: window of %0d cycles is too short", stop - start));
    if (bytes_per_cycle < 56.0) fail($sformatf("credit long run: %0.2f bytes per cycle with losses", bytes_per_cycle));
    if (model.refills != refills_before) fail($sformatf("credit long run: %0d paths waited for a refill", model.refills - refills_before));
  end
  case_checked("C6", case_start);
  finish_run("credit", 0);
endtask

// BURST LOSS AND READ DROPS
task automatic test_burst();
  bit [23:0] first;
  rrg_entry entry;
  int taken;
  int dropped;
  int case_start;
  for (int qp = 40; qp <= 46; qp++) set_context(8'(qp), 0, 0);
  configure(model.rto, model.tick, 4);
  host.delay_min = 20;
  host.delay_max = 20;

  // burst loss while the host holds rdreq_ready low
  case_start = errors_now();
  first = 24'h30_0000;
  for (int index = 10; index < 26; index++) requester.lose(40, psn_add(first, index), 1, 1);
  read_when_free(40, first, 64, 4, random_address(0), random.next());
  entry = model.entry_of[40];
  begin
    longint start;
    start = cycle;
    while ((!requester.operation_of.exists(40) || requester.operation_of[40].highest < 26) && cycle - start < 4000) cycles(1);
  end
  rdreq_low_until = cycle + 40;
  drain(6000, "burst");
  for (int index = 10; index < 26; index++) begin
    if (entry.resends[index] != 1) fail($sformatf("burst: lost PSN %0d read again %0d times", entry.psn_of(index), entry.resends[index]));
  end
  if (resends_total(entry) != 16 || model.timer_resends != 0) begin
    fail($sformatf("burst: %0d resends in all, %0d by the timer", resends_total(entry), model.timer_resends));
  end
  case_checked("R16", case_start);

  // READs beyond the free places are dropped and counted
  for (int qp = 100; qp < 200; qp++) set_context(8'(qp), 0, 0);
  rdreq_low_until = cycle + 1000000;
  for (int qp = 100; qp < 200; qp++) start_read(8'(qp), 24'h00_0010, 4, 4, random_address(0), random.next());
  while (requester.records.size() > 0 || ack_valid_next) cycles(1);
  cycles(50);
  rdreq_low_until = 0;
  cycles(3000);
  dropped = model.tentative.size();
  foreach (model.tentative[position]) requester.operation_of.delete(model.tentative[position].qp);
  model.settle_tentative();
  taken = 100 - dropped;
  $display("burst: %0d of 100 READs taken while reads were held back", taken);
  if (taken < 1 || dropped < 1) fail($sformatf("burst: %0d READs taken and %0d dropped, expected some of each", taken, dropped));
  drain(10000, "read drops");
  read_when_free(41, 24'h31_0000, 8, 4, random_address(0), random.next());
  drain(4000, "read drops");

  // single-beat completions hold the context while READs arrive, so READs find no job place
  begin
    bit [31:0] sent_drops;
    reg_read(REG_SENT_DROPS, sent_drops);
    if (sent_drops != 0) fail($sformatf("burst: SENT_DROPS %0d under light record traffic, so exact resend counts are not valid", sent_drops));
  end
  case_start = errors_now();
  for (int qp = 120; qp < 128; qp++) read_when_free(8'(qp), 24'h00_0100, 2, 4, random_address(0), random.next());
  drain(4000, "job places");
  host.hold_all = 1;
  host.delay_min = 10;
  host.delay_max = 10;
  for (int qp = 100; qp < 120; qp++) read_when_free(8'(qp), 24'h00_0200, 1, 1, random_address(0), random.next());
  while (host.pending.size() < 20) cycles(1);
  cycles(20);
  begin
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [119:0] word;
    int served;
    reg_read(REG_READ_DROPS, drops_before);
    served = host.served;
    host.hold_all = 0;
    while (host.served < served + 2) cycles(1);
    for (int qp = 120; qp < 128; qp++) start_read(8'(qp), 24'h00_0300, 4, 4, random_address(0), random.next());
    while (requester.records.size() > 0 || ack_valid_next) cycles(1);
    if (host.served - served >= 20) fail("job places: the READs came after the single-beat completions had ended");
    cycles(600);
    dropped = model.tentative.size();
    reg_read(REG_READ_DROPS, drops_after);
    $display("job places: %0d of 8 READs dropped beside single-beat completions", dropped);
    if (dropped < 1 || dropped > 4) fail($sformatf("job places: %0d of 8 READs dropped, expected 1 to 4", dropped));
    if (drops_after - drops_before != 32'(dropped)) fail($sformatf("job places: READ_DROPS rose by %0d for %0d dropped READs", drops_after - drops_before, dropped));
    // a dropped READ leaves the context word as it was
    foreach (model.tentative[position]) begin
      bit [7:0] qp;
      qp = model.tentative[position].qp;
      read_context(qp, word);
      if (word !== model.context_word[qp]) fail($sformatf("job places: dropped READ on QP %0d changed its context to %h from %h", qp, word, model.context_word[qp]));
      requester.operation_of.delete(qp);
    end
    model.settle_tentative();
  end
  drain(6000, "job places");
  for (int qp = 120; qp < 128; qp++) begin
    if (model.entry_of[qp].first == 24'h00_0300 && model.entry_of[qp].responses[3] != 1) fail($sformatf("job places: READ on QP %0d was taken and not served", qp));
  end
  case_checked("C4", case_start);

  begin
    bit [31:0] sent_before;
    bit [31:0] sent_after;
    reg_read(REG_SENT_DROPS, sent_before);
    picks_beyond_places();
    nak_without_place();
    stale_sent_updates();
    reg_read(REG_SENT_DROPS, sent_after);
    if (sent_after != sent_before) fail($sformatf("burst: SENT_DROPS rose by %0d in the pick place cases, so their resend counts are not valid", sent_after - sent_before));
  end
  // sent updates of the back-to-back completions on 20 QPs may overflow their queue here
  finish_run("burst", 0);
endtask

// Six SACKs back to back with rdreq_ready low. Each record picks one PSN in every bank, so the first four fill the
// pick places and the last two find none. Their candidates must wait for a scan, not be dropped.
task automatic picks_beyond_places();
  bit [23:0] first;
  rrg_entry entry;
  int case_start;
  longint released;
  case_start = errors_now();
  configure(model.rto, model.tick, 4);
  first = 24'h32_0000;
  requester.manual[42] = 1;
  for (int index = 8; index < 48; index++) requester.lose(42, psn_add(first, index), 1, 1);
  read_when_free(42, first, 64, 4, random_address(0), random.next());
  entry = model.entry_of[42];
  wait_delivered(42, psn_add(first, 63), 1, 4000, "picks beyond places");
  cycles(SENT_SETTLE + 40);
  rdreq_low_until = cycle + 1000000;
  repeat (6) send_record(ack_record(KIND_SACK, 42, psn_add(first, 7), psn_add(first, 32), 32'hffff_0000, 0, 0, 0, 0));
  while (requester.records.size() > 0 || ack_valid_next) cycles(1);
  cycles(200);
  if (resends_total(entry) != 0) fail($sformatf("picks beyond places: %0d reads passed rdreq_ready low", resends_total(entry)));
  rdreq_low_until = 0;
  released = cycle;
  while (resends_total(entry) < 40 && cycle - released < 2000) cycles(1);
  cycles(40);
  for (int index = 8; index < 48; index++) begin
    if (entry.resends[index] != 1 || entry.timer_resends[index] != 0) begin
      fail($sformatf("picks beyond places: lost PSN %0d read again %0d times, %0d by the timer", entry.psn_of(index),
                     entry.resends[index], entry.timer_resends[index]));
    end
  end
  if (resends_total(entry) != 40) fail($sformatf("picks beyond places: %0d PSNs read again, expected the 40 lost", resends_total(entry)));
  send_record(ack_record(KIND_ACK, 42, psn_add(first, 63), 0, 0, 0, 0, 0, 0));
  requester.manual[42] = 0;
  drain(6000, "picks beyond places");
  case_checked("M-NO_RESERVATION", case_start);
endtask

// Four SACKs on QP 43 fill the pick places with rdreq_ready low, then a NAK on QP 44 finds no place. The NAK's own
// PSN must stay eligible and be read again once a place frees, before any deadline.
task automatic nak_without_place();
  bit [23:0] first_of [2];
  rrg_entry filler;
  rrg_entry entry;
  int case_start;
  longint released;
  int timer_before;
  case_start = errors_now();
  timer_before = model.timer_resends;
  configure(model.rto, model.tick, 4);
  first_of = '{24'h33_0000, 24'h34_0000};
  requester.manual[43] = 1;
  requester.manual[44] = 1;
  for (int index = 8; index < 40; index++) requester.lose(43, psn_add(first_of[0], index), 1, 1);
  requester.lose(44, psn_add(first_of[1], 5), 1, 1);
  read_when_free(43, first_of[0], 64, 4, random_address(0), random.next());
  filler = model.entry_of[43];
  read_when_free(44, first_of[1], 16, 4, random_address(0), random.next());
  entry = model.entry_of[44];
  wait_delivered(43, psn_add(first_of[0], 63), 1, 4000, "NAK without place");
  wait_delivered(44, psn_add(first_of[1], 15), 1, 4000, "NAK without place");
  cycles(SENT_SETTLE + 40);
  rdreq_low_until = cycle + 1000000;
  repeat (4) send_record(ack_record(KIND_SACK, 43, psn_add(first_of[0], 7), psn_add(first_of[0], 32), 32'hffff_ff00, 0, 0, 0, 0));
  cycles(20);
  send_record(ack_record(KIND_NAK, 44, psn_add(first_of[1], 5), 0, 0, 0, 0, 0, 0));
  cycles(100);
  rdreq_low_until = 0;
  released = cycle;
  while ((entry.resends[5] == 0 || resends_total(filler) < 32) && cycle - released < 1000) cycles(1);
  cycles(40);
  if (entry.resends[5] != 1 || entry.timer_resends[5] != 0 || resends_total(entry) != 1) begin
    fail($sformatf("NAK without place: its PSN read again %0d times, %0d by the timer, %0d reads of the QP in all",
                   entry.resends[5], entry.timer_resends[5], resends_total(entry)));
  end
  if (resends_total(filler) != 32 || model.timer_resends != timer_before) begin
    fail($sformatf("NAK without place: %0d of 32 lost PSNs of QP 43 read again, %0d timer reads", resends_total(filler),
                   model.timer_resends - timer_before));
  end
  send_record(ack_record(KIND_ACK, 43, psn_add(first_of[0], 63), 0, 0, 0, 0, 0, 0));
  send_record(ack_record(KIND_ACK, 44, psn_add(first_of[1], 15), 0, 0, 0, 0, 0, 0));
  requester.manual[43] = 0;
  requester.manual[44] = 0;
  drain(6000, "NAK without place");
  case_checked("NAK_NO_PLACE", case_start);
endtask

// RECORD STREAM FOR THE STALE SENT UPDATES
// Duplicate ACKs on one QP, one in every cycle, keep the banks busy so that sent updates wait. The test asks for single
// idle cycles through stream_gaps and slips a record of its own in through stream_insert.
bit           stream_on;
bit [7:0]     stream_qp;
bit [23:0]    stream_psn;
int           stream_gaps;
bit           stream_insert_valid;
logic [127:0] stream_insert;

task automatic record_stream();
  int spacing;
  spacing = 0;
  while (stream_on) begin
    cycles(1);
    spacing++;
    if (stream_gaps > 0 && spacing >= 12) begin
      stream_gaps--;
      spacing = 0;
    end else if (requester.records.size() == 0) begin
      if (stream_insert_valid) begin
        send_record(stream_insert);
        stream_insert_valid = 0;
      end else begin
        send_record(ack_record(KIND_ACK, stream_qp, stream_psn, 0, 0, 0, 0, 0, 0));
      end
    end
  end
endtask

// An entry is aborted while the sent updates of its completions wait behind the record stream on another QP, and a
// READ of the same PSNs on the same QP then takes the same entry. Its first reads are held, so no PSN of it is sent,
// and a SACK must find no candidate.
task automatic stale_sent_updates();
  bit [23:0] first;
  bit [23:0] stream_first;
  rrg_entry entry;
  rrg_entry old_entry;
  int case_start;
  bit [31:0] status;
  int gaps_given;
  longint start;
  case_start = errors_now();
  configure(4000, 3, 4);
  first = 24'h35_0000;
  stream_first = 24'h36_0000;

  // the stream's QP and the QP to abort
  requester.manual[45] = 1;
  requester.manual[46] = 1;
  read_when_free(45, stream_first, 4, 4, random_address(0), random.next());
  host.hold(46, 0, 2);
  read_when_free(46, first, 8, 4, random_address(0), random.next());
  old_entry = model.entry_of[46];
  while (host.count_qp(46) < 8) cycles(1);
  wait_delivered(45, psn_add(stream_first, 3), 1, 2000, "stale sent updates");
  cycles(SENT_SETTLE + 40);

  stream_on = 1;
  stream_qp = 45;
  stream_psn = psn_add(stream_first, -1);
  stream_gaps = 0;
  stream_insert_valid = 0;
  fork
    record_stream();
  join_none
  cycles(10);
  host.release_rule(46, 0, 2);
  start = cycle;
  while (responses_total(old_entry) < 8 && cycle - start < 2000) cycles(1);
  cycles(SENT_SETTLE);
  for (int index = 0; index < 8; index++) begin
    if (old_entry.responses[index] != 1) fail($sformatf("stale sent updates: PSN %0d left %0d times before the abort", index, old_entry.responses[index]));
  end

  // the abort and its report each need a cycle without a record, so give them one gap at a time
  abort_qp(46);
  gaps_given = 0;
  status = 0;
  while (!status[8] && gaps_given < 12) begin
    stream_gaps = 1;
    gaps_given++;
    while (stream_gaps > 0) cycles(1);
    cycles(4);
    reg_read(REG_ABORT_STATUS, status);
  end
  if (!status[8] || status[7:0] != 46) begin
    fail($sformatf("stale sent updates: ABORT_STATUS %h after %0d idle record cycles", status, gaps_given));
    stream_on = 0;
    return;
  end
  $display("stale sent updates: the abort ended after %0d idle record cycles", gaps_given);

  // the same PSNs again, inside the stream
  requester.operation_of.delete(46);
  host.hold(46, 0, 0);
  requester.start(46, first, 16);
  stream_insert = read_record(46, first, 16, 4, random_address(0), random.next());
  stream_insert_valid = 1;
  start = cycle;
  while ((!model.entry_of.exists(46) || model.entry_of[46] == old_entry) && model.tentative.size() == 0 && cycle - start < 200) cycles(1);
  cycles(40);
  stream_on = 0;
  cycles(60);
  foreach (model.tentative[position]) begin
    if (model.tentative[position].qp == 46) begin
      fail("stale sent updates: the READ after the abort was not taken");
      model.settle_tentative();
      return;
    end
  end
  entry = model.entry_of[46];

  // no first read has completed, so nothing may be a candidate
  send_record(ack_record(KIND_SACK, 46, psn_add(first, -1), first, 32'h1 << 15, 0, 0, 0, 0));
  cycles(100);
  if (resends_total(entry) != 0) begin
    fail($sformatf("stale sent updates: %0d PSNs whose first read had not completed were read again, so updates of the aborted READ marked them sent",
                   resends_total(entry)));
  end
  host.release_qp(46);
  wait_delivered(46, psn_add(first, 15), 1, 3000, "stale sent updates");
  send_record(ack_record(KIND_ACK, 46, psn_add(first, 15), 0, 0, 0, 0, 0, 0));
  send_record(ack_record(KIND_ACK, 45, psn_add(stream_first, 3), 0, 0, 0, 0, 0, 0));
  requester.manual[45] = 0;
  requester.manual[46] = 0;
  drain(6000, "stale sent updates");
  case_checked("M-KEEP_STALE_SENT", case_start);
endtask

// SEC-DED
task automatic test_ecc();
  bit [31:0] counts;
  bit [31:0] address;
  bit [31:0] inject;
  rrg_entry entry;
  int tag;
  for (int qp = 60; qp <= 63; qp++) set_context(8'(qp), 0, 0);
  host.delay_min = 15;
  host.delay_max = 30;
  configure(150, 3, 8);

  // single error in the context
  reg_write(REG_ECC_INJECT, 32'h1);
  read_when_free(60, 24'h40_0000, 8, 4, random_address(0), random.next());
  drain(4000, "ecc context single");
  reg_read(REG_ECC_INJECT, inject);
  if (inject[1:0] != 0) fail($sformatf("ecc: ECC_INJECT %h did not clear after the context write", inject));
  reg_read(REG_ECC_COUNTS, counts);
  reg_read(REG_ECC_ADDRESS, address);
  if (counts[7:0] < 8 || counts[7:0] > 18 || counts[15:8] != 0) fail($sformatf("ecc: ECC_COUNTS %h after 8 completions over a single context error", counts));
  if (address[7:0] != 60) fail($sformatf("ecc: ECC_ADDRESS %h, expected context word 60", address));
  reg_write(REG_ECC_COUNTS, 0);
  reg_expect(REG_ECC_COUNTS, 0, '1, "ecc clear");

  // double error in the context: completions dropped, repaired through the register port
  reg_write(REG_ECC_INJECT, 32'h2);
  read_when_free(61, 24'h41_0000, 2, 4, random_address(0), random.next());
  entry = model.entry_of[61];
  begin
    longint start;
    start = cycle;
    while (host.served < 8 + 2 && cycle - start < 2000) cycles(1);
  end
  cycles(40);
  reg_read(REG_ECC_COUNTS, counts);
  reg_read(REG_ECC_ADDRESS, address);
  if (counts[15:8] < 2 || counts[7:0] != 0) fail($sformatf("ecc: ECC_COUNTS %h after 2 completions over a double context error", counts));
  if (address[7:0] != 61) fail($sformatf("ecc: ECC_ADDRESS %h, expected context word 61", address));
  // the timer's resend reads the bad word too and is cancelled before its read is issued
  begin
    bit [31:0] timeouts;
    bit [31:0] later_counts;
    int attempt;
    timeouts = 0;
    for (attempt = 0; attempt < 60 && timeouts == 0; attempt++) begin
      cycles(40);
      reg_read(REG_TIMEOUTS, timeouts);
    end
    cycles(40);
    reg_read(REG_ECC_COUNTS, later_counts);
    if (timeouts == 0) fail("ecc: no expiry while the context word was bad");
    if (resends_total(entry) != 0) fail($sformatf("ecc: %0d resends issued with an uncorrectable context", resends_total(entry)));
    if (later_counts[15:8] <= counts[15:8]) fail($sformatf("ecc: ECC_COUNTS %h after an expiry read the bad context, %h before", later_counts, counts));
  end

  // CTX_CMD reads the bad word as stored, bits 0 and 1 inverted
  begin
    bit [119:0] word;
    bit [119:0] stored;
    stored = model.context_word[61] ^ 120'h3;
    read_context(61, word);
    if (word != stored) fail($sformatf("ecc: CTX_CMD read of a double context error gives %h, expected %h as stored", word, stored));
  end
  begin
    bit [119:0] word;
    word = model.context_word[61];
    reg_write(REG_CTX_DATA + 0, word[31:0]);
    reg_write(REG_CTX_DATA + 4, word[63:32]);
    reg_write(REG_CTX_DATA + 8, word[95:64]);
    reg_write(REG_CTX_DATA + 12, {8'h0, word[119:96]});
    reg_write(REG_CTX_QP, 61);
    reg_write(REG_CTX_CMD, 2);
  end
  drain(8000, "ecc context double");
  if (entry.timer_resends[0] < 1) fail("ecc: PSN lost to a context error was not read again by the timer");
  reg_write(REG_ECC_COUNTS, 0);

  // single error in the tag map
  reg_write(REG_ECC_INJECT, 32'h4);
  read_when_free(62, 24'h42_0000, 1, 4, random_address(0), random.next());
  drain(4000, "ecc tag single");
  tag = model.last_injected_tag;
  reg_read(REG_ECC_COUNTS, counts);
  reg_read(REG_ECC_ADDRESS, address);
  if (counts[23:16] < 1 || counts[23:16] > 2 || counts[31:24] != 0 || counts[15:0] != 0) fail($sformatf("ecc: ECC_COUNTS %h after a single tag map error", counts));
  if (tag < 0 || address[15:8] != 8'(tag)) fail($sformatf("ecc: ECC_ADDRESS %h, expected tag map word %0d", address, tag));
  reg_write(REG_ECC_COUNTS, 0);

  // double error in the tag map: dropped, read ends, timer recovers, entry ends
  reg_write(REG_ECC_INJECT, 32'h8);
  read_when_free(63, 24'h43_0000, 2, 4, random_address(0), random.next());
  entry = model.entry_of[63];
  drain(8000, "ecc tag double");
  tag = model.last_injected_tag;
  reg_read(REG_ECC_COUNTS, counts);
  reg_read(REG_ECC_ADDRESS, address);
  if (counts[31:24] < 1 || counts[23:16] != 0) fail($sformatf("ecc: ECC_COUNTS %h after a double tag map error", counts));
  if (tag < 0 || address[15:8] != 8'(tag)) fail($sformatf("ecc: ECC_ADDRESS %h, expected tag map word %0d", address, tag));
  if (entry.timer_resends[0] < 1) fail("ecc: PSN lost to a tag map error was not read again by the timer");
  cycles(200);
  read_when_free(63, 24'h43_0002, 2, 4, random_address(0), random.next());
  drain(4000, "ecc after");
  inject_meets_take();
  context_columns();
  tag_map_columns();
  finish_run("ecc", 1);
endtask

// One ECC_INJECT write and a READ's context write, at a delay swept across the cycle in which both meet. The value
// pending before is 1 (single error) and the write brings 2 (double error), so the port shows which came first. A
// context word with a single error must leave 2 pending, and one with a double error must leave nothing pending.
function automatic int inject_outcome(bit [31:0] inject, bit [31:0] counts);
  if (counts[7:0] != 0 && counts[15:8] == 0 && inject[1:0] == 2'd2) return 1;
  if (counts[15:8] != 0 && counts[7:0] == 0 && inject[1:0] == 2'd0) return 0;
  return -1;
endfunction

task automatic inject_trial(int delay, bit [23:0] first, output int outcome);
  bit [31:0] ignored;
  bit error_seen;
  bit abandoned;
  bit [31:0] inject;
  bit [31:0] counts;
  bit [119:0] word;
  longint start;
  start = cycle;
  while (!model.read_sure(64, cycle) && cycle - start < 4000) cycles(1);
  reg_write(REG_ECC_COUNTS, 0);
  reg_write(REG_ECC_INJECT, 1);
  host.hold(64, 0, 2);

  // the write lands in the core a fixed time after its setup phase, the READ a chosen number of cycles after it
  @(negedge clk_reg);
  fork
    apb(1, REG_ECC_INJECT, 2, ignored, error_seen, abandoned, 1);
  join_none
  @(negedge clk_core);
  cycles(delay);
  start_read(64, first, 1, 4, random_address(0), random.next());
  while (requester.records.size() > 0 || ack_valid_next) cycles(1);
  cycles(40);
  while (apb_busy) cycles(1);
  if (error_seen || abandoned) fail($sformatf("ECC_INJECT take: the write ended with pslverr %b abandoned %b", error_seen, abandoned));

  reg_read(REG_ECC_INJECT, inject);
  reg_write(REG_CTX_CMD, 1);
  reg_read(REG_ECC_COUNTS, counts);
  outcome = inject_outcome(inject, counts);
  if (outcome < 0) begin
    fail($sformatf("ECC_INJECT take: READ %0d cycles after the write left ECC_INJECT %h and ECC_COUNTS %h", delay, inject, counts));
  end

  // repair the word before its completion reads it
  reg_write(REG_ECC_INJECT, 0);
  word = model.context_word[64];
  reg_write(REG_CTX_DATA + 0, word[31:0]);
  reg_write(REG_CTX_DATA + 4, word[63:32]);
  reg_write(REG_CTX_DATA + 8, word[95:64]);
  reg_write(REG_CTX_DATA + 12, {8'h0, word[119:96]});
  reg_write(REG_CTX_CMD, 2);
  host.release_qp(64);
  drain(3000, "ECC_INJECT take");
endtask

task automatic inject_meets_take();
  int case_start;
  int outcome [int];
  int result;
  int flip;
  bit [23:0] first;
  case_start = errors_now();
  set_context(64, 0, 0);
  reg_write(REG_CTX_QP, 64);
  first = 24'h44_0000;
  flip = -1;
  for (int delay = 0; delay <= 66 && flip < 0; delay += 6) begin
    inject_trial(delay, first, result);
    first = psn_add(first, 1);
    outcome[delay] = result;
    if (result == 0) flip = delay;
  end
  if (flip <= 0 || outcome[flip - 6] != 1) begin
    fail($sformatf("ECC_INJECT take: the delays did not cross the take (%p)", outcome));
    return;
  end
  for (int delay = flip - 5; delay < flip; delay++) begin
    inject_trial(delay, first, result);
    first = psn_add(first, 1);
    outcome[delay] = result;
  end
  $display("ECC_INJECT take: outcome by delay, 1 when the write stood: %p", outcome);
  begin
    int previous;
    previous = 1;
    foreach (outcome[delay]) begin
      if (outcome[delay] > previous) fail($sformatf("ECC_INJECT take: a later READ found the write standing where an earlier one did not (%p)", outcome));
      previous = outcome[delay];
    end
  end
  reg_write(REG_ECC_COUNTS, 0);
  case_checked("ECC_INJECT", case_start);
endtask

// Every stored bit of a context word is flipped in the memory, alone and then with the next bit, and the word is read
// through CTX_CMD. A single error must read back corrected and count as corrected. A double error must count as
// uncorrectable and read back as stored, with its data bits left inverted.
task automatic context_columns();
  bit [119:0] word;
  bit [31:0] expected [4];
  bit [31:0] data;
  bit [31:0] counts;
  bit [31:0] address;
  int case_start;
  case_start = errors_now();
  word = {random.next(), random.next(), random.next(), random.next()};
  expected = '{word[31:0], word[63:32], word[95:64], {8'h0, word[119:96]}};
  for (int index = 0; index < 4; index++) reg_write(REG_CTX_DATA + 12'(4 * index), expected[index]);
  reg_write(REG_CTX_QP, 65);
  reg_write(REG_CTX_CMD, 2);
  reg_write(REG_ECC_COUNTS, 0);

  // single errors, data bits by the word that holds them, check bits against all four words
  for (int position = 0; position < 128; position++) begin
    flip_stored("u_context", 65, 128'(1) << position);
    reg_write(REG_CTX_CMD, 1);
    for (int index = 0; index < 4; index++) begin
      if (position >= 120 || index == position / 32) begin
        reg_read(REG_CTX_DATA + 12'(4 * index), data);
        if (data != expected[index]) begin
          fail($sformatf("context columns: bit %0d flipped, CTX_DATA%0d reads %h, expected %h", position, index, data, expected[index]));
        end
      end
    end
    flip_stored("u_context", 65, 128'(1) << position);
  end
  reg_read(REG_ECC_COUNTS, counts);
  reg_read(REG_ECC_ADDRESS, address);
  if (counts != 32'd128) fail($sformatf("context columns: ECC_COUNTS %h after 128 single errors", counts));
  if (address[7:0] != 65) fail($sformatf("context columns: ECC_ADDRESS %h, expected context word 65", address));
  reg_write(REG_ECC_COUNTS, 0);

  // double errors, data words that hold a flipped bit, all four when a check bit is flipped
  for (int position = 0; position < 128; position++) begin
    bit [127:0] bits;
    bit [119:0] stored;
    bit [31:0] stored_words [4];
    bits = (128'(1) << position) | (128'(1) << ((position + 1) % 128));
    stored = word ^ bits[119:0];
    stored_words = '{stored[31:0], stored[63:32], stored[95:64], {8'h0, stored[119:96]}};
    flip_stored("u_context", 65, bits);
    reg_write(REG_CTX_CMD, 1);
    for (int index = 0; index < 4; index++) begin
      if (bits[127:120] != 0 || bits[32*index +: 32] != 0) begin
        reg_read(REG_CTX_DATA + 12'(4 * index), data);
        if (data != stored_words[index]) begin
          fail($sformatf("context columns: bits %0d and %0d flipped, CTX_DATA%0d reads %h, expected %h as stored", position,
                         (position + 1) % 128, index, data, stored_words[index]));
        end
      end
    end
    flip_stored("u_context", 65, bits);
  end
  reg_read(REG_ECC_COUNTS, counts);
  if (counts != 32'd128 << 8) fail($sformatf("context columns: ECC_COUNTS %h after 128 double errors", counts));
  reg_write(REG_ECC_COUNTS, 0);

  // the word is whole again
  reg_write(REG_CTX_CMD, 1);
  for (int index = 0; index < 4; index++) reg_expect(REG_CTX_DATA + 12'(4 * index), expected[index], '1, "context columns");
  reg_expect(REG_ECC_COUNTS, 0, '1, "context columns");
  case_checked("ECC_CONTEXT_COLUMNS", case_start);
endtask

// Every stored bit of the tag map word of an outstanding read is flipped alone, and every pair of stored bits is
// flipped together, each just before the completion of its read arrives. A single error must leave the response as
// it would have been. A double error must drop the completion, count as uncorrectable and still end the read on its
// own entry. The 64 single and 2016 double errors take 17 READs on QPs 66 to 82. A READ holds at most 128 PSNs and
// its ECC_COUNTS are checked before the next one starts, because the counts saturate at 255. Every entry stays live
// until the last READ is done, so the READs take 17 entries and a read ended on a wrong entry can land on a live
// one. Each entry is then aborted and must free, because only the timer could read its dropped PSNs again.
// The pairs that touch the entry field [38:32] come first, in READs of their own, so that a read which one of them
// ends on the entry named by the corrupted field lands on one of those entries or on a free one.
task automatic tag_map_columns();
  bit [23:0] first;
  bit [31:0] counts;
  bit [31:0] address;
  bit [31:0] status;
  rrg_entry entries [$];
  int low_bits [$];
  int high_bits [$];                          // -1 for a single error
  int starts [$];                             // first flip of each READ, then the end
  int entry_pairs;
  int single_errors;
  int double_errors;
  int case_start;
  case_start = errors_now();
  single_errors = 0;
  double_errors = 0;

  // entry field pairs, single errors, other pairs
  for (int low = 0; low < 64; low++) begin
    for (int high = low + 1; high < 64; high++) begin
      if ((low >= 32 && low <= 38) || (high >= 32 && high <= 38)) begin
        low_bits.push_back(low);
        high_bits.push_back(high);
      end
    end
  end
  entry_pairs = low_bits.size();
  for (int low = 0; low < 64; low++) begin
    low_bits.push_back(low);
    high_bits.push_back(-1);
  end
  for (int low = 0; low < 64; low++) begin
    for (int high = low + 1; high < 64; high++) begin
      if (!((low >= 32 && low <= 38) || (high >= 32 && high <= 38))) begin
        low_bits.push_back(low);
        high_bits.push_back(high);
      end
    end
  end
  for (int flip = 0; flip < entry_pairs; flip += 128) starts.push_back(flip);
  for (int flip = entry_pairs; flip < low_bits.size(); flip += 128) starts.push_back(flip);
  starts.push_back(low_bits.size());

  // The timeout is long enough that no entry expires before its abort.
  for (int read = 0; read < starts.size() - 1; read++) set_context(8'(66 + read), 0, 0);
  configure(60000, 3, 8);
  host.delay_min = 10;
  host.delay_max = 20;
  first = 24'h46_0000;
  reg_write(REG_ECC_COUNTS, 0);

  for (int read = 0; read < starts.size() - 1; read++) begin
    bit [7:0] qp;
    int count;
    int singles;
    int doubles;
    int last_tag;
    longint start;
    rrg_entry entry;
    qp = 8'(66 + read);
    count = starts[read + 1] - starts[read];
    host.hold(qp, 0, 0);
    read_when_free(qp, first, count, 4, random_address(0), random.next());
    wait_entry(qp, first, entry);
    if (entry == null) break;
    start = cycle;
    while (entry.issued < count && cycle - start < 2000) cycles(1);
    cycles(20);
    entries.push_back(entry);

    // one flip before each completion
    singles = 0;
    doubles = 0;
    last_tag = -1;
    for (int index = 0; index < count; index++) begin
      int flip;
      int position;
      int tag;
      int served;
      bit [127:0] bits;
      flip = starts[read] + index;
      position = -1;
      foreach (host.pending[place]) begin
        if (host.pending[place].qp == qp && !host.pending[place].resend && host.pending[place].address == entry.address_of(index)) position = place;
      end
      if (position < 0) begin
        fail($sformatf("tag map columns: the first read of QP %0d PSN %0d is not waiting at the host", qp, entry.psn_of(index)));
        continue;
      end
      tag = host.pending[position].tag;
      bits = 128'(1) << low_bits[flip];
      if (high_bits[flip] < 0) begin
        singles++;
      end else begin
        bits = bits | (128'(1) << high_bits[flip]);
        model.tag_error[tag] = 2;
        doubles++;
      end
      flip_stored("u_tag_map", tag, bits);
      last_tag = tag;
      served = host.served;
      host.pending[position].allowed = 1;
      while (host.served == served) cycles(1);
    end
    cycles(40);
    reg_read(REG_ECC_COUNTS, counts);
    reg_read(REG_ECC_ADDRESS, address);
    if (counts != {8'(doubles), 8'(singles), 16'd0}) begin
      fail($sformatf("tag map columns: ECC_COUNTS %h after %0d single and %0d double errors on QP %0d", counts, singles, doubles, qp));
    end
    if (address[15:8] != 8'(last_tag)) fail($sformatf("tag map columns: ECC_ADDRESS %h, expected tag map word %0d", address, last_tag));
    reg_write(REG_ECC_COUNTS, 0);
    host.release_qp(qp);
    single_errors += singles;
    double_errors += doubles;
  end

  // every entry frees after its abort
  foreach (entries[read]) begin
    abort_qp(entries[read].qp);
    wait_abort_status(40, status);
    if (!status[8] || status[7:0] != entries[read].qp) begin
      fail($sformatf("tag map columns: the entry of QP %0d, flips %0d to %0d (%s), was not freed by its abort", entries[read].qp,
                     starts[read], starts[read + 1] - 1, (starts[read] < entry_pairs) ? "entry field pairs" : "other flips"));
    end
    requester.operation_of.delete(entries[read].qp);
  end
  drain(4000, "tag map columns");

  // responses of single errors only
  foreach (entries[read]) begin
    for (int index = 0; index < entries[read].count; index++) begin
      int flip;
      string flipped;
      flip = starts[read] + index;
      if (high_bits[flip] < 0) flipped = $sformatf("bit %0d", low_bits[flip]);
      else flipped = $sformatf("bits %0d and %0d", low_bits[flip], high_bits[flip]);
      if (entries[read].responses[index] != int'(high_bits[flip] < 0)) begin
        fail($sformatf("tag map columns: QP %0d PSN %0d left %0d times with %s flipped", entries[read].qp,
                       entries[read].psn_of(index), entries[read].responses[index], flipped));
      end
    end
  end
  $display("tag map columns: %0d single and %0d double errors over %0d READs", single_errors, double_errors, entries.size());
  configure(150, 3, 8);
  case_checked("ECC_TAG_COLUMNS", case_start);
endtask

// STALE COMPLETION ON AN UNCORRECTABLE WORD
// The last read of QP 100 is outstanding at a core reset. QP 102 then holds an entry, and QP 101's reads take the
// stale tag on another entry. That tag map word gets a double error before the stale completion arrives. The
// completion must be dropped without ending QP 101's read, so the tag stays busy and QP 103's reads cannot take it,
// and the read's own completion must still leave as QP 101's response. The trials flip a pair in the entry field,
// in the PSN field, and in the generation field [41:39] such that the word's generation reads as the stale one.
// Only the one stale completion is sent, on a tag that is outstanding again, because the model takes a completion on
// a tag that is not outstanding as an outstanding read when it runs in Verilator.
task automatic stale_double_trial(int trial, inout bit done [3]);
  bit [23:0] first;
  bit [2:0] stale_generation;
  bit [2:0] difference;
  bit [127:0] bits;
  bit [31:0] counts;
  int stale_tag;
  int kind;
  int tag;
  int index;
  int position;
  int served;
  longint start;
  rrg_entry entry;
  rrg_entry entry_after;
  first = 24'h64_0000 + 24'(trial * 256);

  // the last read of QP 100 stays outstanding
  host.hold(100, 0, 2);
  read_when_free(100, first, 4, 4, random_address(0), random.next());
  wait_entry(100, first, entry);
  if (entry == null) return;
  start = cycle;
  while (host.count_qp(100) < 4 && cycle - start < 2000) cycles(1);
  stale_tag = -1;
  foreach (host.pending[place]) begin
    if (host.pending[place].qp == 100) begin
      if (host.pending[place].address == entry.address_of(3)) stale_tag = host.pending[place].tag;
      else host.pending[place].allowed = 1;
    end
  end
  for (int psn = 0; psn < 3; psn++) wait_delivered(100, psn_add(first, psn), 1, 2000, $sformatf("E2 trial %0d", trial));
  stale_generation = model.generation;
  host.hold_stale = 1;
  core_reset(10);
  while (!core_active) cycles(1);
  cycles(10);
  host.release_qp(100);

  // the flipped pair
  difference = stale_generation ^ model.generation;
  if (!done[2] && $countones(difference) <= 2) kind = 2;
  else if (!done[0]) kind = 0;
  else kind = 1;
  done[kind] = 1;
  case (kind)
    0: bits = (128'(1) << 32) | (128'(1) << 33);
    1: bits = (128'(1) << 8) | (128'(1) << 9);
    default: begin
      bits = 128'(difference) << 39;
      if ($countones(difference) == 1) bits = bits | (128'(1) << 8);
    end
  endcase

  // QP 101 takes the stale tag
  host.hold(102, 0, 2);
  read_when_free(102, first, 1, 4, random_address(0), random.next());
  host.hold(101, 0, 2);
  read_when_free(101, first, 8, 4, random_address(0), random.next());
  wait_entry(101, first, entry);
  if (entry == null) return;
  start = cycle;
  while (host.count_qp(101) < 8 && cycle - start < 2000) cycles(1);
  tag = -1;
  index = -1;
  foreach (host.pending[place]) begin
    if (host.pending[place].qp == 101 && host.pending[place].tag == stale_tag) begin
      tag = stale_tag;
      index = int'(48'(host.pending[place].address - entry.address) >> 8);
    end
  end
  if (tag < 0) begin
    fail($sformatf("E2 trial %0d: QP 101 did not take the stale tag %0d", trial, stale_tag));
  end else begin
    // the stale completion meets the double error, then the word is whole again
    reg_write(REG_ECC_COUNTS, 0);
    flip_stored("u_tag_map", tag, bits);
    position = -1;
    foreach (host.pending[place]) if (host.pending[place].stale && host.pending[place].tag == tag) position = place;
    if (position < 0) begin
      fail($sformatf("E2 trial %0d: the stale completion of tag %0d is not waiting", trial, tag));
    end else begin
      served = host.served;
      host.pending[position].allowed = 1;
      start = cycle;
      while (host.served == served && cycle - start < 500) cycles(1);
    end
    cycles(20);
    flip_stored("u_tag_map", tag, bits);
    reg_read(REG_ECC_COUNTS, counts);
    if (counts != 32'h0100_0000) fail($sformatf("E2 trial %0d: ECC_COUNTS %h after the stale completion, expected 01000000", trial, counts));
  end
  host.hold_stale = 0;

  // a freed tag would go to QP 103 here
  read_when_free(103, first, 4, 4, random_address(0), random.next());
  wait_entry(103, first, entry_after);
  start = cycle;
  while (entry_after != null && entry_after.issued < 4 && cycle - start < 2000) cycles(1);
  host.release_qp(101);
  for (int psn = 0; psn < 8; psn++) wait_delivered(101, psn_add(first, psn), 1, 3000, $sformatf("E2 trial %0d", trial));
  host.release_qp(102);
  drain(6000, $sformatf("E2 trial %0d", trial));
  if (index >= 0 && entry.responses[index] != 1) begin
    fail($sformatf("E2 trial %0d: QP 101 PSN %0d on tag %0d left %0d times, expected once", trial, entry.psn_of(index),
                   tag, entry.responses[index]));
  end
  $display("E2 trial %0d: generation %0d to %0d, tag %0d, flipped bits %h", trial, stale_generation, model.generation,
           tag, bits[63:0]);
endtask

task automatic stale_double_errors();
  bit done [3];
  int case_start;
  case_start = errors_now();
  for (int qp = 100; qp <= 103; qp++) set_context(8'(qp), 0, 0);
  reg_write(REG_RTO, 200);
  host.delay_min = 10;
  host.delay_max = 20;
  done = '{0, 0, 0};
  for (int trial = 0; trial < 4 && !(done[0] && done[1] && done[2]); trial++) stale_double_trial(trial, done);
  if (!(done[0] && done[1] && done[2])) fail($sformatf("E2: pairs taken %p, expected all three", done));
  case_checked("E2", case_start);
endtask

// FIRST ARBITRATIONS AFTER A CORE RESET
// Internal work and a sent update that are ready in one cycle take turns, and the first turn after a core reset goes
// to the internal work. A trial starts from a core reset with TICK 0. The expiry of QP 90 meets the sent update of
// QP 91, whose only completion is let go a chosen number of cycles after the READ of QP 90. In the second kind of
// trial an expiry of QP 92 comes first, with no sent update after it, so the turn then belongs to the sent update.
// The cycle of the expiry's read shows which went first.
task automatic arbitration_trial(bit work_before, int offset, output longint delay);
  longint accepted;
  longint start;
  bit released;
  rrg_entry entry;
  core_reset(10);
  while (!core_active) cycles(1);
  repeat (3) @(negedge clk_reg);
  configure(60, 0, 8);
  for (int qp = 90; qp <= 92; qp++) host.hold(8'(qp), 0, 2);
  if (work_before) begin
    read_when_free(92, 24'h5c_0000, 1, 4, random_address(0), random.next());
    cycles(16);
  end
  read_when_free(90, 24'h5a_0000, 1, 4, random_address(0), random.next());
  accepted = last_record_cycle;
  read_when_free(91, 24'h5b_0000, 1, 4, random_address(0), random.next());
  start = cycle;
  while ((host.count_qp(90) == 0 || host.count_qp(91) == 0) && cycle - start < 200) cycles(1);
  entry = model.entry_of[90];
  released = 0;
  delay = -1;
  while ((delay < 0 || !released) && cycle - accepted < 600) begin
    if (!released && cycle >= accepted + offset) begin
      foreach (host.pending[position]) begin
        if (host.pending[position].qp == 91) begin
          host.pending[position].allowed = 1;
          host.pending[position].due = cycle;
        end
      end
      released = 1;
    end
    if (delay < 0 && entry.timer_read_at >= 0) delay = entry.timer_read_at - accepted;
    cycles(1);
  end
  for (int qp = 90; qp <= 92; qp++) host.release_qp(8'(qp));
  drain(4000, "arbitration");
endtask

// The sent update meets the expiry at one offset of the sweep. Both kinds of trial must agree at every other offset,
// and at that one the expiry after a reset must read as early as alone, and the one after internal work later.
task automatic first_arbitrations();
  longint alone;
  longint delay [2][int];
  int meetings;
  int case_start;
  case_start = errors_now();
  for (int qp = 90; qp <= 92; qp++) set_context(8'(qp), 0, 0);
  arbitration_trial(0, 200, alone);
  for (int offset = alone - 22; offset <= alone - 10; offset++) begin
    arbitration_trial(0, offset, delay[0][offset]);
    arbitration_trial(1, offset, delay[1][offset]);
  end
  $display("arbitration: expiry alone after %0d cycles; by offset, after a reset %p; after internal work %p", alone, delay[0], delay[1]);
  meetings = 0;
  foreach (delay[0][offset]) begin
    if (delay[0][offset] < alone || delay[1][offset] < alone) begin
      fail($sformatf("arbitration: offset %0d gave an expiry after %0d and %0d cycles, earlier than alone", offset, delay[0][offset], delay[1][offset]));
    end else if (delay[0][offset] != delay[1][offset]) begin
      meetings++;
      if (delay[0][offset] != alone || delay[1][offset] <= alone) begin
        fail($sformatf("arbitration: at offset %0d the expiry read after %0d cycles from a reset and %0d after internal work",
                       offset, delay[0][offset], delay[1][offset]));
      end
    end
  end
  if (meetings != 1) fail($sformatf("arbitration: the two kinds of trial differ at %0d offsets, expected one", meetings));
  case_checked("FIRST_ARBITRATIONS", case_start);
endtask

// COMPLETIONS FROM BEFORE A CORE RESET ON THE TAGS OF NEW READS
// Right after power-on, QP 44's sixteen reads stay at the host on tags 0 to 15 across a register-port reset and a core
// reset, one after the other or both at once. The READ after them takes the same tags. Only the core reset moves the
// generation, so the new reads carry another one. The old completions are then let go ahead of the new ones and must
// be dropped and counted without ending the new reads.
task automatic stale_generation_case(string name, bit together);
  bit [2:0] old_generation;
  bit [31:0] drops;
  int old_tags [$];
  int same_generation;
  int shared_tags;
  int waiting;
  int outstanding;
  int delay_min;
  int delay_max;
  int case_start;
  longint start;
  rrg_entry entry;
  case_start = errors_now();
  // completions in the order of their reads, so that no PSN is read again
  delay_min = host.delay_min;
  delay_max = host.delay_max;
  host.delay_min = 20;
  host.delay_max = 20;
  set_context(44, 0, 0);
  host.hold(44, 0, 2);
  read_when_free(44, 24'h51_c88f, 16, 4, 48'h10_0000, 32'h44c8_8f00);
  start = cycle;
  while (host.count_qp(44) < 16 && cycle - start < 2000) cycles(1);
  foreach (host.pending[position]) begin
    if (host.pending[position].qp == 44) begin
      old_tags.push_back(host.pending[position].tag);
      old_generation = host.pending[position].generation;
    end
  end
  if (old_tags.size() != 16) begin
    fail($sformatf("%s: %0d of the 16 reads of the first READ reached the host", name, old_tags.size()));
    return;
  end

  // the resets
  @(negedge clk_reg);
  rst_reg_n = 0;
  if (together) rst_core_n = 0;
  repeat (3) @(negedge clk_reg);
  rst_reg_n = 1;
  if (together) begin
    rst_core_n = 1;
  end else begin
    repeat (4) @(negedge clk_reg);
    rst_core_n = 0;
    repeat (2) @(negedge clk_reg);
    rst_core_n = 1;
  end
  while (!core_active) cycles(1);
  repeat (3) @(negedge clk_reg);

  // new reads on the same tags
  start_watch(name, 44, 24'h51_cc77, 16, 48'h90_0000, 32'h44cc_7700);
  read_when_free(44, 24'h51_cc77, 16, 4, 48'h90_0000, 32'h44cc_7700);
  start = cycle;
  while (host.count_qp(44) < 16 && cycle - start < 2000) cycles(1);
  same_generation = 0;
  shared_tags = 0;
  foreach (host.pending[position]) begin
    if (host.pending[position].qp == 44 && !host.pending[position].stale) begin
      if (host.pending[position].generation == old_generation) same_generation++;
      foreach (old_tags[old]) if (old_tags[old] == host.pending[position].tag) shared_tags++;
    end
  end
  $display("%s: old reads on generation %0d, new reads on generation %0d, %0d tags shared", name, old_generation,
           model.generation, shared_tags);
  if (host.count_qp(44) != 16) fail($sformatf("%s: %0d of the 16 reads of the second READ reached the host", name, host.count_qp(44)));
  if (same_generation != 0) begin
    fail($sformatf("%s: %0d new reads of QP 44 carry generation %0d, that of the old reads still at the host", name,
                   same_generation, old_generation));
  end
  if (shared_tags == 0) fail($sformatf("%s: the new reads took none of the old reads' tags", name));

  // the old completions first
  foreach (host.pending[position]) if (host.pending[position].qp == 44 && host.pending[position].stale) host.pending[position].allowed = 1;
  start = cycle;
  waiting = 16;
  while ((waiting > 0 || cmp_presenting) && cycle - start < 2000) begin
    cycles(1);
    waiting = 0;
    foreach (host.pending[position]) if (host.pending[position].stale) waiting++;
  end
  cycles(20);
  reg_read(REG_CMP_DROPS, drops);
  entry = model.entry_of[44];
  outstanding = 0;
  foreach (model.read_of[tag]) if (model.read_of[tag].serial == entry.serial) outstanding++;
  if (drops != 16) fail($sformatf("%s: CMP_DROPS %0d after the 16 old completions, all of them must be dropped", name, drops));
  if (outstanding != 16) fail($sformatf("%s: %0d of the 16 new reads outstanding after the old completions", name, outstanding));
  if (watch_responses != 0) fail($sformatf("%s: %0d responses of QP 44 left before the new completions", name, watch_responses));

  // then the new ones
  host.release_qp(44);
  drain(4000, name);
  reg_read(REG_CMP_DROPS, drops);
  if (drops != 16) fail($sformatf("%s: CMP_DROPS %0d after the new completions, expected 16", name, drops));
  for (int index = 0; index < 16; index++) begin
    if (entry.responses[index] != 1) fail($sformatf("%s: QP 44 PSN %0d left %0d times, expected once", name, entry.psn_of(index), entry.responses[index]));
  end
  if (watch_responses != 16) fail($sformatf("%s: %0d responses of QP 44 seen, expected 16", name, watch_responses));
  stop_watch();
  host.delay_min = delay_min;
  host.delay_max = delay_max;
  case_checked(name, case_start);
endtask

// CORE RESET ALONE
bit [31:0] reset_read_data;
bit        reset_read_error;
bit        reset_read_abandoned;

task automatic reset_read(bit [11:0] address);
  apb(0, address, 0, reset_read_data, reset_read_error, reset_read_abandoned);
endtask

task automatic test_core_reset();
  bit [31:0] data;
  bit error_seen;
  bit abandoned;
  int stale_tags [$];
  int overlap;
  longint released;
  int case_start;
  int stale_drops;
  stale_generation_case("D3", 1);
  for (int qp = 50; qp <= 57; qp++) set_context(8'(qp), 0, 0);
  reg_write(REG_RTO, 200);
  host.delay_min = 40;
  host.delay_max = 100;
  egr_ready_per_mille = 700;
  for (int qp = 50; qp <= 53; qp++) read_when_free(8'(qp), 24'(qp * 4096), 32, 4, random_address(0), random.next());
  cycles(150);

  // an access in flight when the core resets ends with pslverr
  case_start = errors_now();
  host.hold_stale = 1;
  fork
    reset_read(REG_VERSION);
  join_none
  #15;
  @(negedge clk_core);
  foreach (model.read_of[tag]) stale_tags.push_back(tag);
  rst_core_n = 0;
  cycles(2);
  // a record and a completion wait through the reset
  send_record(ack_record(KIND_ACK, 50, 24'(50 * 4096 + 3), 0, 0, 0, 0, 0, 0));
  cycles(38);
  rst_core_n = 1;
  released = cycle;
  while (!core_active) cycles(1);
  cycles(30);
  if (ack_first_after_reset < released + 3 || ack_first_after_reset > released + 12) begin
    fail($sformatf("core reset: record waiting through the reset taken at %0d, reset released after cycle %0d", ack_first_after_reset, released));
  end
  if (cmp_presenting && cmp_beat == 0) fail("core reset: completion waiting through the reset not taken");
  wait (!apb_busy);
  if (!reset_read_error || reset_read_abandoned) fail($sformatf("core reset: access met by the reset ended with pslverr %b", reset_read_error));

  // a write while the core is held in reset, an access right after it ends
  @(negedge clk_core);
  rst_core_n = 0;
  apb(1, REG_RTO, 32'h55, data, error_seen, abandoned);
  if (!error_seen) fail("core reset: write during the reset ended without pslverr");
  @(negedge clk_reg);
  rst_core_n = 1;
  apb(0, REG_RTO, 0, data, error_seen, abandoned, 1);
  if (!error_seen && data != 32'h100) fail($sformatf("core reset: RTO reads %h right after the reset", data));
  while (!core_active) cycles(1);
  cycles(20);
  reg_expect(REG_RTO, 32'h100, '1, "core reset");
  reg_expect(REG_VERSION, VERSION_VALUE, '1, "core reset");
  if (apb_timeouts != 0) fail("core reset: a register access hung");
  case_checked("R8", case_start);
  case_start = errors_now();

  // new reads reuse the tags of reads lost in the reset
  for (int qp = 54; qp <= 57; qp++) read_when_free(8'(qp), 24'(qp * 4096), 32, 4, random_address(0), random.next());
  begin
    longint start;
    start = cycle;
    overlap = 0;
    while (overlap == 0 && cycle - start < 2000) begin
      cycles(1);
      foreach (stale_tags[position]) if (model.read_of.exists(stale_tags[position])) overlap++;
    end
  end
  $display("core reset: %0d stale completions, %0d of their tags outstanding again", stale_tags.size(), overlap);
  if (overlap == 0) fail("core reset: no new read reused a tag of a read lost in the reset");
  host.hold_stale = 0;
  stale_drops = model.cmp_drops;
  drain(10000, "core reset");
  stale_drops = model.cmp_drops - stale_drops;
  if (stale_drops < stale_tags.size()) fail($sformatf("core reset: %0d of %0d stale completions were dropped", stale_drops, stale_tags.size()));
  case_checked("R6", case_start);
  for (int qp = 50; qp <= 53; qp++) read_when_free(8'(qp), 24'(qp * 4096 + 100), 16, 4, random_address(0), random.next());
  drain(6000, "core reset");
  stale_double_errors();
  first_arbitrations();
  finish_run("core_reset", 0);
endtask

// RECEIVE AND REGISTER-PORT RESETS ALONE
task automatic test_side_reset();
  bit [31:0] data;
  bit error_seen;
  bit abandoned;
  int beats_before;
  int case_start;
  read_t reads_across [$];
  int drops_before;
  stale_generation_case("D2", 0);
  for (int qp = 70; qp <= 73; qp++) set_context(8'(qp), 0, 0);
  rx_per_mille = 800;
  cycles(200);

  // receive reset in mid-traffic, a beat in the first cycle after it
  case_start = errors_now();
  @(negedge clk_rx);
  rst_rx_n = 0;
  repeat (2) @(negedge clk_rx);
  rx_per_mille = 1000;
  @(negedge clk_rx);
  rst_rx_n = 1;
  repeat (2) @(negedge clk_rx);
  rx_per_mille = 800;
  repeat (10) @(negedge clk_rx);
  if (rx_first_after_reset < 0) fail("receive reset: no beat followed the reset");
  case_checked("R9", case_start);

  // register-port reset: the tag generation and the traffic go on
  read_when_free(73, 24'h00_0100, 1, 4, random_address(0), random.next());
  drain(2000, "generation");
  if (model.generation == 0) begin
    core_reset(10);
    while (!core_active) cycles(1);
    cycles(10);
  end
  reg_write(REG_RTO, 32);
  reg_write(REG_TICK, 3);
  host.delay_min = 30;
  host.delay_max = 60;
  host.hold_all = 1;
  for (int qp = 70; qp <= 71; qp++) read_when_free(8'(qp), 24'(qp * 4096), 12, 4, random_address(0), random.next());
  cycles(60);
  rdreq_low_until = cycle + 1000000;
  cycles(20);
  fork
    apb(1, REG_RTO, 32'h77, data, error_seen, abandoned);
  join_none
  @(negedge clk_reg);
  @(negedge clk_reg);
  rst_reg_n = 0;
  drops_before = model.cmp_drops;
  foreach (model.read_of[tag]) reads_across.push_back(model.read_of[tag]);
  repeat (4) @(negedge clk_reg);
  wait (!apb_busy);
  rst_reg_n = 1;
  apb(0, REG_VERSION, 0, data, error_seen, abandoned, 1);
  if (error_seen || abandoned || data != VERSION_VALUE) begin
    fail($sformatf("register reset: first access after it read %h, pslverr %b abandoned %b", data, error_seen, abandoned));
  end
  reg_read(REG_RTO, data);
  if (data != 32 && data != 32'h77) fail($sformatf("register reset: RTO %h is neither the old nor the interrupted value", data));
  model.rto = data;
  reg_expect(REG_TICK, 3, '1, "register reset");
  cycles(100);
  rdreq_low_until = 0;
  host.hold_all = 0;
  drain(10000, "register reset");
  if (reads_across.size() < 20) fail($sformatf("register reset: only %0d reads were at the host across the reset", reads_across.size()));
  if (model.cmp_drops != drops_before) fail($sformatf("register reset: %0d completions were dropped, none expected", model.cmp_drops - drops_before));
  foreach (reads_across[position]) begin
    rrg_entry entry;
    entry = model.by_serial[reads_across[position].serial];
    if (entry.responses[reads_across[position].index] == 0) begin
      fail($sformatf("register reset: QP %0d PSN %0d, read before the reset, never left as a response", entry.qp,
                     entry.psn_of(reads_across[position].index)));
    end
  end
  register_reset_double_error();
  finish_run("side_reset", 0);
endtask

// GENERATION FIELD ON AN UNCORRECTABLE WORD AFTER A REGISTER-PORT RESET
// A register-port reset meets reads of QP 74 that are outstanding, and their tags stay busy. One of their tag map
// words gets a double error in the generation field [41:39]. Its completion is dropped and must still end its read,
// so an abort of the entry ends.
task automatic register_reset_double_error();
  bit [31:0] status;
  bit [31:0] counts;
  int tag;
  int case_start;
  longint start;
  case_start = errors_now();
  set_context(74, 0, 0);
  if (model.generation == 0) begin
    core_reset(10);
    while (!core_active) cycles(1);
    cycles(10);
  end
  host.delay_min = 10;
  host.delay_max = 20;
  host.hold(74, 0, 2);
  read_when_free(74, 24'h4a_0000, 4, 4, random_address(0), random.next());
  start = cycle;
  while (host.count_qp(74) < 4 && cycle - start < 2000) cycles(1);
  tag = -1;
  foreach (host.pending[place]) if (host.pending[place].qp == 74) tag = host.pending[place].tag;
  if (tag < 0) begin
    fail("register reset double error: no read of QP 74 is waiting at the host");
    return;
  end

  // the reset, then the double error
  @(negedge clk_reg);
  rst_reg_n = 0;
  repeat (4) @(negedge clk_reg);
  rst_reg_n = 1;
  repeat (4) @(negedge clk_reg);
  reg_write(REG_ECC_COUNTS, 0);
  flip_stored("u_tag_map", tag, (128'(1) << 39) | (128'(1) << 40));
  model.tag_error[tag] = 2;
  host.release_qp(74);
  start = cycle;
  while (host.count_qp(74) > 0 && cycle - start < 2000) cycles(1);
  cycles(40);
  flip_stored("u_tag_map", tag, (128'(1) << 39) | (128'(1) << 40));
  model.tag_error[tag] = 0;
  reg_read(REG_ECC_COUNTS, counts);
  if (counts != 32'h0100_0000) fail($sformatf("register reset double error: ECC_COUNTS %h, expected 01000000", counts));

  abort_qp(74);
  wait_abort_status(40, status);
  requester.operation_of.delete(74);
  drain(4000, "register reset double error");
  case_checked("REGISTER_RESET_DOUBLE", case_start);
endtask

// REGISTERS
task automatic test_registers();
  bit [31:0] data;
  bit [119:0] word;
  bit [11:0] unmapped [7];

  // reset values
  reg_expect(REG_VERSION, VERSION_VALUE, '1, "reset value");
  reg_expect(REG_RTO, 32'h100, '1, "reset value");
  reg_expect(REG_TICK, 32'h3f, '1, "reset value");
  reg_expect(REG_REORDER, 32'h08, '1, "reset value");
  reg_expect(REG_RETRY, 32'h7, '1, "reset value");
  reg_expect(REG_ABORT_STATUS, 0, '1, "reset value");
  reg_expect(REG_ECC_INJECT, 0, '1, "reset value");
  reg_expect(REG_ECC_COUNTS, 0, '1, "reset value");
  reg_expect(REG_ECC_ADDRESS, 0, '1, "reset value");
  for (int path = 0; path < 16; path++) reg_expect(REG_PATH_LIMIT + 12'(4 * path), 32'h20, '1, "reset value");
  for (int set = 0; set < 16; set++) reg_expect(REG_PATH_SET + 12'(4 * set), 32'hffff, '1, "reset value");
  reg_expect(REG_CTX_QP, 0, '1, "reset value");
  for (int index = 0; index < 4; index++) reg_expect(REG_CTX_DATA + 12'(4 * index), 0, '1, "reset value");
  for (int index = 0; index < 7; index++) reg_expect(REG_CMP_DROPS + 12'(4 * index), 0, '1, "reset value");

  // field widths
  reg_write(REG_RTO, '1);
  reg_expect(REG_RTO, 32'hffff, '1, "width");
  reg_write(REG_TICK, '1);
  reg_expect(REG_TICK, 32'hffff, '1, "width");
  reg_write(REG_REORDER, '1);
  reg_expect(REG_REORDER, 32'hff, '1, "width");
  reg_write(REG_RETRY, '1);
  reg_expect(REG_RETRY, 32'hf, '1, "width");
  reg_write(REG_CTX_QP, '1);
  reg_expect(REG_CTX_QP, 32'hff, '1, "width");
  for (int path = 0; path < 16; path++) reg_write(REG_PATH_LIMIT + 12'(4 * path), '1);
  for (int path = 0; path < 16; path++) reg_expect(REG_PATH_LIMIT + 12'(4 * path), 32'h3f, '1, "width");

  // distinct values in every register
  reg_write(REG_RTO, 32'h1234);
  reg_write(REG_TICK, 32'h0042);
  reg_write(REG_REORDER, 32'h5a);
  reg_write(REG_RETRY, 32'h9);
  for (int path = 0; path < 16; path++) reg_write(REG_PATH_LIMIT + 12'(4 * path), 32'(path * 3 + 1));
  for (int set = 0; set < 16; set++) reg_write(REG_PATH_SET + 12'(4 * set), 32'(16'h1 << set) | 32'(16'h8000 >> set));
  reg_write(REG_CTX_QP, 32'h77);
  for (int index = 0; index < 4; index++) reg_write(REG_CTX_DATA + 12'(4 * index), 32'h1111_1111 * (index + 1));
  reg_expect(REG_RTO, 32'h1234, '1, "read back");
  reg_expect(REG_TICK, 32'h0042, '1, "read back");
  reg_expect(REG_REORDER, 32'h5a, '1, "read back");
  reg_expect(REG_RETRY, 32'h9, '1, "read back");
  for (int path = 0; path < 16; path++) reg_expect(REG_PATH_LIMIT + 12'(4 * path), 32'(path * 3 + 1), '1, "read back");
  for (int set = 0; set < 16; set++) reg_expect(REG_PATH_SET + 12'(4 * set), 32'(16'h1 << set) | 32'(16'h8000 >> set), '1, "read back");
  reg_expect(REG_CTX_QP, 32'h77, '1, "read back");
  for (int index = 0; index < 3; index++) reg_expect(REG_CTX_DATA + 12'(4 * index), 32'h1111_1111 * (index + 1), '1, "read back");
  reg_expect(REG_CTX_DATA + 12, 32'h0044_4444, 32'h00ff_ffff, "read back");

  // read-only and unmapped words
  reg_write(REG_VERSION, 0);
  reg_expect(REG_VERSION, VERSION_VALUE, '1, "read only");
  for (int index = 0; index < 7; index++) reg_write(REG_CMP_DROPS + 12'(4 * index), '1);
  for (int index = 0; index < 7; index++) reg_expect(REG_CMP_DROPS + 12'(4 * index), 0, '1, "read only");
  reg_write(REG_ECC_ADDRESS, '1);
  reg_expect(REG_ECC_ADDRESS, 0, '1, "read only");
  unmapped = '{12'h004, 12'h02c, 12'h03c, 12'h0c0, 12'h118, 12'h21c, 12'hffc};
  foreach (unmapped[index]) begin
    reg_write(unmapped[index], '1);
    reg_expect(unmapped[index], 0, '1, "unmapped");
  end
  reg_expect(REG_RTO, 32'h1234, '1, "after unmapped writes");

  // context word through CTX_CMD
  word = {random.next(), random.next(), random.next(), random.next()};
  reg_write(REG_CTX_DATA + 0, word[31:0]);
  reg_write(REG_CTX_DATA + 4, word[63:32]);
  reg_write(REG_CTX_DATA + 8, word[95:64]);
  reg_write(REG_CTX_DATA + 12, {8'h0, word[119:96]});
  reg_write(REG_CTX_QP, 32'h77);
  reg_write(REG_CTX_CMD, 2);
  reg_write(REG_CTX_DATA + 0, ~word[31:0]);
  reg_write(REG_CTX_DATA + 4, ~word[63:32]);
  reg_write(REG_CTX_DATA + 8, ~word[95:64]);
  reg_write(REG_CTX_DATA + 12, {8'h0, ~word[119:96]});
  reg_write(REG_CTX_QP, 32'h78);
  reg_write(REG_CTX_CMD, 2);
  reg_write(REG_CTX_QP, 32'h77);
  reg_write(REG_CTX_CMD, 1);
  reg_expect(REG_CTX_DATA + 0, word[31:0], '1, "context word");
  reg_expect(REG_CTX_DATA + 4, word[63:32], '1, "context word");
  reg_expect(REG_CTX_DATA + 8, word[95:64], '1, "context word");
  reg_expect(REG_CTX_DATA + 12, {8'h0, word[119:96]}, 32'h00ff_ffff, "context word");
  reg_write(REG_CTX_QP, 32'h78);
  reg_write(REG_CTX_CMD, 1);
  reg_expect(REG_CTX_DATA + 0, ~word[31:0], '1, "context word");
  reg_expect(REG_CTX_DATA + 12, {8'h0, ~word[119:96]}, 32'h00ff_ffff, "context word");
  reg_expect(REG_ECC_COUNTS, 0, '1, "context word");

  // self-clearing and clearing registers
  reg_write(REG_ECC_INJECT, 32'h5);
  reg_expect(REG_ECC_INJECT, 32'h5, 32'hf, "ECC_INJECT");
  reg_write(REG_ECC_INJECT, 0);
  reg_expect(REG_ECC_INJECT, 0, '1, "ECC_INJECT");
  reg_write(REG_ABORT, 32'h33);
  reg_expect(REG_ABORT_STATUS, 0, '1, "abort of an idle QP");

  // a core reset restores every value
  core_reset(10);
  while (!core_active) cycles(1);
  repeat (4) @(negedge clk_reg);
  reg_expect(REG_RTO, 32'h100, '1, "after core reset");
  reg_expect(REG_TICK, 32'h3f, '1, "after core reset");
  reg_expect(REG_REORDER, 32'h08, '1, "after core reset");
  reg_expect(REG_RETRY, 32'h7, '1, "after core reset");
  for (int path = 0; path < 16; path++) reg_expect(REG_PATH_LIMIT + 12'(4 * path), 32'h20, '1, "after core reset");
  for (int set = 0; set < 16; set++) reg_expect(REG_PATH_SET + 12'(4 * set), 32'hffff, '1, "after core reset");
  reg_expect(REG_CTX_QP, 0, '1, "after core reset");
  for (int index = 0; index < 4; index++) reg_expect(REG_CTX_DATA + 12'(4 * index), 0, '1, "after core reset");
  // the context memory keeps its words
  reg_write(REG_CTX_QP, 32'h77);
  reg_write(REG_CTX_CMD, 1);
  reg_expect(REG_CTX_DATA + 0, word[31:0], '1, "context after core reset");
  reg_expect(REG_CTX_DATA + 8, word[95:64], '1, "context after core reset");

  // a READ through registers set here, then counters
  set_context(5, 1, 4);
  reg_write(REG_PATH_SET + 4 * 4, 32'h0000_8001);
  read_when_free(5, 24'h00_0fff, 3, 2, random_address(1), random.next());
  drain(3000, "registers");

  // MTU codes above 4 are taken as 4
  set_context(6, 6, 0);
  read_when_free(6, 24'h00_0040, 2, 3, random_address(4), random.next());
  drain(3000, "registers");
  if (model.entry_of[6].responses[1] != 1) fail("registers: READ with MTU code 6 was not served");
  slow_core_accesses();
  abandoned_context_read();
  abort_count_saturates();
  finish_run("registers", 1);
endtask

// With clk_core at the shift period of 10 ns, the core lowers its acknowledge only after the register side has ended
// the access, so a back-to-back access finds the last acknowledge still high and must wait for it to fall. Taking
// the old acknowledge would return the data of the access before.
task automatic slow_core_accesses();
  real functional_period;
  bit [31:0] data;
  bit error_seen;
  bit abandoned;
  int case_start;
  case_start = errors_now();
  reg_write(REG_RTO, 32'h0123);
  reg_write(REG_TICK, 32'h0045);
  reg_write(REG_REORDER, 32'h67);
  functional_period = core_period;
  @(negedge clk_core);
  core_period = 10.0;
  cycles(4);
  apb(0, REG_RTO, 0, data, error_seen, abandoned);
  if (error_seen || abandoned || data != 32'h0123) fail($sformatf("slow core: RTO reads %h, pslverr %b", data, error_seen));
  apb(0, REG_TICK, 0, data, error_seen, abandoned, 1);
  if (error_seen || abandoned || data != 32'h0045) fail($sformatf("slow core: TICK right after RTO reads %h, pslverr %b", data, error_seen));
  apb(1, REG_REORDER, 32'h0c, data, error_seen, abandoned, 1);
  if (error_seen || abandoned) fail($sformatf("slow core: REORDER write right after a read ended with pslverr %b", error_seen));
  else model.register_write(REG_REORDER, 32'h0c);
  apb(0, REG_REORDER, 0, data, error_seen, abandoned, 1);
  if (error_seen || abandoned || data != 32'h0c) fail($sformatf("slow core: REORDER right after its write reads %h, pslverr %b", data, error_seen));
  @(negedge clk_core);
  core_period = functional_period;
  cycles(20);
  configure(32'h100, 32'h3f, 8);
  case_checked("SLOW_CORE_ACCESSES", case_start);
endtask

// A CTX_CMD read waits for the context behind a stream of one-beat completions, and a register-port reset abandons it
// there. The core runs at the shift period of 10 ns, so that the stream outlasts the reset and the next access
// reaches the core while the abandoned read still waits. The read must still take effect, and the access after the
// reset must get its own acknowledge, not the one of the abandoned read.
task automatic abandoned_context_read();
  real functional_period;
  bit [31:0] data;
  bit [31:0] ignored;
  bit error_seen;
  bit abandoned;
  int case_start;
  case_start = errors_now();

  // the PSNs fall in every bank in turn, so that the sent updates of the stream never queue behind each other
  for (int qp = 200; qp < 224; qp++) begin
    set_context(8'(qp), 0, 0);
    host.hold(8'(qp), 0, 2);
  end
  for (int qp = 200; qp < 224; qp++) read_when_free(8'(qp), 24'(qp * 512 + qp % 8), 1, 1, random_address(0), random.next());
  while (host.pending.size() < 24) cycles(1);
  cycles(10);
  reg_write(REG_CTX_QP, 200);
  functional_period = core_period;
  @(negedge clk_core);
  core_period = 10.0;
  cycles(4);

  // completions first, then the read, whose request stands for three clk_reg cycles before the reset cuts it
  @(negedge clk_reg);
  for (int qp = 200; qp < 224; qp++) host.release_qp(8'(qp));
  @(negedge clk_reg);
  fork
    apb(1, REG_CTX_CMD, 1, ignored, error_seen, abandoned, 1);
  join_none
  repeat (4) @(negedge clk_reg);
  rst_reg_n = 0;
  model.register_write(REG_CTX_CMD, 1);
  repeat (2) @(negedge clk_reg);
  rst_reg_n = 1;
  wait (!apb_busy);
  if (!abandoned) fail("abandoned context read: the access was not cut by the register-port reset");
  apb(0, REG_VERSION, 0, data, error_seen, abandoned, 1);
  if (error_seen || abandoned || data != VERSION_VALUE) begin
    fail($sformatf("abandoned context read: first access after the reset read %h, pslverr %b", data, error_seen));
  end
  for (int index = 0; index < 4; index++) begin
    reg_expect(REG_CTX_DATA + 12'(4 * index), model.ctx_data_register[index], '1, "abandoned context read");
  end
  @(negedge clk_core);
  core_period = functional_period;
  drain(4000, "abandoned context read");
  case_checked("ABANDONED_CONTEXT_READ", case_start);
endtask

// Aborts of 32 live entries at a time, nine times over, take the abort count of ABORT_STATUS to 255 and keep it there.
task automatic abort_count_saturates();
  bit [31:0] status;
  int aborts;
  int case_start;
  case_start = errors_now();
  configure(32'hffff, 32'h3f, 8);
  for (int qp = 224; qp < 256; qp++) begin
    set_context(8'(qp), 0, 0);
    requester.manual[qp] = 1;
  end
  aborts = 0;
  // completions wait until every READ of the round is placed, so that no sent update waits behind READ records
  for (int round = 0; round < 9; round++) begin
    for (int qp = 224; qp < 256; qp++) begin
      host.hold(8'(qp), 0, 2);
      read_when_free(8'(qp), 24'(qp * 512 + round * 8 + qp % 8), 1, 4, random_address(0), random.next());
    end
    for (int qp = 224; qp < 256; qp++) host.release_qp(8'(qp));
    for (int qp = 224; qp < 256; qp++) wait_delivered(8'(qp), 24'(qp * 512 + round * 8 + qp % 8), 1, 2000, "abort count");
    for (int qp = 224; qp < 256; qp++) begin
      abort_qp(8'(qp));
      requester.operation_of.delete(qp);
    end
    aborts += 32;
    cycles(20);
    reg_read(REG_ABORT_STATUS, status);
    if (status[23:16] != 8'(aborts > 255 ? 255 : aborts) || status[7:0] != 8'd255 || !status[8]) begin
      fail($sformatf("abort count: ABORT_STATUS %h after %0d aborts", status, aborts));
    end
  end
  for (int qp = 224; qp < 256; qp++) requester.manual[qp] = 0;
  configure(32'h100, 32'h3f, 8);
  case_checked("ABORT_COUNT", case_start);
endtask

// RANDOM TRAFFIC
task automatic test_random();
  int reads_total;
  int mtu_of [12];
  bit [23:0] next_psn [12];
  int reorder;
  reads_total = 30;
  reorder = random.range(2, 12);
  configure(random.range(60, 120), random.range(3, 5), reorder);
  for (int path = 0; path < PATHS; path++) begin
    reg_write(REG_PATH_LIMIT + 12'(4 * path), random.range(3, 32));
    requester.path_delay[path] = random.range(5, 50);
  end
  reg_write(REG_PATH_SET + 4, {16'h0, 16'(random.next()) | 16'h0101});
  for (int qp = 0; qp < 12; qp++) begin
    mtu_of[qp] = random.chance(150) ? 3 : random.range(0, 2);
    set_context(8'(80 + qp), mtu_of[qp], random.range(0, 1));
    next_psn[qp] = random.chance(300) ? 24'hff_fff0 : 24'(random.next());
    requester.use_nak[80 + qp] = random.chance(500);
  end
  host.delay_min = 5;
  host.delay_max = 120;
  host.gap_per_mille = 100;
  rdreq_ready_per_mille = 900;
  egr_ready_per_mille = 850;
  requester.loss_per_mille = 20;
  requester.jitter = 6;
  requester.sack_every = 7;
  rx_per_mille = 300;
  for (int read = 0; read < reads_total; read++) begin
    int qp;
    int count;
    longint start;
    qp = random.range(0, 11);
    start = cycle;
    while (!model.read_sure(8'(80 + qp), cycle) && cycle - start < 200) cycles(1);
    if (!model.read_sure(8'(80 + qp), cycle)) continue;
    count = random.chance(100) ? 1 : random.range(2, 40);
    start_read(8'(80 + qp), next_psn[qp], count, random.range(1, 4 << mtu_of[qp]),
               random_address(mtu_of[qp]), random.next());
    next_psn[qp] = psn_add(next_psn[qp], count);
    while (requester.records.size() > 0 || ack_valid_next) cycles(1);
    if (random.chance(150)) begin
      send_record(ack_record(2'(random.range(1, 3)), 8'(80 + random.range(0, 11)), 24'(random.next()),
                             24'(random.next()), random.next(), 0, 0, 0, 0));
    end
    cycles(random.range(0, 150));
  end
  drain(40000, "random");
  finish_run("random", 0);
endtask
