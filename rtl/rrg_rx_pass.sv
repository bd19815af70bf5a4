// Two register stages of the receive bus on its own clock.
module rrg_rx_pass (
  input  logic         clk,
  input  logic         rst_n,        // synchronous receive reset
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  localparam int BITS      = 576;
  localparam int GATE_BITS = 64;     // flops behind one clock gate
  localparam int GATES     = BITS / GATE_BITS;

  logic first_valid;
  logic second_valid;

  // VALID
  // The reset is sampled like the bus, so it drops the beat of the same edge and both beats in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
    end
  end

  // DATA
  // A stage loads only with a valid beat and keeps the last beat otherwise. The clock is gated in slices so
  // that each gate stands at the leaves of its own part of the band.
  for (genvar slice = 0; slice < GATES; slice++) begin : g_slice
    logic                 first_clk;
    logic                 second_clk;
    logic [GATE_BITS-1:0] first_data;
    logic [GATE_BITS-1:0] second_data;

    rrg_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rrg_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= in_data[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge second_clk) begin
      second_data <= first_data;
    end

    assign out_data[slice*GATE_BITS +: GATE_BITS] = second_data;
  end

  assign out_valid = second_valid;

endmodule
