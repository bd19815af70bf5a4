// Lookup-stage checks of an operation against its entry, and the slot masks that the loop stage registers for the banks.
module rrg_record_masks (
  // OPERATION IN THE LOOKUP STAGE
  input  logic        record,            // a record from the input register, else internal work
  input  logic        sack,              // a SACK record
  input  logic [23:0] first,             // entry's first PSN
  input  logic [8:0]  last_end,          // entry's last PSN, low bits
  input  logic [7:0]  high,              // entry's highest SACKed PSN, as the table holds it
  input  logic        high_valid,
  input  logic [23:0] psn,
  input  logic [8:0]  start,             // first PSN after the record's cumulative PSN, low bits
  input  logic [15:0] block_page,
  input  logic [2:0]  block_part,        // block PSN bits [7:5]
  input  logic [31:0] mask,
  input  logic [4:0]  top,               // highest set mask bit
  input  logic        top_any,
  input  logic [7:0]  sack_end,          // position of that bit, minus the reorder distance, minus 1

  // CONFIGURATION
  input  logic [7:0]  cfg_reorder,

  // CHECKS
  output logic        psn_inside,
  output logic        psn_before_first,
  output logic [8:0]  acked_count,       // PSNs that the record acknowledges in order
  output logic        acked_all,         // and that is every PSN of the entry
  output logic        sack_high,         // the highest mask bit lies inside the entry
  output logic [7:0]  top_offset,        // its distance from the first PSN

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
  output logic [7:0]  sack_block,
  output logic [31:0] sack_inside
);

  // ENTRY SPAN
  // The entry spans at most 256 PSNs, so a PSN is inside it when its page (bits [23:8]) is the first PSN's page or the
  // next, and its low byte lies between the first and last positions. The last PSN wraps into the next page when its
  // bit 8 differs from the first PSN's.
  logic [7:0]  first_position;
  logic [15:0] first_page;
  logic [7:0]  last_position;
  logic        last_wraps;

  assign first_position = first[7:0];
  assign first_page     = first[23:8];
  assign last_position  = last_end[7:0];
  assign last_wraps     = last_end[8] ^ first[8];

  // RECORD AND SENT PSN
  // The entry's fields arrive late, so page steps and the PSN before the first are taken on the record's side.
  logic psn_same_page;
  logic psn_next_page;
  logic psn_from_first;
  logic psn_to_last;

  assign psn_same_page    = psn[23:8] == first_page;
  assign psn_next_page    = psn[23:8] - 16'd1 == first_page;
  assign psn_from_first   = psn[7:0] >= first_position;
  assign psn_to_last      = psn[7:0] <= last_position;
  assign psn_inside       = (psn_same_page & psn_from_first & (last_wraps | psn_to_last))
                          | (psn_next_page & last_wraps & psn_to_last);
  assign psn_before_first = psn + 24'd1 == first;

  // CUMULATIVE COUNT
  // Every PSN is acknowledged when the start lies just past the last PSN.
  assign acked_count = start - first[8:0];
  assign acked_all   = start - 9'd1 == last_end;

  // HIGHEST MASK BIT
  // Only the highest mask bit can move the highest SACKed PSN, and only when that bit lies inside the entry.
  logic [7:0] top_position;
  logic       top_same_page;
  logic       top_next_page;
  logic       top_from_first;
  logic       top_to_last;
  logic       top_inside;
  logic [7:0] high_offset;

  assign top_position   = {block_part, top};
  assign top_same_page  = block_page == first_page;
  assign top_next_page  = block_page - 16'd1 == first_page;
  assign top_from_first = top_position >= first_position;
  assign top_to_last    = top_position <= last_position;
  assign top_inside     = (top_same_page & top_from_first & (last_wraps | top_to_last))
                        | (top_next_page & last_wraps & top_to_last);
  assign top_offset     = top_position - first_position;
  assign high_offset    = high - first_position;
  assign sack_high      = sack & top_any & top_inside;

  // RANGE ENDS
  // A slot is a SACK candidate when it lies more than the reorder distance below the highest SACKed PSN, so the range
  // ends at that PSN minus the distance minus 1. The old and the new highest PSN each give a range, and the masks take
  // both.
  logic [7:0] old_end;
  logic [7:0] start_position;

  assign old_end        = high + ~cfg_reorder;
  assign old_nonempty   = high_valid & (high_offset > cfg_reorder);
  assign old_wrap       = old_end < first_position;
  assign sack_nonempty  = sack_high & (top_offset > cfg_reorder);
  assign sack_wrap      = sack_end < first_position;
  assign start_position = record ? start[7:0] : first_position;

  // The acknowledged range ends before the start, and covers all 256 positions when the start is the first PSN's
  // position in the next page.
  assign ack_wrap = (start[7:0] < first_position)
                  | ((start[7:0] == first_position) & (start[8] ^ first[8]));

  // POSITIONS AS SLOT VECTORS
  // A position {slot, bank} splits into a slot vector for all banks and a bank number that each bank compares with its
  // own.
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      first_above[slot] = 5'(slot) > first_position[7:3];
      first_at[slot]    = 5'(slot) == first_position[7:3];
      start_above[slot] = 5'(slot) > start_position[7:3];
      start_at[slot]    = 5'(slot) == start_position[7:3];
      old_above[slot]   = 5'(slot) > old_end[7:3];
      old_at[slot]      = 5'(slot) == old_end[7:3];
      sack_above[slot]  = 5'(slot) > sack_end[7:3];
      sack_at[slot]     = 5'(slot) == sack_end[7:3];
    end
  end

  assign first_bank = first_position[2:0];
  assign start_bank = start_position[2:0];
  assign old_bank   = old_end[2:0];
  assign sack_bank  = sack_end[2:0];

  // SACK MASK BITS INSIDE THE ENTRY
  logic       block_same_page;
  logic       block_next_page;
  logic [2:0] first_part;
  logic [2:0] last_part;

  assign block_same_page = top_same_page;
  assign block_next_page = top_next_page;
  assign first_part      = first_position[7:5];
  assign last_part       = last_position[7:5];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic from_first;
      logic to_last;
      from_first = (block_part > first_part)
                 | ((block_part == first_part) & (5'(bit_index) >= first_position[4:0]));
      to_last    = (block_part < last_part)
                 | ((block_part == last_part) & (5'(bit_index) <= last_position[4:0]));
      sack_inside[bit_index] = sack & mask[bit_index]
                             & ((block_same_page & from_first & (last_wraps | to_last))
                              | (block_next_page & last_wraps & to_last));
    end
  end

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      sack_block[part] = sack & (block_part == 3'(part));
    end
  end

endmodule
