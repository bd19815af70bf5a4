// Sent and acknowledged bitmaps of every QP's window in eight bank slices, with their port control.
module rrg_psn_bitmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT CONTROL
  input  logic [7:0]  loop_writes,       // banks that the loop stage writes at the next edge
  input  logic        loop_ok,           // late: the loop operation stands
  input  logic [7:0]  loop_qp,
  input  logic [7:0]  lookup_reads,      // banks that the lookup stage needs
  input  logic [7:0]  lookup_qp,
  input  logic        lookup_same,       // the lookup operation has the loop operation's QP
  input  logic        lookup_advance,

  // LOOP OPERATION
  input  logic        clear,
  input  logic        ack_enable,
  input  logic [7:0]  ack_wrap,          // one copy for each bank
  input  logic        candidate_enable,
  input  logic        nak_enable,
  input  logic        timer_enable,
  input  logic        sent_enable,
  input  logic        pick_allowed,
  input  logic [7:0]  old_nonempty,
  input  logic [7:0]  old_wrap,
  input  logic [7:0]  sack_nonempty,
  input  logic [7:0]  sack_wrap,
  input  logic [31:0] first_above,
  input  logic [31:0] first_at,
  input  logic [7:0]  first_bank_below,  // bank b: b is at least the position's bank number
  input  logic [31:0] start_above,
  input  logic [31:0] start_at,
  input  logic [7:0]  start_bank_below,
  input  logic [31:0] old_above,
  input  logic [31:0] old_at,
  input  logic [7:0]  old_bank_above,    // bank b: b is at most the position's bank number
  input  logic [31:0] sack_above,
  input  logic [31:0] sack_at,
  input  logic [7:0]  sack_bank_above,
  input  logic [31:0] single_at,
  input  logic [7:0]  single_bank_here,
  input  logic [31:0] timer_at,
  input  logic [2:0]  timer_bank,
  input  logic [7:0]  sack_block,
  input  logic [31:0] sack_raw,
  input  logic [31:0] sack_inside,

  // PICKS, ONE STAGE AFTER THE LOOP
  output logic [7:0]  pick_valid,
  output logic [39:0] pick_slots,        // bank b in [5b+4:5b]
  output logic [7:0]  leftover,
  output logic [7:0]  nak_candidate
);

  // A bank either takes the loop stage's write or the lookup stage's read. The conflict rules upstream leave both
  // only on one QP, where the read address is the same and the loop word passes through the bypass register.
  logic [7:0] port_enable;
  logic [7:0] port_write;
  logic [7:0] bypass_take;

  assign port_enable = loop_writes | lookup_reads;
  assign port_write  = loop_writes & {8{loop_ok}};
  assign bypass_take = port_write & lookup_reads & {8{lookup_same & lookup_advance}};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] address;

    assign address = loop_writes[bank] ? loop_qp : lookup_qp;

    rrg_bitmap_bank #(
      .BANK (bank)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .port_enable      (port_enable[bank]),
      .port_write       (port_write[bank]),
      .port_address     (address),
      .loop_writes      (loop_writes[bank]),
      .bypass_take      (bypass_take[bank]),
      .clear            (clear),
      .ack_enable       (ack_enable),
      .ack_wrap         (ack_wrap[bank]),
      .candidate_enable (candidate_enable),
      .nak_enable       (nak_enable),
      .timer_enable     (timer_enable),
      .sent_enable      (sent_enable),
      .pick_allowed     (pick_allowed),
      .old_nonempty     (old_nonempty[bank]),
      .old_wrap         (old_wrap[bank]),
      .sack_nonempty    (sack_nonempty[bank]),
      .sack_wrap        (sack_wrap[bank]),
      .first_above      (first_above),
      .first_at         (first_at),
      .first_bank_below (first_bank_below[bank]),
      .start_above      (start_above),
      .start_at         (start_at),
      .start_bank_below (start_bank_below[bank]),
      .old_above        (old_above),
      .old_at           (old_at),
      .old_bank_above   (old_bank_above[bank]),
      .sack_above       (sack_above),
      .sack_at          (sack_at),
      .sack_bank_above  (sack_bank_above[bank]),
      .single_at        (single_at),
      .single_bank_here (single_bank_here[bank]),
      .timer_at         (timer_at),
      .timer_bank       (timer_bank),
      .sack_block       (sack_block),
      .sack_raw         (sack_raw),
      .sack_inside      (sack_inside),
      .pick_valid       (pick_valid[bank]),
      .pick_slot        (pick_slots[5*bank +: 5]),
      .leftover         (leftover[bank]),
      .nak_candidate    (nak_candidate[bank])
    );
  end

endmodule
