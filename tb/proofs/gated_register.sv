// Register with a load enable in place of the clock-gated one, for the proofs.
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

  // The library gate passes the edge exactly when its enable or test enable is high.
  always_ff @(posedge clk) begin
    if (enable || scan_en)
      q <= d;
  end

endmodule
