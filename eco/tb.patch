--- a/tb/rrg_tb_tests.svh
+++ b/tb/rrg_tb_tests.svh
@@ -280,6 +280,7 @@
   requester.manual[2] = 0;
   requester.operation_of.delete(2);
   drain(4000, "latency resends");
+  owner_without_completions();
   finish_run("latency", 1);
 
   $display("latency: SACK to resend read %0d cycles", sack_worst);
@@ -291,6 +292,90 @@
   if (model.worst_latency == 0 || ack_worst == 0) fail("latency: nothing was measured");
 endtask
 
+// waits for the model to take the READ of qp that starts at first
+task automatic wait_entry(bit [7:0] qp, bit [23:0] first, output rrg_entry entry);
+  longint start;
+  start = cycle;
+  while (!(model.entry_of.exists(qp) && model.entry_of[qp].first == first) && cycle - start < 2000) cycles(1);
+  entry = null;
+  if (model.entry_of.exists(qp) && model.entry_of[qp].first == first) entry = model.entry_of[qp];
+  else fail($sformatf("the READ of QP %0d at PSN %0d took no entry", qp, first));
+endtask
+
+// TAG OWNERS WRITTEN WITH THE COMPLETION LINK IDLE
+// QP 104 reads nine PSNs and keeps the last one outstanding, so its entry stays live. The first reads of QP 105 are
+// then issued while no completion moves, mostly on tags that QP 104 used last. A read that ended on the tag's
+// earlier entry would leave both entries counting reads for ever, so neither QP could take a new READ.
+task automatic owner_without_completions();
+  bit [47:0] address;
+  int used_tags [$];
+  int shared_tags;
+  int moves;
+  int quiet;
+  int case_start;
+  longint start;
+  rrg_entry entry;
+  case_start = errors_now();
+  set_context(104, 0, 0);
+  set_context(105, 0, 0);
+  host.delay_min = 10;
+  host.delay_max = 20;
+
+  // QP 104 keeps its last read outstanding
+  address = random_address(0);
+  host.hold(104, 0, 2);
+  read_when_free(104, 24'h68_0000, 9, 4, address, random.next());
+  wait_entry(104, 24'h68_0000, entry);
+  if (entry == null) return;
+  start = cycle;
+  while (host.count_qp(104) < 9 && cycle - start < 2000) cycles(1);
+  foreach (host.pending[position]) begin
+    if (host.pending[position].qp == 104 && host.pending[position].address != entry.address_of(8)) begin
+      used_tags.push_back(host.pending[position].tag);
+      host.pending[position].allowed = 1;
+    end
+  end
+  for (int index = 0; index < 8; index++) wait_delivered(104, psn_add(24'h68_0000, index), 1, 2000, "E1");
+
+  // no completion moves from here to the last first read of QP 105
+  start = cycle;
+  while (!model.read_sure(105, cycle) && cycle - start < 4000) cycles(1);
+  quiet = 0;
+  while (quiet < 20) begin
+    cycles(1);
+    quiet = (cmp_valid === 1'b1) ? 0 : quiet + 1;
+  end
+  host.hold(105, 0, 2);
+  start_read(105, 24'h69_0000, 8, 4, random_address(0), random.next());
+  moves = 0;
+  start = cycle;
+  while (host.count_qp(105) < 8 && cycle - start < 2000) begin
+    cycles(1);
+    if (cmp_valid === 1'b1) moves++;
+  end
+  shared_tags = 0;
+  foreach (host.pending[position]) begin
+    if (host.pending[position].qp == 105) begin
+      foreach (used_tags[used]) if (used_tags[used] == host.pending[position].tag) shared_tags++;
+    end
+  end
+  if (host.count_qp(105) != 8) fail($sformatf("E1: %0d of the 8 first reads of QP 105 were issued", host.count_qp(105)));
+  if (moves != 0) fail($sformatf("E1: cmp_valid was high in %0d cycles while QP 105's first reads were issued", moves));
+  if (shared_tags == 0) fail("E1: QP 105 took none of the tags that QP 104 used");
+
+  // both entries end, and each QP takes a new READ
+  host.release_qp(105);
+  wait_finished(105, 3000, "E1");
+  host.release_qp(104);
+  wait_finished(104, 3000, "E1");
+  drain(3000, "E1");
+  read_when_free(104, 24'h68_0100, 2, 4, random_address(0), random.next());
+  read_when_free(105, 24'h69_0100, 2, 4, random_address(0), random.next());
+  drain(3000, "E1 new READs");
+  $display("E1: QP 105 read on %0d tags that QP 104 used last", shared_tags);
+  case_checked("E1", case_start);
+endtask
+
 // SACK RULES
 task automatic test_sack();
   bit [23:0] first;
@@ -1856,100 +1941,296 @@
   case_checked("ECC_CONTEXT_COLUMNS", case_start);
 endtask
 
-// Every stored bit of the tag map word of an outstanding read is flipped just before the read's completion arrives,
-// alone for even PSNs and with the next bit for odd ones. A single error must leave the response as it would have
-// been, and a double error must drop the completion and end its read. The entry is then aborted, because only the
-// timer could read the dropped PSNs again, one expiry at a time.
-// The eight pairs that touch the entry field [38:32] fail on release 1.0, which ends the read on the entry that the
-// corrupted field names, so the aborted entry is never freed (review row T1).
+// Every stored bit of the tag map word of an outstanding read is flipped alone, and every pair of stored bits is
+// flipped together, each just before the completion of its read arrives. A single error must leave the response as
+// it would have been. A double error must drop the completion, count as uncorrectable and still end the read on its
+// own entry. The 64 single and 2016 double errors take 17 READs on QPs 66 to 82. A READ holds at most 128 PSNs and
+// its ECC_COUNTS are checked before the next one starts, because the counts saturate at 255. Every entry stays live
+// until the last READ is done, so the READs take 17 entries and a read ended on a wrong entry can land on a live
+// one. Each entry is then aborted and must free, because only the timer could read its dropped PSNs again.
+// The pairs that touch the entry field [38:32] come first, in READs of their own, so that a read which one of them
+// ends on the entry named by the corrupted field lands on one of those entries or on a free one.
 task automatic tag_map_columns();
   bit [23:0] first;
   bit [31:0] counts;
   bit [31:0] address;
   bit [31:0] status;
-  rrg_entry entry;
+  rrg_entry entries [$];
+  int low_bits [$];
+  int high_bits [$];                          // -1 for a single error
+  int starts [$];                             // first flip of each READ, then the end
+  int entry_pairs;
+  int single_errors;
+  int double_errors;
   int case_start;
-  int last_tag;
-  int kind [128];                             // 1 single, 2 double error
-  int singles;
-  int doubles;
-  case_start = errors_now();
-  singles = 0;
-  doubles = 0;
-  for (int index = 0; index < 128; index++) begin
-    if (index % 2 == 0) begin
-      kind[index] = 1;
-      singles++;
-    end else begin
-      kind[index] = 2;
-      doubles++;
+  case_start = errors_now();
+  single_errors = 0;
+  double_errors = 0;
+
+  // entry field pairs, single errors, other pairs
+  for (int low = 0; low < 64; low++) begin
+    for (int high = low + 1; high < 64; high++) begin
+      if ((low >= 32 && low <= 38) || (high >= 32 && high <= 38)) begin
+        low_bits.push_back(low);
+        high_bits.push_back(high);
+      end
+    end
+  end
+  entry_pairs = low_bits.size();
+  for (int low = 0; low < 64; low++) begin
+    low_bits.push_back(low);
+    high_bits.push_back(-1);
+  end
+  for (int low = 0; low < 64; low++) begin
+    for (int high = low + 1; high < 64; high++) begin
+      if (!((low >= 32 && low <= 38) || (high >= 32 && high <= 38))) begin
+        low_bits.push_back(low);
+        high_bits.push_back(high);
+      end
     end
   end
-  set_context(66, 0, 0);
-  configure(8000, 3, 8);
+  for (int flip = 0; flip < entry_pairs; flip += 128) starts.push_back(flip);
+  for (int flip = entry_pairs; flip < low_bits.size(); flip += 128) starts.push_back(flip);
+  starts.push_back(low_bits.size());
+
+  // The timeout is long enough that no entry expires before its abort.
+  for (int read = 0; read < starts.size() - 1; read++) set_context(8'(66 + read), 0, 0);
+  configure(60000, 3, 8);
   host.delay_min = 10;
   host.delay_max = 20;
-  host.hold(66, 0, 0);
   first = 24'h46_0000;
-  read_when_free(66, first, 128, 4, random_address(0), random.next());
-  begin
+  reg_write(REG_ECC_COUNTS, 0);
+
+  for (int read = 0; read < starts.size() - 1; read++) begin
+    bit [7:0] qp;
+    int count;
+    int singles;
+    int doubles;
+    int last_tag;
     longint start;
+    rrg_entry entry;
+    qp = 8'(66 + read);
+    count = starts[read + 1] - starts[read];
+    host.hold(qp, 0, 0);
+    read_when_free(qp, first, count, 4, random_address(0), random.next());
+    wait_entry(qp, first, entry);
+    if (entry == null) break;
     start = cycle;
-    while (!(model.entry_of.exists(66) && model.entry_of[66].first == first) && cycle - start < 200) cycles(1);
-    entry = model.entry_of[66];
-    while (entry.issued < 128 && cycle - start < 2000) cycles(1);
-  end
-  cycles(20);
-  reg_write(REG_ECC_COUNTS, 0);
+    while (entry.issued < count && cycle - start < 2000) cycles(1);
+    cycles(20);
+    entries.push_back(entry);
 
-  last_tag = -1;
-  for (int index = 0; index < 128; index++) begin
-    int position;
-    int tag;
-    int served;
-    bit [127:0] bits;
-    position = -1;
-    foreach (host.pending[place]) begin
-      if (host.pending[place].qp == 66 && !host.pending[place].resend && host.pending[place].address == entry.address_of(index)) position = place;
-    end
-    if (position < 0) begin
-      fail($sformatf("tag map columns: the first read of PSN %0d is not waiting at the host", entry.psn_of(index)));
-      continue;
+    // one flip before each completion
+    singles = 0;
+    doubles = 0;
+    last_tag = -1;
+    for (int index = 0; index < count; index++) begin
+      int flip;
+      int position;
+      int tag;
+      int served;
+      bit [127:0] bits;
+      flip = starts[read] + index;
+      position = -1;
+      foreach (host.pending[place]) begin
+        if (host.pending[place].qp == qp && !host.pending[place].resend && host.pending[place].address == entry.address_of(index)) position = place;
+      end
+      if (position < 0) begin
+        fail($sformatf("tag map columns: the first read of QP %0d PSN %0d is not waiting at the host", qp, entry.psn_of(index)));
+        continue;
+      end
+      tag = host.pending[position].tag;
+      bits = 128'(1) << low_bits[flip];
+      if (high_bits[flip] < 0) begin
+        singles++;
+      end else begin
+        bits = bits | (128'(1) << high_bits[flip]);
+        model.tag_error[tag] = 2;
+        doubles++;
+      end
+      flip_stored("u_tag_map", tag, bits);
+      last_tag = tag;
+      served = host.served;
+      host.pending[position].allowed = 1;
+      while (host.served == served) cycles(1);
     end
-    tag = host.pending[position].tag;
-    bits = 128'(1) << (index / 2);
-    if (kind[index] == 2) begin
-      bits = bits | (128'(1) << ((index / 2 + 1) % 64));
-      model.tag_error[tag] = 2;
+    cycles(40);
+    reg_read(REG_ECC_COUNTS, counts);
+    reg_read(REG_ECC_ADDRESS, address);
+    if (counts != {8'(doubles), 8'(singles), 16'd0}) begin
+      fail($sformatf("tag map columns: ECC_COUNTS %h after %0d single and %0d double errors on QP %0d", counts, singles, doubles, qp));
+    end
+    if (address[15:8] != 8'(last_tag)) fail($sformatf("tag map columns: ECC_ADDRESS %h, expected tag map word %0d", address, last_tag));
+    reg_write(REG_ECC_COUNTS, 0);
+    host.release_qp(qp);
+    single_errors += singles;
+    double_errors += doubles;
+  end
+
+  // every entry frees after its abort
+  foreach (entries[read]) begin
+    abort_qp(entries[read].qp);
+    wait_abort_status(40, status);
+    if (!status[8] || status[7:0] != entries[read].qp) begin
+      fail($sformatf("tag map columns: the entry of QP %0d, flips %0d to %0d (%s), was not freed by its abort", entries[read].qp,
+                     starts[read], starts[read + 1] - 1, (starts[read] < entry_pairs) ? "entry field pairs" : "other flips"));
     end
-    flip_stored("u_tag_map", tag, bits);
-    last_tag = tag;
-    served = host.served;
-    host.pending[position].allowed = 1;
-    while (host.served == served) cycles(1);
+    requester.operation_of.delete(entries[read].qp);
   end
-  cycles(40);
-  reg_read(REG_ECC_COUNTS, counts);
-  reg_read(REG_ECC_ADDRESS, address);
-  if (counts != {8'(doubles), 8'(singles), 16'd0}) begin
-    fail($sformatf("tag map columns: ECC_COUNTS %h after %0d single and %0d double errors", counts, singles, doubles));
-  end
-  if (address[15:8] != 8'(last_tag)) fail($sformatf("tag map columns: ECC_ADDRESS %h, expected tag map word %0d", address, last_tag));
-  reg_write(REG_ECC_COUNTS, 0);
-  host.release_qp(66);
-  abort_qp(66);
-  wait_abort_status(40, status);
-  requester.operation_of.delete(66);
   drain(4000, "tag map columns");
-  for (int index = 0; index < 128; index++) begin
-    if (entry.responses[index] != int'(kind[index] != 2)) begin
-      fail($sformatf("tag map columns: PSN %0d left %0d times after error kind %0d", entry.psn_of(index), entry.responses[index], kind[index]));
+
+  // responses of single errors only
+  foreach (entries[read]) begin
+    for (int index = 0; index < entries[read].count; index++) begin
+      int flip;
+      string flipped;
+      flip = starts[read] + index;
+      if (high_bits[flip] < 0) flipped = $sformatf("bit %0d", low_bits[flip]);
+      else flipped = $sformatf("bits %0d and %0d", low_bits[flip], high_bits[flip]);
+      if (entries[read].responses[index] != int'(high_bits[flip] < 0)) begin
+        fail($sformatf("tag map columns: QP %0d PSN %0d left %0d times with %s flipped", entries[read].qp,
+                       entries[read].psn_of(index), entries[read].responses[index], flipped));
+      end
     end
   end
+  $display("tag map columns: %0d single and %0d double errors over %0d READs", single_errors, double_errors, entries.size());
   configure(150, 3, 8);
   case_checked("ECC_TAG_COLUMNS", case_start);
 endtask
 
+// STALE COMPLETION ON AN UNCORRECTABLE WORD
+// The last read of QP 100 is outstanding at a core reset. QP 102 then holds an entry, and QP 101's reads take the
+// stale tag on another entry. That tag map word gets a double error before the stale completion arrives. The
+// completion must be dropped without ending QP 101's read, so the tag stays busy and QP 103's reads cannot take it,
+// and the read's own completion must still leave as QP 101's response. The trials flip a pair in the entry field,
+// in the PSN field, and in the generation field [41:39] such that the word's generation reads as the stale one.
+// Only the one stale completion is sent, on a tag that is outstanding again, because the model takes a completion on
+// a tag that is not outstanding as an outstanding read when it runs in Verilator.
+task automatic stale_double_trial(int trial, inout bit done [3]);
+  bit [23:0] first;
+  bit [2:0] stale_generation;
+  bit [2:0] difference;
+  bit [127:0] bits;
+  bit [31:0] counts;
+  int stale_tag;
+  int kind;
+  int tag;
+  int index;
+  int position;
+  int served;
+  longint start;
+  rrg_entry entry;
+  rrg_entry entry_after;
+  first = 24'h64_0000 + 24'(trial * 256);
+
+  // the last read of QP 100 stays outstanding
+  host.hold(100, 0, 2);
+  read_when_free(100, first, 4, 4, random_address(0), random.next());
+  wait_entry(100, first, entry);
+  if (entry == null) return;
+  start = cycle;
+  while (host.count_qp(100) < 4 && cycle - start < 2000) cycles(1);
+  stale_tag = -1;
+  foreach (host.pending[place]) begin
+    if (host.pending[place].qp == 100) begin
+      if (host.pending[place].address == entry.address_of(3)) stale_tag = host.pending[place].tag;
+      else host.pending[place].allowed = 1;
+    end
+  end
+  for (int psn = 0; psn < 3; psn++) wait_delivered(100, psn_add(first, psn), 1, 2000, $sformatf("E2 trial %0d", trial));
+  stale_generation = model.generation;
+  host.hold_stale = 1;
+  core_reset(10);
+  while (!core_active) cycles(1);
+  cycles(10);
+  host.release_qp(100);
+
+  // the flipped pair
+  difference = stale_generation ^ model.generation;
+  if (!done[2] && $countones(difference) <= 2) kind = 2;
+  else if (!done[0]) kind = 0;
+  else kind = 1;
+  done[kind] = 1;
+  case (kind)
+    0: bits = (128'(1) << 32) | (128'(1) << 33);
+    1: bits = (128'(1) << 8) | (128'(1) << 9);
+    default: begin
+      bits = 128'(difference) << 39;
+      if ($countones(difference) == 1) bits = bits | (128'(1) << 8);
+    end
+  endcase
+
+  // QP 101 takes the stale tag
+  host.hold(102, 0, 2);
+  read_when_free(102, first, 1, 4, random_address(0), random.next());
+  host.hold(101, 0, 2);
+  read_when_free(101, first, 8, 4, random_address(0), random.next());
+  wait_entry(101, first, entry);
+  if (entry == null) return;
+  start = cycle;
+  while (host.count_qp(101) < 8 && cycle - start < 2000) cycles(1);
+  tag = -1;
+  index = -1;
+  foreach (host.pending[place]) begin
+    if (host.pending[place].qp == 101 && host.pending[place].tag == stale_tag) begin
+      tag = stale_tag;
+      index = int'(48'(host.pending[place].address - entry.address) >> 8);
+    end
+  end
+  if (tag < 0) begin
+    fail($sformatf("E2 trial %0d: QP 101 did not take the stale tag %0d", trial, stale_tag));
+  end else begin
+    // the stale completion meets the double error, then the word is whole again
+    reg_write(REG_ECC_COUNTS, 0);
+    flip_stored("u_tag_map", tag, bits);
+    position = -1;
+    foreach (host.pending[place]) if (host.pending[place].stale && host.pending[place].tag == tag) position = place;
+    if (position < 0) begin
+      fail($sformatf("E2 trial %0d: the stale completion of tag %0d is not waiting", trial, tag));
+    end else begin
+      served = host.served;
+      host.pending[position].allowed = 1;
+      start = cycle;
+      while (host.served == served && cycle - start < 500) cycles(1);
+    end
+    cycles(20);
+    flip_stored("u_tag_map", tag, bits);
+    reg_read(REG_ECC_COUNTS, counts);
+    if (counts != 32'h0100_0000) fail($sformatf("E2 trial %0d: ECC_COUNTS %h after the stale completion, expected 01000000", trial, counts));
+  end
+  host.hold_stale = 0;
+
+  // a freed tag would go to QP 103 here
+  read_when_free(103, first, 4, 4, random_address(0), random.next());
+  wait_entry(103, first, entry_after);
+  start = cycle;
+  while (entry_after != null && entry_after.issued < 4 && cycle - start < 2000) cycles(1);
+  host.release_qp(101);
+  for (int psn = 0; psn < 8; psn++) wait_delivered(101, psn_add(first, psn), 1, 3000, $sformatf("E2 trial %0d", trial));
+  host.release_qp(102);
+  drain(6000, $sformatf("E2 trial %0d", trial));
+  if (index >= 0 && entry.responses[index] != 1) begin
+    fail($sformatf("E2 trial %0d: QP 101 PSN %0d on tag %0d left %0d times, expected once", trial, entry.psn_of(index),
+                   tag, entry.responses[index]));
+  end
+  $display("E2 trial %0d: generation %0d to %0d, tag %0d, flipped bits %h", trial, stale_generation, model.generation,
+           tag, bits[63:0]);
+endtask
+
+task automatic stale_double_errors();
+  bit done [3];
+  int case_start;
+  case_start = errors_now();
+  for (int qp = 100; qp <= 103; qp++) set_context(8'(qp), 0, 0);
+  reg_write(REG_RTO, 200);
+  host.delay_min = 10;
+  host.delay_max = 20;
+  done = '{0, 0, 0};
+  for (int trial = 0; trial < 4 && !(done[0] && done[1] && done[2]); trial++) stale_double_trial(trial, done);
+  if (!(done[0] && done[1] && done[2])) fail($sformatf("E2: pairs taken %p, expected all three", done));
+  case_checked("E2", case_start);
+endtask
+
 // FIRST ARBITRATIONS AFTER A CORE RESET
 // Internal work and a sent update that are ready in one cycle take turns, and the first turn after a core reset goes
 // to the internal work. A trial starts from a core reset with TICK 0. The expiry of QP 90 meets the sent update of
@@ -2115,6 +2396,7 @@
   case_checked("R6", case_start);
   for (int qp = 50; qp <= 53; qp++) read_when_free(8'(qp), 24'(qp * 4096 + 100), 16, 4, random_address(0), random.next());
   drain(6000, "core reset");
+  stale_double_errors();
   first_arbitrations();
   finish_run("core_reset", 0);
 endtask
@@ -2184,9 +2466,64 @@
   host.hold_all = 0;
   drain(10000, "register reset");
   if (model.cmp_drops < 20) fail($sformatf("register reset: only %0d completions of the old generation were dropped", model.cmp_drops));
+  register_reset_double_error();
   finish_run("side_reset", 0);
 endtask
 
+// OLD GENERATION ON AN UNCORRECTABLE WORD
+// A register-port reset clears the generation while reads of QP 74 are outstanding, and their tags stay busy. One of
+// their tag map words gets a double error in the generation field [41:39]. Its completion is dropped and must still
+// end its read, so an abort of the entry ends.
+task automatic register_reset_double_error();
+  bit [31:0] status;
+  bit [31:0] counts;
+  int tag;
+  int case_start;
+  longint start;
+  case_start = errors_now();
+  set_context(74, 0, 0);
+  if (model.generation == 0) begin
+    core_reset(10);
+    while (!core_active) cycles(1);
+    cycles(10);
+  end
+  host.delay_min = 10;
+  host.delay_max = 20;
+  host.hold(74, 0, 2);
+  read_when_free(74, 24'h4a_0000, 4, 4, random_address(0), random.next());
+  start = cycle;
+  while (host.count_qp(74) < 4 && cycle - start < 2000) cycles(1);
+  tag = -1;
+  foreach (host.pending[place]) if (host.pending[place].qp == 74) tag = host.pending[place].tag;
+  if (tag < 0) begin
+    fail("register reset double error: no read of QP 74 is waiting at the host");
+    return;
+  end
+
+  // the reset, then the double error
+  @(negedge clk_reg);
+  rst_reg_n = 0;
+  model.register_reset(cycle);
+  repeat (4) @(negedge clk_reg);
+  rst_reg_n = 1;
+  repeat (4) @(negedge clk_reg);
+  reg_write(REG_ECC_COUNTS, 0);
+  flip_stored("u_tag_map", tag, (128'(1) << 39) | (128'(1) << 40));
+  host.release_qp(74);
+  start = cycle;
+  while (host.count_qp(74) > 0 && cycle - start < 2000) cycles(1);
+  cycles(40);
+  flip_stored("u_tag_map", tag, (128'(1) << 39) | (128'(1) << 40));
+  reg_read(REG_ECC_COUNTS, counts);
+  if (counts != 32'h0100_0000) fail($sformatf("register reset double error: ECC_COUNTS %h, expected 01000000", counts));
+
+  abort_qp(74);
+  wait_abort_status(40, status);
+  requester.operation_of.delete(74);
+  drain(4000, "register reset double error");
+  case_checked("REGISTER_RESET_DOUBLE", case_start);
+endtask
+
 // REGISTERS
 task automatic test_registers();
   bit [31:0] data;
