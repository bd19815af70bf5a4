// Round-robin choice of the next entry that asks for internal work, registered for the lookup stage.
module rrg_entry_picker
  import rrg_pkg::*;
#(
  parameter int LR_ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LR_ENTRIES-1:0] report_request,
  input  logic [LR_ENTRIES-1:0] timer_request,
  input  logic [LR_ENTRIES-1:0] scan_request,
  input  logic                  pick_place,        // timers and scans need a pick place
  input  logic                  taken,             // the chosen work enters the lookup stage in this cycle

  output logic                  chosen_valid,
  output logic [ENTRY_BITS-1:0] chosen_entry,
  output logic [LR_ENTRIES-1:0] chosen_select,     // the same entry, one-hot
  output logic                  chosen_report,
  output logic                  chosen_timer        // else a scan
);

  logic [LR_ENTRIES-1:0] request;
  logic [LR_ENTRIES-1:0] after_last;
  logic [ENTRY_BITS-1:0] last_served;

  assign request = report_request | ({LR_ENTRIES{pick_place}} & (timer_request | scan_request));

  always_comb begin
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      after_last[entry] = ENTRY_BITS'(entry) > last_served;
    end
  end

  // FIRST REQUEST AFTER THE LAST SERVED ENTRY, ELSE THE FIRST OF ALL
  logic [LR_ENTRIES-1:0] upper;
  logic [LR_ENTRIES-1:0] upper_first;
  logic [LR_ENTRIES-1:0] lower_first;
  logic [LR_ENTRIES-1:0] first;

  assign upper = request & after_last;

  always_comb begin
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      upper_first[entry] = upper[entry] & ~|(upper & ((LR_ENTRIES'(1) << entry) - LR_ENTRIES'(1)));
      lower_first[entry] = request[entry] & ~|(request & ((LR_ENTRIES'(1) << entry) - LR_ENTRIES'(1)));
    end
  end

  assign first = (|upper) ? upper_first : lower_first;

  // CHOICE REGISTER
  logic [ENTRY_BITS-1:0] index;

  always_comb begin
    index = '0;
    for (int entry = 0; entry < LR_ENTRIES; entry++) begin
      if (first[entry])
        index = index | ENTRY_BITS'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      last_served  <= '0;
    end else begin
      chosen_valid <= |request;
      if (taken)
        last_served <= chosen_entry;
    end
  end

  always_ff @(posedge clk) begin
    chosen_entry  <= index;
    chosen_select <= first;
    chosen_report <= |(first & report_request);
    chosen_timer  <= |(first & timer_request);
  end

endmodule
