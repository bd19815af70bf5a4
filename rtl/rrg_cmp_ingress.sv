// Completion input stage, tag map lookup and the data pipeline that carries the beats beside their header.
module rrg_cmp_ingress
  import rrg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // COMPLETION LINK
  input  logic                     cmp_valid,
  output logic                     cmp_ready,
  input  logic [511:0]             cmp_data,
  input  logic [63:0]              cmp_side,
  // HOLDS
  input  logic                     hold_front_next,    // stages 0 to 5 hold at the edge after next
  input  logic                     hold_back_next,     // stage 6 holds at the edge after next
  // TAG MAP WRITES AND TAG STATE
  input  logic                     tag_write_request,
  input  logic [7:0]               tag_write_tag,
  input  logic [TAG_DATA_BITS-1:0] tag_write_word,
  output logic                     tag_write_grant,
  input  logic [255:0]             tag_busy,
  input  logic                     tag_spare_valid,
  input  logic [7:0]               tag_spare,
  input  logic                     tag_issuing_valid,
  input  logic [7:0]               tag_issuing,
  input  logic [2:0]               generation,
  output logic [7:0]               owner_tag,          // tag of the completion in stage 1
  input  logic [ENTRY_BITS-1:0]    owner_entry,        // entry that issued the read in owner_tag
  input  logic [2:0]               owner_generation,   // generation of that read
  // ECC
  input  logic [1:0]               ecc_inject,         // flip bit 0, flip bits 0 and 1
  output logic                     ecc_inject_taken,
  output logic                     tag_corrected,
  output logic                     tag_uncorrectable,
  output logic [7:0]               tag_error_word,
  // STAGE 2 TO THE HEADER BUILDER
  output logic                     s2_head,
  output logic [7:0]               s2_tag,
  output logic [7:0]               s2_qp,
  output logic [23:0]              s2_psn,
  output logic [ENTRY_BITS-1:0]    s2_entry,
  output logic                     s2_resend,
  output logic [6:0]               s2_beats,
  output logic                     s2_drop,
  output logic                     s2_ends_read,
  // LATER STAGES
  output logic                     s3_head,
  output logic                     s4_head,
  output logic                     s5_valid,
  output logic                     s5_sop,
  output logic                     s5_eop,
  output logic                     s6_valid,
  output logic                     s6_sop,
  output logic                     s6_eop,
  output logic [511:0]             s6_data
);

  localparam int STAGES = 7;                  // stages 0 to 6 of the beat

  // HOLD COPIES
  // Every copy loads the same value. Each drives the gate enables of one stage, so that no net carries the
  // hold across the whole datapath.
  logic [STAGES-1:0] hold_front;              // copy s for stage s, copy 6 for the load of stage 6
  logic              hold_control;            // copy for the tag map port and the lookup stages
  logic              hold_back;
  logic              ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_front   <= '0;
      hold_control <= 1'b0;
      hold_back    <= 1'b0;
      ready        <= 1'b0;
    end else begin
      hold_front   <= {STAGES{hold_front_next}};
      hold_control <= hold_front_next;
      hold_back    <= hold_back_next;
      ready        <= !hold_front_next;
    end
  end

  assign cmp_ready = ready;

  // BEAT CONTROL
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sop;
  logic [STAGES-1:0] eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sop   <= '0;
      eop   <= '0;
    end else begin
      if (!hold_front[0]) begin
        valid[0] <= cmp_valid && ready;
        sop[0]   <= cmp_side[SIDE_SOP_BIT];
        eop[0]   <= cmp_side[SIDE_EOP_BIT];
      end
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        if (!hold_front[stage]) begin
          valid[stage] <= valid[stage-1];
          sop[stage]   <= sop[stage-1];
          eop[stage]   <= eop[stage-1];
        end
      end
      if (!hold_back) begin
        valid[6] <= valid[5] && !hold_front[6];
        sop[6]   <= sop[5];
        eop[6]   <= eop[5];
      end
    end
  end

  // BEAT DATA
  logic [511:0] beat [STAGES];

  rrg_gated_register #(
    .WIDTH (512)
  ) u_beat_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ready),
    .d       (cmp_data),
    .q       (beat[0])
  );

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_beat
    rrg_gated_register #(
      .WIDTH (512)
    ) u_beat (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (!hold_front[stage] && valid[stage-1]),
      .d       (beat[stage-1]),
      .q       (beat[stage])
    );
  end

  assign s6_valid = valid[6];
  assign s6_sop   = sop[6];
  assign s6_eop   = eop[6];
  assign s6_data  = beat[6];

  // STAGE 0 SIDEBAND
  logic [7:0] s0_tag;
  logic [2:0] s0_generation;
  logic [6:0] s0_beats;
  logic       s0_error;

  always_ff @(posedge clk) begin
    if (ready) begin
      s0_tag        <= cmp_side[SIDE_TAG_LSB +: 8];
      s0_generation <= cmp_side[SIDE_GEN_LSB +: 3];
      s0_beats      <= cmp_side[SIDE_BEATS_LSB +: 7];
      s0_error      <= cmp_side[SIDE_ERROR_BIT];
    end
  end

  // TAG MAP PORT
  // A first beat moving into stage 1 reads the tag map at this edge. The read issuer writes in the other cycles.
  logic                      tag_read;
  logic                      map_enable;
  logic [7:0]                map_address;
  logic [TAG_CHECK_BITS-1:0] map_check;
  logic [63:0]               map_write_data;
  logic [63:0]               map_read_data;
  logic [1:0]                inject;
  logic [1:0]                flip;

  assign tag_read        = !hold_control && valid[0] && sop[0];
  assign tag_write_grant = tag_write_request && !tag_read;
  assign map_enable      = tag_read || tag_write_grant;
  assign map_address     = tag_read ? s0_tag : tag_write_tag;

  rrg_secded_enc #(
    .DATA_BITS  (TAG_DATA_BITS),
    .CHECK_BITS (TAG_CHECK_BITS)
  ) u_encode (
    .data  (tag_write_word),
    .check (map_check)
  );

  // The injection request stays up for a cycle after it is taken, so it is masked in that cycle.
  assign inject         = ecc_inject & {2{!ecc_inject_taken}};
  assign flip           = {inject[1], inject[1] | inject[0]};
  assign map_write_data = {map_check, tag_write_word} ^ {62'd0, flip};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_taken <= 1'b0;
    end else begin
      ecc_inject_taken <= tag_write_grant && (|inject);
    end
  end

  rrg_sram_256x64 u_tag_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (!tag_read),
    .address    (map_address),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

  // STAGE 1
  // The read issuer marks a tag busy before it writes the tag's word, so those tags are left out here. An old
  // completion would else match the old word.
  logic       s1_fresh;                       // the tag map output belongs to stage 1
  logic [7:0] s1_tag;
  logic [2:0] s1_generation;
  logic [6:0] s1_beats;
  logic       s1_error;
  logic       s1_busy;
  logic       s1_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= tag_read;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read) begin
      s1_tag        <= s0_tag;
      s1_generation <= s0_generation;
      s1_beats      <= s0_beats;
      s1_error      <= s0_error;
      s1_busy       <= tag_busy[s0_tag] && !(tag_spare_valid && tag_spare == s0_tag) &&
                       !(tag_issuing_valid && tag_issuing == s0_tag);
      s1_current    <= s0_generation == generation;
    end
  end

  // TAG MAP DECODE
  // When stage 1 holds, the decoded word is kept, because the macro output does not survive the next access.
  logic [TAG_DATA_BITS-1:0] decoded;
  logic                     decoded_single;
  logic                     decoded_double;
  logic [TAG_DATA_BITS-1:0] kept;
  logic                     kept_double;
  logic [TAG_DATA_BITS-1:0] map_word;
  logic                     map_double;

  rrg_secded_dec #(
    .DATA_BITS  (TAG_DATA_BITS),
    .CHECK_BITS (TAG_CHECK_BITS)
  ) u_decode (
    .data         (map_read_data[TAG_DATA_BITS-1:0]),
    .check        (map_read_data[63:TAG_DATA_BITS]),
    .corrected    (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  rrg_gated_register #(
    .WIDTH (TAG_DATA_BITS + 1)
  ) u_kept (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s1_fresh && hold_control),
    .d       ({decoded_double, decoded}),
    .q       ({kept_double, kept})
  );

  assign map_word   = s1_fresh ? decoded : kept;
  assign map_double = s1_fresh ? decoded_double : kept_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_corrected     <= 1'b0;
      tag_uncorrectable <= 1'b0;
    end else begin
      tag_corrected     <= s1_fresh && s1_busy && decoded_single;
      tag_uncorrectable <= s1_fresh && s1_busy && decoded_double;
    end
  end

  // Errors count only in the words of outstanding reads, so that a stray completion cannot report a word that
  // was never written.
  always_ff @(posedge clk) begin
    if (s1_fresh && s1_busy && (decoded_single || decoded_double)) begin
      tag_error_word <= s1_tag;
    end
  end

  // STAGE 2
  logic [2:0]            s2_generation;
  logic [6:0]            s2_side_beats;
  logic                  s2_error;
  logic                  s2_busy;
  logic                  s2_current;
  logic                  s2_double;
  logic                  s2_map_valid;
  logic [2:0]            s2_map_generation;
  logic [6:0]            s2_map_beats;
  logic [2:0]            s2_owner_generation;
  logic                  s1_move;

  assign s1_move = !hold_control && valid[1] && sop[1];

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_tag            <= s1_tag;
      s2_generation     <= s1_generation;
      s2_side_beats     <= s1_beats;
      s2_error          <= s1_error;
      s2_busy           <= s1_busy;
      s2_current        <= s1_current;
      s2_double         <= map_double;
      s2_qp             <= map_word[TAG_QP_LSB +: 8];
      s2_psn            <= map_word[TAG_PSN_LSB +: 24];
      s2_entry          <= owner_entry;
      s2_owner_generation <= owner_generation;
      s2_map_generation <= map_word[TAG_GEN_LSB +: 3];
      s2_resend         <= map_word[TAG_RESEND_BIT];
      s2_map_valid      <= map_word[TAG_VALID_BIT];
      s2_map_beats      <= map_word[TAG_BEATS_LSB +: 7];
    end
  end

  // STAGE 2 CHECKS
  // The completion ends the read in its tag when the tag is busy and the completion's generation is the one
  // kept for the tag in the owner flops. The read ends on the owner's entry. The tag map word decides only
  // whether the completion is sent, so an uncorrectable word neither ends another read nor keeps its own open.
  assign s2_head      = valid[2] && sop[2];
  assign s2_beats     = s2_map_beats;
  assign s2_ends_read = s2_busy && (s2_owner_generation == s2_generation);
  assign s2_drop      = !s2_busy || !s2_current || s2_double || s2_error || !s2_map_valid ||
                        (s2_map_generation != s2_generation) || (s2_map_beats != s2_side_beats);

  assign owner_tag = s1_tag;

  assign s3_head  = valid[3] && sop[3];
  assign s4_head  = valid[4] && sop[4];
  assign s5_valid = valid[5];
  assign s5_sop   = sop[5];
  assign s5_eop   = eop[5];

endmodule
