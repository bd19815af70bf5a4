// SEC-DED check and single-bit correction of a data word.
module rrg_secded_dec
  import rrg_pkg::secded_column;
#(
  parameter int DATA_BITS  = 120,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  // The code is full when every odd check vector of weight 3 or more carries a data bit, so that every
  // odd syndrome points at one bit.
  localparam bit FULL = (DATA_BITS == (1 << (CHECK_BITS - 1)) - CHECK_BITS);

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;

  // SYNDROME
  rrg_secded_enc #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // CORRECTION
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_flip
    localparam logic [CHECK_BITS-1:0] COLUMN = CHECK_BITS'(secded_column(CHECK_BITS, index));
    assign flip[index] = (syndrome == COLUMN);
  end

  assign corrected = data ^ flip;

  // CLASSIFICATION
  if (FULL) begin : g_full
    assign single_error = ^syndrome;
  end else begin : g_partial
    logic check_bit_error;
    assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);
    assign single_error    = (|flip) | check_bit_error;
  end

  assign double_error = (|syndrome) & ~single_error;

endmodule
