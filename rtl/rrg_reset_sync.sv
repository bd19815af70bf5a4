// Reset synchronizer that asserts at once and releases on the second edge of clk.
module rrg_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  assign rst_n = second;

endmodule
