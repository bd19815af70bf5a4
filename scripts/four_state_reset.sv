// Four-state check of the routed netlist: no control output may be unknown once the resets are applied.
`timescale 1ps / 1ps

module four_state_reset;

  // CLOCKS
  localparam int CORE_HALF = 588;
  localparam int RX_HALF = 556;
  localparam int REG_HALF = 5000;
  localparam int RESET_TIME = 60000;                   // six register-port cycles
  localparam int END_TIME = 400000;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RX_HALF) clk_rx = ~clk_rx;
  always #(REG_HALF) clk_reg = ~clk_reg;

  // PORTS
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic cmp_valid = 1'b0;
  logic [511:0] cmp_data = '0;
  logic [63:0] cmp_side = '0;
  logic rdreq_ready = 1'b1;
  logic ack_valid = 1'b0;
  logic [127:0] ack_data = '0;
  logic egr_ready = 1'b1;
  logic rx_in_valid = 1'b0;
  logic [575:0] rx_in_data = '0;
  logic reg_psel = 1'b0;
  logic reg_penable = 1'b0;
  logic reg_pwrite = 1'b0;
  logic [11:0] reg_paddr = '0;
  logic [31:0] reg_pwdata = '0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;

  wire cmp_ready;
  wire rdreq_valid;
  wire [95:0] rdreq_data;
  wire ack_ready;
  wire egr_valid;
  wire egr_sop;
  wire egr_eop;
  wire [511:0] egr_data;
  wire [127:0] egr_hdr;
  wire rx_out_valid;
  wire [575:0] rx_out_data;
  wire [31:0] reg_prdata;
  wire reg_pready;
  wire reg_pslverr;
  wire [18:0] scan_out;

  rrg dut (.*);

  // RESETS
  // The receive reset is synchronous, so it changes away from the receive clock's edge.
  initial begin
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
  end

  // REGISTER READ AFTER RESET
  initial begin
    #(RESET_TIME);
    repeat (10) @(posedge clk_reg);
    #1000;
    reg_psel = 1'b1;
    @(posedge clk_reg);
    #1000;
    reg_penable = 1'b1;
    do @(posedge clk_reg); while (reg_pready !== 1'b1 && $time < END_TIME);
    #1000;
    reg_psel = 1'b0;
    reg_penable = 1'b0;
  end

  // CHECKS
  // Each output is sampled at the falling edge of its own clock, from the third edge
  // in reset to the end.
  int unknown_count = 0;
  int sample_count = 0;
  localparam int CHECK_FROM = 3 * 2 * REG_HALF;

  task automatic sample(input string name, input logic value);
    if ($time >= CHECK_FROM) begin
      sample_count++;
      if ($isunknown(value)) begin
        unknown_count++;
        if (unknown_count <= 20)
          $error("%s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge clk_core) begin
    sample("cmp_ready", cmp_ready);
    sample("ack_ready", ack_ready);
    sample("rdreq_valid", rdreq_valid);
    sample("egr_valid", egr_valid);
    sample("egr_sop", egr_sop);
    sample("egr_eop", egr_eop);
  end

  always @(negedge clk_rx) sample("rx_out_valid", rx_out_valid);

  always @(negedge clk_reg) begin
    sample("reg_pready", reg_pready);
    sample("reg_pslverr", reg_pslverr);
  end

  initial begin
    #(END_TIME);
    $display("four_state_reset: %0d samples, %0d unknown", sample_count, unknown_count);
    if (unknown_count == 0 && sample_count > 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

endmodule
