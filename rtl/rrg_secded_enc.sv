// Check bits of the SEC-DED code over a data word.
module rrg_secded_enc
  import rrg_pkg::secded_column;
#(
  parameter int DATA_BITS  = 120,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // PARITY TREES
  logic [DATA_BITS-1:0] taps [CHECK_BITS];

  for (genvar index = 0; index < DATA_BITS; index++) begin : g_column
    localparam logic [CHECK_BITS-1:0] COLUMN = CHECK_BITS'(secded_column(CHECK_BITS, index));
    for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
      assign taps[row][index] = COLUMN[row] & data[index];
    end
  end

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    assign check[row] = ^taps[row];
  end

endmodule
