// Context lookup, entry checks, offset arithmetic, path pick and header of each completion.
module rrg_hdr_build
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // HOLDS
  input  logic                     hold_back_next,
  output logic                     hold_front_next,
  // STAGE 2 FROM THE INGRESS
  input  logic                     s2_head,
  input  logic [7:0]               s2_tag,
  input  logic [7:0]               s2_qp,
  input  logic [23:0]              s2_psn,
  input  logic [ENTRY_BITS-1:0]    s2_entry,
  input  logic                     s2_resend,
  input  logic [6:0]               s2_beats,
  input  logic                     s2_drop,
  input  logic                     s2_ends_read,
  input  logic                     s3_head,
  input  logic                     s4_head,
  input  logic                     s5_valid,
  input  logic                     s5_sop,
  input  logic                     s5_eop,
  // ENTRY STATE
  input  logic [LR_ENTRIES-1:0]    entry_live,
  input  logic [LR_ENTRIES-1:0]    entry_aborting,
  input  logic [8*LR_ENTRIES-1:0]  entry_qp,
  // PATH PICK
  output logic                     path_request,
  output logic                     path_retry,         // the waiting first beat in stage 5 asks again
  output logic [3:0]               path_set,           // set of the first beat in stage 4
  output logic [3:0]               path_retry_set,     // set of the first beat in stage 5
  input  logic                     path_found,
  input  logic [3:0]               path_pick,
  input  logic [15:0]              path_seq,
  // CONTEXT PORT OF THE READ ISSUER
  input  logic                     issue_ctx_request,
  input  logic                     issue_ctx_write,
  input  logic [7:0]               issue_ctx_qp,
  input  logic [CTX_DATA_BITS-1:0] issue_ctx_wdata,
  output logic                     issue_ctx_grant,    // the access takes place at this edge
  output logic [47:0]              ctx_read_address,   // decoded fields, in the cycle after a read
  output logic [15:0]              ctx_read_upper,     // MTU code, path-set index and reserved bits
  output logic                     ctx_read_double,
  // CONTEXT PORT OF THE REGISTER PORT
  input  logic                     ctx_request,
  input  logic                     ctx_write,
  input  logic [7:0]               ctx_qp,
  input  logic [CTX_DATA_BITS-1:0] ctx_wdata,
  output logic                     ctx_grant,
  output logic [CTX_DATA_BITS-1:0] ctx_rdata,
  // ECC
  input  logic [1:0]               ecc_inject,         // flip bit 0, flip bits 0 and 1
  output logic                     ecc_inject_taken,
  output logic                     ctx_corrected,
  output logic                     ctx_uncorrectable,
  output logic [7:0]               ctx_error_word,
  // STAGE 6
  output logic                     s6_drop,
  output logic [127:0]             s6_header,
  // READS ENDED AND SENT UPDATES
  output logic                     done_cmp_valid,
  output logic [ENTRY_BITS-1:0]    done_cmp_entry,
  output logic                     sent_valid,
  output logic [ENTRY_BITS-1:0]    sent_entry,
  output logic [7:0]               sent_qp,
  output logic [23:0]              sent_psn,
  output logic                     tag_free_valid,
  output logic [7:0]               tag_free_tag,
  // EVENTS
  output logic                     event_cmp_drop,
  output logic                     event_response
);

  // HOLD COPIES
  logic hold_control;
  logic hold_context;
  logic hold_stage_4;
  logic hold_stage_5;
  logic hold_back;
  logic pick_wait_next;

  assign hold_front_next = hold_back_next || pick_wait_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_control <= 1'b0;
      hold_context <= 1'b0;
      hold_stage_4 <= 1'b0;
      hold_stage_5 <= 1'b0;
      hold_back    <= 1'b0;
    end else begin
      hold_control <= hold_front_next;
      hold_context <= hold_front_next;
      hold_stage_4 <= hold_front_next;
      hold_stage_5 <= hold_front_next;
      hold_back    <= hold_back_next;
    end
  end

  // CONTEXT PORT
  // Completions go first, then the read issuer, then the register port. A completion that is already dropped
  // leaves the port to the others.
  logic                      s2_move;
  logic                      cmp_read;
  logic                      register_go;
  logic                      register_busy;
  logic                      context_enable;
  logic                      context_write;
  logic [7:0]                context_address;
  logic [CTX_DATA_BITS-1:0]  context_data;
  logic [CTX_CHECK_BITS-1:0] context_check;
  logic [127:0]              context_write_data;
  logic [127:0]              context_read_data;
  logic [1:0]                inject;
  logic [1:0]                flip;

  assign s2_move         = !hold_control && s2_head;
  assign cmp_read        = s2_move && !s2_drop;
  assign issue_ctx_grant = issue_ctx_request && !cmp_read;
  assign register_go     = ctx_request && !register_busy && !cmp_read && !issue_ctx_request;
  assign context_enable  = cmp_read || issue_ctx_grant || register_go;
  assign context_write   = (issue_ctx_grant && issue_ctx_write) || (register_go && ctx_write);
  assign context_address = cmp_read ? s2_qp : issue_ctx_request ? issue_ctx_qp : ctx_qp;
  assign context_data    = issue_ctx_request ? issue_ctx_wdata : ctx_wdata;

  rrg_secded_enc #(
    .DATA_BITS  (CTX_DATA_BITS),
    .CHECK_BITS (CTX_CHECK_BITS)
  ) u_encode (
    .data  (context_data),
    .check (context_check)
  );

  // The injection request stays up for a cycle after it is taken, so it is masked in that cycle.
  assign inject             = ecc_inject & {2{!ecc_inject_taken}};
  assign flip               = {inject[1], inject[1] | inject[0]};
  assign context_write_data = {context_check, context_data} ^ {126'd0, flip};

  rrg_sram_256x128 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  // CONTEXT DECODE
  // One decoder serves whoever read at the last edge.
  logic                     read_any;
  logic                     read_register;
  logic                     register_pending;
  logic [7:0]               read_word;
  logic [CTX_DATA_BITS-1:0] decoded;
  logic                     decoded_single;
  logic                     decoded_double;

  rrg_secded_dec #(
    .DATA_BITS  (CTX_DATA_BITS),
    .CHECK_BITS (CTX_CHECK_BITS)
  ) u_decode (
    .data         (context_read_data[CTX_DATA_BITS-1:0]),
    .check        (context_read_data[127:CTX_DATA_BITS]),
    .corrected    (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  assign ctx_read_address = decoded[CTX_ADDRESS_LSB +: 48];
  assign ctx_read_upper   = decoded[CTX_DATA_BITS-1:CTX_MTU_LSB];
  assign ctx_read_double  = decoded_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_any          <= 1'b0;
      read_register     <= 1'b0;
      register_pending  <= 1'b0;
      register_busy     <= 1'b0;
      ctx_grant         <= 1'b0;
      ecc_inject_taken  <= 1'b0;
      ctx_corrected     <= 1'b0;
      ctx_uncorrectable <= 1'b0;
    end else begin
      read_any          <= context_enable && !context_write;
      read_register     <= register_go && !ctx_write;
      register_pending  <= register_go;
      ctx_grant         <= register_pending;
      ecc_inject_taken  <= context_write && (|inject);
      ctx_corrected     <= read_any && decoded_single;
      ctx_uncorrectable <= read_any && decoded_double;
      // The request stays up until the grant is seen, so a new access waits for it to fall.
      if (register_go) begin
        register_busy <= 1'b1;
      end else if (!ctx_request) begin
        register_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_enable) begin
      read_word <= context_address;
    end
  end

  always_ff @(posedge clk) begin
    if (read_any && (decoded_single || decoded_double)) begin
      ctx_error_word <= read_word;
    end
  end

  rrg_gated_register #(
    .WIDTH (CTX_DATA_BITS)
  ) u_register_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_register),
    .d       (decoded),
    .q       (ctx_rdata)
  );

  // STAGE 3
  // Entry checks from the tag map word, and the context read of this edge.
  logic                  s3_fresh;
  logic [7:0]            s3_tag;
  logic [7:0]            s3_qp;
  logic [23:0]           s3_psn;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  s3_resend;
  logic [6:0]            s3_beats;
  logic                  s3_drop;
  logic                  s3_ends_read;
  logic                  entry_ok;

  // The entry vectors are padded to the range of the index, so that the lookup is one balanced mux.
  localparam int ENTRY_RANGE = 1 << ENTRY_BITS;

  logic [ENTRY_RANGE-1:0]   live_padded;
  logic [ENTRY_RANGE-1:0]   aborting_padded;
  logic [8*ENTRY_RANGE-1:0] qp_padded;

  assign live_padded     = ENTRY_RANGE'(entry_live);
  assign aborting_padded = ENTRY_RANGE'(entry_aborting);
  assign qp_padded       = (8*ENTRY_RANGE)'(entry_qp);
  assign entry_ok        = live_padded[s2_entry] && !aborting_padded[s2_entry] && (qp_padded[8*s2_entry +: 8] == s2_qp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fresh <= 1'b0;
    end else begin
      s3_fresh <= cmp_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      s3_tag       <= s2_tag;
      s3_qp        <= s2_qp;
      s3_psn       <= s2_psn;
      s3_entry     <= s2_entry;
      s3_resend    <= s2_resend;
      s3_beats     <= s2_beats;
      s3_drop      <= s2_drop || !entry_ok;
      s3_ends_read <= s2_ends_read;
    end
  end

  // CONTEXT FIELDS
  // When stage 3 holds, the decoded fields are kept, because the macro output does not survive the next access.
  // The offset needs only the low twelve bits of the base PSN.
  localparam int FIELD_BITS = 12 + 32 + 3 + 4 + 1;

  logic [FIELD_BITS-1:0] fields_decoded;
  logic [FIELD_BITS-1:0] fields_kept;
  logic [FIELD_BITS-1:0] fields;

  assign fields_decoded = {decoded_double,
                           decoded[CTX_SET_LSB +: 4],
                           decoded[CTX_MTU_LSB +: 3],
                           decoded[CTX_KEY_LSB +: 32],
                           decoded[CTX_BASE_LSB +: 12]};

  rrg_gated_register #(
    .WIDTH (FIELD_BITS)
  ) u_fields_kept (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s3_fresh && hold_context),
    .d       (fields_decoded),
    .q       (fields_kept)
  );

  assign fields = s3_fresh ? fields_decoded : fields_kept;

  // STAGE 4
  logic                  s3_move;
  logic [7:0]            s4_tag;
  logic [7:0]            s4_qp;
  logic [23:0]           s4_psn;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic                  s4_resend;
  logic [6:0]            s4_beats;
  logic                  s4_drop;
  logic                  s4_ends_read;
  logic [11:0]           s4_base;               // low bits of the base PSN
  logic [31:0]           s4_key;
  logic [2:0]            s4_mtu;
  logic [3:0]            s4_set;

  assign s3_move = !hold_stage_4 && s3_head;

  always_ff @(posedge clk) begin
    if (s3_move) begin
      s4_tag       <= s3_tag;
      s4_qp        <= s3_qp;
      s4_psn       <= s3_psn;
      s4_entry     <= s3_entry;
      s4_resend    <= s3_resend;
      s4_beats     <= s3_beats;
      s4_drop      <= s3_drop || fields[FIELD_BITS-1];
      s4_ends_read <= s3_ends_read;
      s4_set       <= fields[47 +: 4];
      s4_mtu       <= fields[44 +: 3];
      s4_key       <= fields[12 +: 32];
      s4_base      <= fields[0 +: 12];
    end
  end

  // OFFSET
  // MTU codes above 4 are taken as 4096 bytes, the largest that a 7-bit beat count and a 20-bit offset hold.
  logic [2:0]  s4_shift;
  logic [11:0] s4_index;
  logic [19:0] s4_offset;

  assign s4_shift  = (s4_mtu > 3'd4) ? 3'd4 : s4_mtu;
  assign s4_index  = s4_psn[11:0] - s4_base;
  assign s4_offset = {s4_index, 8'd0} << s4_shift;

  // PATH PICK
  // A first beat takes its path as it moves into stage 5. Without credit it moves in anyway and waits there,
  // and the front of the pipeline holds from the next edge.
  logic                  s4_move;
  logic                  s4_pick;
  logic                  s5_waiting;
  logic [7:0]            s5_tag;
  logic [7:0]            s5_qp;
  logic [23:0]           s5_psn;
  logic [ENTRY_BITS-1:0] s5_entry;
  logic                  s5_resend;
  logic [6:0]            s5_beats;
  logic                  s5_drop;
  logic                  s5_ends_read;
  logic [31:0]           s5_key;
  logic [19:0]           s5_offset;
  logic [3:0]            s5_set;
  logic [3:0]            s5_path;
  logic [15:0]           s5_seq;

  assign s4_move        = !hold_stage_5 && s4_head;
  assign s4_pick        = s4_move && !s4_drop;
  assign path_request   = s4_pick || s5_waiting;
  assign path_retry     = s5_waiting;
  assign path_set       = s4_set;
  assign path_retry_set = s5_set;
  assign pick_wait_next = path_request && !path_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_waiting <= 1'b0;
    end else if (path_request) begin
      s5_waiting <= !path_found;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_move) begin
      s5_tag       <= s4_tag;
      s5_qp        <= s4_qp;
      s5_psn       <= s4_psn;
      s5_entry     <= s4_entry;
      s5_resend    <= s4_resend;
      s5_beats     <= s4_beats;
      s5_drop      <= s4_drop;
      s5_ends_read <= s4_ends_read;
      s5_key       <= s4_key;
      s5_offset    <= s4_offset;
      s5_set       <= s4_set;
    end
  end

  always_ff @(posedge clk) begin
    if (path_request && path_found) begin
      s5_path <= path_pick;
      s5_seq  <= path_seq;
    end
  end

  // STAGE 6
  // Beats after a dropped first beat, and stray beats outside a completion, are marked dropped here.
  logic s5_move;
  logic head_move;
  logic beat_drop;
  logic dropping;

  assign s5_move   = !hold_stage_5 && s5_valid;
  assign head_move = s5_move && s5_sop;
  assign beat_drop = s5_sop ? s5_drop : dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      s6_drop  <= 1'b1;
    end else begin
      if (s5_move) begin
        dropping <= s5_eop || beat_drop;
      end
      if (!hold_back) begin
        s6_drop <= beat_drop;
      end
    end
  end

  rrg_gated_register #(
    .WIDTH (128)
  ) u_header (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_move && !s5_drop),
    .d       ({16'd0, s5_resend, s5_seq, s5_path, s5_beats, s5_offset, s5_key, s5_psn, s5_qp}),
    .q       (s6_header)
  );

  // PULSES
  // A read ends with its tag, and a sent update names the same entry.
  assign tag_free_valid = done_cmp_valid;
  assign sent_entry     = done_cmp_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_cmp_valid <= 1'b0;
      sent_valid     <= 1'b0;
      event_cmp_drop <= 1'b0;
      event_response <= 1'b0;
    end else begin
      done_cmp_valid <= head_move && s5_ends_read;
      sent_valid     <= head_move && !s5_drop && !s5_resend;
      event_cmp_drop <= head_move && s5_drop;
      event_response <= head_move && !s5_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      done_cmp_entry <= s5_entry;
      tag_free_tag   <= s5_tag;
      sent_qp        <= s5_qp;
      sent_psn       <= s5_psn;
    end
  end

endmodule
