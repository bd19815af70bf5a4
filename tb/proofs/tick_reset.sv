module tick_reset_proof
  import rrg_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         ack_valid,
  input logic [127:0] ack_data,
  input logic [15:0]  cfg_rto,
  input logic [15:0]  cfg_tick,
  input logic [7:0]   cfg_reorder,
  input logic [3:0]   cfg_retry,
  input logic         abort_valid,
  input logic [7:0]   abort_qp,
  input logic         job_release,
  input logic         pick_release,
  input logic         done_cmp_valid,
  input logic [6:0]   done_cmp_entry,
  input logic         done_cancel_valid,
  input logic [6:0]   done_cancel_entry,
  input logic         sent_valid,
  input logic [6:0]   sent_entry,
  input logic [7:0]   sent_qp,
  input logic [23:0]  sent_psn
);

  localparam int ENTRIES = 32;

  logic                  ack_ready;
  logic                  abort_done;
  logic [7:0]            abort_done_qp;
  logic                  job_valid;
  logic [6:0]            job_entry;
  logic [7:0]            job_qp;
  logic [23:0]           job_psn;
  logic [7:0]            job_count;
  logic [5:0]            job_last_beats;
  logic [47:0]           job_address;
  logic [31:0]           job_key;
  logic                  pick_valid;
  logic [6:0]            pick_entry;
  logic [7:0]            pick_qp;
  logic [23:0]           pick_first_psn;
  logic [7:0]            pick_last_offset;
  logic [5:0]            pick_last_beats;
  logic [7:0]            pick_banks;
  logic [39:0]           pick_slots;
  logic [ENTRIES-1:0]    entry_live;
  logic [ENTRIES-1:0]    entry_aborting;
  logic [8*ENTRIES-1:0]  entry_qp;
  logic                  echo_valid;
  logic [3:0]            echo_path;
  logic [15:0]           echo_seq;
  logic                  tick;
  logic                  event_read_drop;
  logic                  event_record_drop;
  logic                  event_sent_drop;
  logic                  event_timeout;

  rrg_sel_repeat #(.LR_ENTRIES(ENTRIES)) dut (.*);

  // MUTANT REGISTERS
  // The mutant resets tick_count to 0x0080. Its tick count, deadline value and deadline registers are kept here beside
  // the design's own and load with the design's enables. Nothing else reads them, so the mutant behaves as the design
  // when every live entry's deadline compares equal in both or in neither.
  logic [15:0] tick_count;
  logic [15:0] deadline_value;
  logic [15:0] deadline [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= 16'h0080;
    else if (dut.tick)
      tick_count <= tick_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    deadline_value <= tick_count + {15'd0, dut.tick} + dut.rto;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (dut.u_table.g_entry[entry].u_deadline.enable || scan_en)
        deadline[entry] <= deadline_value;
    end
  end

  // OFFSET
  logic [15:0] offset;
  logic [15:0] offset_before;
  logic        start = 1'b1;

  assign offset = tick_count - dut.tick_count;

  always_ff @(posedge clk) begin
    offset_before <= offset;
    start <= 1'b0;
  end

  // PROPERTIES
  // Both start from the same state. The offset is 0 until the first reset and 0x80 from then on, the deadline value
  // follows it one cycle later, and every live entry's deadline carries it.
  always_comb begin
    if (start) begin
      assume (offset == 16'd0);
      assume (offset_before == 16'd0);
      assume (deadline_value == dut.deadline_value);
    end
    assert (offset == 16'd0 || offset == 16'h0080);
    assert (offset_before == 16'd0 || offset_before == 16'h0080);
    assert (deadline_value - dut.deadline_value == offset_before);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    always_comb begin
      if (start)
        assume (deadline[entry] == dut.u_table.deadline[entry]);
      if (dut.entry_live[entry]) begin
        assert (deadline[entry] - dut.u_table.deadline[entry] == offset);
        assert ((deadline[entry] == tick_count) == (dut.u_table.deadline[entry] == dut.tick_count));
      end
    end
  end

endmodule
