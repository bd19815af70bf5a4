// Loop-stage checks of an operation against its entry, its effect on the entry, and the slot masks for the banks.
module rrg_record_masks (
  // OPERATION IN THE LOOP STAGE
  input  logic        op_ack,
  input  logic        op_sack,
  input  logic        op_nak,
  input  logic        op_sent,
  input  logic        op_scan,
  input  logic        op_timer,
  input  logic        op_hit,
  input  logic [23:0] op_first,
  input  logic [7:0]  op_last,
  input  logic [8:0]  op_cursor,
  input  logic        op_done,
  input  logic [7:0]  op_high,
  input  logic        op_high_valid,
  input  logic [3:0]  op_retry,
  input  logic        op_expired,
  input  logic [23:0] op_psn,
  input  logic [8:0]  op_start,          // first PSN after the record's cumulative PSN, low bits
  input  logic [15:0] op_block_page,
  input  logic [2:0]  op_block_part,     // block PSN bits [7:5]
  input  logic [31:0] op_mask,
  input  logic [4:0]  op_top,            // highest set mask bit
  input  logic        op_top_any,
  input  logic [7:0]  op_sack_end,       // position of that bit, minus the reorder distance, minus 1

  // CONFIGURATION
  input  logic [7:0]  cfg_reorder,
  input  logic [3:0]  cfg_retry,

  // CHECKS
  output logic        record_ok,         // ACK, SACK or NAK inside its entry
  output logic        sent_ok,
  output logic        timer_live,        // the expiry still stands
  output logic        timer_abort,       // and it is past the retry limit

  // ENTRY UPDATE
  output logic        cursor_moved,
  output logic [8:0]  cursor_next,
  output logic        done_next,
  output logic        high_moved,
  output logic [7:0]  high_next,
  output logic [3:0]  retry_next,

  // SLOT MASK SOURCES
  output logic        ack_wrap,
  output logic        old_nonempty,
  output logic        old_wrap,
  output logic        sack_nonempty,
  output logic        sack_wrap,
  output logic [31:0] first_above,
  output logic [31:0] first_at,
  output logic [2:0]  first_bank,
  output logic [31:0] start_above,
  output logic [31:0] start_at,
  output logic [2:0]  start_bank,
  output logic [31:0] old_above,
  output logic [31:0] old_at,
  output logic [2:0]  old_bank,
  output logic [31:0] sack_above,
  output logic [31:0] sack_at,
  output logic [2:0]  sack_bank,
  output logic [31:0] single_at,
  output logic [2:0]  single_bank,
  output logic [7:0]  sack_block,
  output logic [31:0] sack_raw,
  output logic [31:0] sack_inside
);

  // ENTRY SPAN
  // The entry spans at most 256 PSNs, so a PSN is inside it when its page (bits [23:8]) is the first PSN's page or the
  // next, and its low byte lies between the first and last positions.
  logic [7:0]  first_position;
  logic [15:0] first_page;
  logic [7:0]  last_position;
  logic        last_wraps;
  logic [15:0] next_page;

  assign first_position              = op_first[7:0];
  assign first_page                  = op_first[23:8];
  assign next_page                   = first_page + 16'd1;
  assign {last_wraps, last_position} = {1'b0, first_position} + {1'b0, op_last};

  // RECORD AND SENT PSN
  logic psn_same_page;
  logic psn_next_page;
  logic psn_from_first;
  logic psn_to_last;
  logic psn_inside;
  logic psn_before_first;

  assign psn_same_page    = op_psn[23:8] == first_page;
  assign psn_next_page    = op_psn[23:8] == next_page;
  assign psn_from_first   = op_psn[7:0] >= first_position;
  assign psn_to_last      = op_psn[7:0] <= last_position;
  assign psn_inside       = (psn_same_page & psn_from_first & (last_wraps | psn_to_last))
                          | (psn_next_page & last_wraps & psn_to_last);
  assign psn_before_first = op_psn == op_first - 24'd1;

  assign record_ok = op_hit & ((op_nak & psn_inside) | ((op_ack | op_sack) & (psn_inside | psn_before_first)));
  assign sent_ok   = op_hit & op_sent & psn_inside;

  // CUMULATIVE CURSOR
  // The cursor counts the PSNs acknowledged in order, 0 to 256.
  logic [8:0] acked_count;

  assign acked_count  = op_start - op_first[8:0];
  assign cursor_moved = record_ok & (acked_count > op_cursor);
  assign cursor_next  = cursor_moved ? acked_count : op_cursor;
  assign done_next    = op_done | (cursor_moved & (acked_count == {1'b0, op_last} + 9'd1));

  // HIGHEST SACKED PSN
  // Only the highest mask bit can move it, and only when that bit lies inside the entry. A SACK whose highest bit lies
  // past the last PSN sets its other bits but leaves the highest SACKed PSN.
  logic [7:0] top_position;
  logic       top_same_page;
  logic       top_next_page;
  logic       top_from_first;
  logic       top_to_last;
  logic       top_inside;
  logic [7:0] top_offset;
  logic [7:0] high_offset;
  logic       sack_high;

  assign top_position   = {op_block_part, op_top};
  assign top_same_page  = op_block_page == first_page;
  assign top_next_page  = op_block_page == next_page;
  assign top_from_first = top_position >= first_position;
  assign top_to_last    = top_position <= last_position;
  assign top_inside     = (top_same_page & top_from_first & (last_wraps | top_to_last))
                        | (top_next_page & last_wraps & top_to_last);
  assign top_offset     = top_position - first_position;
  assign high_offset    = op_high - first_position;
  assign sack_high      = op_sack & op_top_any & top_inside;
  assign high_moved     = record_ok & sack_high & (~op_high_valid | (top_offset > high_offset));
  assign high_next      = high_moved ? top_position : op_high;

  // TIMER
  assign timer_live  = op_timer & op_hit & op_expired & ~op_done;
  assign timer_abort = timer_live & (op_retry >= cfg_retry);
  assign retry_next  = cursor_moved ? 4'd0 : op_retry + 4'd1;

  // RANGE ENDS
  // A slot is a SACK candidate when it lies more than the reorder distance below the highest SACKed PSN, so the range
  // ends at that PSN minus the distance minus 1. The old and the new highest PSN each give a range, and the masks take
  // both.
  logic [7:0] old_end;
  logic [7:0] start_position;

  assign old_end        = op_high + ~cfg_reorder;
  assign old_nonempty   = op_high_valid & (high_offset > cfg_reorder);
  assign old_wrap       = old_end < first_position;
  assign sack_nonempty  = sack_high & (top_offset > cfg_reorder);
  assign sack_wrap      = op_sack_end < first_position;
  assign start_position = op_scan ? first_position : op_start[7:0];

  // The acknowledged range ends before the start, and covers all 256 positions when the start is the first PSN's
  // position in the next page.
  assign ack_wrap = (op_start[7:0] < first_position)
                  | ((op_start[7:0] == first_position) & (op_start[8] ^ op_first[8]));

  // POSITIONS AS SLOT VECTORS
  // A position {slot, bank} splits into a slot vector for all banks and a bank number that each bank compares with its
  // own.
  logic [7:0] single_position;

  assign single_position = op_timer ? first_position + op_cursor[7:0] : op_psn[7:0];

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      first_above[slot] = 5'(slot) > first_position[7:3];
      first_at[slot]    = 5'(slot) == first_position[7:3];
      start_above[slot] = 5'(slot) > start_position[7:3];
      start_at[slot]    = 5'(slot) == start_position[7:3];
      old_above[slot]   = 5'(slot) > old_end[7:3];
      old_at[slot]      = 5'(slot) == old_end[7:3];
      sack_above[slot]  = 5'(slot) > op_sack_end[7:3];
      sack_at[slot]     = 5'(slot) == op_sack_end[7:3];
      single_at[slot]   = 5'(slot) == single_position[7:3];
    end
  end

  assign first_bank  = first_position[2:0];
  assign start_bank  = start_position[2:0];
  assign old_bank    = old_end[2:0];
  assign sack_bank   = op_sack_end[2:0];
  assign single_bank = single_position[2:0];

  // SACK MASK BITS INSIDE THE ENTRY
  logic       block_same_page;
  logic       block_next_page;
  logic [2:0] first_part;
  logic [2:0] last_part;

  assign block_same_page = op_block_page == first_page;
  assign block_next_page = op_block_page == next_page;
  assign first_part      = first_position[7:5];
  assign last_part       = last_position[7:5];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic from_first;
      logic to_last;
      from_first = (op_block_part > first_part)
                 | ((op_block_part == first_part) & (5'(bit_index) >= first_position[4:0]));
      to_last    = (op_block_part < last_part)
                 | ((op_block_part == last_part) & (5'(bit_index) <= last_position[4:0]));
      sack_inside[bit_index] = op_sack & op_mask[bit_index]
                             & ((block_same_page & from_first & (last_wraps | to_last))
                              | (block_next_page & last_wraps & to_last));
    end
  end

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      sack_block[part] = op_sack & (op_block_part == 3'(part));
    end
  end

  assign sack_raw = op_mask;

endmodule
