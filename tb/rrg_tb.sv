`timescale 1ns/1ps

module rrg_tb;
  import rrg_model_pkg::*;
  import rrg_tb_pkg::*;

  // CLOCKS
  real  core_period;
  real  rx_period;
  real  reg_period;
  logic clk_core;
  logic clk_rx;
  logic clk_reg;

  initial begin
    core_period = 1.176;
    rx_period = 1.111;
    reg_period = 10.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_rx = 0;
    #0.31;
    forever #(rx_period / 2.0) clk_rx = ~clk_rx;
  end

  initial begin
    clk_reg = 0;
    #0.77;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // DUT PORTS
  logic          rst_core_n;
  logic          rst_reg_n;
  logic          rst_rx_n;
  logic          cmp_valid;
  logic          cmp_ready;
  logic [511:0]  cmp_data;
  logic [63:0]   cmp_side;
  logic          rdreq_valid;
  logic          rdreq_ready;
  logic [95:0]   rdreq_data;
  logic          ack_valid;
  logic          ack_ready;
  logic [127:0]  ack_data;
  logic          egr_valid;
  logic          egr_ready;
  logic          egr_sop;
  logic          egr_eop;
  logic [511:0]  egr_data;
  logic [127:0]  egr_hdr;
  logic          rx_in_valid;
  logic [575:0]  rx_in_data;
  logic          rx_out_valid;
  logic [575:0]  rx_out_data;
  logic          reg_psel;
  logic          reg_penable;
  logic          reg_pwrite;
  logic [11:0]   reg_paddr;
  logic [31:0]   reg_pwdata;
  logic [31:0]   reg_prdata;
  logic          reg_pready;
  logic          reg_pslverr;
  logic          scan_en;
  logic [18:0]   scan_in;
  logic [18:0]   scan_out;

  rrg dut (.*);

  // BENCH OBJECTS
  string         test_name;
  int            seed;
  longint        trace_from;                  // link events between these cycles are printed
  longint        trace_to;
  rrg_random     random;
  rrg_model      model;
  rrg_host       host;
  rrg_requester  requester;
  int            bench_errors;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %s", text);
  endfunction

  initial begin
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace_from = -1;
    trace_to = -1;
    if ($value$plusargs("trace_from=%d", trace_from)) begin
    end
    if ($value$plusargs("trace_to=%d", trace_to)) begin
    end
    random = new(seed);
    model = new();
    host = new(random);
    requester = new(random);
    bench_errors = 0;
  end

  // STATIC INPUTS
  initial begin
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_rx_n = 0;
    reg_psel = 0;
    reg_penable = 0;
    reg_pwrite = 0;
    reg_paddr = '0;
    reg_pwdata = '0;
  end

  // CORE DOMAIN STATE
  longint        cycle;
  int            release_count;
  bit            core_reset_seen;
  bit            core_low_before;
  bit            core_active;
  int            core_resets;

  // completion driver
  bit            cmp_presenting;
  host_read_t    cmp_current;
  int            cmp_beat;
  logic          cmp_valid_next;
  logic [511:0]  cmp_data_next;
  logic [63:0]   cmp_side_next;
  longint        cmp_first_after_reset;

  // record driver
  logic          ack_valid_next;
  logic [127:0]  ack_data_next;
  bit [7:0]      last_record_qp;
  longint        last_record_cycle;
  bit            record_since_reset;
  longint        ready_cycle [2];              // last two cycles with ack_ready high, newest first
  bit            ready_taken [2];              // a record was accepted in that cycle
  bit            ready_switched [2];           // on a QP other than that of the record accepted before it
  int            ack_ready_lows;
  int            ack_ready_chained;            // lows that followed a record which had itself waited
  longint        ack_first_after_reset;
  int            records_accepted;

  // read requests
  logic          rdreq_ready_next;
  longint        rdreq_low_until;
  int            rdreq_ready_per_mille;
  longint        rdreq_valid_since;
  logic [95:0]   rdreq_held;
  bit            rdreq_waiting;
  int            reads_seen;
  longint        last_resend_cycle;
  bit [47:0]     last_resend_address;

  // egress
  logic          egr_ready_next;
  int            egr_ready_per_mille;
  longint        egr_low_until;
  bit            egress_open;
  response_t     egress_response;
  logic [127:0]  egress_header;
  int            egress_beat;
  logic [127:0]  egr_hdr_held;
  bit            egr_waiting;
  longint        egress_beats;
  longint        egress_first;
  longint        egress_last;
  longint        window_start;
  longint        window_stop;
  longint        window_beats;
  bit            window_open;

  initial begin
    cycle = 0;
    release_count = 0;
    core_reset_seen = 0;
    core_low_before = 0;
    core_active = 0;
    core_resets = 0;
    cmp_presenting = 0;
    cmp_beat = 0;
    cmp_valid_next = 0;
    cmp_data_next = '0;
    cmp_side_next = '0;
    cmp_first_after_reset = -1;
    ack_valid_next = 0;
    ack_data_next = '0;
    last_record_qp = 0;
    last_record_cycle = -10;
    record_since_reset = 0;
    ack_ready_lows = 0;
    ack_ready_chained = 0;
    ack_first_after_reset = -1;
    records_accepted = 0;
    rdreq_ready_next = 1;
    rdreq_low_until = 0;
    rdreq_ready_per_mille = 1000;
    rdreq_valid_since = 0;
    rdreq_held = '0;
    rdreq_waiting = 0;
    reads_seen = 0;
    last_resend_cycle = -1;
    last_resend_address = 0;
    egr_ready_next = 1;
    egr_ready_per_mille = 1000;
    egr_low_until = 0;
    egress_open = 0;
    egress_beat = 0;
    egress_header = '0;
    egr_hdr_held = '0;
    egr_waiting = 0;
    egress_beats = 0;
    egress_first = -1;
    egress_last = -1;
    window_start = -1;
    window_stop = -1;
    window_beats = 0;
    window_open = 0;
    cmp_valid = 0;
    cmp_data = '0;
    cmp_side = '0;
    ack_valid = 0;
    ack_data = '0;
    rdreq_ready = 1;
    egr_ready = 1;
  end

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  // CORE RESET EVENT
  function automatic void core_reset_event();
    core_resets++;
    model.core_reset(cycle);
    host.core_reset();
    requester.core_reset();
    if (cmp_presenting && cmp_beat > 0) begin
      cmp_presenting = 0;
      cmp_valid_next = 0;
    end else if (cmp_presenting) begin
      cmp_current.stale = 1;
    end
    if (ack_valid_next) ack_valid_next = 0;
    record_since_reset = 0;
    last_record_cycle = -10;
    for (int age = 0; age < 2; age++) begin
      ready_cycle[age] = -10;
      ready_taken[age] = 0;
      ready_switched[age] = 0;
    end
    egress_open = 0;
    watch_open = 0;
    egr_waiting = 0;
    rdreq_waiting = 0;
    cmp_first_after_reset = -1;
    ack_first_after_reset = -1;
  endfunction

  // CORE DOMAIN ENGINE
  always @(posedge clk_core) begin
    bit held_low;
    cycle++;
    model.trace = tracing();
    if (rdreq_ready_next !== 1'b1) model.low_cycles++;

    // reset window
    held_low = 0;
    if (rst_core_n === 1'b0) begin
      if (!core_low_before) core_reset_event();
      else held_low = 1;
      core_low_before = 1;
      core_reset_seen = 1;
      release_count = 0;
    end else begin
      core_low_before = 0;
      if (release_count < 1000000) release_count++;
    end
    core_active = core_reset_seen && rst_core_n === 1'b1 && release_count >= 3;
    // the link outputs are low from the first edge with the reset low to the third edge after it rises
    if (held_low || (core_reset_seen && rst_core_n === 1'b1 && release_count <= 3)) begin
      if (cmp_ready !== 1'b0 || ack_ready !== 1'b0 || rdreq_valid !== 1'b0 || egr_valid !== 1'b0) begin
        fail($sformatf("core reset at %0d: cmp_ready %b ack_ready %b rdreq_valid %b egr_valid %b, all must be low",
                       cycle, cmp_ready, ack_ready, rdreq_valid, egr_valid));
      end
    end
    if (core_reset_seen && rst_core_n === 1'b1 && release_count == 4 && (cmp_ready !== 1'b1 || ack_ready !== 1'b1)) begin
      fail($sformatf("core reset: cmp_ready %b ack_ready %b at the fourth edge after the release, both must be high",
                     cmp_ready, ack_ready));
    end
    if (core_active && $isunknown({cmp_ready, ack_ready, rdreq_valid, egr_valid})) begin
      fail($sformatf("control output unknown at %0d: cmp_ready %b ack_ready %b rdreq_valid %b egr_valid %b",
                     cycle, cmp_ready, ack_ready, rdreq_valid, egr_valid));
    end

    if (core_active) begin
      // records
      if (tracing() && ack_valid_next) begin
        $display("%0d ack %s qp %0d psn %h ready %b data %h", cycle, kind_name(ack_data_next[1:0]), ack_data_next[9:2],
                 ack_data_next[33:10], ack_ready, ack_data_next);
      end
      if (tracing() && cmp_valid_next) begin
        $display("%0d cmp beat %0d tag %0d ready %b", cycle, cmp_beat, cmp_current.tag, cmp_ready);
      end
      if (tracing() && rdreq_valid === 1'b1) begin
        $display("%0d rdreq %h ready %b", cycle, rdreq_data, rdreq_ready_next);
      end
      if (tracing() && egr_valid === 1'b1) begin
        $display("%0d egress sop %b eop %b hdr %h ready %b", cycle, egr_sop, egr_eop, egr_hdr, egr_ready_next);
      end
      // ack_ready may be low for one cycle after records accepted in its last two high cycles, the first on a new QP
      if (release_count >= 4 && ack_ready !== 1'b1) begin
        ack_ready_lows++;
        if (ready_cycle[1] != cycle - 2) ack_ready_chained++;
        if (!(ready_cycle[0] == cycle - 1 && ready_taken[0] && ready_taken[1] && ready_switched[1])) begin
          fail($sformatf("ack_ready %b at %0d, after ack_ready high at %0d (record %b, new QP %b) and %0d (record %b, new QP %b)",
                         ack_ready, cycle, ready_cycle[0], ready_taken[0], ready_switched[0], ready_cycle[1],
                         ready_taken[1], ready_switched[1]));
        end
      end
      if (ack_ready === 1'b1) begin
        ready_cycle[1] = ready_cycle[0];
        ready_taken[1] = ready_taken[0];
        ready_switched[1] = ready_switched[0];
        ready_cycle[0] = cycle;
        ready_taken[0] = ack_valid_next;
        ready_switched[0] = ack_valid_next && record_since_reset && ack_data_next[9:2] != last_record_qp;
      end
      if (ack_valid_next && ack_ready === 1'b1) begin
        model.record(cycle, ack_data_next);
        if (ack_first_after_reset < 0) ack_first_after_reset = cycle;
        last_record_qp = ack_data_next[9:2];
        last_record_cycle = cycle;
        record_since_reset = 1;
        records_accepted++;
        ack_valid_next = 0;
      end

      // completions
      if (cmp_presenting && cmp_valid_next && cmp_ready === 1'b1) begin
        if (cmp_beat == 0) begin
          model.completion(cycle, cmp_side_next, cmp_current.beats_sent);
          if (cmp_first_after_reset < 0) cmp_first_after_reset = cycle;
        end
        cmp_beat++;
        cmp_valid_next = 0;
        if (cmp_beat == cmp_current.beats_sent) begin
          cmp_presenting = 0;
          host.served++;
        end
      end

      // read requests
      if (rdreq_valid === 1'b1) begin
        if (!rdreq_waiting) rdreq_valid_since = cycle;
        else if (rdreq_data !== rdreq_held) fail($sformatf("rdreq_data changed at %0d before its transfer", cycle));
        if (rdreq_ready_next === 1'b1) begin
          model.read_request(cycle, rdreq_data, rdreq_valid_since);
          host.request(cycle, rdreq_data);
          if (watch_on) watch_read();
          reads_seen++;
          if (rdreq_data[74]) begin
            last_resend_cycle = cycle;
            last_resend_address = rdreq_data[47:0];
          end
          rdreq_waiting = 0;
        end else begin
          rdreq_waiting = 1;
          rdreq_held = rdreq_data;
        end
      end else if (rdreq_waiting) begin
        fail($sformatf("rdreq_valid fell at %0d before its transfer", cycle));
        rdreq_waiting = 0;
      end

      // egress
      if (egr_valid === 1'b1) begin
        if (egr_waiting && egr_hdr !== egr_hdr_held) fail($sformatf("egr_hdr changed at %0d before its transfer", cycle));
        if (egr_ready_next === 1'b1) begin
          egress_transfer();
          egr_waiting = 0;
        end else begin
          egr_waiting = 1;
          egr_hdr_held = egr_hdr;
        end
      end else if (egr_waiting) begin
        fail($sformatf("egr_valid fell at %0d before its transfer", cycle));
        egr_waiting = 0;
      end
    end

    requester.step(cycle);
    if (cycle % 32 == 0) model.check_picks(cycle);

    // next inputs
    if (!ack_valid_next && requester.records.size() > 0 && requester.records[0].not_before <= cycle) begin
      record_t record;
      record = requester.records.pop_front();
      ack_valid_next = 1;
      ack_data_next = record.data;
    end
    if (!cmp_presenting) begin
      int chosen;
      chosen = host.choose(cycle);
      if (chosen >= 0 && !(host.gap_per_mille > 0 && random.chance(host.gap_per_mille))) begin
        cmp_current = host.pending[chosen];
        host.pending.delete(chosen);
        cmp_presenting = 1;
        cmp_beat = 0;
      end
    end
    if (cmp_presenting && !cmp_valid_next) begin
      if (cmp_beat == 0 || !(host.gap_per_mille > 0 && random.chance(host.gap_per_mille))) begin
        cmp_valid_next = 1;
        cmp_data_next = host_beat(cmp_current.address + 48'(64 * cmp_beat));
        if (cmp_beat == 0) begin
          cmp_side_next = sideband(1'b1, cmp_current.beats_sent == 1, cmp_current.tag, cmp_current.generation,
                                   cmp_current.beats_field, cmp_current.error, 43'({random.next(), random.next()}));
        end else begin
          // fields past the first beat are not read, so they carry noise
          cmp_side_next = {random.next(), random.next()};
          cmp_side_next[0] = 1'b0;
          cmp_side_next[1] = (cmp_beat == cmp_current.beats_sent - 1);
        end
      end
    end
    rdreq_ready_next = (cycle < rdreq_low_until) ? 1'b0 :
                       (rdreq_ready_per_mille >= 1000) ? 1'b1 : random.chance(rdreq_ready_per_mille);
    egr_ready_next = (cycle < egr_low_until) ? 1'b0 :
                     (egr_ready_per_mille >= 1000) ? 1'b1 : random.chance(egr_ready_per_mille);
  end

  always @(negedge clk_core) begin
    cmp_valid <= cmp_valid_next;
    cmp_data <= cmp_data_next;
    cmp_side <= cmp_side_next;
    ack_valid <= ack_valid_next;
    ack_data <= ack_data_next;
    rdreq_ready <= rdreq_ready_next;
    egr_ready <= egr_ready_next;
  end

  // EGRESS CHECKER
  function automatic void egress_transfer();
    if (watch_on) watch_egress();
    egress_beats++;
    if (egress_first < 0) egress_first = cycle;
    egress_last = cycle;
    if (window_open) window_beats++;
    if (egr_sop === 1'b1) begin
      if (egress_open) fail($sformatf("egress sop at %0d inside a response", cycle));
      egress_response = model.egress_header(cycle, egr_hdr);
      egress_header = egr_hdr;
      egress_beat = 0;
      egress_open = 1;
    end else if (!egress_open) begin
      fail($sformatf("egress beat at %0d without a sop", cycle));
      return;
    end
    if (egr_hdr !== egress_header) fail($sformatf("egr_hdr changed inside the response at %0d", cycle));
    if (egress_response.serial != 0) begin
      logic [511:0] expected_beat;
      expected_beat = host_beat(egress_response.address + 48'(64 * egress_beat));
      if (egr_data !== expected_beat) begin
        fail($sformatf("egress data at %0d QP %0d PSN %0d beat %0d differs from host memory",
                       cycle, egress_response.qp, egress_response.psn, egress_beat));
      end
      if ((egr_eop === 1'b1) != (egress_beat == egress_response.beats - 1)) begin
        fail($sformatf("egr_eop %b at %0d on beat %0d of %0d", egr_eop, cycle, egress_beat, egress_response.beats));
      end
    end
    egress_beat++;
    if (egr_eop === 1'b1) begin
      egress_open = 0;
      if (egress_response.serial != 0) begin
        requester.response(cycle, egress_response.qp, egress_response.psn, int'(egress_header[94:91]),
                           int'(egress_header[110:95]), egress_response.resend);
      end
    end
  endfunction

  // WATCHED QP
  // Every host read of the watched QP must lie on a PSN of its READ, and every response must carry the header and
  // data of its own PSN. MTU code 0 is taken, so PSN index i lies at the READ's address plus 256 i.
  bit            watch_on;
  string         watch_name;
  bit [7:0]      watch_qp;
  bit [23:0]     watch_first;
  int            watch_count;
  bit [47:0]     watch_address;
  bit [31:0]     watch_key;
  int            watch_reads;
  int            watch_responses;
  bit            watch_open;                  // a response of the QP with a valid header is under way
  int            watch_index;
  int            watch_beat;

  initial begin
    watch_on = 0;
    watch_open = 0;
  end

  function automatic void start_watch(string name, bit [7:0] qp, bit [23:0] first, int count, bit [47:0] address,
                                      bit [31:0] key);
    watch_name = name;
    watch_qp = qp;
    watch_first = first;
    watch_count = count;
    watch_address = address;
    watch_key = key;
    watch_reads = 0;
    watch_responses = 0;
    watch_open = 0;
    watch_on = 1;
  endfunction

  function automatic void stop_watch();
    watch_on = 0;
  endfunction

  function automatic void watch_read();
    bit [47:0] offset;
    string kind;
    if (rdreq_data[73:66] != watch_qp) return;
    watch_reads++;
    offset = rdreq_data[47:0] - watch_address;
    kind = "first read";
    if (rdreq_data[74]) kind = "resend";
    if (offset[7:0] != 0 || offset >= 48'(256 * watch_count)) begin
      fail($sformatf("%s: %s of QP %0d at %0d reads host address %h, which is no PSN of its READ at %h", watch_name,
                     kind, watch_qp, cycle, rdreq_data[47:0], watch_address));
    end
  endfunction

  function automatic void watch_egress();
    bit [47:0] address;
    if (egr_sop === 1'b1) begin
      watch_open = egr_hdr[7:0] == watch_qp;
      watch_beat = 0;
      if (watch_open) begin
        watch_responses++;
        watch_index = psn_sdiff(egr_hdr[31:8], watch_first);
        if (watch_index < 0 || watch_index >= watch_count || egr_hdr[63:32] != watch_key ||
            egr_hdr[83:64] != 20'(256 * watch_index)) begin
          fail($sformatf("%s: response of QP %0d at %0d has PSN %0d, key %h and offset %0d, none of its READ's", watch_name,
                         watch_qp, cycle, egr_hdr[31:8], egr_hdr[63:32], egr_hdr[83:64]));
          watch_open = 0;
        end
      end
    end
    if (watch_open) begin
      address = watch_address + 48'(256 * watch_index + 64 * watch_beat);
      // the first wrong beat ends the checks of its response
      if (egr_data !== host_beat(address)) begin
        fail($sformatf("%s: response of QP %0d PSN %0d at %0d, beat %0d, does not carry the data of host address %h",
                       watch_name, watch_qp, egr_hdr[31:8], cycle, watch_beat, address));
        watch_open = 0;
      end
      watch_beat++;
    end
    if (egr_eop === 1'b1) watch_open = 0;
  endfunction

  // RECEIVE PASS-THROUGH
  logic          rx_valid_next;
  logic [575:0]  rx_data_next;
  int            rx_per_mille;
  bit            rx_stage_valid [2];
  logic [575:0]  rx_stage_data [2];
  bit            rx_known;
  longint        rx_beats_in;
  longint        rx_beats_out;
  longint        rx_cycle;
  longint        rx_first_after_reset;
  bit            rx_low_before;

  initial begin
    rx_valid_next = 0;
    rx_data_next = '0;
    rx_per_mille = 500;
    rx_stage_valid[0] = 0;
    rx_stage_valid[1] = 0;
    rx_stage_data[0] = '0;
    rx_stage_data[1] = '0;
    rx_known = 0;
    rx_beats_in = 0;
    rx_beats_out = 0;
    rx_cycle = 0;
    rx_first_after_reset = -1;
    rx_low_before = 0;
    rx_in_valid = 0;
    rx_in_data = '0;
  end

  always @(posedge clk_rx) begin
    rx_cycle++;
    if (rx_known) begin
      if (rx_out_valid !== rx_stage_valid[1]) begin
        fail($sformatf("rx_out_valid %b at rx cycle %0d, expected %b", rx_out_valid, rx_cycle, rx_stage_valid[1]));
      end else if (rx_stage_valid[1] && rx_out_data !== rx_stage_data[1]) begin
        fail($sformatf("rx_out_data at rx cycle %0d differs from the beat sent two cycles before", rx_cycle));
      end
      if (rx_out_valid === 1'b1) rx_beats_out++;
    end
    if (rst_rx_n === 1'b0) begin
      rx_stage_valid[0] = 0;
      rx_stage_valid[1] = 0;
      rx_known = 1;
      rx_low_before = 1;
    end else begin
      rx_stage_valid[1] = rx_stage_valid[0];
      rx_stage_data[1] = rx_stage_data[0];
      rx_stage_valid[0] = rx_in_valid;
      rx_stage_data[0] = rx_in_data;
      if (rx_in_valid === 1'b1) begin
        rx_beats_in++;
        if (rx_low_before) rx_first_after_reset = rx_cycle;
      end
      rx_low_before = 0;
    end
    rx_valid_next = random.chance(rx_per_mille);
    if (rx_valid_next) begin
      for (int word = 0; word < 18; word++) rx_data_next[32*word +: 32] = random.next();
    end
  end

  always @(negedge clk_rx) begin
    rx_in_valid <= rx_valid_next;
    rx_in_data <= rx_data_next;
  end

  // REGISTER PORT DRIVER
  bit            apb_busy;
  int            apb_timeouts;

  initial begin
    apb_busy = 0;
    apb_timeouts = 0;
  end

  // starts at the next clk_reg falling edge, or at once when now is set and the caller stands on one
  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] data_in,
                     output bit [31:0] data_out, output bit error_out, output bit abandoned,
                     input bit now = 0);
    int waited;
    while (apb_busy) @(negedge clk_reg);
    apb_busy = 1;
    if (!now) @(negedge clk_reg);
    data_out = 0;
    error_out = 0;
    abandoned = 0;
    reg_psel = 1;
    reg_penable = 0;
    reg_pwrite = write;
    reg_paddr = address;
    reg_pwdata = data_in;
    @(negedge clk_reg);
    reg_penable = 1;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        abandoned = 1;
        break;
      end
      if (reg_pready === 1'b1) begin
        data_out = reg_prdata;
        error_out = reg_pslverr;
        if ($isunknown(reg_prdata) && !write) fail($sformatf("register read of %h returned unknown bits %h", address, reg_prdata));
        if ($isunknown(reg_pslverr)) fail($sformatf("reg_pslverr unknown on the access to %h", address));
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h got no reg_pready in 400 cycles", address));
        apb_timeouts++;
        abandoned = 1;
        break;
      end
    end
    @(negedge clk_reg);
    reg_psel = 0;
    reg_penable = 0;
    apb_busy = 0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error_seen;
    bit abandoned;
    apb(1, address, data, ignored, error_seen, abandoned);
    if (error_seen || abandoned) fail($sformatf("register write %h <= %h ended with pslverr %b abandoned %b", address, data, error_seen, abandoned));
    else model.register_write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error_seen;
    bit abandoned;
    apb(0, address, 0, data, error_seen, abandoned);
    if (error_seen || abandoned) fail($sformatf("register read %h ended with pslverr %b abandoned %b", address, error_seen, abandoned));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // CORE CYCLES
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic send_record(logic [127:0] data);
    requester.send(cycle, data);
  endtask

  // SET-UP
  // context of each QP: base, address and key follow from its READ, MTU code and path set from here
  task automatic set_context(bit [7:0] qp, int mtu, int set);
    bit [119:0] word;
    word = {9'h0, 4'(set), 3'(mtu), 104'h0};
    if (model.ctx_data_register[0] != word[31:0]) reg_write(REG_CTX_DATA + 0, word[31:0]);
    if (model.ctx_data_register[1] != word[63:32]) reg_write(REG_CTX_DATA + 4, word[63:32]);
    if (model.ctx_data_register[2] != word[95:64]) reg_write(REG_CTX_DATA + 8, word[95:64]);
    if (model.ctx_data_register[3] != {8'h0, word[119:96]}) reg_write(REG_CTX_DATA + 12, {8'h0, word[119:96]});
    reg_write(REG_CTX_QP, {24'h0, qp});
    reg_write(REG_CTX_CMD, 2);
  endtask

  // a READ record for QP qp, starting the requester's view of it
  task automatic start_read(bit [7:0] qp, bit [23:0] first, int count, int last_beats, bit [47:0] address, bit [31:0] key);
    requester.start(qp, first, count);
    send_record(read_record(qp, first, count, last_beats, address, key));
  endtask

  function automatic bit [47:0] random_address(int mtu);
    bit [47:0] address;
    address = {random.next(), random.next()};
    address[5:0] = 0;
    return address;
  endfunction

  // waits for a READ on qp to be taken for sure, then sends it
  task automatic read_when_free(bit [7:0] qp, bit [23:0] first, int count, int last_beats, bit [47:0] address,
                                bit [31:0] key, int limit = 20000);
    longint start;
    start = cycle;
    while (!model.read_sure(qp, cycle)) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("QP %0d found no free entry in %0d cycles at %0d", qp, limit, cycle));
        return;
      end
    end
    start_read(qp, first, count, last_beats, address, key);
    // the READ must reach the model before the next decision
    while (requester.records.size() > 0 || ack_valid_next) cycles(1);
    cycles(1);
  endtask

  // STORED-BIT FLIPS
  // inverts bits of one stored word in the memory model whose instance name holds target
  task automatic flip_stored(string target, int address, bit [127:0] bits);
    rrg_sram_faults::target = target;
    rrg_sram_faults::address = address;
    rrg_sram_faults::flip = bits;
    rrg_sram_faults::asked++;
    repeat (2) @(negedge clk_core);
    if (rrg_sram_faults::done != rrg_sram_faults::asked) fail($sformatf("no memory named %s took the flip of word %0d", target, address));
    rrg_sram_faults::target = "";
  endtask

  // DRAIN
  function automatic bit settled();
    if (host.pending.size() != 0 || cmp_presenting) return 0;
    if (requester.network.size() != 0 || requester.records.size() != 0 || ack_valid_next) return 0;
    if (!model.quiet() || egress_open) return 0;
    foreach (requester.operation_of[qp]) if (!requester.finished(8'(qp))) return 0;
    foreach (model.entry_of[qp]) begin
      if (model.entry_of[qp].state != ENTRY_GONE && !model.entry_of[qp].can_end()) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit, string what);
    longint start;
    int quiet_cycles;
    start = cycle;
    quiet_cycles = 0;
    while (quiet_cycles < 100) begin
      cycles(1);
      if (settled()) quiet_cycles++;
      else quiet_cycles = 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not settle in %0d cycles (host %0d, network %0d, records %0d, reads out %0d, responses due %0d)",
                       what, limit, host.pending.size(), requester.network.size(), requester.records.size(),
                       model.read_of.size(), model.expected.size()));
        foreach (requester.operation_of[qp]) begin
          if (!requester.finished(8'(qp))) begin
            $display("  QP %0d: requester has cumulative index %0d of %0d", qp,
                     requester.operation_of[qp].cumulative, requester.operation_of[qp].count);
          end
        end
        foreach (model.entry_of[qp]) begin
          rrg_entry entry;
          entry = model.entry_of[qp];
          if (entry.state != ENTRY_GONE && !entry.can_end()) begin
            $display("  QP %0d entry %0d: cursor %0d of %0d, issued %0d, outstanding %0d, state %0d", qp, entry.serial,
                     entry.cursor, entry.count, entry.issued, entry.outstanding, entry.state);
            for (int slot = entry.cursor + 1; slot < entry.count; slot++) begin
              if (entry.must[slot]) $display("    PSN %0d is a candidate never read again", entry.psn_of(slot));
            end
          end
        end
        return;
      end
    end
  endtask

  // COUNTERS
  bit [31:0] counter_value [7];

  task automatic read_counters();
    for (int index = 0; index < 7; index++) reg_read(REG_CMP_DROPS + 12'(4 * index), counter_value[index]);
  endtask

  // compares the drop, resend and response counters with the model, returns SENT_DROPS
  task automatic check_counters(string what, output int sent_drops);
    int expected_cmp;
    int expected_read;
    read_counters();
    expected_cmp = model.cmp_drops + model.optional_missing();
    expected_read = model.read_drops + model.tentative.size();
    if (counter_value[0] != expected_cmp) fail($sformatf("%s: CMP_DROPS %0d, expected %0d", what, counter_value[0], expected_cmp));
    if (counter_value[1] != expected_read) fail($sformatf("%s: READ_DROPS %0d, expected %0d", what, counter_value[1], expected_read));
    if (counter_value[2] < model.record_drops || counter_value[2] > model.record_drops + model.record_drops_maybe) begin
      fail($sformatf("%s: RECORD_DROPS %0d, expected %0d to %0d", what, counter_value[2], model.record_drops,
                     model.record_drops + model.record_drops_maybe));
    end
    if (counter_value[4] != model.resends) fail($sformatf("%s: RESENDS %0d, expected %0d", what, counter_value[4], model.resends));
    if (counter_value[5] < model.timer_resends) fail($sformatf("%s: TIMEOUTS %0d, fewer than the %0d timer reads seen", what, counter_value[5], model.timer_resends));
    if (counter_value[6] != 32'(model.responses)) fail($sformatf("%s: RESPONSES %0d, expected %0d", what, counter_value[6], model.responses));
    sent_drops = counter_value[3];
    $display("%s: responses %0d, resends %0d (timer %0d), timeouts %0d, drops cmp %0d read %0d record %0d sent %0d",
             what, counter_value[6], counter_value[4], model.timer_resends, counter_value[5], counter_value[0],
             counter_value[1], counter_value[2], counter_value[3]);
  endtask

  // RESETS
  task automatic power_on();
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_rx_n = 0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1;
    repeat (2) @(negedge clk_reg);
    @(negedge clk_rx);
    rst_rx_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    while (!core_active) cycles(1);
    repeat (3) @(negedge clk_reg);
    cycles(1);
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    rst_core_n = 0;
    cycles(length);
    rst_core_n = 1;
  endtask

  // TESTS
  `include "rrg_tb_tests.svh"

  // RUN
  initial begin
    int sent_drops;
    #1;
    $display("rrg_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    power_on();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "sack":       test_sack();
      "nak_timer":  test_nak_timer();
      "credit":     test_credit();
      "burst":      test_burst();
      "ecc":        test_ecc();
      "core_reset": test_core_reset();
      "side_reset": test_side_reset();
      "registers":  test_registers();
      "random":     test_random();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    model.final_check();
    if (model.tentative.size() > 0) $display("%0d READ records were not taken", model.tentative.size());
    $display("rrg_tb: %0d core cycles, %0d responses, %0d host reads, %0d records (ack_ready low %0d times, %0d after a waiting record), %0d rx beats, %0d round-robin checks",
             cycle, model.responses, reads_seen, records_accepted, ack_ready_lows, ack_ready_chained, rx_beats_out, model.round_robin_checks);
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d model errors", bench_errors, model.errors);
      $display("BENCH FAIL");
      $error("rrg_tb failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    if ($value$plusargs("limit_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run %s still going after %0.0f us at cycle %0d", test_name, limit_us, cycle);
    $display("BENCH FAIL");
    $error("rrg_tb watchdog");
    $finish;
  end

  // a run stops early once its errors pile up
  always @(posedge clk_core) begin
    if (bench_errors + model.errors > 40) begin
      $display("ERROR too many errors, stopping at cycle %0d", cycle);
      $display("BENCH FAIL");
      $error("rrg_tb failed");
      $finish;
    end
  end

endmodule
