// Register without reset that loads on one enable through clock gates, one gate per slice.
module rrg_gated_register #(
  parameter int WIDTH = 64,
  parameter int SLICE = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LSB  = slice * SLICE;
    localparam int BITS = (WIDTH - LSB < SLICE) ? WIDTH - LSB : SLICE;

    logic            gated_clk;
    logic [BITS-1:0] value;

    rrg_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= d[LSB +: BITS];
    end

    assign q[LSB +: BITS] = value;
  end

endmodule
