// Simulation model of the platform's 256x128 SRAM, in which a write replaces the word.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  // An unknown write enable, or an unknown address on a write, may have hit any word.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (we_in && (^addr_in === 1'bx))) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
