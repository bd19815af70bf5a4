// Host reads of READ jobs and resend picks, with tag allocation, tag map writes and the read request link.
module rrg_read_issue
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // READ JOBS
  input  logic                     job_valid,
  input  logic [ENTRY_BITS-1:0]    job_entry,
  input  logic [7:0]               job_qp,
  input  logic [23:0]              job_psn,
  input  logic [7:0]               job_count,
  input  logic [5:0]               job_last_beats,
  input  logic [47:0]              job_address,
  input  logic [31:0]              job_key,
  output logic                     job_release,
  output logic                     job_start_valid,    // the job's context word is written
  output logic [ENTRY_BITS-1:0]    job_start_entry,
  // RESEND PICKS
  input  logic                     pick_valid,
  input  logic [ENTRY_BITS-1:0]    pick_entry,
  input  logic [7:0]               pick_qp,
  input  logic [23:0]              pick_first_psn,
  input  logic [7:0]               pick_last_offset,
  input  logic [5:0]               pick_last_beats,
  input  logic [7:0]               pick_banks,
  input  logic [39:0]              pick_slots,
  output logic                     pick_release,
  // ENTRY STATE AND CANCELS
  input  logic [LR_ENTRIES-1:0]    entry_aborting,
  output logic                     done_cancel_valid,
  output logic [ENTRY_BITS-1:0]    done_cancel_entry,
  // CONTEXT PORT
  output logic                     issue_ctx_request,
  output logic                     issue_ctx_write,
  output logic [7:0]               issue_ctx_qp,
  output logic [CTX_DATA_BITS-1:0] issue_ctx_wdata,
  input  logic                     issue_ctx_grant,
  input  logic [47:0]              ctx_read_address,
  input  logic [15:0]              ctx_read_upper,     // context bits 119 to 104
  input  logic                     ctx_read_double,
  // TAG MAP PORT AND TAGS
  output logic                     tag_write_request,
  output logic [7:0]               tag_write_tag,
  output logic [TAG_DATA_BITS-1:0] tag_write_word,
  input  logic                     tag_write_grant,
  output logic [255:0]             tag_busy,
  output logic                     tag_spare_valid,    // busy, tag map word not yet written
  output logic [7:0]               tag_spare,
  output logic                     tag_issuing_valid,  // busy, tag map word not yet written
  output logic [7:0]               tag_issuing,
  output logic [2:0]               generation,
  input  logic                     tag_free_valid,
  input  logic [7:0]               tag_free_tag,
  input  logic [7:0]               owner_tag,          // tag of the completion in ingress stage 1
  output logic [ENTRY_BITS-1:0]    owner_entry,        // entry that issued the read in owner_tag
  output logic [2:0]               owner_generation,   // generation of that read
  // READ REQUEST LINK
  output logic                     rdreq_valid,
  input  logic                     rdreq_ready,
  output logic [95:0]              rdreq_data,
  // EVENTS
  output logic                     event_resend
);

  // MTU CODE
  // Codes above 4 are taken as 4096 bytes, the largest that a 7-bit beat count holds.
  function automatic logic [2:0] mtu_code(input logic [2:0] code);
    mtu_code = (code > 3'd4) ? 3'd4 : code;
  endfunction

  // LOWEST SET BIT OF EIGHT
  function automatic logic [2:0] lowest_bank(input logic [7:0] bits);
    lowest_bank = '0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_bank = 3'(index);
      end
    end
  endfunction

  // JOB QUEUE
  localparam int JOB_INDEX_BITS = $clog2(JOB_PLACES);
  localparam int JOB_BITS       = ENTRY_BITS + 8 + 24 + 8 + 6 + 48 + 32;

  logic [JOB_BITS-1:0]       job_store [JOB_PLACES];
  logic [JOB_INDEX_BITS-1:0] job_write_index;
  logic [JOB_INDEX_BITS-1:0] job_read_index;
  logic [JOB_INDEX_BITS:0]   job_fill;
  logic                      job_present;
  logic                      job_end;
  logic [ENTRY_BITS-1:0]     head_job_entry;
  logic [7:0]                head_job_qp;
  logic [23:0]               head_job_psn;
  logic [7:0]                head_job_count;
  logic [5:0]                head_job_last_beats;
  logic [47:0]               head_job_address;
  logic [31:0]               head_job_key;

  for (genvar place = 0; place < JOB_PLACES; place++) begin : g_job_place
    rrg_gated_register #(
      .WIDTH (JOB_BITS)
    ) u_job (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (job_valid && job_write_index == JOB_INDEX_BITS'(place)),
      .d       ({job_key, job_address, job_last_beats, job_count, job_psn, job_qp, job_entry}),
      .q       (job_store[place])
    );
  end

  assign {head_job_key, head_job_address, head_job_last_beats, head_job_count, head_job_psn, head_job_qp,
          head_job_entry} = job_store[job_read_index];
  assign job_present = job_fill != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_index <= '0;
      job_read_index  <= '0;
      job_fill        <= '0;
    end else begin
      if (job_valid) begin
        job_write_index <= job_write_index + 1'b1;
      end
      if (job_end) begin
        job_read_index <= job_read_index + 1'b1;
      end
      job_fill <= job_fill + (JOB_INDEX_BITS + 1)'(job_valid) - (JOB_INDEX_BITS + 1)'(job_end);
    end
  end

  // PICK QUEUE
  localparam int PICK_INDEX_BITS = $clog2(PICK_PLACES);
  localparam int PICK_BITS       = ENTRY_BITS + 8 + 24 + 8 + 6 + 8 + 40;

  logic [PICK_BITS-1:0]       pick_store [PICK_PLACES];
  logic [PICK_INDEX_BITS-1:0] pick_write_index;
  logic [PICK_INDEX_BITS-1:0] pick_read_index;
  logic [PICK_INDEX_BITS:0]   pick_fill;
  logic                       pick_present;
  logic                       pick_end;
  logic [ENTRY_BITS-1:0]      head_pick_entry;
  logic [7:0]                 head_pick_qp;
  logic [23:0]                head_pick_first_psn;
  logic [7:0]                 head_pick_last_offset;
  logic [5:0]                 head_pick_last_beats;
  logic [7:0]                 head_pick_banks;
  logic [39:0]                head_pick_slots;

  logic [PICK_BITS-1:0]       pick_in;
  logic [PICK_BITS-1:0]       pick_head;
  logic [PICK_INDEX_BITS-1:0] pick_after_index;
  logic [PICK_BITS-1:0]       pick_head_stays;
  logic [PICK_BITS-1:0]       pick_head_moves;

  assign pick_in = {pick_slots, pick_banks, pick_last_beats, pick_last_offset, pick_first_psn, pick_qp, pick_entry};

  for (genvar place = 0; place < PICK_PLACES; place++) begin : g_pick_place
    rrg_gated_register #(
      .WIDTH (PICK_BITS)
    ) u_pick (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pick_valid && pick_write_index == PICK_INDEX_BITS'(place)),
      .d       (pick_in),
      .q       (pick_store[place])
    );
  end

  // The head group is held in a register of its own, a copy of the place at the read index, so that the resend
  // arithmetic starts beside it and not from a choice among places that placement spreads out. It is loaded with
  // what that place holds after the edge, for the read index that holds after the edge. While the queue is empty
  // it is not used, and the first group written takes it.
  assign pick_after_index = pick_read_index + 1'b1;
  assign pick_head_stays  = pick_valid && pick_write_index == pick_read_index ? pick_in : pick_head;
  assign pick_head_moves  = pick_valid && pick_write_index == pick_after_index ? pick_in : pick_store[pick_after_index];

  rrg_gated_register #(
    .WIDTH (PICK_BITS)
  ) u_pick_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pick_present || pick_valid),
    .d       (pick_end ? pick_head_moves : pick_head_stays),
    .q       (pick_head)
  );

  assign {head_pick_slots, head_pick_banks, head_pick_last_beats, head_pick_last_offset, head_pick_first_psn,
          head_pick_qp, head_pick_entry} = pick_head;
  assign pick_present = pick_fill != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_write_index <= '0;
      pick_read_index  <= '0;
      pick_fill        <= '0;
    end else begin
      if (pick_valid) begin
        pick_write_index <= pick_write_index + 1'b1;
      end
      if (pick_end) begin
        pick_read_index <= pick_read_index + 1'b1;
      end
      pick_fill <= pick_fill + (PICK_INDEX_BITS + 1)'(pick_valid) - (PICK_INDEX_BITS + 1)'(pick_end);
    end
  end

  // CONTEXT REQUESTS
  // A pick group reads its QP's context for the remote address and MTU. A job reads the context and writes it
  // back with its base PSN, address and key, keeping the MTU code, path-set index and reserved bits. An
  // arriving pick group asks for the port in the cycle it arrives, before it is queued, when the queue is empty.
  typedef enum logic [1:0] {
    JOB_READ,
    JOB_WAIT,
    JOB_WRITE,
    JOB_WALK
  } job_phase_t;

  typedef enum logic [1:0] {
    PICK_READ,
    PICK_WAIT,
    PICK_READY
  } pick_phase_t;

  job_phase_t  job_phase;
  pick_phase_t pick_phase;
  logic [15:0] job_keep;                      // context bits 119 to 104
  logic [2:0]  job_mtu;
  logic [7:0]  job_index;
  logic [23:0] job_walk_psn;                  // PSN of the next first read
  logic        pick_wants;
  logic        job_wants;

  assign pick_wants        = (pick_present || pick_valid) && pick_phase == PICK_READ;
  assign job_wants         = job_present && (job_phase == JOB_READ || job_phase == JOB_WRITE);
  assign issue_ctx_request = pick_wants || job_wants;
  assign issue_ctx_write   = !pick_wants && job_phase == JOB_WRITE;
  assign issue_ctx_qp      = !pick_wants ? head_job_qp : pick_present ? head_pick_qp : pick_qp;
  assign issue_ctx_wdata   = {job_keep, head_job_key, head_job_address, head_job_psn};

  // PICK GROUP
  // Each bank bit of the group is one read. The group's context comes from the decoder in the cycle after the
  // read, and from its own registers after that.
  logic [7:0]  pick_done;
  logic [47:0] group_address;
  logic [2:0]  group_mtu;
  logic        group_double;
  logic        pick_source;
  logic [7:0]  remaining;
  logic [2:0]  bank;
  logic [7:0]  bank_bit;
  logic [4:0]  slot;
  logic [7:0]  pick_offset;
  logic        pick_wraps;                    // the PSN lies in the next 256 after the first PSN's
  logic [23:0] pick_psn;
  logic        pick_ready;                    // a resend is ready for stage 5
  logic        take_pick;
  logic        take_job;
  logic        r5_ready;

  assign pick_source = pick_present && (pick_phase == PICK_WAIT || pick_phase == PICK_READY);
  assign remaining   = head_pick_banks & ~pick_done;
  assign bank        = lowest_bank(remaining);
  assign bank_bit    = 8'd1 << bank;
  assign slot        = head_pick_slots[5*bank +: 5];
  assign pick_offset = {slot, bank} - head_pick_first_psn[7:0];
  assign pick_wraps  = {slot, bank} < head_pick_first_psn[7:0];
  assign pick_psn    = {head_pick_first_psn[23:8] + 16'(pick_wraps), slot, bank};
  assign pick_ready  = pick_source && remaining != '0;
  assign take_pick   = r5_ready && pick_ready;
  assign pick_end    = pick_source && (remaining == '0 || (take_pick && (remaining & ~bank_bit) == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_phase <= PICK_READ;
      pick_done  <= '0;
    end else begin
      if (pick_end) begin
        pick_phase <= PICK_READ;
        pick_done  <= '0;
      end else begin
        if (pick_wants && issue_ctx_grant) begin
          pick_phase <= PICK_WAIT;
        end else if (pick_phase == PICK_WAIT) begin
          pick_phase <= PICK_READY;
        end
        if (take_pick) begin
          pick_done <= pick_done | bank_bit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_phase == PICK_WAIT) begin
      group_address <= ctx_read_address;
      group_mtu     <= mtu_code(ctx_read_upper[2:0]);
      group_double  <= ctx_read_double;
    end
  end

  // JOB WALK
  // An uncorrectable context word still gives the MTU code as read. The write that follows clears the error.
  logic job_last_read;

  assign job_last_read = job_index == head_job_count;
  assign take_job      = r5_ready && job_present && job_phase == JOB_WALK && !pick_ready;
  assign job_end       = take_job && job_last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_phase    <= JOB_READ;
      job_index    <= '0;
      job_walk_psn <= '0;
    end else begin
      case (job_phase)
        JOB_READ: begin
          if (job_wants && !pick_wants && issue_ctx_grant) begin
            job_phase <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          job_phase <= JOB_WRITE;
        end
        JOB_WRITE: begin
          if (!pick_wants && issue_ctx_grant) begin
            job_phase <= JOB_WALK;
          end
          job_index    <= '0;
          job_walk_psn <= head_job_psn;
        end
        default: begin
          if (job_end) begin
            job_phase <= JOB_READ;
          end
          if (take_job) begin
            job_index    <= job_index + 8'd1;
            job_walk_psn <= job_walk_psn + 24'd1;
          end
        end
      endcase
    end
  end

  // The entry's deadline is armed only when its READ has written the context, because an expiry reads the remote
  // address from there and a READ may wait in the queue for any time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start_valid <= 1'b0;
    end else begin
      job_start_valid <= issue_ctx_write && issue_ctx_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (job_phase == JOB_WRITE) begin
      job_start_entry <= head_job_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (job_phase == JOB_WAIT) begin
      job_keep <= ctx_read_upper;
      job_mtu  <= mtu_code(ctx_read_upper[2:0]);
    end
  end

  // STAGE 5
  // The next read, resends first.
  localparam int R5_BITS = 1 + ENTRY_BITS + 8 + 24 + 8 + 48 + 3 + 1 + 6 + 1;

  logic                  r5_valid;
  logic                  r5_resend;
  logic [ENTRY_BITS-1:0] r5_entry;
  logic [7:0]            r5_qp;
  logic [23:0]           r5_psn;
  logic [7:0]            r5_offset;
  logic [47:0]           r5_base;
  logic [2:0]            r5_mtu;
  logic                  r5_last;
  logic [5:0]            r5_last_beats;
  logic                  r5_bad;
  logic [R5_BITS-1:0]    r5_pick;
  logic [R5_BITS-1:0]    r5_job;
  logic                  fresh;
  logic                  r5_cancel;
  logic                  r5_advance;
  logic                  r5_to_r6;
  logic                  r6_ready;
  logic                  aborting;
  logic [7:0]            free_tag;
  logic                  free_valid;

  assign fresh   = pick_phase == PICK_WAIT;
  assign r5_pick = {1'b1,
                    head_pick_entry,
                    head_pick_qp,
                    pick_psn,
                    pick_offset,
                    fresh ? ctx_read_address : group_address,
                    fresh ? mtu_code(ctx_read_upper[2:0]) : group_mtu,
                    pick_offset == head_pick_last_offset,
                    head_pick_last_beats,
                    fresh ? ctx_read_double : group_double};
  assign r5_job  = {1'b0,
                    head_job_entry,
                    head_job_qp,
                    job_walk_psn,
                    job_index,
                    head_job_address,
                    job_mtu,
                    job_last_read,
                    head_job_last_beats,
                    1'b0};

  rrg_gated_register #(
    .WIDTH (R5_BITS)
  ) u_r5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take_pick || take_job),
    .d       (pick_ready ? r5_pick : r5_job),
    .q       ({r5_resend, r5_entry, r5_qp, r5_psn, r5_offset, r5_base, r5_mtu, r5_last, r5_last_beats, r5_bad})
  );

  // Reads of an aborting entry, and resends whose context word is uncorrectable, are cancelled here. The entry
  // vector is padded to the range of the index, so that the lookup is one balanced mux.
  localparam int ENTRY_RANGE = 1 << ENTRY_BITS;

  logic [ENTRY_RANGE-1:0] aborting_padded;

  assign aborting_padded = ENTRY_RANGE'(entry_aborting);
  assign aborting        = aborting_padded[r5_entry];

  logic r6_valid;

  assign r5_cancel  = r5_bad || aborting;
  assign r6_ready   = !r6_valid || tag_write_grant;
  assign r5_to_r6   = r5_valid && !r5_cancel && r6_ready && free_valid;
  assign r5_advance = r5_valid && (r5_cancel || (r6_ready && free_valid));
  assign r5_ready   = !r5_valid || r5_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid          <= 1'b0;
      done_cancel_valid <= 1'b0;
      job_release       <= 1'b0;
      pick_release      <= 1'b0;
    end else begin
      r5_valid          <= take_pick || take_job || (r5_valid && !r5_advance);
      done_cancel_valid <= r5_valid && r5_cancel;
      job_release       <= job_end;
      pick_release      <= pick_end;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_valid && r5_cancel) begin
      done_cancel_entry <= r5_entry;
    end
  end

  // STAGE 6
  // Host address and length of the read, and its tag.
  localparam int R6_BITS = 48 + 7 + 8 + 3 + 8 + 24 + ENTRY_BITS + 1;

  logic [47:0]           r6_address;
  logic [6:0]            r6_beats;
  logic [7:0]            r6_tag;
  logic [2:0]            r6_generation;
  logic [7:0]            r6_qp;
  logic [23:0]           r6_psn;
  logic [ENTRY_BITS-1:0] r6_entry;
  logic                  r6_resend;
  logic [19:0]           r5_distance;
  logic [6:0]            r5_beats;

  assign r5_distance = {4'd0, r5_offset, 8'd0} << r5_mtu;
  assign r5_beats    = r5_last ? 7'({1'b0, r5_last_beats} + 7'd1) : (7'd4 << r5_mtu);

  rrg_gated_register #(
    .WIDTH (R6_BITS)
  ) u_r6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (r5_to_r6),
    .d       ({r5_base + 48'(r5_distance), r5_beats, free_tag, generation, r5_qp, r5_psn, r5_entry, r5_resend}),
    .q       ({r6_address, r6_beats, r6_tag, r6_generation, r6_qp, r6_psn, r6_entry, r6_resend})
  );

  // TAG MAP WRITE
  // The write and the request register load at the same edge, when completions leave the tag map free and
  // the request skid has room.
  logic skid_valid;

  assign tag_write_request = r6_valid && !skid_valid;
  assign tag_write_tag     = r6_tag;
  assign tag_write_word    = {6'd0, r6_beats, 1'b1, r6_resend, r6_generation, r6_entry, r6_psn, r6_qp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_to_r6 || (r6_valid && !tag_write_grant);
    end
  end

  // TAGS
  // A spare tag is found a cycle ahead and marked busy at once, so that the search reads only registers. The
  // spare and the tag in stage 6 are busy before their tag map words are written, so the ingress is told to
  // take neither as outstanding.
  logic [255:0] busy;
  logic [7:0]   found;
  logic         found_valid;
  logic         spare_load;

  rrg_free_tag u_free (
    .reserved (busy),
    .free     (found),
    .valid    (found_valid)
  );

  assign spare_load = !free_valid || r5_to_r6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      free_tag   <= '0;
      free_valid <= 1'b0;
    end else begin
      if (spare_load && found_valid) begin
        busy[found] <= 1'b1;
      end
      if (tag_free_valid) begin
        busy[tag_free_tag] <= 1'b0;
      end
      if (spare_load) begin
        free_tag   <= found;
        free_valid <= found_valid;
      end
    end
  end

  // TAG OWNERS
  // The entry and generation of each tag's read are kept in flops beside the busy flags, written with the tag
  // map word. A completion ends its read by this copy alone, so that an error in the tag map word can neither
  // end another entry's read nor keep a read from ending. The generation is kept as well, so that a completion
  // from before a core reset ends nothing on a reused tag. The words have no reset: a tag is busy only after
  // its word was written.
  // Each word loads through a clock gate of its own, opened by the write grant and the decode of its tag, so
  // that no word takes the clock or a recirculating select while its tag is not written. In scan shift the
  // test enable opens every gate, as for every other gated register.
  localparam int OWNER_BITS = $clog2(LR_ENTRIES);

  logic [OWNER_BITS+2:0] owner_word [256];

  for (genvar word = 0; word < 256; word++) begin : g_owner
    rrg_gated_register #(
      .WIDTH (OWNER_BITS + 3),
      .SLICE (OWNER_BITS + 3)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tag_write_grant && r6_tag == 8'(word)),
      .d       ({r6_generation, r6_entry[OWNER_BITS-1:0]}),
      .q       (owner_word[word])
    );
  end

  assign owner_entry      = ENTRY_BITS'(owner_word[owner_tag][OWNER_BITS-1:0]);
  assign owner_generation = owner_word[owner_tag][OWNER_BITS +: 3];

  assign tag_busy          = busy;
  assign tag_spare_valid   = free_valid;
  assign tag_spare         = free_tag;
  assign tag_issuing_valid = r6_valid;
  assign tag_issuing       = r6_tag;

  // GENERATION
  rrg_tag_generation u_generation (
    .clk        (clk),
    .rst_n      (rst_n),
    .generation (generation)
  );

  // READ REQUEST LINK
  // rdreq_ready reaches only the output and skid control flops.
  localparam int REQUEST_BITS = 48 + 7 + 8 + 3 + 8 + 1;

  logic                    out_valid;
  logic                    push;
  logic                    take;
  logic [REQUEST_BITS-1:0] request_word;
  logic [REQUEST_BITS-1:0] skid_word;
  logic [REQUEST_BITS-1:0] out_word;

  assign push         = tag_write_grant;
  assign take         = !out_valid || rdreq_ready;
  assign request_word = {r6_resend, r6_qp, r6_generation, r6_tag, r6_beats, r6_address};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      event_resend <= 1'b0;
    end else begin
      if (take) begin
        out_valid <= skid_valid || push;
      end
      skid_valid   <= !take && (skid_valid || push);
      event_resend <= push && r6_resend;
    end
  end

  rrg_gated_register #(
    .WIDTH (REQUEST_BITS)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push),
    .d       (request_word),
    .q       (skid_word)
  );

  rrg_gated_register #(
    .WIDTH (REQUEST_BITS)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take && (skid_valid || push)),
    .d       (skid_valid ? skid_word : request_word),
    .q       (out_word)
  );

  assign rdreq_valid = out_valid;
  assign rdreq_data  = {21'd0, out_word};

endmodule
