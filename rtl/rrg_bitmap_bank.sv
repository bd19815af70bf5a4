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
  input  logic        nak_enable,        // a NAK, or a scan for the PSN that a NAK left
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
  input  logic        first_bank_below,  // this bank's number is at least the position's
  input  logic [31:0] start_above,
  input  logic [31:0] start_at,
  input  logic        start_bank_below,
  input  logic [31:0] old_above,
  input  logic [31:0] old_at,
  input  logic        old_bank_above,    // this bank's number is at most the position's
  input  logic [31:0] sack_above,
  input  logic [31:0] sack_at,
  input  logic        sack_bank_above,
  input  logic [31:0] single_at,         // a NAK's or a sent update's own PSN
  input  logic        single_bank_here,
  input  logic [31:0] timer_at,          // the PSN after the cursor
  input  logic [2:0]  timer_bank,
  input  logic [7:0]  sack_block,
  input  logic [31:0] sack_raw,
  input  logic [31:0] sack_inside,

  // PICK
  output logic        pick_valid,
  output logic [4:0]  pick_slot,
  output logic        leftover,
  output logic        nak_candidate      // a NAK's own slot read {0, 1}, valid after a NAK only
);

  // MACRO AND BYPASS
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] bypass_word;
  logic        bypass_select;
  logic [63:0] word;

  // The macro's clock pin draws the same energy at every edge, whether or not its port is enabled, so the macro is
  // clocked only in the cycles that enable its port.
  logic sram_clk;

  rrg_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  rrg_sram_256x64 u_sram (
    .clk        (sram_clk),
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

  // TIMER SLOT BANK
  logic timer_bank_here;

  assign timer_bank_here = timer_bank == 3'(BANK);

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
  logic [31:0] timer_slot;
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
      timer_slot[slot] = timer_at[slot] & timer_bank_here;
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
  logic [31:0] picked_candidate;
  logic [31:0] picked;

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

  assign picked_candidate = {32{candidate_enable & pick_allowed}} & found & allowed;
  assign picked           = picked_candidate | ({32{timer_enable & pick_allowed}} & timer_slot);

  // NEW WORD
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      write_data[2*slot+1] = ~clear & (acked[slot] | ack_mask[slot] | (ack_enable & sacked[slot]));
      write_data[2*slot]   = ~clear & (sent[slot] | (sent_enable & single[slot])) & ~picked[slot];
    end
  end

  // PICK REGISTERS
  // The flags and the slot number are worked out beside the search, not from its result. Because the oldest candidate
  // lies in the allowed range whenever any candidate does, a record picks exactly when some candidate is allowed, and
  // it leaves work behind when two slots are eligible, or one is and nothing is picked. The slot number counts only
  // in a bank that picks.
  logic [31:0] eligible;
  logic        pick_search;
  logic        pick_timer;
  logic [15:0] any_2;
  logic [15:0] many_2;
  logic [7:0]  any_4;
  logic [7:0]  many_4;
  logic [3:0]  any_8;
  logic [3:0]  many_8;
  logic [1:0]  any_16;
  logic [1:0]  many_16;
  logic        eligible_any;
  logic        eligible_many;

  assign eligible    = {32{candidate_enable}} & sent & ~acked & ~sacked & allowed;
  assign pick_search = candidate_enable & pick_allowed & (|(candidate & allowed));
  assign pick_timer  = timer_enable & pick_allowed & (|timer_slot);

  // At least one and at least two eligible slots, by a tree of pairs
  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      any_2[pair]  = eligible[2*pair] | eligible[2*pair+1];
      many_2[pair] = eligible[2*pair] & eligible[2*pair+1];
    end
    for (int quad = 0; quad < 8; quad++) begin
      any_4[quad]  = any_2[2*quad] | any_2[2*quad+1];
      many_4[quad] = many_2[2*quad] | many_2[2*quad+1] | (any_2[2*quad] & any_2[2*quad+1]);
    end
    for (int octet = 0; octet < 4; octet++) begin
      any_8[octet]  = any_4[2*octet] | any_4[2*octet+1];
      many_8[octet] = many_4[2*octet] | many_4[2*octet+1] | (any_4[2*octet] & any_4[2*octet+1]);
    end
    for (int half = 0; half < 2; half++) begin
      any_16[half]  = any_8[2*half] | any_8[2*half+1];
      many_16[half] = many_8[2*half] | many_8[2*half+1] | (any_8[2*half] & any_8[2*half+1]);
    end
    eligible_any  = any_16[0] | any_16[1];
    eligible_many = many_16[0] | many_16[1] | (any_16[0] & any_16[1]);
  end

  // Slot numbers of the two searches and of the timer's slot
  logic [4:0] upper_index;
  logic [4:0] all_index;
  logic [4:0] timer_index;
  logic [4:0] slot_index;

  always_comb begin
    upper_index = '0;
    all_index   = '0;
    timer_index = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (upper[slot] && !upper_before[slot])
        upper_index = upper_index | 5'(slot);
      if (candidate[slot] && !all_before[slot])
        all_index = all_index | 5'(slot);
      if (timer_slot[slot])
        timer_index = timer_index | 5'(slot);
    end
  end

  assign slot_index = timer_enable ? timer_index : ((|upper) ? upper_index : all_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      leftover      <= 1'b0;
      nak_candidate <= 1'b0;
    end else begin
      pick_valid    <= pick_search | pick_timer;
      leftover      <= eligible_many | (eligible_any & ~pick_search);
      nak_candidate <= |(candidate & single);
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= slot_index;
  end

endmodule
