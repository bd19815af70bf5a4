`timescale 1ns/1ps

package rrg_model_pkg;

  // SIZES AND MARGINS
  localparam int PATHS        = 16;
  localparam int SETS         = 16;
  localparam int ENTRY_FLOOR  = 32;      // smallest LR_ENTRIES the specification allows
  localparam int SENT_SETTLE  = 24;      // cycles after the egress sop by which a first send's bit is in its bank
  localparam int FREE_SLACK   = 48;      // cycles after an entry can end by which it has ended
  localparam int PICK_SLACK   = 256;     // cycles of rdreq_ready high within which a candidate is read again
  localparam int TIMER_SLACK  = 256;     // cycles an expiry's read may wait in the resend queue

  // RECORD KINDS
  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_ACK  = 2'd1;
  localparam bit [1:0] KIND_SACK = 2'd2;
  localparam bit [1:0] KIND_NAK  = 2'd3;

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_VERSION      = 12'h000;
  localparam bit [11:0] REG_RTO          = 12'h008;
  localparam bit [11:0] REG_TICK         = 12'h00C;
  localparam bit [11:0] REG_REORDER      = 12'h010;
  localparam bit [11:0] REG_RETRY        = 12'h014;
  localparam bit [11:0] REG_ABORT        = 12'h018;
  localparam bit [11:0] REG_ABORT_STATUS = 12'h01C;
  localparam bit [11:0] REG_ECC_INJECT   = 12'h020;
  localparam bit [11:0] REG_ECC_COUNTS   = 12'h024;
  localparam bit [11:0] REG_ECC_ADDRESS  = 12'h028;
  localparam bit [11:0] REG_PATH_LIMIT   = 12'h040;
  localparam bit [11:0] REG_PATH_SET     = 12'h080;
  localparam bit [11:0] REG_CTX_QP       = 12'h100;
  localparam bit [11:0] REG_CTX_DATA     = 12'h104;
  localparam bit [11:0] REG_CTX_CMD      = 12'h114;
  localparam bit [11:0] REG_CMP_DROPS    = 12'h200;
  localparam bit [11:0] REG_READ_DROPS   = 12'h204;
  localparam bit [11:0] REG_RECORD_DROPS = 12'h208;
  localparam bit [11:0] REG_SENT_DROPS   = 12'h20C;
  localparam bit [11:0] REG_RESENDS      = 12'h210;
  localparam bit [11:0] REG_TIMEOUTS     = 12'h214;
  localparam bit [11:0] REG_RESPONSES    = 12'h218;

  localparam bit [31:0] VERSION_VALUE = 32'h0052_0100;

  // PSN ARITHMETIC
  function automatic bit [23:0] psn_add(bit [23:0] psn, int delta);
    return 24'(int'(psn) + delta);
  endfunction

  // signed distance a - b in [-2^23, 2^23)
  function automatic int psn_sdiff(bit [23:0] a, bit [23:0] b);
    bit [23:0] difference;
    difference = a - b;
    return difference[23] ? int'(difference) - (1 << 24) : int'(difference);
  endfunction

  // HOST DATA
  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // 64 bytes at a host byte address, the same for every read of it
  function automatic logic [511:0] host_beat(bit [47:0] address);
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = mix32((address[31:0] + 32'(4 * word)) ^ {address[47:32], 16'h6b3d});
    end
    return beat;
  endfunction

  // RECORD ENCODING
  function automatic logic [127:0] read_record(bit [7:0] qp, bit [23:0] psn, int count, int last_beats,
                                                bit [47:0] address, bit [31:0] key);
    logic [127:0] record;
    record = '0;
    record[1:0]    = KIND_READ;
    record[9:2]    = qp;
    record[33:10]  = psn;
    record[41:34]  = 8'(count - 1);
    record[47:42]  = 6'(last_beats - 1);
    record[95:48]  = address;
    record[127:96] = key;
    return record;
  endfunction

  function automatic logic [127:0] ack_record(bit [1:0] kind, bit [7:0] qp, bit [23:0] psn,
                                               bit [23:0] block, bit [31:0] mask,
                                               bit echo, bit [3:0] path, bit [15:0] sequence_number,
                                               bit [16:0] spare);
    logic [127:0] record;
    record = '0;
    record[1:0]     = kind;
    record[9:2]     = qp;
    record[33:10]   = psn;
    record[57:34]   = block;
    record[89:58]   = mask;
    record[93:90]   = path;
    record[109:94]  = sequence_number;
    record[110]     = echo;
    record[127:111] = spare;
    return record;
  endfunction

  function automatic logic [63:0] sideband(bit sop, bit eop, bit [7:0] tag, bit [2:0] generation,
                                            int beats, bit error, bit [42:0] spare);
    logic [63:0] side;
    side = '0;
    side[0]     = sop;
    side[1]     = eop;
    side[9:2]   = tag;
    side[12:10] = generation;
    side[19:13] = 7'(beats);
    side[20]    = error;
    side[63:21] = spare;
    return side;
  endfunction

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      KIND_READ: return "READ";
      KIND_ACK:  return "ACK";
      KIND_SACK: return "SACK";
      default:   return "NAK";
    endcase
  endfunction

  // EXPECTED RESPONSE
  typedef struct {
    bit [7:0]  qp;
    bit [23:0] psn;
    bit [31:0] key;
    int        offset;
    int        beats;
    bit        resend;
    bit [47:0] address;
    int        set;
    int        serial;
    int        index;
    bit        optional;
    longint    accepted;
  } response_t;

  // OUTSTANDING HOST READ
  typedef struct {
    int        serial;
    int        index;
    int        beats;
    bit        resend;
    bit [2:0]  generation;
    bit [47:0] address;
    longint    issued;
  } read_t;

  // LOSS-RECOVERY ENTRY
  typedef enum int {ENTRY_LIVE, ENTRY_ABORTING, ENTRY_GONE} entry_state_e;

  class rrg_entry;
    int           serial;
    bit [7:0]     qp;
    bit [23:0]    first;
    int           count;
    int           last_beats;
    int           mtu;
    int           set;
    bit [47:0]    address;
    bit [31:0]    key;
    entry_state_e state;
    longint       born;
    int           issued;                 // first reads seen
    int           outstanding;            // reads seen and not ended
    int           cursor;                 // index of the cumulative cursor, -1 before the first PSN
    int           highest;                // index of the highest SACKed PSN, -1 for none
    longint       armed;                  // earliest time the deadline was last armed
    int           expiries;
    longint       timer_read_at;          // last read request counted as the timer's
    int           past_cursor[$];         // cursor values before recent moves
    longint       past_until[$];
    longint       past_armed[$];
    longint       closing_since;          // -1 while the entry can not end
    longint       abort_start;
    longint       abort_done;             // -1 until the abort write has completed
    bit           retry_abort_possible;
    bit           aborted_seen;
    longint       last_candidate;
    longint       last_candidate_low;     // rdreq_ready low cycles at last_candidate

    // one slot per index, which is one bank slot since a READ covers at most 256 PSNs
    bit           acked[256];
    bit           sent[256];
    longint       sent_sure[256];
    bit           candidate[256];
    bit           nak_mark[256];
    bit           must[256];
    longint       must_time[256];
    longint       must_low[256];
    int           resends[256];
    int           timer_resends[256];
    int           first_sends[256];
    int           responses[256];

    function new(int serial, bit [7:0] qp, bit [23:0] first, int count, int last_beats,
                 bit [47:0] address, bit [31:0] key, int mtu, int set, longint now);
      this.serial = serial;
      this.qp = qp;
      this.first = first;
      this.count = count;
      this.last_beats = last_beats;
      this.address = address;
      this.key = key;
      this.mtu = mtu;
      this.set = set;
      state = ENTRY_LIVE;
      born = now;
      issued = 0;
      outstanding = 0;
      cursor = -1;
      highest = -1;
      armed = now;
      expiries = 0;
      timer_read_at = -1;
      closing_since = -1;
      abort_start = -1;
      abort_done = -1;
      retry_abort_possible = 0;
      aborted_seen = 0;
      last_candidate = -1;
      last_candidate_low = 0;
      for (int index = 0; index < 256; index++) begin
        acked[index] = 0;
        sent[index] = 0;
        sent_sure[index] = 0;
        candidate[index] = 0;
        nak_mark[index] = 0;
        must[index] = 0;
        must_time[index] = 0;
        must_low[index] = 0;
        resends[index] = 0;
        timer_resends[index] = 0;
        first_sends[index] = 0;
        responses[index] = 0;
      end
    endfunction

    function int mtu_bytes();
      return 256 << mtu;
    endfunction

    function int beats_of(int index);
      return (index == count - 1) ? last_beats : (4 << mtu);
    endfunction

    function bit [47:0] address_of(int index);
      return address + 48'(longint'(index) << (8 + mtu));
    endfunction

    function bit [23:0] psn_of(int index);
      return psn_add(first, index);
    endfunction

    function int index_of(bit [23:0] psn);
      return psn_sdiff(psn, first);
    endfunction

    function bit can_end();
      if (state == ENTRY_GONE) return 1;
      if (state == ENTRY_ABORTING) return abort_done >= 0 && outstanding == 0;
      return cursor == count - 1 && outstanding == 0 && issued == count;
    endfunction

    function void update_closing(longint now);
      if (can_end()) begin
        if (closing_since < 0) closing_since = now;
      end else begin
        closing_since = -1;
      end
    endfunction

    function bit candidates_pending(longint now, longint low_cycles);
      if (last_candidate < 0) return 0;
      return (now - last_candidate) - (low_cycles - last_candidate_low) < PICK_SLACK;
    endfunction

    // has ended for sure, so a READ on its QP finds it free
    function bit surely_free(longint now, longint low_cycles);
      if (state == ENTRY_GONE) return 1;
      if (closing_since < 0) return 0;
      if (now - closing_since < FREE_SLACK) return 0;
      return !candidates_pending(now, low_cycles);
    endfunction

    function bit maybe_free();
      return state == ENTRY_GONE || closing_since >= 0 || retry_abort_possible;
    endfunction
  endclass

  // REFERENCE MODEL
  class rrg_model;
    // configuration mirror
    int          rto;
    int          tick;
    int          reorder;
    int          retry;
    int          path_limit[PATHS];
    bit [15:0]   path_set[SETS];
    bit [31:0]   ctx_qp_register;
    bit [31:0]   ctx_data_register[4];
    bit [119:0]  context_word[256];
    bit          context_known[256];
    bit          sent_unsure;             // sent updates may be dropped in this run

    // generation
    bit          generation_known;
    bit [2:0]    generation;

    // entries and reads
    rrg_entry    entry_of[int];
    rrg_entry    by_serial[int];
    rrg_entry    tentative[$];
    int          serial_next;
    longint      last_first_read;
    read_t       read_of[int];

    // responses and paths
    response_t   expected[$];
    int          sequence_next[PATHS];
    int          echo[PATHS];
    longint      echo_time[PATHS];
    longint      busy_since[PATHS];
    int          path_count[PATHS];
    int          last_set;                // set of the previous response, -1 after a reset
    int          last_path;
    int          round_robin_checks;
    int          refills;                 // paths used again after a timeout without echo

    // error injection
    int          context_error[256];      // 0 none, 1 single, 2 double in the stored word
    int          tag_error[256];
    int          inject_context;
    int          inject_tag;

    // expected counters
    int          cmp_drops;
    int          read_drops;
    int          record_drops;
    int          record_drops_maybe;
    int          resends;
    int          timer_resends;
    int          responses;
    int          first_reads;
    int          picks;
    int          candidates_seen;
    int          last_injected_tag;

    // status
    int          errors;
    int          error_limit;
    longint      low_cycles;              // cycles with rdreq_ready low, kept by the bench
    longint      worst_latency;
    bit          measure_latency;
    bit          trace;

    function new();
      errors = 0;
      error_limit = 20;
      serial_next = 1;
      generation_known = 0;
      generation = 0;
      sent_unsure = 0;
      low_cycles = 0;
      worst_latency = 0;
      measure_latency = 0;
      trace = 0;
      for (int qp = 0; qp < 256; qp++) begin
        context_word[qp] = '0;
        context_known[qp] = 0;
        context_error[qp] = 0;
        tag_error[qp] = 0;
      end
      inject_context = 0;
      inject_tag = 0;
      core_reset(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR %s", text);
    endfunction

    // CORE RESET
    function void core_reset(longint now);
      rto = 'h100;
      tick = 'h3f;
      reorder = 'h08;
      retry = 'h7;
      for (int path = 0; path < PATHS; path++) begin
        path_limit[path] = 'h20;
        sequence_next[path] = 0;
        echo[path] = 'hffff;
        echo_time[path] = now;
        busy_since[path] = now;
        path_count[path] = 0;
      end
      for (int set = 0; set < SETS; set++) path_set[set] = 16'hffff;
      last_set = -1;
      last_path = 0;
      round_robin_checks = 0;
      refills = 0;
      ctx_qp_register = 0;
      for (int word = 0; word < 4; word++) ctx_data_register[word] = 0;
      foreach (entry_of[qp]) entry_of[qp].state = ENTRY_GONE;
      entry_of.delete();
      tentative.delete();
      read_of.delete();
      expected.delete();
      last_first_read = now - 1000;
      cmp_drops = 0;
      read_drops = 0;
      record_drops = 0;
      record_drops_maybe = 0;
      resends = 0;
      timer_resends = 0;
      responses = 0;
      first_reads = 0;
      picks = 0;
      candidates_seen = 0;
      last_injected_tag = -1;
      inject_context = 0;
      inject_tag = 0;
      for (int tag = 0; tag < 256; tag++) tag_error[tag] = 0;
      // the generation has no reset and advances once after each core reset
      if (generation_known) generation = generation + 1;
    endfunction

    // REGISTER WRITES SEEN BY THE CORE
    function void register_write(bit [11:0] address, bit [31:0] data);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_RTO) rto = data[15:0];
      else if (word == REG_TICK) tick = data[15:0];
      else if (word == REG_REORDER) reorder = data[7:0];
      else if (word == REG_RETRY) retry = data[3:0];
      else if (word == REG_ECC_INJECT) begin
        inject_context = data[1] ? 2 : data[0] ? 1 : 0;
        inject_tag = data[3] ? 2 : data[2] ? 1 : 0;
      end
      else if (word >= REG_PATH_LIMIT && word < REG_PATH_LIMIT + 64) path_limit[(word - REG_PATH_LIMIT) >> 2] = data[5:0];
      else if (word >= REG_PATH_SET && word < REG_PATH_SET + 64) path_set[(word - REG_PATH_SET) >> 2] = data[15:0];
      else if (word == REG_CTX_QP) ctx_qp_register = {24'h0, data[7:0]};
      else if (word >= REG_CTX_DATA && word < REG_CTX_DATA + 16) ctx_data_register[(word - REG_CTX_DATA) >> 2] = data;
      else if (word == REG_CTX_CMD && data == 2) begin
        bit [119:0] value;
        value = {ctx_data_register[3][23:0], ctx_data_register[2], ctx_data_register[1], ctx_data_register[0]};
        context_write(ctx_qp_register[7:0], value);
      end
      else if (word == REG_CTX_CMD && data == 1) begin
        bit [119:0] value;
        value = context_word[ctx_qp_register[7:0]];
        ctx_data_register[0] = value[31:0];
        ctx_data_register[1] = value[63:32];
        ctx_data_register[2] = value[95:64];
        ctx_data_register[3] = {8'h0, value[119:96]};
      end
    endfunction

    function void context_write(bit [7:0] qp, bit [119:0] value);
      context_word[qp] = value;
      context_known[qp] = 1;
      context_error[qp] = inject_context;
      inject_context = 0;
    endfunction

    // codes above 4 are taken as 4
    function int context_mtu(bit [7:0] qp);
      return (context_word[qp][106:104] > 4) ? 4 : int'(context_word[qp][106:104]);
    endfunction

    function int context_set(bit [7:0] qp);
      return int'(context_word[qp][110:107]);
    endfunction

    // ENTRY BOOKKEEPING
    function int entries_in_use(longint now);
      int used;
      used = tentative.size();
      foreach (entry_of[qp]) begin
        if (!entry_of[qp].surely_free(now, low_cycles)) used++;
      end
      return used;
    endfunction

    function bit issuer_idle(longint now);
      if (tentative.size() != 0) return 0;
      if (now - last_first_read < 8) return 0;
      foreach (entry_of[qp]) begin
        if (entry_of[qp].state == ENTRY_LIVE && entry_of[qp].issued < entry_of[qp].count) return 0;
      end
      return 1;
    endfunction

    // a READ on this QP now would be accepted for sure
    function bit read_sure(bit [7:0] qp, longint now);
      if (entry_of.exists(qp) && !entry_of[qp].surely_free(now, low_cycles)) return 0;
      if (entries_in_use(now) >= ENTRY_FLOOR) return 0;
      return issuer_idle(now);
    endfunction

    function bit qp_idle(bit [7:0] qp, longint now);
      foreach (tentative[position]) if (tentative[position].qp == qp) return 0;
      return !entry_of.exists(qp) || entry_of[qp].surely_free(now, low_cycles);
    endfunction

    function rrg_entry live_entry(bit [7:0] qp);
      if (!entry_of.exists(qp)) return null;
      if (entry_of[qp].state == ENTRY_GONE) return null;
      return entry_of[qp];
    endfunction

    function void commit(rrg_entry entry, longint now);
      if (entry_of.exists(entry.qp)) begin
        rrg_entry old;
        old = entry_of[entry.qp];
        if (!old.maybe_free()) begin
          error($sformatf("READ on QP %0d was taken at %0d while its entry %0d could not end", entry.qp, now, old.serial));
        end
        old.state = ENTRY_GONE;
      end
      entry_of[entry.qp] = entry;
      by_serial[entry.serial] = entry;
      context_write(entry.qp, {context_word[entry.qp][119:104], entry.key, entry.address, entry.first});
    endfunction

    // RECORDS
    function void record(longint now, logic [127:0] data);
      bit [1:0] kind;
      bit [7:0] qp;
      bit [23:0] psn;
      kind = data[1:0];
      qp = data[9:2];
      psn = data[33:10];
      if (kind == KIND_READ) read_arrival(now, data);
      else acknowledge(now, kind, qp, psn, data);
    endfunction

    function void read_arrival(longint now, logic [127:0] data);
      rrg_entry entry;
      bit [7:0] qp;
      bit [23:0] first;
      int count;
      int last_beats;
      bit [47:0] address;
      bit [31:0] key;
      qp = data[9:2];
      if (!context_known[qp]) error($sformatf("bench sent a READ on QP %0d whose context was never written", qp));
      // fields go through variables first, because Verilator passed wrong bits for slices of data here
      first = data[33:10];
      count = int'(data[41:34]) + 1;
      last_beats = int'(data[47:42]) + 1;
      address = data[95:48];
      key = data[127:96];
      entry = new(serial_next, qp, first, count, last_beats, address, key, context_mtu(qp), context_set(qp), now);
      serial_next++;
      if (entry_of.exists(qp) && !entry_of[qp].maybe_free()) begin
        read_drops++;
        return;
      end
      if (read_sure(qp, now)) commit(entry, now);
      else tentative.push_back(entry);
    endfunction

    function void apply_echo(longint now, int path, int sequence_number);
      int ahead;
      int in_use;
      ahead = (sequence_number - echo[path] + 65536) % 65536;
      in_use = (sequence_next[path] - 1 - echo[path] + 65536) % 65536;
      if (ahead >= 1 && ahead <= in_use) begin
        echo[path] = sequence_number;
        echo_time[path] = now;
      end
    endfunction

    function void acknowledge(longint now, bit [1:0] kind, bit [7:0] qp, bit [23:0] psn, logic [127:0] data);
      rrg_entry entry;
      int index;
      int low;
      int cumulative;
      entry = live_entry(qp);
      // the echo counts even where the record is ignored for its QP
      if (data[110]) apply_echo(now, int'(data[93:90]), int'(data[109:94]));
      if (entry != null && entry.surely_free(now, low_cycles)) entry = null;
      if (entry == null) begin
        record_drops++;
        return;
      end
      index = entry.index_of(psn);
      low = (kind == KIND_NAK) ? 0 : -1;
      if (index < low || index > entry.count - 1) begin
        record_drops++;
        return;
      end
      if (entry.maybe_free() || entry.state == ENTRY_ABORTING) begin
        record_drops_maybe++;
        if (entry.state == ENTRY_ABORTING) return;
      end
      cumulative = (kind == KIND_NAK) ? index - 1 : index;
      if (cumulative > entry.cursor) begin
        for (int slot = entry.cursor + 1; slot <= cumulative; slot++) begin
          entry.acked[slot] = 1;
          entry.must[slot] = 0;
        end
        entry.past_cursor.push_back(entry.cursor);
        entry.past_until.push_back(now);
        entry.past_armed.push_back(entry.armed);
        while (entry.past_until.size() > 0 && now - entry.past_until[0] > TIMER_SLACK) begin
          void'(entry.past_cursor.pop_front());
          void'(entry.past_until.pop_front());
          void'(entry.past_armed.pop_front());
        end
        entry.cursor = cumulative;
        entry.armed = now;
        entry.expiries = 0;
        entry.retry_abort_possible = 0;
      end
      if (kind == KIND_SACK) begin
        int block_index;
        int top_slot;
        block_index = entry.index_of({data[57:39], 5'b0});
        top_slot = -1000;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          int slot;
          slot = block_index + bit_index;
          if (data[58 + bit_index]) top_slot = slot;
          if (data[58 + bit_index] && slot >= 0 && slot < entry.count) begin
            entry.acked[slot] = 1;
            entry.must[slot] = 0;
          end
        end
        // only the highest mask bit moves the highest SACKed PSN, and only from inside the entry
        if (top_slot >= 0 && top_slot < entry.count && top_slot > entry.highest) entry.highest = top_slot;
      end
      if (kind == KIND_NAK && !entry.acked[index] && entry.sent[index]) entry.nak_mark[index] = 1;
      evaluate(entry, now);
      entry.update_closing(now);
    endfunction

    function bit sent_sure(rrg_entry entry, int slot, longint now);
      return !sent_unsure && entry.sent[slot] && now >= entry.sent_sure[slot];
    endfunction

    function bit is_candidate(rrg_entry entry, int slot);
      if (entry.state != ENTRY_LIVE) return 0;
      if (slot <= entry.cursor || slot >= entry.count) return 0;
      if (entry.acked[slot] || !entry.sent[slot]) return 0;
      return entry.nak_mark[slot] || (entry.highest - slot > reorder);
    endfunction

    function void evaluate(rrg_entry entry, longint now);
      int top;
      top = entry.count - 1;
      for (int slot = entry.cursor + 1; slot <= top; slot++) begin
        if (is_candidate(entry, slot)) begin
          if (!entry.candidate[slot]) candidates_seen++;
          entry.candidate[slot] = 1;
          entry.last_candidate = now;
          entry.last_candidate_low = low_cycles;
          if (sent_sure(entry, slot, now) && !entry.must[slot]) begin
            entry.must[slot] = 1;
            entry.must_time[slot] = now;
            entry.must_low[slot] = low_cycles;
          end
        end
      end
    endfunction

    // READ REQUESTS
    // valid_since: first cycle of the request's valid, so a request held across an abort is recognized
    function void read_request(longint now, logic [95:0] data, longint valid_since);
      bit [47:0] address;
      int beats;
      int tag;
      bit [2:0] request_generation;
      bit [7:0] qp;
      bit resend;
      rrg_entry entry;
      int index;
      read_t read;
      address = data[47:0];
      beats = int'(data[54:48]);
      tag = int'(data[62:55]);
      request_generation = data[65:63];
      qp = data[73:66];
      resend = data[74];
      if (data[95:75] != 0) error($sformatf("rdreq at %0d drives reserved bits %h", now, data[95:75]));
      if (!generation_known) begin
        generation = request_generation;
        generation_known = 1;
      end else if (request_generation != generation) begin
        error($sformatf("rdreq at %0d tag %0d generation %0d, expected %0d", now, tag, request_generation, generation));
      end
      if (read_of.exists(tag)) error($sformatf("rdreq at %0d reuses tag %0d which is outstanding", now, tag));
      entry = live_entry(qp);
      if (!resend) begin
        bit matched;
        matched = 0;
        if (entry != null && entry.state == ENTRY_LIVE && entry.issued < entry.count &&
            address == entry.address_of(entry.issued)) begin
          matched = 1;
        end else if (entry != null && entry.state == ENTRY_ABORTING && entry.issued < entry.count &&
                     address == entry.address_of(entry.issued) &&
                     (entry.abort_done < 0 || valid_since <= entry.abort_done)) begin
          matched = 1;
        end else begin
          foreach (tentative[position]) begin
            if (!matched && tentative[position].qp == qp && address == tentative[position].address) begin
              entry = tentative[position];
              tentative.delete(position);
              commit(entry, now);
              matched = 1;
            end
          end
        end
        if (!matched) begin
          error($sformatf("rdreq at %0d QP %0d address %h tag %0d is no expected first read", now, qp, address, tag));
          return;
        end
        index = entry.issued;
        entry.issued++;
        last_first_read = now;
        first_reads++;
      end else begin
        longint distance;
        if (entry == null) begin
          error($sformatf("rdreq resend at %0d QP %0d has no entry", now, qp));
          return;
        end
        distance = longint'(48'(address - entry.address));
        if ((distance & longint'(entry.mtu_bytes() - 1)) != 0 || (distance >> (8 + entry.mtu)) >= longint'(entry.count)) begin
          error($sformatf("rdreq resend at %0d QP %0d address %h lies on no PSN of the entry", now, qp, address));
          return;
        end
        index = int'(distance >> (8 + entry.mtu));
        if (entry.state == ENTRY_ABORTING && entry.abort_done >= 0 && valid_since > entry.abort_done) begin
          error($sformatf("rdreq resend at %0d QP %0d PSN %0d after its entry was aborted", now, qp, entry.psn_of(index)));
        end
        if (trace) $display("%0d model: resend QP %0d index %0d of %0d, cursor %0d, highest %0d, candidate %0d, armed %0d",
                            now, qp, index, entry.count, entry.cursor, entry.highest, entry.candidate[index], entry.armed);
        if (entry.candidate[index] || is_candidate(entry, index)) begin
          picks++;
        end else if (timer_allows(entry, index, now)) begin
          timer_resends++;
          entry.timer_resends[index]++;
          entry.timer_read_at = now;
          entry.expiries++;
          entry.armed = now - TIMER_SLACK;
          if (entry.expiries >= retry) entry.retry_abort_possible = 1;
        end else begin
          error($sformatf("rdreq resend at %0d QP %0d PSN %0d (index %0d) was neither a candidate nor due to the timer (cursor %0d, highest %0d, acked %0d, sent %0d)",
                          now, qp, entry.psn_of(index), index, entry.cursor, entry.highest,
                          entry.acked[index], entry.sent[index]));
        end
        entry.sent[index] = 0;
        entry.candidate[index] = 0;
        entry.nak_mark[index] = 0;
        entry.must[index] = 0;
        entry.resends[index]++;
        resends++;
      end
      if (beats != entry.beats_of(index)) begin
        error($sformatf("rdreq at %0d QP %0d PSN %0d beats %0d, expected %0d", now, qp, entry.psn_of(index), beats, entry.beats_of(index)));
      end
      entry.outstanding++;
      entry.update_closing(now);
      read.serial = entry.serial;
      read.index = index;
      read.beats = beats;
      read.resend = resend;
      read.generation = request_generation;
      read.address = address;
      read.issued = now;
      read_of[tag] = read;
      if (inject_tag != 0) begin
        tag_error[tag] = inject_tag;
        last_injected_tag = tag;
        inject_tag = 0;
      end else begin
        tag_error[tag] = 0;
      end
    endfunction

    function bit timer_allows(rrg_entry entry, int index, longint now);
      longint least;
      if (entry.state != ENTRY_LIVE) return 0;
      least = longint'(rto - 1) * longint'(tick + 1) - 8;
      if (index == entry.cursor + 1 && now - entry.armed >= least) return 1;
      // an expiry whose read waited while records moved the cursor
      foreach (entry.past_cursor[position]) begin
        if (index == entry.past_cursor[position] + 1 && now - entry.past_until[position] <= TIMER_SLACK &&
            entry.past_until[position] - entry.past_armed[position] >= least) return 1;
      end
      return 0;
    endfunction

    // COMPLETIONS
    // called at the first beat's transfer; beats_sent is what the host frames with sop and eop
    function void completion(longint now, logic [63:0] side, int beats_sent);
      int tag;
      bit [2:0] completion_generation;
      int beats;
      bit host_error;
      read_t read;
      rrg_entry entry;
      response_t response;
      bit drop;
      bit optional;
      tag = int'(side[9:2]);
      completion_generation = side[12:10];
      beats = int'(side[19:13]);
      host_error = side[20];
      if (!read_of.exists(tag) || read_of[tag].generation != completion_generation) begin
        cmp_drops++;
        return;
      end
      read = read_of[tag];
      read_of.delete(tag);
      entry = by_serial[read.serial];
      entry.outstanding--;
      drop = 0;
      optional = 0;
      if (completion_generation != generation) drop = 1;
      if (beats != read.beats || beats_sent != read.beats || host_error) drop = 1;
      if (entry.state == ENTRY_GONE) drop = 1;
      if (entry.state == ENTRY_ABORTING) begin
        if (entry.abort_done >= 0) drop = 1;
        else optional = 1;
      end
      if (entry.retry_abort_possible) optional = 1;
      if (context_error[entry.qp] == 2 || tag_error[tag] == 2) drop = 1;
      entry.update_closing(now);
      if (trace) $display("%0d model: completion tag %0d QP %0d index %0d resend %0d drop %0d optional %0d",
                          now, tag, entry.qp, read.index, read.resend, drop, optional);
      if (drop) begin
        cmp_drops++;
        return;
      end
      response.qp = entry.qp;
      response.psn = entry.psn_of(read.index);
      response.key = entry.key;
      response.offset = read.index << (8 + entry.mtu);
      response.beats = read.beats;
      response.resend = read.resend;
      response.address = read.address;
      response.set = context_set(entry.qp);
      response.serial = entry.serial;
      response.index = read.index;
      response.optional = optional;
      response.accepted = now;
      expected.push_back(response);
      if (!read.resend) begin
        entry.sent[read.index] = 1;
        entry.sent_sure[read.index] = 64'h7fff_ffff_ffff_ffff;
        entry.first_sends[read.index]++;
      end
    endfunction

    // EGRESS
    // returns the matched response, or one with serial 0 when there is none
    function response_t egress_header(longint now, logic [127:0] header);
      response_t response;
      int found;
      int path;
      int sequence_number;
      int in_use;
      rrg_entry entry;
      found = -1;
      foreach (expected[position]) begin
        if (found < 0 && expected[position].qp == header[7:0] && expected[position].psn == header[31:8] &&
            expected[position].resend == header[111]) found = position;
      end
      if (found < 0) begin
        error($sformatf("egress at %0d header %h (QP %0d PSN %0d resend %0d) matches no accepted completion",
                        now, header, header[7:0], header[31:8], header[111]));
        response.serial = 0;
        return response;
      end
      response = expected[found];
      expected.delete(found);
      if (header[63:32] != response.key) error($sformatf("egress at %0d QP %0d PSN %0d key %h, expected %h", now, response.qp, response.psn, header[63:32], response.key));
      if (header[83:64] != 20'(response.offset)) error($sformatf("egress at %0d QP %0d PSN %0d offset %0d, expected %0d", now, response.qp, response.psn, header[83:64], response.offset));
      if (header[90:84] != 7'(response.beats)) error($sformatf("egress at %0d QP %0d PSN %0d beats %0d, expected %0d", now, response.qp, response.psn, header[90:84], response.beats));
      if (header[127:112] != 0) error($sformatf("egress at %0d QP %0d PSN %0d drives reserved header bits %h", now, response.qp, response.psn, header[127:112]));
      path = int'(header[94:91]);
      sequence_number = int'(header[110:95]);
      if (!path_set[response.set][path]) error($sformatf("egress at %0d QP %0d PSN %0d on path %0d outside set %0d (%h)", now, response.qp, response.psn, path, response.set, path_set[response.set]));
      if (sequence_number != sequence_next[path]) error($sformatf("egress at %0d path %0d sequence_number %0d, expected %0d", now, path, sequence_number, sequence_next[path]));
      in_use = (sequence_number - 1 - echo[path] + 65536) % 65536;
      if (in_use == 0) busy_since[path] = now - 8;
      if (in_use >= path_limit[path]) begin
        longint base;
        base = (echo_time[path] > busy_since[path]) ? echo_time[path] : busy_since[path];
        if (now - base >= longint'(rto - 1) * longint'(tick + 1) - 8) begin
          echo[path] = (sequence_number - 1 + 65536) % 65536;
          echo_time[path] = now;
          refills++;
        end else begin
          error($sformatf("egress at %0d path %0d used with %0d responses outstanding, limit %0d, last echo at %0d",
                          now, path, in_use, path_limit[path], echo_time[path]));
        end
      end
      // with credit to spare on every path of the set, the next path of the set after the previous pick
      if (last_set == response.set && roomy(response.set)) begin
        int next;
        next = last_path;
        for (int step = 1; step <= PATHS; step++) begin
          if (path_set[response.set][(last_path + step) % PATHS]) begin
            next = (last_path + step) % PATHS;
            break;
          end
        end
        round_robin_checks++;
        if (path != next) error($sformatf("egress at %0d QP %0d PSN %0d on path %0d, round robin after path %0d gives %0d",
                                          now, response.qp, response.psn, path, last_path, next));
      end
      last_set = response.set;
      last_path = path;
      sequence_next[path] = (sequence_number + 1) % 65536;
      path_count[path]++;
      responses++;
      if (measure_latency && now - response.accepted > worst_latency) worst_latency = now - response.accepted;
      if (by_serial.exists(response.serial)) begin
        entry = by_serial[response.serial];
        entry.responses[response.index]++;
        if (!response.resend) entry.sent_sure[response.index] = now + SENT_SETTLE;
      end
      return response;
    endfunction

    function bit roomy(int set);
      for (int path = 0; path < PATHS; path++) begin
        if (path_set[set][path] && (sequence_next[path] - 1 - echo[path] + 65536) % 65536 + 4 > path_limit[path]) return 0;
      end
      return 1;
    endfunction

    // ABORTS
    function void abort_start(bit [7:0] qp, longint now);
      rrg_entry entry;
      entry = live_entry(qp);
      if (entry == null || entry.state != ENTRY_LIVE || entry.maybe_free()) return;
      entry.state = ENTRY_ABORTING;
      entry.abort_start = now;
    endfunction

    function void abort_done(bit [7:0] qp, longint now);
      rrg_entry entry;
      entry = live_entry(qp);
      if (entry == null || entry.state != ENTRY_ABORTING || entry.abort_done >= 0) return;
      entry.abort_done = now;
      for (int slot = 0; slot < 256; slot++) begin
        entry.must[slot] = 0;
        entry.candidate[slot] = 0;
      end
      entry.update_closing(now);
    endfunction

    // the bench saw the retry limit end the entry in ABORT_STATUS
    function void retry_abort_seen(bit [7:0] qp, longint now);
      rrg_entry entry;
      entry = live_entry(qp);
      if (entry == null) return;
      if (entry.state == ENTRY_LIVE) begin
        entry.state = ENTRY_ABORTING;
        entry.abort_start = now;
        entry.abort_done = now;
      end
      entry.aborted_seen = 1;
      for (int slot = 0; slot < 256; slot++) begin
        entry.must[slot] = 0;
        entry.candidate[slot] = 0;
      end
      entry.update_closing(now);
    endfunction

    // PERIODIC CHECKS
    function void check_picks(longint now);
      foreach (entry_of[qp]) begin
        rrg_entry entry;
        entry = entry_of[qp];
        if (entry.state == ENTRY_LIVE) begin
          for (int slot = entry.cursor + 1; slot < entry.count; slot++) begin
            if (entry.must[slot] && !entry.acked[slot] &&
                (now - entry.must_time[slot]) - (low_cycles - entry.must_low[slot]) > PICK_SLACK) begin
              error($sformatf("QP %0d PSN %0d has been a resend candidate since %0d and was not read again",
                              qp, entry.psn_of(slot), entry.must_time[slot]));
              entry.must[slot] = 0;
            end
          end
        end
      end
    endfunction

    // READs still unresolved were dropped
    function void settle_tentative();
      read_drops += tentative.size();
      tentative.delete();
    endfunction

    // every read answered and every response out
    function bit quiet();
      foreach (expected[position]) if (!expected[position].optional) return 0;
      return read_of.size() == 0;
    endfunction

    function int optional_missing();
      int missing;
      missing = 0;
      foreach (expected[position]) if (expected[position].optional) missing++;
      return missing;
    endfunction

    function void final_check();
      foreach (expected[position]) begin
        if (!expected[position].optional) begin
          error($sformatf("completion of QP %0d PSN %0d accepted at %0d never left as a response",
                          expected[position].qp, expected[position].psn, expected[position].accepted));
        end
      end
    endfunction
  endclass

endpackage
