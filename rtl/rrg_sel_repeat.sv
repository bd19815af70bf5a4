// Selective repeat: record input, loss-recovery table, timers, bitmap loop and resend picks.
module rrg_sel_repeat
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // RECORD LINK
  input  logic                         ack_valid,
  output logic                         ack_ready,
  input  logic [127:0]                 ack_data,
  // CONFIGURATION
  input  logic [15:0]                  cfg_rto,
  input  logic [15:0]                  cfg_tick,
  input  logic [7:0]                   cfg_reorder,
  input  logic [3:0]                   cfg_retry,
  input  logic                         abort_valid,
  input  logic [7:0]                   abort_qp,
  output logic                         abort_done,
  output logic [7:0]                   abort_done_qp,
  // READ JOBS
  output logic                         job_valid,
  output logic [ENTRY_BITS-1:0]        job_entry,
  output logic [7:0]                   job_qp,
  output logic [23:0]                  job_psn,
  output logic [7:0]                   job_count,
  output logic [5:0]                   job_last_beats,
  output logic [47:0]                  job_address,
  output logic [31:0]                  job_key,
  input  logic                         job_release,
  input  logic                         job_start_valid,
  input  logic [ENTRY_BITS-1:0]        job_start_entry,
  // RESEND PICKS
  output logic                         pick_valid,
  output logic [ENTRY_BITS-1:0]        pick_entry,
  output logic [7:0]                   pick_qp,
  output logic [23:0]                  pick_first_psn,
  output logic [7:0]                   pick_last_offset,
  output logic [5:0]                   pick_last_beats,
  output logic [7:0]                   pick_banks,
  output logic [39:0]                  pick_slots,
  input  logic                         pick_release,
  // ENTRY STATE
  output logic [LR_ENTRIES-1:0]        entry_live,
  output logic [LR_ENTRIES-1:0]        entry_aborting,
  output logic [8*LR_ENTRIES-1:0]      entry_qp,
  // READS ENDED
  input  logic                         done_cmp_valid,
  input  logic [ENTRY_BITS-1:0]        done_cmp_entry,
  input  logic                         done_cancel_valid,
  input  logic [ENTRY_BITS-1:0]        done_cancel_entry,
  // SENT UPDATES
  input  logic                         sent_valid,
  input  logic [ENTRY_BITS-1:0]        sent_entry,
  input  logic [7:0]                   sent_qp,
  input  logic [23:0]                  sent_psn,
  // PATH ECHOES AND TICKS
  output logic                         echo_valid,
  output logic [3:0]                   echo_path,
  output logic [15:0]                  echo_seq,
  output logic                         tick,
  // EVENTS
  output logic                         event_read_drop,
  output logic                         event_record_drop,
  output logic                         event_sent_drop,
  output logic                         event_timeout
);

  localparam int SENT_BITS = ENTRY_BITS + 8 + 24;

  // RECORD INPUT STAGE
  // A record that must wait for the bank port stays in the input register, and the next record goes to the skid
  // register, so ack_ready falls for one cycle only.
  logic         record_valid;
  logic [127:0] record_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         record_stall;
  logic         record_advance;
  logic         record_transfer;
  logic         record_load;
  logic         skid_load;

  assign record_transfer = ack_valid & ack_ready;
  assign record_advance  = record_valid & ~record_stall;
  assign record_load     = (~record_valid | record_advance) & (skid_valid | record_transfer);
  assign skid_load       = record_valid & ~record_advance & record_transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      skid_valid   <= 1'b0;
      ack_ready    <= 1'b0;
    end else begin
      if (~record_valid | record_advance)
        record_valid <= skid_valid | record_transfer;
      skid_valid <= record_valid & ~record_advance & (skid_valid | record_transfer);
      ack_ready  <= ~(record_valid & ~record_advance & (skid_valid | record_transfer));
    end
  end

  rrg_gated_register #(
    .WIDTH (128),
    .SLICE (32)
  ) u_record (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (record_load),
    .d       (skid_valid ? skid_data : ack_data),
    .q       (record_data)
  );

  rrg_gated_register #(
    .WIDTH (128),
    .SLICE (32)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (ack_data),
    .q       (skid_data)
  );

  // RECORD FIELDS
  logic [1:0]  record_kind;
  logic [7:0]  record_qp;
  logic [23:0] record_psn;
  logic [7:0]  record_count;
  logic [5:0]  record_last_beats;
  logic [47:0] record_address;
  logic [31:0] record_key;
  logic [23:5] record_block;
  logic [31:0] record_mask;
  logic        record_read;
  logic        record_ack;
  logic        record_sack;
  logic        record_nak;

  assign record_kind       = record_data[REC_KIND_LSB +: 2];
  assign record_qp         = record_data[REC_QP_LSB +: 8];
  assign record_psn        = record_data[REC_PSN_LSB +: 24];
  assign record_count      = record_data[REC_COUNT_LSB +: 8];
  assign record_last_beats = record_data[REC_LAST_LSB +: 6];
  assign record_address    = record_data[REC_ADDRESS_LSB +: 48];
  assign record_key        = record_data[REC_KEY_LSB +: 32];
  assign record_block      = record_data[REC_BLOCK_LSB+5 +: 19];
  assign record_mask       = record_data[REC_MASK_LSB +: 32];
  assign record_read       = record_kind == KIND_READ;
  assign record_ack        = record_kind == KIND_ACK;
  assign record_sack       = record_kind == KIND_SACK;
  assign record_nak        = record_kind == KIND_NAK;

  // CONFIGURATION
  // The registers sit in the south with the register port, so their values are registered here before they reach
  // the masks, the deadlines and the prescaler.
  logic [15:0] rto;
  logic [15:0] tick_limit;
  logic [7:0]  reorder;
  logic [3:0]  retry_limit;

  always_ff @(posedge clk) begin
    rto         <= cfg_rto;
    tick_limit  <= cfg_tick;
    reorder     <= cfg_reorder;
    retry_limit <= cfg_retry;
  end

  // RECORD VALUES FOR THE LOOP STAGE
  logic [8:0]  record_start;
  logic [4:0]  record_top;
  logic [7:0]  record_sack_end;

  assign record_start    = record_nak ? record_psn[8:0] : record_psn[8:0] + 9'd1;
  assign record_sack_end = {record_block[7:5], record_top} + ~reorder;

  always_comb begin
    record_top = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (record_mask[bit_index])
        record_top = 5'(bit_index);
    end
  end

  // TICKS
  logic [15:0] prescale;
  logic [15:0] tick_count;
  logic [15:0] deadline_value;
  logic        tick_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else if (prescale >= tick_limit) begin
      prescale <= '0;
      tick     <= 1'b1;
    end else begin
      prescale <= prescale + 16'd1;
      tick     <= 1'b0;
    end
  end

  // The tick count moves one cycle after the tick, and deadlines are compared in the cycle after it moves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick_step  <= 1'b0;
    end else begin
      if (tick)
        tick_count <= tick_count + 16'd1;
      tick_step <= tick;
    end
  end

  // The deadline that a write arms is registered with the count of the next cycle, so that no adder sits between the
  // count and the 48 deadline registers. A new RTO value thus takes one cycle longer to reach it.
  always_ff @(posedge clk) begin
    deadline_value <= tick_count + {15'd0, tick} + rto;
  end

  // SENT QUEUE
  logic [SENT_BITS-1:0] sent_slot [SENT_PLACES];
  logic [2:0]           sent_write;
  logic [2:0]           sent_read;
  logic [3:0]           sent_count;
  logic                 sent_full;
  logic                 sent_push;
  logic                 sent_pop;
  logic                 sent_ready;
  logic [SENT_BITS-1:0] sent_next;
  logic [2:0]           sent_offer;
  logic [3:0]           sent_after;
  logic                 issue_sent;       // the lookup stage takes the next sent update
  logic                 issue_chosen;     // the lookup stage takes the chosen entry's work
  logic [ENTRY_BITS-1:0] sent_next_entry;
  logic [LR_ENTRIES-1:0] sent_next_select;   // the same entry, one-hot
  logic [SENT_BITS-1:0]  sent_following;
  logic [7:0]           sent_next_qp;
  logic [23:0]          sent_next_psn;

  assign sent_full = sent_count == 4'(SENT_PLACES);
  assign sent_push = sent_valid & ~sent_full;

  for (genvar place = 0; place < SENT_PLACES; place++) begin : g_sent
    rrg_gated_register #(
      .WIDTH (SENT_BITS),
      .SLICE (SENT_BITS)
    ) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (sent_push && sent_write == 3'(place)),
      .d       ({sent_entry, sent_qp, sent_psn}),
      .q       (sent_slot[place])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write      <= '0;
      sent_read       <= '0;
      sent_count      <= '0;
      event_sent_drop <= 1'b0;
    end else begin
      if (sent_push)
        sent_write <= sent_write + 3'd1;
      if (sent_pop)
        sent_read <= sent_read + 3'd1;
      sent_count      <= sent_after;
      event_sent_drop <= sent_valid & sent_full;
    end
  end

  // The next update for the lookup stage is registered. It is the one behind the update in the loop stage, which
  // leaves the queue at the next edge whenever the lookup stage is free for another.
  assign sent_offer = sent_read + {2'd0, sent_pop} + {2'd0, issue_sent};
  assign sent_after = sent_count + {3'd0, sent_push} - {3'd0, sent_pop};

  always_ff @(posedge clk) begin
    if (!rst_n)
      sent_ready <= 1'b0;
    else
      sent_ready <= sent_after > {3'd0, issue_sent};
  end

  assign sent_following = sent_push && sent_write == sent_offer ? {sent_entry, sent_qp, sent_psn}
                                                                : sent_slot[sent_offer];

  always_ff @(posedge clk) begin
    sent_next <= sent_following;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      sent_next_select[entry] <= sent_following[SENT_BITS-1 -: ENTRY_BITS] == ENTRY_BITS'(entry);
    end
  end

  assign {sent_next_entry, sent_next_qp, sent_next_psn} = sent_next;

  // STALE SENT UPDATES
  // A READ that takes an entry turns every update still queued for that entry stale, because they all belong to the
  // entry's previous READ and would pass the range check when the new READ covers the same PSNs. The allocation is
  // seen here a cycle late through the job register, so the lookup stage also compares the next update with it.
  logic [SENT_PLACES-1:0] sent_stale;
  logic [SENT_PLACES-1:0] sent_stale_now;
  logic                   sent_incoming_stale;
  logic                   sent_next_stale;
  logic                   sent_next_allocated;

  always_comb begin
    for (int place = 0; place < SENT_PLACES; place++) begin
      sent_stale_now[place] = sent_stale[place]
                            | (job_valid & (sent_slot[place][SENT_BITS-1 -: ENTRY_BITS] == job_entry));
    end
  end

  assign sent_incoming_stale = job_valid & (sent_entry == job_entry);
  assign sent_next_allocated = job_valid & (sent_next_entry == job_entry);

  always_ff @(posedge clk) begin
    for (int place = 0; place < SENT_PLACES; place++) begin
      if (sent_push && sent_write == 3'(place))
        sent_stale[place] <= sent_incoming_stale;
      else
        sent_stale[place] <= sent_stale_now[place];
    end
    sent_next_stale <= sent_push && sent_write == sent_offer ? sent_incoming_stale : sent_stale_now[sent_offer];
  end

  // ABORT REQUEST
  // An abort waits for a cycle without a record. A second ABORT write before then replaces it.
  logic       abort_pending;
  logic [7:0] abort_pending_qp;
  logic       issue_abort;

  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_pending <= 1'b0;
    else if (abort_valid)
      abort_pending <= 1'b1;
    else if (issue_abort)
      abort_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (abort_valid)
      abort_pending_qp <= abort_qp;
  end

  // PLACES AT THE READ ISSUER
  logic [2:0] pick_places;
  logic [2:0] job_places;
  logic       pick_place;
  logic       job_place;
  logic       pick_take;
  logic       pick_return;
  logic       read_allocate;

  assign pick_place = pick_places != 3'd0;
  assign job_place  = job_places != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_places <= 3'(PICK_PLACES);
      job_places  <= 3'(JOB_PLACES);
    end else begin
      pick_places <= pick_places - {2'd0, pick_take} + {2'd0, pick_release} + {2'd0, pick_return};
      job_places  <= job_places - {2'd0, read_allocate} + {2'd0, job_release};
    end
  end

  // LOOP STAGE OPERATION
  logic                  op_valid;
  logic                  op_internal;
  logic                  op_read;
  logic                  op_ack;
  logic                  op_sack;
  logic                  op_nak;
  logic                  op_sent;
  logic                  op_scan;
  logic                  op_waiting;        // a scan that also picks the PSN that a NAK left
  logic                  op_single_pick;    // a NAK's own PSN, or a waiting one, may be picked
  logic                  op_timer;
  logic                  op_abort;
  logic                  op_hit;
  logic [ENTRY_BITS-1:0] op_entry;
  logic [7:0]            op_qp;
  logic [7:0]            op_banks;
  logic                  op_pick_enable;
  logic [23:0]           op_first;
  logic [7:0]            op_end;            // entry's last PSN, low byte
  logic [5:0]            op_beats;
  logic [8:0]            op_cursor;
  logic                  op_done;
  logic [7:0]            op_high;
  logic                  op_high_valid;
  logic [3:0]            op_retry;
  logic                  op_expired;
  logic [2:0]            op_block_part;
  logic [31:0]           op_mask;
  logic [4:0]            op_top;
  logic                  op_cancel;
  logic                  op_record;
  logic [7:0]            op_writes;

  assign op_record = op_ack | op_sack | op_nak;
  assign op_writes = {8{op_valid & op_hit}} & op_banks;

  // An internal operation in the loop stage yields to a record that needs its banks on another QP, and runs again
  // later. The record then neither waits nor sees it.
  assign op_cancel = op_valid & op_internal & (|op_writes) & record_valid & ~record_read & (record_qp != op_qp);

  // Records on one QP follow each other through the bypass. A record on another QP waits one cycle for the port.
  assign record_stall = ~record_read & op_valid & ~op_internal & (|op_writes) & (record_qp != op_qp);

  // MERGE STAGE
  logic                  merge_valid;
  logic                  merge_evaluates;
  logic                  merge_took_place;
  logic [ENTRY_BITS-1:0] merge_entry;
  logic [7:0]            merge_qp;
  logic [23:0]           merge_first;
  logic [7:0]            merge_last;
  logic [5:0]            merge_beats;
  logic [7:0]            bank_picks;
  logic [39:0]           bank_slots;
  logic [7:0]            bank_leftover;
  logic [7:0]            bank_nak_candidate;
  logic                  merge_nak_unpicked;
  logic [3:0]            pick_count;

  // INTERNAL WORK
  logic                  chosen_valid;
  logic [ENTRY_BITS-1:0] chosen_entry;
  logic [LR_ENTRIES-1:0] chosen_select;
  logic                  chosen_report;
  logic                  chosen_timer;
  logic                  chosen_reads;
  logic                  chosen_conflict;
  logic                  chosen_can;
  logic [2:0]            sent_bank;
  logic                  sent_conflict;
  logic                  sent_can;
  logic                  favor_sent;

  assign chosen_reads    = ~chosen_report;
  assign chosen_conflict = chosen_reads & (|op_writes) & (chosen_entry != op_entry);
  assign chosen_can      = chosen_valid & (chosen_report | pick_place) & ~chosen_conflict;
  assign sent_bank       = sent_next_psn[2:0];
  assign sent_conflict   = op_writes[sent_bank] & (sent_next_qp != op_qp);
  assign sent_can        = sent_ready & ~sent_conflict;

  assign issue_abort  = ~record_valid & abort_pending;
  assign issue_chosen = ~record_valid & ~abort_pending & chosen_can & (~sent_ready | ~favor_sent);
  assign issue_sent   = ~record_valid & ~abort_pending & sent_can & ~issue_chosen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      favor_sent <= 1'b0;
    else if (issue_chosen)
      favor_sent <= 1'b1;
    else if (issue_sent)
      favor_sent <= 1'b0;
  end

  // LOOKUP STAGE
  logic                  lookup_cam;
  logic                  index_sent;
  logic                  lookup_active;
  logic [7:0]            lookup_key;
  logic [ENTRY_BITS-1:0] lookup_index;
  logic [LR_ENTRIES-1:0] lookup_index_select;
  logic [LR_ENTRIES-1:0] match;
  logic [LR_ENTRIES-1:0] lookup_select;
  logic                  match_any;
  logic [ENTRY_BITS-1:0] match_index;

  assign lookup_cam    = record_valid | issue_abort;
  assign lookup_active = record_valid | issue_abort | issue_chosen | issue_sent;
  assign lookup_key    = record_valid ? record_qp : abort_pending_qp;

  // Internal work reads the table by index. The index is chosen ahead of the issue decision, from the same terms: the
  // sent update goes when it is ready and either favoured or alone.
  assign index_sent          = sent_ready & (favor_sent | ~chosen_can);
  assign lookup_index        = index_sent ? sent_next_entry : chosen_entry;
  assign lookup_index_select = index_sent ? sent_next_select : chosen_select;

  assign lookup_select = lookup_cam ? match : lookup_index_select;
  assign match_any     = |match;

  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      if (match[entry])
        match_index = match_index | ENTRY_BITS'(entry);
    end
  end

  // ENTRY TABLE
  logic [23:0] read_first;
  logic [8:0]  read_end;
  logic [5:0]  read_beats;
  logic [7:0]  index_qp;
  logic [8:0]  read_cursor;
  logic        read_done;
  logic [7:0]  read_high;
  logic        read_high_valid;
  logic [3:0]  read_retry;
  logic        read_expired;
  logic        read_aborting;
  logic        read_nak_waiting;
  logic        read_live;
  logic        read_idle;
  logic        free_any;
  logic [ENTRY_BITS-1:0] free_index;
  logic [LR_ENTRIES-1:0] report_request;
  logic [LR_ENTRIES-1:0] timer_request;
  logic [LR_ENTRIES-1:0] scan_request;
  logic        report_ok;
  logic                  ended_cmp_valid;
  logic [ENTRY_BITS-1:0] ended_cmp_entry;
  logic                  ended_cancel_valid;
  logic [ENTRY_BITS-1:0] ended_cancel_entry;
  logic                  started_valid;
  logic [ENTRY_BITS-1:0] started_entry;

  // LOOP STAGE CHECKS
  logic        record_ok;
  logic        sent_ok;
  logic        timer_live;
  logic        timer_abort;
  logic        cursor_moved;
  logic [8:0]  cursor_next;
  logic        done_next;
  logic [7:0]  high_offset;
  logic        high_moved;
  logic [7:0]  high_next;
  logic [3:0]  retry_next;
  logic        loop_commit;
  logic        timer_pick;
  logic        write_cursor;
  logic        write_deadline;
  logic        write_retry;
  logic        clear_expired;
  logic        set_aborting;
  logic        clear_waiting;

  assign loop_commit    = op_valid & op_hit & ~op_cancel;
  assign timer_pick     = timer_live & ~timer_abort;
  assign write_cursor   = loop_commit & (cursor_moved | high_moved);
  assign write_deadline = loop_commit & (cursor_moved | timer_pick);
  assign write_retry    = write_deadline;
  assign clear_expired  = loop_commit & (cursor_moved | timer_live);
  assign set_aborting   = loop_commit & (op_abort | timer_abort);

  // A NAK's PSN that waits for a pick place is the PSN after the cursor, so a moved cursor ends the wait, and so do a
  // scan that took the slot and an expiry, which reads that PSN anyway.
  assign clear_waiting  = loop_commit & (cursor_moved | (op_scan & op_waiting) | timer_live);

  rrg_lr_table #(
    .LR_ENTRIES (LR_ENTRIES)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .key_qp            (lookup_key),
    .match             (match),
    .select            (lookup_select),
    .read_first        (read_first),
    .read_end          (read_end),
    .read_beats        (read_beats),
    .read_cursor       (read_cursor),
    .read_done         (read_done),
    .read_high         (read_high),
    .read_high_valid   (read_high_valid),
    .read_retry        (read_retry),
    .read_expired      (read_expired),
    .read_aborting     (read_aborting),
    .read_nak_waiting  (read_nak_waiting),
    .read_live         (read_live),
    .read_idle         (read_idle),
    .free_any          (free_any),
    .free_index        (free_index),
    .allocate          (read_allocate),
    .allocate_qp       (record_qp),
    .allocate_first    (record_psn),
    .allocate_end      (record_psn[8:0] + {1'b0, record_count}),
    .allocate_beats    (record_last_beats),
    .allocate_reads    ({2'd0, record_count} + 10'd1),
    .deadline_value    (deadline_value),
    .start_valid       (started_valid),
    .start_entry       (started_entry),
    .loop_valid        (op_valid & op_hit),
    .loop_entry        (op_entry),
    .write_cursor      (write_cursor),
    .cursor_value      (cursor_next),
    .done_value        (done_next),
    .high_value        (high_next),
    .high_valid_value  (op_high_valid | high_moved),
    .write_deadline    (write_deadline),
    .write_retry       (write_retry),
    .retry_value       (retry_next),
    .clear_expired     (clear_expired),
    .set_aborting      (set_aborting),
    .clear_nak_waiting (clear_waiting),
    .merge_valid       (merge_valid),
    .merge_entry       (merge_entry),
    .merge_picks       (pick_count),
    .merge_scan_write  (merge_evaluates),
    .merge_scan_value  (|bank_leftover),
    .merge_nak_waiting (merge_nak_unpicked & (|bank_nak_candidate)),
    .done_cmp_valid    (ended_cmp_valid),
    .done_cmp_entry    (ended_cmp_entry),
    .done_cancel_valid (ended_cancel_valid),
    .done_cancel_entry (ended_cancel_entry),
    .tick_step         (tick_step),
    .tick_count        (tick_count),
    .report            (report_ok),
    .report_request    (report_request),
    .timer_request     (timer_request),
    .scan_request      (scan_request),
    .entry_live        (entry_live),
    .entry_aborting    (entry_aborting),
    .entry_qp          (entry_qp)
  );

  // Internal work takes its QP by index alone, which keeps the record's QP match off the path to the bank addresses.
  always_comb begin
    index_qp = '0;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      index_qp = index_qp | ({8{lookup_index_select[entry]}} & entry_qp[8*entry +: 8]);
    end
  end

  // The report frees an aborting entry once nothing of it is outstanding or in the pipeline.
  assign report_ok = issue_chosen & chosen_report & read_live & read_aborting & read_idle
                   & ~(op_valid & op_hit & (op_entry == chosen_entry))
                   & ~(merge_valid & (merge_entry == chosen_entry));

  // READS ENDED
  // The pulses come from the read issuer in the west and are registered beside the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_cmp_valid    <= 1'b0;
      ended_cancel_valid <= 1'b0;
      started_valid      <= 1'b0;
    end else begin
      ended_cmp_valid    <= done_cmp_valid;
      ended_cancel_valid <= done_cancel_valid;
      started_valid      <= job_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    ended_cmp_entry    <= done_cmp_entry;
    ended_cancel_entry <= done_cancel_entry;
    started_entry      <= job_start_entry;
  end

  // READ ALLOCATION
  assign read_allocate = record_valid & record_read & ~match_any & free_any & job_place;

  // WORK CHOICE
  logic chosen_taken;
  logic chosen_taken_before;
  logic chosen_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_taken        <= 1'b0;
      chosen_taken_before <= 1'b0;
    end else begin
      chosen_taken        <= issue_chosen;
      chosen_taken_before <= chosen_taken;
    end
  end

  // The choice is one cycle old, so the two choices after a taken one are dropped: the entry's flags still showed
  // the work that was already in the pipeline.
  assign chosen_valid = chosen_fresh & ~chosen_taken & ~chosen_taken_before;

  rrg_entry_picker #(
    .LR_ENTRIES (LR_ENTRIES)
  ) u_picker (
    .clk            (clk),
    .rst_n          (rst_n),
    .report_request (report_request),
    .timer_request  (timer_request),
    .scan_request   (scan_request),
    .pick_place     (pick_place),
    .taken          (issue_chosen),
    .chosen_valid   (chosen_fresh),
    .chosen_entry   (chosen_entry),
    .chosen_select  (chosen_select),
    .chosen_report  (chosen_report),
    .chosen_timer   (chosen_timer)
  );

  // FORWARDING FROM THE LOOP STAGE
  // The loop stage writes the entry at the same edge at which the lookup stage registers it, so an operation on the
  // same entry takes the loop stage's new values.
  logic       same_entry;
  logic [8:0] lookup_cursor;
  logic       lookup_done;
  logic [7:0] lookup_high;
  logic       lookup_high_valid;
  logic [3:0] lookup_retry;
  logic       lookup_expired;
  logic       lookup_aborting;
  logic       lookup_waiting;

  assign same_entry = loop_commit & (op_record | op_timer | op_abort)
                    & (lookup_cam ? (lookup_key == op_qp) : (lookup_index == op_entry));

  always_comb begin
    if (same_entry) begin
      lookup_cursor     = cursor_next;
      lookup_done       = done_next;
      lookup_high       = high_next;
      lookup_high_valid = op_high_valid | high_moved;
      lookup_retry      = write_retry ? retry_next : op_retry;
      lookup_expired    = read_expired & ~clear_expired;
      lookup_aborting   = read_aborting | set_aborting;
    end else begin
      lookup_cursor     = read_cursor;
      lookup_done       = read_done;
      lookup_high       = read_high;
      lookup_high_valid = read_high_valid;
      lookup_retry      = read_retry;
      lookup_expired    = read_expired;
      lookup_aborting   = read_aborting;
    end
  end

  // Only scans read the waiting flag, so the clear is forwarded by index alone.
  assign lookup_waiting = read_nak_waiting & ~(clear_waiting & ~lookup_cam & (lookup_index == op_entry));

  // SINGLE SLOT
  // A NAK and a sent update name their own PSN. A scan names the PSN after the cursor, which is the PSN of a waiting
  // NAK, and it is the oldest slot of the entry not acknowledged, so the find-first of its bank returns it.
  logic [7:0] lookup_position;

  always_comb begin
    if (record_valid)
      lookup_position = record_psn[7:0];
    else if (index_sent)
      lookup_position = sent_next_psn[7:0];
    else
      lookup_position = read_first[7:0] + lookup_cursor[7:0];
  end

  // LOOKUP RESULT
  logic                  lookup_advance;
  logic                  lookup_hit;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [7:0]            lookup_qp;
  logic [7:0]            lookup_reads;
  logic                  lookup_same;
  logic [23:0]           lookup_psn;

  assign lookup_advance = record_advance | issue_abort | issue_chosen | issue_sent;
  assign lookup_psn     = record_valid ? record_psn : sent_next_psn;

  always_comb begin
    if (record_valid) begin
      lookup_hit   = record_read ? read_allocate : match_any & ~lookup_aborting;
      lookup_entry = record_read ? free_index : match_index;
      lookup_qp    = record_qp;
      lookup_reads = record_read ? 8'h00 : 8'hFF;
      lookup_same  = record_qp == op_qp;
    end else if (issue_abort) begin
      lookup_hit   = match_any & ~lookup_aborting;
      lookup_entry = match_index;
      lookup_qp    = abort_pending_qp;
      lookup_reads = 8'h00;
      lookup_same  = 1'b0;
    end else if (issue_sent) begin
      lookup_hit   = read_live & ~lookup_aborting & (index_qp == sent_next_qp)
                   & ~sent_next_stale & ~sent_next_allocated;
      lookup_entry = sent_next_entry;
      lookup_qp    = sent_next_qp;
      lookup_reads = 8'h01 << sent_bank;
      lookup_same  = sent_next_qp == op_qp;
    end else begin
      lookup_hit   = read_live & ~lookup_aborting & ~chosen_report;
      lookup_entry = chosen_entry;
      lookup_qp    = index_qp;
      lookup_reads = {8{issue_chosen & chosen_reads}};
      lookup_same  = chosen_entry == op_entry;
    end
  end

  assign pick_take = pick_place & ((record_advance & ~record_read) | (issue_chosen & ~chosen_report));

  // SLOT MASKS
  // Bit b tells whether bank b's number is at least, or at most, the given one.
  function automatic logic [7:0] banks_from(input logic [2:0] bank_number);
    for (int bank = 0; bank < 8; bank++) begin
      banks_from[bank] = 3'(bank) >= bank_number;
    end
  endfunction

  function automatic logic [7:0] banks_up_to(input logic [2:0] bank_number);
    for (int bank = 0; bank < 8; bank++) begin
      banks_up_to[bank] = 3'(bank) <= bank_number;
    end
  endfunction

  // The masks of the operation are worked out here from the entry's fields and registered for the loop stage, so
  // that the loop stage starts from registered vectors beside the bank data.
  logic        mask_psn_inside;
  logic        mask_psn_before_first;
  logic [8:0]  mask_acked_count;
  logic        mask_acked_all;
  logic        mask_sack_high;
  logic [7:0]  mask_top_offset;
  logic        mask_ack_wrap;
  logic        mask_old_nonempty;
  logic        mask_old_wrap;
  logic        mask_sack_nonempty;
  logic        mask_sack_wrap;
  logic [31:0] mask_first_above;
  logic [31:0] mask_first_at;
  logic [2:0]  mask_first_bank;
  logic [31:0] mask_start_above;
  logic [31:0] mask_start_at;
  logic [2:0]  mask_start_bank;
  logic [31:0] mask_old_above;
  logic [31:0] mask_old_at;
  logic [2:0]  mask_old_bank;
  logic [31:0] mask_sack_above;
  logic [31:0] mask_sack_at;
  logic [2:0]  mask_sack_bank;
  logic [7:0]  mask_sack_block;
  logic [31:0] mask_sack_inside;

  rrg_record_masks u_masks (
    .record           (record_valid),
    .sack             (record_valid & record_sack),
    .first            (read_first),
    .last_end         (read_end),
    .high             (read_high),
    .high_valid       (read_high_valid),
    .psn              (lookup_psn),
    .start            (record_start),
    .block_page       (record_block[23:8]),
    .block_part       (record_block[7:5]),
    .mask             (record_mask),
    .top              (record_top),
    .top_any          (|record_mask),
    .sack_end         (record_sack_end),
    .cfg_reorder      (reorder),
    .psn_inside       (mask_psn_inside),
    .psn_before_first (mask_psn_before_first),
    .acked_count      (mask_acked_count),
    .acked_all        (mask_acked_all),
    .sack_high        (mask_sack_high),
    .top_offset       (mask_top_offset),
    .ack_wrap         (mask_ack_wrap),
    .old_nonempty     (mask_old_nonempty),
    .old_wrap         (mask_old_wrap),
    .sack_nonempty    (mask_sack_nonempty),
    .sack_wrap        (mask_sack_wrap),
    .first_above      (mask_first_above),
    .first_at         (mask_first_at),
    .first_bank       (mask_first_bank),
    .start_above      (mask_start_above),
    .start_at         (mask_start_at),
    .start_bank       (mask_start_bank),
    .old_above        (mask_old_above),
    .old_at           (mask_old_at),
    .old_bank         (mask_old_bank),
    .sack_above       (mask_sack_above),
    .sack_at          (mask_sack_at),
    .sack_bank        (mask_sack_bank),
    .sack_block       (mask_sack_block),
    .sack_inside      (mask_sack_inside)
  );

  // OLD RANGE OF A FORWARDED ENTRY
  // The old range follows the highest SACKed PSN that the loop stage leaves. When its SACK moves that PSN, the range
  // that the SACK gave becomes the old range, since both end at the same PSN minus the reorder distance.
  logic [7:0]  op_old_nonempty;
  logic [7:0]  op_old_wrap;
  logic [31:0] op_old_above;
  logic [31:0] op_old_at;
  logic [7:0]  op_old_bank_above;
  logic [7:0]  op_sack_nonempty;
  logic [7:0]  op_sack_wrap;
  logic [31:0] op_sack_above;
  logic [31:0] op_sack_at;
  logic [7:0]  op_sack_bank_above;
  logic [7:0]  lookup_old_nonempty;
  logic [7:0]  lookup_old_wrap;
  logic [31:0] lookup_old_above;
  logic [31:0] lookup_old_at;
  logic [7:0]  lookup_old_bank_above;

  always_comb begin
    if (same_entry && high_moved) begin
      lookup_old_nonempty   = op_sack_nonempty;
      lookup_old_wrap       = op_sack_wrap;
      lookup_old_above      = op_sack_above;
      lookup_old_at         = op_sack_at;
      lookup_old_bank_above = op_sack_bank_above;
    end else if (same_entry) begin
      lookup_old_nonempty   = op_old_nonempty;
      lookup_old_wrap       = op_old_wrap;
      lookup_old_above      = op_old_above;
      lookup_old_at         = op_old_at;
      lookup_old_bank_above = op_old_bank_above;
    end else begin
      lookup_old_nonempty   = {8{mask_old_nonempty}};
      lookup_old_wrap       = {8{mask_old_wrap}};
      lookup_old_above      = mask_old_above;
      lookup_old_at         = mask_old_at;
      lookup_old_bank_above = banks_up_to(mask_old_bank);
    end
  end

  // LOOP STAGE REGISTERS
  // Each bank gets its own copy of the range flags and its own bit of every bank number, so that no register fans
  // out across the whole SRAM field.
  logic        op_psn_inside;
  logic        op_psn_before_first;
  logic [8:0]  op_acked_count;
  logic        op_acked_all;
  logic        op_sack_high;
  logic [7:0]  op_top_offset;
  logic [7:0]  op_ack_wrap;
  logic [31:0] op_first_above;
  logic [31:0] op_first_at;
  logic [7:0]  op_first_bank_below;
  logic [31:0] op_start_above;
  logic [31:0] op_start_at;
  logic [7:0]  op_start_bank_below;
  logic [7:0]  op_sack_block;
  logic [31:0] op_sack_inside;
  logic [31:0] op_single_at;
  logic [7:0]  op_single_bank_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= lookup_advance;
    end
  end

  always_ff @(posedge clk) begin
    op_internal        <= ~record_valid;
    op_read            <= record_valid & record_read;
    op_ack             <= record_valid & record_ack;
    op_sack            <= record_valid & record_sack;
    op_nak             <= record_valid & record_nak;
    op_sent            <= ~record_valid & issue_sent;
    op_scan            <= ~record_valid & issue_chosen & ~chosen_report & ~chosen_timer;
    op_waiting         <= ~record_valid & issue_chosen & ~chosen_report & ~chosen_timer & lookup_waiting;
    op_single_pick     <= record_valid ? record_nak : issue_chosen & ~chosen_report & ~chosen_timer & lookup_waiting;
    op_timer           <= ~record_valid & issue_chosen & ~chosen_report & chosen_timer;
    op_abort           <= ~record_valid & issue_abort;
    op_hit             <= lookup_hit;
    op_entry           <= lookup_entry;
    op_qp              <= lookup_qp;
    op_banks           <= record_valid & record_read ? 8'hFF : lookup_reads;
    op_pick_enable     <= pick_take;
    op_first           <= read_first;
    op_end             <= read_end[7:0];
    op_beats           <= read_beats;
    op_cursor          <= lookup_cursor;
    op_done            <= lookup_done;
    op_high            <= lookup_high;
    op_high_valid      <= lookup_high_valid;
    op_retry           <= lookup_retry;
    op_expired         <= lookup_expired;
    op_block_part      <= record_block[7:5];
    op_mask            <= record_mask;
    op_top             <= record_top;
  end

  always_ff @(posedge clk) begin
    op_psn_inside       <= mask_psn_inside;
    op_psn_before_first <= mask_psn_before_first;
    op_acked_count      <= mask_acked_count;
    op_acked_all        <= mask_acked_all;
    op_sack_high        <= mask_sack_high;
    op_top_offset       <= mask_top_offset;
    op_ack_wrap         <= {8{mask_ack_wrap}};
    op_old_nonempty     <= lookup_old_nonempty;
    op_old_wrap         <= lookup_old_wrap;
    op_old_above        <= lookup_old_above;
    op_old_at           <= lookup_old_at;
    op_old_bank_above   <= lookup_old_bank_above;
    op_sack_nonempty    <= {8{mask_sack_nonempty}};
    op_sack_wrap        <= {8{mask_sack_wrap}};
    op_sack_above       <= mask_sack_above;
    op_sack_at          <= mask_sack_at;
    op_sack_bank_above  <= banks_up_to(mask_sack_bank);
    op_first_above      <= mask_first_above;
    op_first_at         <= mask_first_at;
    op_first_bank_below <= banks_from(mask_first_bank);
    op_start_above      <= mask_start_above;
    op_start_at         <= mask_start_at;
    op_start_bank_below <= banks_from(mask_start_bank);
    op_sack_block       <= mask_sack_block;
    op_sack_inside      <= mask_sack_inside;
    op_single_bank_here <= 8'd1 << lookup_position[2:0];
    for (int slot = 0; slot < 32; slot++) begin
      op_single_at[slot] <= 5'(slot) == lookup_position[7:3];
    end
  end

  // LOOP STAGE CHECKS AND ENTRY UPDATE
  assign record_ok = op_hit & ((op_nak & op_psn_inside) | ((op_ack | op_sack) & (op_psn_inside | op_psn_before_first)));
  assign sent_ok   = op_hit & op_sent & op_psn_inside;

  // The cursor counts the PSNs acknowledged in order, 0 to 256.
  assign cursor_moved = record_ok & (op_acked_count > op_cursor);
  assign cursor_next  = cursor_moved ? op_acked_count : op_cursor;
  assign done_next    = op_done | (cursor_moved & op_acked_all);

  // A SACK whose highest bit lies past the last PSN sets its other bits but leaves the highest SACKed PSN.
  assign high_offset = op_high - op_first[7:0];
  assign high_moved  = record_ok & op_sack_high & (~op_high_valid | (op_top_offset > high_offset));
  assign high_next   = high_moved ? {op_block_part, op_top} : op_high;

  assign timer_live  = op_timer & op_hit & op_expired & ~op_done;
  assign timer_abort = timer_live & (op_retry >= retry_limit);
  assign retry_next  = cursor_moved ? 4'd0 : op_retry + 4'd1;

  // TIMER SLOT
  // A timer reads the PSN after the cursor, which the loop stage holds.
  logic [7:0]  timer_position;
  logic [31:0] timer_at;
  logic [2:0]  timer_bank;

  assign timer_position = op_first[7:0] + op_cursor[7:0];

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      timer_at[slot] = 5'(slot) == timer_position[7:3];
    end
  end

  assign timer_bank = timer_position[2:0];

  // LOOP STAGE
  logic loop_ok;
  logic pick_allowed;

  assign loop_ok      = op_read | op_scan | (op_record & record_ok) | sent_ok | timer_pick;
  assign pick_allowed = op_pick_enable & op_hit & ~op_cancel & loop_ok;
  assign sent_pop     = op_valid & op_sent & ~op_cancel;

  rrg_psn_bitmap u_bitmap (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .loop_writes      (op_writes & {8{~op_cancel}}),
    .loop_ok          (loop_ok),
    .loop_qp          (op_qp),
    .lookup_reads     (lookup_reads & {8{lookup_active}}),
    .lookup_qp        (lookup_qp),
    .lookup_same      (lookup_same),
    .lookup_advance   (lookup_advance),
    .clear            (op_read),
    .ack_enable       (op_record),
    .ack_wrap         (op_ack_wrap),
    .candidate_enable (op_record | op_scan),
    .nak_enable       (op_single_pick),
    .timer_enable     (op_timer),
    .sent_enable      (op_sent),
    .pick_allowed     (pick_allowed),
    .old_nonempty     (op_old_nonempty),
    .old_wrap         (op_old_wrap),
    .sack_nonempty    (op_sack_nonempty),
    .sack_wrap        (op_sack_wrap),
    .first_above      (op_first_above),
    .first_at         (op_first_at),
    .first_bank_below (op_first_bank_below),
    .start_above      (op_start_above),
    .start_at         (op_start_at),
    .start_bank_below (op_start_bank_below),
    .old_above        (op_old_above),
    .old_at           (op_old_at),
    .old_bank_above   (op_old_bank_above),
    .sack_above       (op_sack_above),
    .sack_at          (op_sack_at),
    .sack_bank_above  (op_sack_bank_above),
    .single_at        (op_single_at),
    .single_bank_here (op_single_bank_here),
    .timer_at         (timer_at),
    .timer_bank       (timer_bank),
    .sack_block       (op_sack_block),
    .sack_raw         (op_mask),
    .sack_inside      (op_sack_inside),
    .pick_valid       (bank_picks),
    .pick_slots       (bank_slots),
    .leftover         (bank_leftover),
    .nak_candidate    (bank_nak_candidate)
  );

  // MERGE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid       <= 1'b0;
      merge_evaluates   <= 1'b0;
      merge_took_place  <= 1'b0;
      merge_nak_unpicked <= 1'b0;
      event_record_drop <= 1'b0;
      event_timeout     <= 1'b0;
    end else begin
      merge_valid       <= loop_commit;
      merge_evaluates   <= loop_commit & ((op_record & record_ok) | op_scan);
      merge_took_place  <= op_valid & op_pick_enable;
      merge_nak_unpicked <= loop_commit & op_nak & record_ok & ~op_pick_enable;
      event_record_drop <= op_valid & op_record & ~record_ok;
      event_timeout     <= loop_commit & timer_live;
    end
  end

  always_ff @(posedge clk) begin
    merge_entry <= op_entry;
    merge_qp    <= op_qp;
    merge_first <= op_first;
    merge_last  <= op_end - op_first[7:0];
    merge_beats <= op_beats;
  end

  // MERGE STAGE
  logic picks_any;

  assign picks_any   = |bank_picks;
  assign pick_return = merge_took_place & ~picks_any;

  always_comb begin
    pick_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      pick_count = pick_count + {3'd0, bank_picks[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= picks_any;
  end

  rrg_gated_register #(
    .WIDTH (ENTRY_BITS + 8 + 24 + 8 + 6 + 8 + 40),
    .SLICE (51)
  ) u_pick (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (picks_any),
    .d       ({merge_entry, merge_qp, merge_first, merge_last, merge_beats, bank_picks, bank_slots}),
    .q       ({pick_entry, pick_qp, pick_first_psn, pick_last_offset, pick_last_beats, pick_banks, pick_slots})
  );

  // READ JOBS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid       <= 1'b0;
      event_read_drop <= 1'b0;
    end else begin
      job_valid       <= read_allocate;
      event_read_drop <= record_valid & record_read & ~read_allocate;
    end
  end

  rrg_gated_register #(
    .WIDTH (ENTRY_BITS + 8 + 24 + 8 + 6 + 48 + 32),
    .SLICE (45)
  ) u_job (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_allocate),
    .d       ({free_index, record_qp, record_psn, record_count, record_last_beats, record_address, record_key}),
    .q       ({job_entry, job_qp, job_psn, job_count, job_last_beats, job_address, job_key})
  );

  // PATH ECHOES
  always_ff @(posedge clk) begin
    if (!rst_n)
      echo_valid <= 1'b0;
    else
      echo_valid <= record_advance & ~record_read & record_data[REC_ECHO_BIT];
  end

  always_ff @(posedge clk) begin
    echo_path <= record_data[REC_PATH_LSB +: 4];
    echo_seq  <= record_data[REC_SEQ_LSB +: 16];
  end

  // ABORT REPORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_done <= 1'b0;
    else
      abort_done <= report_ok;
  end

  always_ff @(posedge clk) begin
    abort_done_qp <= index_qp;
  end

endmodule
