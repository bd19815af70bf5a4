// Loss-recovery entries in flops, with the QP lookup, deadlines, outstanding counts and release.
module rrg_lr_table
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // LOOKUP
  input  logic [7:0]                  key_qp,
  output logic [LR_ENTRIES-1:0]       match,             // the live entry of the key's QP
  input  logic [LR_ENTRIES-1:0]       select,            // one-hot, the lookup stage's entry
  output logic [23:0]                 read_first,
  output logic [8:0]                  read_end,
  output logic [5:0]                  read_beats,
  output logic [8:0]                  read_cursor,
  output logic                        read_done,
  output logic [7:0]                  read_high,
  output logic                        read_high_valid,
  output logic [3:0]                  read_retry,
  output logic                        read_expired,
  output logic                        read_aborting,
  output logic                        read_nak_waiting,
  output logic                        read_live,
  output logic                        read_idle,         // no read outstanding or queued

  // ALLOCATION
  output logic                        free_any,
  output logic [ENTRY_BITS-1:0]       free_index,
  input  logic                        allocate,          // takes the first free entry
  input  logic [7:0]                  allocate_qp,
  input  logic [23:0]                 allocate_first,
  input  logic [8:0]                  allocate_end,      // low bits of the last PSN
  input  logic [5:0]                  allocate_beats,
  input  logic [9:0]                  allocate_reads,
  input  logic [15:0]                 deadline_value,
  input  logic                        start_valid,       // the entry's READ has written its context
  input  logic [ENTRY_BITS-1:0]       start_entry,

  // LOOP STAGE
  input  logic                        loop_valid,        // an operation with an entry holds the loop stage
  input  logic [ENTRY_BITS-1:0]       loop_entry,
  input  logic                        write_cursor,      // cursor and highest SACKed PSN
  input  logic [8:0]                  cursor_value,
  input  logic                        done_value,
  input  logic [7:0]                  high_value,
  input  logic                        high_valid_value,
  input  logic                        write_deadline,
  input  logic                        write_retry,
  input  logic [3:0]                  retry_value,
  input  logic                        clear_expired,
  input  logic                        set_aborting,
  input  logic                        clear_nak_waiting,

  // MERGE STAGE
  input  logic                        merge_valid,
  input  logic [ENTRY_BITS-1:0]       merge_entry,
  input  logic [3:0]                  merge_picks,
  input  logic                        merge_scan_write,
  input  logic                        merge_scan_value,
  input  logic                        merge_nak_waiting, // a NAK left its PSN a candidate without a pick place

  // READS ENDED
  input  logic                        done_cmp_valid,
  input  logic [ENTRY_BITS-1:0]       done_cmp_entry,
  input  logic                        done_cancel_valid,
  input  logic [ENTRY_BITS-1:0]       done_cancel_entry,

  // TICKS
  input  logic                        tick_step,         // first cycle of a new tick count
  input  logic [15:0]                 tick_count,

  // ABORT REPORT
  input  logic                        report,            // frees the selected aborting entry
  output logic [LR_ENTRIES-1:0]       report_request,

  // INTERNAL WORK
  output logic [LR_ENTRIES-1:0]       timer_request,
  output logic [LR_ENTRIES-1:0]       scan_request,

  // ENTRY STATE
  output logic [LR_ENTRIES-1:0]       entry_live,
  output logic [LR_ENTRIES-1:0]       entry_aborting,
  output logic [8*LR_ENTRIES-1:0]     entry_qp
);

  // DECODERS
  logic [LR_ENTRIES-1:0] loop_here;
  logic [LR_ENTRIES-1:0] merge_here;
  logic [LR_ENTRIES-1:0] cmp_here;
  logic [LR_ENTRIES-1:0] cancel_here;
  logic [LR_ENTRIES-1:0] start_here;

  always_comb begin
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      loop_here[entry]   = loop_valid & (loop_entry == ENTRY_BITS'(entry));
      merge_here[entry]  = merge_valid & (merge_entry == ENTRY_BITS'(entry));
      cmp_here[entry]    = done_cmp_valid & (done_cmp_entry == ENTRY_BITS'(entry));
      cancel_here[entry] = done_cancel_valid & (done_cancel_entry == ENTRY_BITS'(entry));
      start_here[entry]  = start_valid & (start_entry == ENTRY_BITS'(entry));
    end
  end

  // PICKS OF THE MERGE STAGE
  // Picks join their entry's count one cycle after the merge stage and stand in its idle test meanwhile, which keeps
  // the count of the eight banks' pick flags off the path into the counters.
  logic [LR_ENTRIES-1:0] pending_here;
  logic [3:0]            pending_picks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_here <= '0;
    end else begin
      for (int entry = 0; entry < LR_ENTRIES; entry++) begin
        pending_here[entry] <= merge_here[entry] & (merge_picks != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_picks <= merge_picks;
  end

  // FIRST FREE ENTRY
  logic [LR_ENTRIES-1:0] free;
  logic [LR_ENTRIES-1:0] free_first;

  assign free = ~entry_live;

  always_comb begin
    logic taken;
    taken      = 1'b0;
    free_first = '0;
    free_index = '0;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      if (free[entry] && !taken) begin
        free_first[entry] = 1'b1;
        free_index        = ENTRY_BITS'(entry);
      end
      taken = taken | free[entry];
    end
  end

  assign free_any = |free;

  // ENTRIES
  logic [23:0] first      [LR_ENTRIES];
  logic [8:0]  last_end   [LR_ENTRIES];
  logic [5:0]  beats      [LR_ENTRIES];
  logic [8:0]  cursor     [LR_ENTRIES];
  logic        done       [LR_ENTRIES];
  logic [7:0]  high       [LR_ENTRIES];
  logic        high_valid [LR_ENTRIES];
  logic [15:0] deadline   [LR_ENTRIES];
  logic [3:0]  retry      [LR_ENTRIES];
  logic [9:0]  reads      [LR_ENTRIES];
  logic        expired    [LR_ENTRIES];
  logic        scan       [LR_ENTRIES];
  logic        waiting    [LR_ENTRIES];     // a NAK's PSN waits for a pick place
  logic        started    [LR_ENTRIES];     // the READ has written the context and armed the deadline
  logic [LR_ENTRIES-1:0] idle;

  for (genvar entry = 0; entry < LR_ENTRIES; entry++) begin : g_entry
    logic allocate_here;
    logic write_here;
    logic release_here;
    logic report_here;
    logic due;

    assign allocate_here = allocate & free_first[entry];
    assign write_here    = loop_here[entry];
    assign report_here   = report & select[entry];
    // An entry whose cursor has passed its last PSN has no candidate left, so operations still in the pipeline can
    // make no pick for it. Their field writes meet a new allocation at the same edge at most, and it wins.
    assign release_here  = entry_live[entry] & ~entry_aborting[entry] & done[entry] & idle[entry];
    assign due           = tick_step & (deadline[entry] == tick_count);

    // FIELDS SET AT ALLOCATION
    rrg_gated_register #(
      .WIDTH (47),
      .SLICE (47)
    ) u_static (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate_here),
      .d       ({allocate_qp, allocate_first, allocate_end, allocate_beats}),
      .q       ({entry_qp[8*entry +: 8], first[entry], last_end[entry], beats[entry]})
    );

    // CURSOR AND HIGHEST SACKED PSN
    rrg_gated_register #(
      .WIDTH (19),
      .SLICE (19)
    ) u_cursor (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate_here | (write_here & write_cursor)),
      .d       ({cursor_value, done_value, high_value, high_valid_value} & {19{~allocate_here}}),
      .q       ({cursor[entry], done[entry], high[entry], high_valid[entry]})
    );

    // DEADLINE
    // It is first armed when the READ has written the QP's context, not at allocation.
    rrg_gated_register #(
      .WIDTH (16),
      .SLICE (16)
    ) u_deadline (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (start_here[entry] | (write_here & write_deadline)),
      .d       (deadline_value),
      .q       (deadline[entry])
    );

    // RETRIES AND OUTSTANDING READS
    logic [3:0] added;
    logic [1:0] ended;

    assign added = pending_here[entry] ? pending_picks : 4'd0;
    assign ended = {1'b0, cmp_here[entry]} + {1'b0, cancel_here[entry]};

    always_ff @(posedge clk) begin
      if (allocate_here)
        retry[entry] <= 4'd0;
      else if (write_here && write_retry)
        retry[entry] <= retry_value;
    end

    // An entry counts at most its READ's 256 reads, 256 tags and the picks queued at the read issuer, so ten bits
    // never overflow.
    always_ff @(posedge clk) begin
      if (allocate_here)
        reads[entry] <= allocate_reads;
      else
        reads[entry] <= reads[entry] + {6'd0, added} - {8'd0, ended};
    end

    assign idle[entry] = (reads[entry] == 10'd0) & ~pending_here[entry];

    // FLAGS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_live[entry]     <= 1'b0;
        entry_aborting[entry] <= 1'b0;
        expired[entry]        <= 1'b0;
        scan[entry]           <= 1'b0;
        waiting[entry]        <= 1'b0;
        started[entry]        <= 1'b0;
      end else begin
        if (allocate_here)
          entry_live[entry] <= 1'b1;
        else if (release_here || report_here)
          entry_live[entry] <= 1'b0;

        if (allocate_here || report_here)
          entry_aborting[entry] <= 1'b0;
        else if (write_here && set_aborting && entry_live[entry])
          entry_aborting[entry] <= 1'b1;

        // A re-armed deadline or a served expiry clears the flag, even when the old deadline is due in the same cycle.
        if (allocate_here || (write_here && clear_expired))
          expired[entry] <= 1'b0;
        else if (due && entry_live[entry] && !entry_aborting[entry] && !done[entry] && started[entry])
          expired[entry] <= 1'b1;

        if (allocate_here)
          started[entry] <= 1'b0;
        else if (start_here[entry])
          started[entry] <= 1'b1;

        if (allocate_here)
          scan[entry] <= 1'b0;
        else if (merge_here[entry] && merge_scan_write)
          scan[entry] <= merge_scan_value;

        // The loop stage's clear is the newer operation, so it wins over a set from the merge stage.
        if (allocate_here || (write_here && clear_nak_waiting))
          waiting[entry] <= 1'b0;
        else if (merge_here[entry] && merge_nak_waiting)
          waiting[entry] <= 1'b1;
      end
    end

    assign timer_request[entry]  = entry_live[entry] & ~entry_aborting[entry] & expired[entry];
    assign scan_request[entry]   = entry_live[entry] & ~entry_aborting[entry] & (scan[entry] | waiting[entry]);
    assign report_request[entry] = entry_live[entry] & entry_aborting[entry] & idle[entry];
  end

  // QP LOOKUP
  always_comb begin
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      match[entry] = entry_live[entry] & (entry_qp[8*entry +: 8] == key_qp);
    end
  end

  // FIELD READ
  always_comb begin
    read_first      = '0;
    read_end        = '0;
    read_beats      = '0;
    read_cursor     = '0;
    read_done       = 1'b0;
    read_high       = '0;
    read_high_valid = 1'b0;
    read_retry      = '0;
    read_expired    = 1'b0;
    read_aborting   = 1'b0;
    read_nak_waiting = 1'b0;
    read_live       = 1'b0;
    read_idle       = 1'b0;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      read_first      = read_first | ({24{select[entry]}} & first[entry]);
      read_end        = read_end | ({9{select[entry]}} & last_end[entry]);
      read_beats      = read_beats | ({6{select[entry]}} & beats[entry]);
      read_cursor     = read_cursor | ({9{select[entry]}} & cursor[entry]);
      read_done       = read_done | (select[entry] & done[entry]);
      read_high       = read_high | ({8{select[entry]}} & high[entry]);
      read_high_valid = read_high_valid | (select[entry] & high_valid[entry]);
      read_retry      = read_retry | ({4{select[entry]}} & retry[entry]);
      read_expired    = read_expired | (select[entry] & expired[entry]);
      read_aborting   = read_aborting | (select[entry] & entry_aborting[entry]);
      read_nak_waiting = read_nak_waiting | (select[entry] & waiting[entry]);
      read_live       = read_live | (select[entry] & entry_live[entry]);
      read_idle       = read_idle | (select[entry] & idle[entry]);
    end
  end

endmodule
