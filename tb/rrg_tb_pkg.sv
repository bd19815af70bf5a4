`timescale 1ns/1ps

package rrg_tb_pkg;
  import rrg_model_pkg::*;

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same sequence_number for a seed.
  class rrg_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return range(0, 999) < per_mille;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int word = 0; word < 16; word++) value[32*word +: 32] = next();
      return value;
    endfunction
  endclass

  // HOST MEMORY
  typedef struct {
    bit [47:0] address;
    int        beats;
    bit [7:0]  tag;
    bit [2:0]  generation;
    bit [7:0]  qp;
    bit        resend;
    longint    issued;
    longint    due;
    int        beats_sent;            // beats framed by sop and eop
    int        beats_field;           // beat count in the sideband
    bit        error;
    bit        stale;                 // issued before a core reset
    bit        allowed;               // sent even where a hold applies
  } host_read_t;

  typedef struct {
    bit [7:0]  qp;
    bit [47:0] address;               // 0 for every address of the QP
    int        resend;                // 0 first read, 1 resend, 2 either
  } host_hold_t;

  typedef struct {
    bit [7:0]  qp;
    bit [47:0] address;
    int        kind;                  // 1 one beat too many, 2 error bit
  } host_fault_t;

  class rrg_host;
    rrg_random   random;
    host_read_t  pending[$];
    host_hold_t  holds[$];
    host_fault_t faults[$];
    int          delay_min;
    int          delay_max;
    int          gap_per_mille;
    bit          hold_all;
    bit          hold_stale;
    int          served;
    int          faults_applied;

    function new(rrg_random random);
      this.random = random;
      delay_min = 10;
      delay_max = 40;
      gap_per_mille = 0;
      hold_all = 0;
      hold_stale = 0;
      served = 0;
      faults_applied = 0;
    endfunction

    function void request(longint now, logic [95:0] data);
      host_read_t read;
      read.address = data[47:0];
      read.beats = int'(data[54:48]);
      read.tag = data[62:55];
      read.generation = data[65:63];
      read.qp = data[73:66];
      read.resend = data[74];
      read.issued = now;
      read.due = now + random.range(delay_min, delay_max);
      read.beats_sent = read.beats;
      read.beats_field = read.beats;
      read.error = 0;
      read.stale = 0;
      read.allowed = 0;
      foreach (faults[position]) begin
        if (faults[position].qp == read.qp && faults[position].address == read.address && !read.resend) begin
          if (faults[position].kind == 1) begin
            read.beats_sent = read.beats + 1;
            read.beats_field = read.beats + 1;
          end else begin
            read.error = 1;
          end
          faults.delete(position);
          faults_applied++;
          break;
        end
      end
      pending.push_back(read);
    endfunction

    function bit held(host_read_t read);
      if (read.allowed) return 0;
      if (hold_all) return 1;
      if (read.stale && hold_stale) return 1;
      foreach (holds[position]) begin
        if (holds[position].qp == read.qp &&
            (holds[position].address == 0 || holds[position].address == read.address) &&
            (holds[position].resend == 2 || holds[position].resend == int'(read.resend))) return 1;
      end
      return 0;
    endfunction

    // index of the completion to send next, or -1
    function int choose(longint now);
      int chosen;
      chosen = -1;
      foreach (pending[position]) begin
        if (pending[position].due <= now && !held(pending[position])) begin
          if (chosen < 0 || pending[position].due < pending[chosen].due) chosen = position;
        end
      end
      return chosen;
    endfunction

    function void core_reset();
      foreach (pending[position]) pending[position].stale = 1;
    endfunction

    function void release_qp(bit [7:0] qp);
      for (int position = holds.size() - 1; position >= 0; position--) begin
        if (holds[position].qp == qp) holds.delete(position);
      end
    endfunction

    function void hold(bit [7:0] qp, bit [47:0] address, int resend);
      host_hold_t rule;
      rule.qp = qp;
      rule.address = address;
      rule.resend = resend;
      holds.push_back(rule);
    endfunction

    function void release_rule(bit [7:0] qp, bit [47:0] address, int resend);
      for (int position = holds.size() - 1; position >= 0; position--) begin
        if (holds[position].qp == qp && holds[position].address == address && holds[position].resend == resend) holds.delete(position);
      end
    endfunction

    function void fault(bit [7:0] qp, bit [47:0] address, int kind);
      host_fault_t rule;
      rule.qp = qp;
      rule.address = address;
      rule.kind = kind;
      faults.push_back(rule);
    endfunction

    // lets the oldest held completion of a QP go
    function bit let_one(bit [7:0] qp);
      foreach (pending[position]) begin
        if (pending[position].qp == qp && !pending[position].allowed && !pending[position].stale) begin
          pending[position].allowed = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function int count_qp(bit [7:0] qp);
      int found;
      found = 0;
      foreach (pending[position]) if (pending[position].qp == qp && !pending[position].stale) found++;
      return found;
    endfunction
  endclass

  // REQUESTER AND NETWORK
  typedef struct {
    bit [7:0]  qp;
    bit [23:0] psn;
    int        path;
    int        sequence_number;
    bit        resend;
    longint    due;
  } delivery_t;

  typedef struct {
    bit [7:0]  qp;
    bit [23:0] psn;
    int        times;                 // responses of this PSN still to lose
    bit        originals_only;
  } loss_t;

  typedef struct {
    bit [7:0]  qp;
    bit [23:0] psn;
    int        delay;
  } lateness_t;

  typedef struct {
    logic [127:0] data;
    longint       not_before;
  } record_t;

  class rrg_operation;
    bit [7:0]  qp;
    bit [23:0] first;
    int        count;
    bit        received[256];
    bit        nak_sent[256];
    int        cumulative;            // index, -1 before the first PSN
    int        highest;
    int        arrivals;
    longint    done;                  // time the last PSN arrived, -1 before

    function new(bit [7:0] qp, bit [23:0] first, int count);
      this.qp = qp;
      this.first = first;
      this.count = count;
      cumulative = -1;
      highest = -1;
      arrivals = 0;
      done = -1;
      for (int index = 0; index < 256; index++) begin
        received[index] = 0;
        nak_sent[index] = 0;
      end
    endfunction
  endclass

  class rrg_requester;
    rrg_random     random;
    rrg_operation  operation_of[int];
    delivery_t     network[$];
    record_t       records[$];
    loss_t         losses[$];
    lateness_t     latenesses[$];
    int            path_delay[PATHS];
    int            jitter;
    longint        path_last_due[PATHS];
    int            path_loss[PATHS];          // responses still to lose on each path
    bit            path_loss_originals[PATHS];
    int            path_drop_period[PATHS];   // lose every n-th first send on a path
    int            path_drop_left[PATHS];
    int            path_seen[PATHS];
    int            loss_per_mille;
    bit            gone[256];                 // requester went away, nothing arrives
    bit            manual[256];               // responses arrive, the test writes the records
    bit            use_nak[256];
    int            sack_every;                // 0: SACK only on a gap
    int            burst_every;               // extra duplicate ACKs, back to back
    int            burst_length;
    int            lost;
    int            delivered;
    int            deliveries_of[int];        // by {qp, psn}

    function new(rrg_random random);
      this.random = random;
      for (int path = 0; path < PATHS; path++) begin
        path_delay[path] = 20;
        path_last_due[path] = 0;
        path_loss[path] = 0;
        path_loss_originals[path] = 0;
        path_drop_period[path] = 0;
        path_drop_left[path] = 0;
        path_seen[path] = 0;
      end
      for (int qp = 0; qp < 256; qp++) begin
        gone[qp] = 0;
        manual[qp] = 0;
        use_nak[qp] = 0;
      end
      jitter = 0;
      loss_per_mille = 0;
      sack_every = 0;
      burst_every = 0;
      burst_length = 0;
      lost = 0;
      delivered = 0;
    endfunction

    function void start(bit [7:0] qp, bit [23:0] first, int count);
      rrg_operation operation;
      operation = new(qp, first, count);
      operation_of[qp] = operation;
    endfunction

    function void send(longint now, logic [127:0] data);
      record_t record;
      record.data = data;
      record.not_before = now;
      records.push_back(record);
    endfunction

    function void lose(bit [7:0] qp, bit [23:0] psn, int times, bit originals_only);
      loss_t loss;
      loss.qp = qp;
      loss.psn = psn;
      loss.times = times;
      loss.originals_only = originals_only;
      losses.push_back(loss);
    endfunction

    function void delay(bit [7:0] qp, bit [23:0] psn, int cycles);
      lateness_t lateness;
      lateness.qp = qp;
      lateness.psn = psn;
      lateness.delay = cycles;
      latenesses.push_back(lateness);
    endfunction

    // a whole response left egress
    function void response(longint now, bit [7:0] qp, bit [23:0] psn, int path, int sequence_number, bit resend);
      delivery_t item;
      int extra;
      bit drop;
      drop = gone[qp];
      if (!resend) path_seen[path]++;
      if (!drop && !resend && path_drop_period[path] > 0 && path_drop_left[path] > 0 &&
          path_seen[path] % path_drop_period[path] == 0) begin
        path_drop_left[path]--;
        drop = 1;
      end
      if (!drop && path_loss[path] > 0 && (!resend || !path_loss_originals[path])) begin
        path_loss[path]--;
        drop = 1;
      end
      foreach (losses[position]) begin
        if (!drop && losses[position].qp == qp && losses[position].psn == psn && losses[position].times > 0 &&
            (!resend || !losses[position].originals_only)) begin
          losses[position].times--;
          drop = 1;
        end
      end
      if (!drop && loss_per_mille > 0 && random.chance(loss_per_mille)) drop = 1;
      if (drop) begin
        lost++;
        return;
      end
      extra = 0;
      foreach (latenesses[position]) begin
        if (latenesses[position].qp == qp && latenesses[position].psn == psn) begin
          extra = latenesses[position].delay;
          latenesses.delete(position);
          break;
        end
      end
      item.qp = qp;
      item.psn = psn;
      item.path = path;
      item.sequence_number = sequence_number;
      item.resend = resend;
      item.due = now + path_delay[path] + random.range(0, jitter);
      // a path keeps its own order, a late packet holds nothing behind it
      if (extra == 0) begin
        if (item.due < path_last_due[path]) item.due = path_last_due[path];
        path_last_due[path] = item.due;
      end else begin
        item.due = item.due + extra;
      end
      network.push_back(item);
    endfunction

    function logic [16:0] spare();
      return 17'(random.next());
    endfunction

    function void arrive(longint now, delivery_t item);
      rrg_operation operation;
      int index;
      bit gap;
      logic [127:0] data;
      delivered++;
      if (deliveries_of.exists(int'({item.qp, item.psn}))) deliveries_of[int'({item.qp, item.psn})]++;
      else deliveries_of[int'({item.qp, item.psn})] = 1;
      if (!operation_of.exists(item.qp)) return;
      operation = operation_of[item.qp];
      index = psn_sdiff(item.psn, operation.first);
      if (index < 0 || index >= operation.count) return;
      if (!operation.received[index]) begin
        operation.received[index] = 1;
        operation.arrivals++;
        if (index > operation.highest) operation.highest = index;
        while (operation.cumulative + 1 < operation.count && operation.received[operation.cumulative + 1])
          operation.cumulative++;
        if (operation.cumulative == operation.count - 1 && operation.done < 0) operation.done = now;
      end
      if (manual[item.qp]) return;
      gap = operation.highest > operation.cumulative;
      if (!gap && (sack_every == 0 || random.range(1, sack_every) != 1)) begin
        data = ack_record(KIND_ACK, item.qp, psn_add(operation.first, operation.cumulative), 24'h0, 32'h0,
                          1'b1, 4'(item.path), 16'(item.sequence_number), spare());
        data[57:34] = 24'(random.next());
        data[89:58] = random.next();
      end else if (gap && use_nak[item.qp] && !operation.nak_sent[operation.cumulative + 1]) begin
        operation.nak_sent[operation.cumulative + 1] = 1;
        data = ack_record(KIND_NAK, item.qp, psn_add(operation.first, operation.cumulative + 1), 24'h0, 32'h0,
                          1'b1, 4'(item.path), 16'(item.sequence_number), spare());
        data[57:34] = 24'(random.next());
        data[89:58] = random.next();
      end else begin
        bit [23:0] block;
        bit [31:0] mask;
        block = {item.psn[23:5], 5'b0};
        mask = 0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          int slot;
          slot = psn_sdiff(psn_add(block, bit_index), operation.first);
          if (slot >= 0 && slot < operation.count && operation.received[slot]) mask[bit_index] = 1;
        end
        block[4:0] = 5'(random.next());
        data = ack_record(KIND_SACK, item.qp, psn_add(operation.first, operation.cumulative), block, mask,
                          1'b1, 4'(item.path), 16'(item.sequence_number), spare());
      end
      send(now, data);
      if (burst_every > 0 && random.range(1, burst_every) == 1) begin
        for (int repeat_index = 0; repeat_index < burst_length; repeat_index++) begin
          data = ack_record(KIND_ACK, item.qp, psn_add(operation.first, operation.cumulative), 24'h0, 32'h0,
                            1'b0, 4'h0, 16'h0, spare());
          send(now, data);
        end
      end
    endfunction

    // deliver what is due
    function void step(longint now);
      for (int position = 0; position < network.size(); ) begin
        if (network[position].due <= now) begin
          delivery_t item;
          item = network[position];
          network.delete(position);
          arrive(now, item);
        end else begin
          position++;
        end
      end
    endfunction

    function int deliveries(bit [7:0] qp, bit [23:0] psn);
      if (deliveries_of.exists(int'({qp, psn}))) return deliveries_of[int'({qp, psn})];
      return 0;
    endfunction

    function bit finished(bit [7:0] qp);
      if (!operation_of.exists(qp)) return 1;
      return operation_of[qp].done >= 0;
    endfunction

    function void core_reset();
      network.delete();
      records.delete();
      operation_of.delete();
    endfunction
  endclass

endpackage
