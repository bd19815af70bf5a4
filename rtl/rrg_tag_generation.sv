// Tag generation of the host reads, advanced once after each core reset.
module rrg_tag_generation (
  input  logic       clk,
  input  logic       rst_n,
  output logic [2:0] generation
);

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // No reset clears the count, so that the reads issued after any reset carry another generation than those
  // still at the host. Its value after power-on is free.
  always_ff @(posedge clk) begin
    if (rst_n && !running) begin
      generation <= generation + 3'd1;
    end
  end

endmodule
