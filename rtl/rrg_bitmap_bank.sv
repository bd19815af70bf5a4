// One bitmap bank: its macro, the bypass register and the one-cycle update and resend pick.
module rrg_bitmap_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MACRO PORT
  input  logic        port_enable,
  input  logic        port_write,
  input  logic [7:0]  port_address,
  input  logic        loop_writes,       // the loop word is this bank's at the next edge
  input  logic        bypass_take,       // the next loop word comes from the bypass register

  // LOOP OPERATION
  input  logic        clear,             // READ
  input  logic        ack_enable,        // ACK, SACK and NAK
  input  logic        ack_wrap,
  input  logic        candidate_enable,  // records and scans
  input  logic        nak_enable,
  input  logic        timer_enable,
  input  logic        sent_enable,
  input  logic        pick_allowed,
  input  logic        old_nonempty,
  input  logic        old_wrap,
  input  logic        sack_nonempty,
  input  logic        sack_wrap,

  // SLOT VECTORS SHARED BY THE EIGHT BANKS
  input  logic [31:0] first_above,
  input  logic [31:0] first_at,
  input  logic [2:0]  first_bank,
  input  logic [31:0] start_above,
  input  logic [31:0] start_at,
  input  logic [2:0]  start_bank,
  input  logic [31:0] old_above,
  input  logic [31:0] old_at,
  input  logic [2:0]  old_bank,
  input  logic [31:0] sack_above,
  input  logic [31:0] sack_at,
  input  logic [2:0]  sack_bank,
  input  logic [31:0] single_at,
  input  logic [2:0]  single_bank,
  input  logic [7:0]  sack_block,
  input  logic [31:0] sack_raw,
  input  logic [31:0] sack_inside,

  // PICK
  output logic        pick_valid,
  output logic [4:0]  pick_slot,
  output logic        leftover
);

  // Bit v is set when this bank's number is at least v, or at most v.
  localparam logic [7:0] BANK_FROM = 8'((16'd2 << BANK) - 16'd1);
  localparam logic [7:0] BANK_UPTO = ~8'((16'd1 << BANK) - 16'd1);

  // MACRO AND BYPASS
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] bypass_word;
  logic        bypass_select;
  logic [63:0] word;

  rrg_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // The bypass register takes every loop word of this bank, also one that the checks keep from the macro, so that it
  // loads on an early enable.
  rrg_gated_register #(
    .WIDTH (64),
    .SLICE (32)
  ) u_bypass (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (loop_writes),
    .d       (write_data),
    .q       (bypass_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass_select <= 1'b0;
    else
      bypass_select <= bypass_take;
  end

  assign word = bypass_select ? bypass_word : read_data;

  // BANK POSITION AGAINST THE SHARED POSITIONS
  logic first_bank_below;
  logic start_bank_below;
  logic old_bank_above;
  logic sack_bank_above;
  logic single_bank_here;

  assign first_bank_below = BANK_FROM[first_bank];
  assign start_bank_below = BANK_FROM[start_bank];
  assign old_bank_above   = BANK_UPTO[old_bank];
  assign sack_bank_above  = BANK_UPTO[sack_bank];
  assign single_bank_here = single_bank == 3'(BANK);

  // SLOT MASKS
  logic [31:0] acked;
  logic [31:0] sent;
  logic [31:0] from_first;
  logic [31:0] from_start;
  logic [31:0] ack_mask;
  logic [31:0] up_to_old;
  logic [31:0] up_to_sack;
  logic [31:0] old_range;
  logic [31:0] sack_range;
  logic [31:0] single;
  logic [31:0] sacked_raw;
  logic [31:0] sacked;
  logic [31:0] allowed;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      acked[slot]      = word[2*slot+1];
      sent[slot]       = word[2*slot];
      from_first[slot] = first_above[slot] | (first_at[slot] & first_bank_below);
      from_start[slot] = start_above[slot] | (start_at[slot] & start_bank_below);
      up_to_old[slot]  = ~old_above[slot] & (~old_at[slot] | old_bank_above);
      up_to_sack[slot] = ~sack_above[slot] & (~sack_at[slot] | sack_bank_above);
      single[slot]     = single_at[slot] & single_bank_here;
      sacked_raw[slot] = sack_block[slot/4] & sack_raw[8*(slot%4)+BANK];
      sacked[slot]     = sack_block[slot/4] & sack_inside[8*(slot%4)+BANK];
    end
  end

  // Each range starts at the entry's first PSN and may wrap past position 255.
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      if (ack_wrap)
        ack_mask[slot] = ack_enable & (from_first[slot] | ~from_start[slot]);
      else
        ack_mask[slot] = ack_enable & from_first[slot] & ~from_start[slot];
      if (old_wrap)
        old_range[slot] = old_nonempty & (from_first[slot] | up_to_old[slot]);
      else
        old_range[slot] = old_nonempty & from_first[slot] & up_to_old[slot];
      if (sack_wrap)
        sack_range[slot] = sack_nonempty & (from_first[slot] | up_to_sack[slot]);
      else
        sack_range[slot] = sack_nonempty & from_first[slot] & up_to_sack[slot];
    end
  end

  assign allowed = ~ack_mask & (old_range | sack_range | ({32{nak_enable}} & single));

  // OLDEST CANDIDATE FROM THE START
  // The search starts at the record's new cursor, so that slots that the record acknowledges come last and need no
  // mask before the search. A found slot counts only inside the allowed range, which the oldest candidate is in
  // whenever any candidate of the bank is.
  logic [31:0] candidate;
  logic [31:0] upper;
  logic [31:0] upper_before;
  logic [31:0] all_before;
  logic [31:0] found;
  logic [31:0] picked;
  logic [31:0] remaining;

  assign candidate = sent & ~acked & ~sacked_raw;
  assign upper     = candidate & from_start;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      upper_before[slot] = |(upper & ((32'd1 << slot) - 32'd1));
      all_before[slot]   = |(candidate & ((32'd1 << slot) - 32'd1));
    end
  end

  always_comb begin
    if (|upper)
      found = upper & ~upper_before;
    else
      found = candidate & ~all_before;
  end

  assign picked    = ({32{candidate_enable & pick_allowed}} & found & allowed)
                   | ({32{timer_enable & pick_allowed}} & single);
  assign remaining = {32{candidate_enable}} & sent & ~acked & ~sacked & allowed & ~picked;

  // NEW WORD
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      write_data[2*slot+1] = ~clear & (acked[slot] | ack_mask[slot] | (ack_enable & sacked[slot]));
      write_data[2*slot]   = ~clear & (sent[slot] | (sent_enable & single[slot])) & ~picked[slot];
    end
  end

  // PICK REGISTERS
  logic [4:0] slot_index;

  always_comb begin
    slot_index = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (picked[slot])
        slot_index = slot_index | 5'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      leftover   <= 1'b0;
    end else begin
      pick_valid <= |picked;
      leftover   <= |remaining;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= slot_index;
  end

endmodule
