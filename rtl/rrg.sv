// Read response generator slice of one 400G port.
module rrg
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_rx,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_rx_n,
  // COMPLETIONS IN
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [511:0] cmp_data,
  input  logic [63:0]  cmp_side,
  // READ REQUESTS OUT
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [95:0]  rdreq_data,
  // ACK RECORDS IN
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [127:0] ack_data,
  // EGRESS OUT
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [511:0] egr_data,
  output logic [127:0] egr_hdr,
  // RECEIVE PASS-THROUGH
  input  logic         rx_in_valid,
  input  logic [575:0] rx_in_data,
  output logic         rx_out_valid,
  output logic [575:0] rx_out_data,
  // REGISTER PORT
  input  logic         reg_psel,
  input  logic         reg_penable,
  input  logic         reg_pwrite,
  input  logic [11:0]  reg_paddr,
  input  logic [31:0]  reg_pwdata,
  output logic [31:0]  reg_prdata,
  output logic         reg_pready,
  output logic         reg_pslverr,
  // SCAN
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // RESETS
  logic core_rst_n;                           // core reset in clk_core
  logic reg_rst_n;                            // register-port reset in clk_reg
  logic core_up;                              // core out of reset, seen in clk_reg

  // CONFIGURATION
  logic [15:0]             cfg_rto;
  logic [15:0]             cfg_tick;
  logic [7:0]              cfg_reorder;
  logic [3:0]              cfg_retry;
  logic [6*PATHS-1:0]      cfg_path_limit;
  logic [16*PATH_SETS-1:0] cfg_path_set;
  logic                    abort_valid;
  logic [7:0]              abort_qp;
  logic                    abort_done;
  logic [7:0]              abort_done_qp;

  // ECC STATUS AND INJECTION
  logic [3:0] ecc_inject;
  logic       ecc_inject_ctx_taken;
  logic       ecc_inject_tag_taken;
  logic       ctx_corrected;
  logic       ctx_uncorrectable;
  logic [7:0] ctx_error_word;
  logic       tag_corrected;
  logic       tag_uncorrectable;
  logic [7:0] tag_error_word;

  // CONTEXT ACCESS FROM THE REGISTER PORT
  logic         ctx_request;
  logic         ctx_write;
  logic [7:0]   ctx_qp;
  logic [119:0] ctx_wdata;
  logic         ctx_grant;
  logic [119:0] ctx_rdata;

  // EVENTS
  logic event_cmp_drop;
  logic event_read_drop;
  logic event_record_drop;
  logic event_sent_drop;
  logic event_resend;
  logic event_timeout;
  logic event_response;

  // READ JOBS AND RESEND PICKS
  logic                  job_valid;
  logic [ENTRY_BITS-1:0] job_entry;
  logic [7:0]            job_qp;
  logic [23:0]           job_psn;
  logic [7:0]            job_count;
  logic [5:0]            job_last_beats;
  logic [47:0]           job_address;
  logic [31:0]           job_key;
  logic                  job_release;
  logic                  job_start_valid;
  logic [ENTRY_BITS-1:0] job_start_entry;
  logic                  pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [7:0]            pick_qp;
  logic [23:0]           pick_first_psn;
  logic [7:0]            pick_last_offset;
  logic [5:0]            pick_last_beats;
  logic [7:0]            pick_banks;
  logic [39:0]           pick_slots;
  logic                  pick_release;

  // ENTRY STATE
  logic [LR_ENTRIES-1:0]   entry_live;
  logic [LR_ENTRIES-1:0]   entry_aborting;
  logic [8*LR_ENTRIES-1:0] entry_qp;

  // READS ENDED AND SENT UPDATES
  logic                  done_cmp_valid;
  logic [ENTRY_BITS-1:0] done_cmp_entry;
  logic                  done_cancel_valid;
  logic [ENTRY_BITS-1:0] done_cancel_entry;
  logic                  sent_valid;
  logic [ENTRY_BITS-1:0] sent_entry;
  logic [7:0]            sent_qp;
  logic [23:0]           sent_psn;

  // PATH ECHOES AND TICKS
  logic        echo_valid;
  logic [3:0]  echo_path;
  logic [15:0] echo_seq;
  logic        tick;

  // COMPLETION PIPELINE HOLDS
  logic hold_front_next;                      // stages 0 to 5 hold at the edge after next
  logic hold_back_next;                       // stages 6 and 7 hold at the edge after next

  // TAG MAP PORT AND TAGS
  logic                     tag_write_request;
  logic [7:0]               tag_write_tag;
  logic [TAG_DATA_BITS-1:0] tag_write_word;
  logic                     tag_write_grant;
  logic [255:0]             tag_busy;
  logic                     tag_spare_valid;
  logic [7:0]               tag_spare;
  logic                     tag_issuing_valid;
  logic [7:0]               tag_issuing;
  logic [2:0]               generation;
  logic                     tag_free_valid;
  logic [7:0]               tag_free_tag;
  logic [7:0]               owner_tag;
  logic [ENTRY_BITS-1:0]    owner_entry;
  logic [2:0]               owner_generation;

  // CONTEXT PORT OF THE READ ISSUER
  logic                     issue_ctx_request;
  logic                     issue_ctx_write;
  logic [7:0]               issue_ctx_qp;
  logic [CTX_DATA_BITS-1:0] issue_ctx_wdata;
  logic                     issue_ctx_grant;
  logic [47:0]              ctx_read_address;
  logic [15:0]              ctx_read_upper;
  logic                     ctx_read_double;

  // STAGE 2 OF THE COMPLETION PIPELINE
  logic                     s2_head;
  logic [7:0]               s2_tag;
  logic [7:0]               s2_qp;
  logic [23:0]              s2_psn;
  logic [ENTRY_BITS-1:0]    s2_entry;
  logic                     s2_resend;
  logic [6:0]               s2_beats;
  logic                     s2_drop;
  logic                     s2_ends_read;
  logic                     s3_head;
  logic                     s4_head;
  logic                     s5_valid;
  logic                     s5_sop;
  logic                     s5_eop;

  // STAGE 6 BEAT AND HEADER
  logic         s6_valid;
  logic         s6_sop;
  logic         s6_eop;
  logic [511:0] s6_data;
  logic         s6_drop;
  logic [127:0] s6_header;

  // PATH PICK
  logic        path_request;
  logic        path_retry;
  logic [3:0]  path_set;
  logic [3:0]  path_retry_set;
  logic        path_found;
  logic [3:0]  path_pick;
  logic [15:0] path_seq;

  // RESET SYNCHRONIZERS
  rrg_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  rrg_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .async_rst_n (rst_reg_n),
    .rst_n       (reg_rst_n)
  );

  rrg_reset_sync u_core_up (
    .clk         (clk_reg),
    .async_rst_n (rst_core_n),
    .rst_n       (core_up)
  );

  // REGISTER PORT
  rrg_reg_port u_reg_port (
    .clk_reg              (clk_reg),
    .reg_rst_n            (reg_rst_n),
    .core_up              (core_up),
    .reg_psel             (reg_psel),
    .reg_penable          (reg_penable),
    .reg_pwrite           (reg_pwrite),
    .reg_paddr            (reg_paddr),
    .reg_pwdata           (reg_pwdata),
    .reg_prdata           (reg_prdata),
    .reg_pready           (reg_pready),
    .reg_pslverr          (reg_pslverr),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cfg_rto              (cfg_rto),
    .cfg_tick             (cfg_tick),
    .cfg_reorder          (cfg_reorder),
    .cfg_retry            (cfg_retry),
    .cfg_path_limit       (cfg_path_limit),
    .cfg_path_set         (cfg_path_set),
    .abort_valid          (abort_valid),
    .abort_qp             (abort_qp),
    .abort_done           (abort_done),
    .abort_done_qp        (abort_done_qp),
    .ecc_inject           (ecc_inject),
    .ecc_inject_ctx_taken (ecc_inject_ctx_taken),
    .ecc_inject_tag_taken (ecc_inject_tag_taken),
    .ctx_corrected        (ctx_corrected),
    .ctx_uncorrectable    (ctx_uncorrectable),
    .ctx_error_word       (ctx_error_word),
    .tag_corrected        (tag_corrected),
    .tag_uncorrectable    (tag_uncorrectable),
    .tag_error_word       (tag_error_word),
    .ctx_request          (ctx_request),
    .ctx_write            (ctx_write),
    .ctx_qp               (ctx_qp),
    .ctx_wdata            (ctx_wdata),
    .ctx_grant            (ctx_grant),
    .ctx_rdata            (ctx_rdata),
    .event_cmp_drop       (event_cmp_drop),
    .event_read_drop      (event_read_drop),
    .event_record_drop    (event_record_drop),
    .event_sent_drop      (event_sent_drop),
    .event_resend         (event_resend),
    .event_timeout        (event_timeout),
    .event_response       (event_response)
  );

  // SELECTIVE REPEAT
  rrg_sel_repeat #(
    .LR_ENTRIES (LR_ENTRIES)
  ) u_sel_repeat (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_data          (ack_data),
    .cfg_rto           (cfg_rto),
    .cfg_tick          (cfg_tick),
    .cfg_reorder       (cfg_reorder),
    .cfg_retry         (cfg_retry),
    .abort_valid       (abort_valid),
    .abort_qp          (abort_qp),
    .abort_done        (abort_done),
    .abort_done_qp     (abort_done_qp),
    .job_valid         (job_valid),
    .job_entry         (job_entry),
    .job_qp            (job_qp),
    .job_psn           (job_psn),
    .job_count         (job_count),
    .job_last_beats    (job_last_beats),
    .job_address       (job_address),
    .job_key           (job_key),
    .job_release       (job_release),
    .job_start_valid   (job_start_valid),
    .job_start_entry   (job_start_entry),
    .pick_valid        (pick_valid),
    .pick_entry        (pick_entry),
    .pick_qp           (pick_qp),
    .pick_first_psn    (pick_first_psn),
    .pick_last_offset  (pick_last_offset),
    .pick_last_beats   (pick_last_beats),
    .pick_banks        (pick_banks),
    .pick_slots        (pick_slots),
    .pick_release      (pick_release),
    .entry_live        (entry_live),
    .entry_aborting    (entry_aborting),
    .entry_qp          (entry_qp),
    .done_cmp_valid    (done_cmp_valid),
    .done_cmp_entry    (done_cmp_entry),
    .done_cancel_valid (done_cancel_valid),
    .done_cancel_entry (done_cancel_entry),
    .sent_valid        (sent_valid),
    .sent_entry        (sent_entry),
    .sent_qp           (sent_qp),
    .sent_psn          (sent_psn),
    .echo_valid        (echo_valid),
    .echo_path         (echo_path),
    .echo_seq          (echo_seq),
    .tick              (tick),
    .event_read_drop   (event_read_drop),
    .event_record_drop (event_record_drop),
    .event_sent_drop   (event_sent_drop),
    .event_timeout     (event_timeout)
  );

  // COMPLETION INGRESS
  rrg_cmp_ingress u_cmp_ingress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cmp_valid            (cmp_valid),
    .cmp_ready            (cmp_ready),
    .cmp_data             (cmp_data),
    .cmp_side             (cmp_side),
    .hold_front_next      (hold_front_next),
    .hold_back_next       (hold_back_next),
    .tag_write_request    (tag_write_request),
    .tag_write_tag        (tag_write_tag),
    .tag_write_word       (tag_write_word),
    .tag_write_grant      (tag_write_grant),
    .tag_busy             (tag_busy),
    .tag_spare_valid      (tag_spare_valid),
    .tag_spare            (tag_spare),
    .tag_issuing_valid    (tag_issuing_valid),
    .tag_issuing          (tag_issuing),
    .generation           (generation),
    .owner_tag            (owner_tag),
    .owner_entry          (owner_entry),
    .owner_generation     (owner_generation),
    .ecc_inject           (ecc_inject[3:2]),
    .ecc_inject_taken     (ecc_inject_tag_taken),
    .tag_corrected        (tag_corrected),
    .tag_uncorrectable    (tag_uncorrectable),
    .tag_error_word       (tag_error_word),
    .s2_head              (s2_head),
    .s2_tag               (s2_tag),
    .s2_qp                (s2_qp),
    .s2_psn               (s2_psn),
    .s2_entry             (s2_entry),
    .s2_resend            (s2_resend),
    .s2_beats             (s2_beats),
    .s2_drop              (s2_drop),
    .s2_ends_read         (s2_ends_read),
    .s3_head              (s3_head),
    .s4_head              (s4_head),
    .s5_valid             (s5_valid),
    .s5_sop               (s5_sop),
    .s5_eop               (s5_eop),
    .s6_valid             (s6_valid),
    .s6_sop               (s6_sop),
    .s6_eop               (s6_eop),
    .s6_data              (s6_data)
  );

  // HEADER BUILDER
  rrg_hdr_build #(
    .LR_ENTRIES (LR_ENTRIES)
  ) u_hdr_build (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hold_back_next     (hold_back_next),
    .hold_front_next    (hold_front_next),
    .s2_head            (s2_head),
    .s2_tag             (s2_tag),
    .s2_qp              (s2_qp),
    .s2_psn             (s2_psn),
    .s2_entry           (s2_entry),
    .s2_resend          (s2_resend),
    .s2_beats           (s2_beats),
    .s2_drop            (s2_drop),
    .s2_ends_read       (s2_ends_read),
    .s3_head            (s3_head),
    .s4_head            (s4_head),
    .s5_valid           (s5_valid),
    .s5_sop             (s5_sop),
    .s5_eop             (s5_eop),
    .entry_live         (entry_live),
    .entry_aborting     (entry_aborting),
    .entry_qp           (entry_qp),
    .path_request       (path_request),
    .path_retry         (path_retry),
    .path_set           (path_set),
    .path_retry_set     (path_retry_set),
    .path_found         (path_found),
    .path_pick          (path_pick),
    .path_seq           (path_seq),
    .issue_ctx_request  (issue_ctx_request),
    .issue_ctx_write    (issue_ctx_write),
    .issue_ctx_qp       (issue_ctx_qp),
    .issue_ctx_wdata    (issue_ctx_wdata),
    .issue_ctx_grant    (issue_ctx_grant),
    .ctx_read_address   (ctx_read_address),
    .ctx_read_upper     (ctx_read_upper),
    .ctx_read_double    (ctx_read_double),
    .ctx_request        (ctx_request),
    .ctx_write          (ctx_write),
    .ctx_qp             (ctx_qp),
    .ctx_wdata          (ctx_wdata),
    .ctx_grant          (ctx_grant),
    .ctx_rdata          (ctx_rdata),
    .ecc_inject         (ecc_inject[1:0]),
    .ecc_inject_taken   (ecc_inject_ctx_taken),
    .ctx_corrected      (ctx_corrected),
    .ctx_uncorrectable  (ctx_uncorrectable),
    .ctx_error_word     (ctx_error_word),
    .s6_drop            (s6_drop),
    .s6_header          (s6_header),
    .done_cmp_valid     (done_cmp_valid),
    .done_cmp_entry     (done_cmp_entry),
    .sent_valid         (sent_valid),
    .sent_entry         (sent_entry),
    .sent_qp            (sent_qp),
    .sent_psn           (sent_psn),
    .tag_free_valid     (tag_free_valid),
    .tag_free_tag       (tag_free_tag),
    .event_cmp_drop     (event_cmp_drop),
    .event_response     (event_response)
  );

  // SPRAYER
  rrg_sprayer u_sprayer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_rto        (cfg_rto),
    .cfg_path_limit (cfg_path_limit),
    .cfg_path_set   (cfg_path_set),
    .tick           (tick),
    .echo_valid     (echo_valid),
    .echo_path      (echo_path),
    .echo_seq       (echo_seq),
    .pick_request   (path_request),
    .pick_retry     (path_retry),
    .pick_set       (path_set),
    .retry_set      (path_retry_set),
    .pick_found     (path_found),
    .pick_path      (path_pick),
    .pick_seq       (path_seq)
  );

  // EGRESS
  rrg_egress u_egress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s6_valid       (s6_valid),
    .s6_sop         (s6_sop),
    .s6_eop         (s6_eop),
    .s6_data        (s6_data),
    .s6_drop        (s6_drop),
    .s6_header      (s6_header),
    .hold_back_next (hold_back_next),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_data       (egr_data),
    .egr_hdr        (egr_hdr)
  );

  // READ ISSUER
  rrg_read_issue #(
    .LR_ENTRIES (LR_ENTRIES)
  ) u_read_issue (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .job_valid          (job_valid),
    .job_entry          (job_entry),
    .job_qp             (job_qp),
    .job_psn            (job_psn),
    .job_count          (job_count),
    .job_last_beats     (job_last_beats),
    .job_address        (job_address),
    .job_key            (job_key),
    .job_release        (job_release),
    .job_start_valid    (job_start_valid),
    .job_start_entry    (job_start_entry),
    .pick_valid         (pick_valid),
    .pick_entry         (pick_entry),
    .pick_qp            (pick_qp),
    .pick_first_psn     (pick_first_psn),
    .pick_last_offset   (pick_last_offset),
    .pick_last_beats    (pick_last_beats),
    .pick_banks         (pick_banks),
    .pick_slots         (pick_slots),
    .pick_release       (pick_release),
    .entry_aborting     (entry_aborting),
    .done_cancel_valid  (done_cancel_valid),
    .done_cancel_entry  (done_cancel_entry),
    .issue_ctx_request  (issue_ctx_request),
    .issue_ctx_write    (issue_ctx_write),
    .issue_ctx_qp       (issue_ctx_qp),
    .issue_ctx_wdata    (issue_ctx_wdata),
    .issue_ctx_grant    (issue_ctx_grant),
    .ctx_read_address   (ctx_read_address),
    .ctx_read_upper     (ctx_read_upper),
    .ctx_read_double    (ctx_read_double),
    .tag_write_request  (tag_write_request),
    .tag_write_tag      (tag_write_tag),
    .tag_write_word     (tag_write_word),
    .tag_write_grant    (tag_write_grant),
    .tag_busy           (tag_busy),
    .tag_spare_valid    (tag_spare_valid),
    .tag_spare          (tag_spare),
    .tag_issuing_valid  (tag_issuing_valid),
    .tag_issuing        (tag_issuing),
    .generation         (generation),
    .tag_free_valid     (tag_free_valid),
    .tag_free_tag       (tag_free_tag),
    .owner_tag          (owner_tag),
    .owner_entry        (owner_entry),
    .owner_generation   (owner_generation),
    .rdreq_valid        (rdreq_valid),
    .rdreq_ready        (rdreq_ready),
    .rdreq_data         (rdreq_data),
    .event_resend       (event_resend)
  );

  // RECEIVE PASS-THROUGH
  rrg_rx_pass u_rx_pass (
    .clk       (clk_rx),
    .rst_n     (rst_rx_n),
    .scan_en   (scan_en),
    .in_valid  (rx_in_valid),
    .in_data   (rx_in_data),
    .out_valid (rx_out_valid),
    .out_data  (rx_out_data)
  );

  // SCAN
  // The chains are stitched by the flow after placement. Until then the outputs are tied low.
  assign scan_out = '0;

endmodule
