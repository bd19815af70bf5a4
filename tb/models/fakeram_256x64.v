`include "tb/models/sram_faults.svh"

// Simulation model of the platform's 256x64 SRAM, in which a write replaces the word.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    word;
  string     name;

  initial name = $sformatf("%m");

  // An unknown write enable, or an unknown address on a write, may have hit any word.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (we_in && (^addr_in === 1'bx))) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 64'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

  // STORED-BIT FLIPS
  // A flip asked for by the testbench lands at the falling edge, so that it never meets a write of the word.
  always @(negedge clk) begin
    if (rrg_sram_faults::asked != rrg_sram_faults::done && rrg_sram_faults::names(name)) begin
      mem[rrg_sram_faults::address] <= mem[rrg_sram_faults::address] ^ rrg_sram_faults::flip[63:0];
      rrg_sram_faults::done = rrg_sram_faults::asked;
    end
  end

endmodule
