// Shared widths, queue sizes and word layouts of the read response generator.
package rrg_pkg;

  // SIZES
  localparam int ENTRY_BITS   = 7;    // entry index, up to 96 entries
  localparam int JOB_PLACES   = 4;    // READ jobs queued at the read issuer
  localparam int PICK_PLACES  = 4;    // resend pick groups queued at the read issuer
  localparam int SENT_PLACES  = 8;    // sent updates waiting for a bank cycle
  localparam int PATHS        = 16;
  localparam int PATH_SETS    = 16;

  // RECORD KINDS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_ACK  = 2'd1;
  localparam logic [1:0] KIND_SACK = 2'd2;
  localparam logic [1:0] KIND_NAK  = 2'd3;

  // RECORD FIELDS
  localparam int REC_KIND_LSB     = 0;
  localparam int REC_QP_LSB       = 2;
  localparam int REC_PSN_LSB      = 10;
  localparam int REC_COUNT_LSB    = 34;
  localparam int REC_LAST_LSB     = 42;
  localparam int REC_ADDRESS_LSB  = 48;
  localparam int REC_KEY_LSB      = 96;
  localparam int REC_BLOCK_LSB    = 34;
  localparam int REC_MASK_LSB     = 58;
  localparam int REC_PATH_LSB     = 90;
  localparam int REC_SEQ_LSB      = 94;
  localparam int REC_ECHO_BIT     = 110;

  // COMPLETION SIDEBAND FIELDS
  localparam int SIDE_SOP_BIT     = 0;
  localparam int SIDE_EOP_BIT     = 1;
  localparam int SIDE_TAG_LSB     = 2;
  localparam int SIDE_GEN_LSB     = 10;
  localparam int SIDE_BEATS_LSB   = 13;
  localparam int SIDE_ERROR_BIT   = 20;

  // READ REQUEST FIELDS
  localparam int RDREQ_ADDRESS_LSB = 0;
  localparam int RDREQ_BEATS_LSB   = 48;
  localparam int RDREQ_TAG_LSB     = 55;
  localparam int RDREQ_GEN_LSB     = 63;
  localparam int RDREQ_QP_LSB      = 66;
  localparam int RDREQ_RESEND_BIT  = 74;

  // HEADER FIELDS
  localparam int HDR_QP_LSB       = 0;
  localparam int HDR_PSN_LSB      = 8;
  localparam int HDR_KEY_LSB      = 32;
  localparam int HDR_OFFSET_LSB   = 64;
  localparam int HDR_BEATS_LSB    = 84;
  localparam int HDR_PATH_LSB     = 91;
  localparam int HDR_SEQ_LSB      = 95;
  localparam int HDR_RESEND_BIT   = 111;

  // CONTEXT WORD, 120 DATA BITS AND 8 CHECK BITS
  localparam int CTX_DATA_BITS    = 120;
  localparam int CTX_CHECK_BITS   = 8;
  localparam int CTX_BASE_LSB     = 0;
  localparam int CTX_ADDRESS_LSB  = 24;
  localparam int CTX_KEY_LSB      = 72;
  localparam int CTX_MTU_LSB      = 104;
  localparam int CTX_SET_LSB      = 107;

  // TAG MAP WORD, 57 DATA BITS AND 7 CHECK BITS
  localparam int TAG_DATA_BITS    = 57;
  localparam int TAG_CHECK_BITS   = 7;
  localparam int TAG_QP_LSB       = 0;
  localparam int TAG_PSN_LSB      = 8;
  localparam int TAG_ENTRY_LSB    = 32;
  localparam int TAG_GEN_LSB      = 39;
  localparam int TAG_RESEND_BIT   = 42;
  localparam int TAG_VALID_BIT    = 43;
  localparam int TAG_BEATS_LSB    = 44;

  // SEC-DED CODE
  // Hsiao code: data bit i takes the i-th check vector of odd weight 3 or more, ordered by weight and then by
  // value, and the check bits take the unit vectors. With 8 check bits the 120 data bits use every such
  // vector, and with 7 check bits the 57 data bits do.
  function automatic int secded_binomial(int n, int k);
    int result;
    result = (k < 0 || k > n) ? 0 : 1;
    for (int step = 0; step < k && step < n; step++)
      result = result * (n - step) / (step + 1);
    return result;
  endfunction

  function automatic int secded_column(int check_bits, int index);
    int rank;
    int weight;
    int column;
    rank   = index;
    weight = 0;
    for (int candidate = 3; candidate <= check_bits; candidate += 2) begin
      if (weight == 0) begin
        if (rank < secded_binomial(check_bits, candidate))
          weight = candidate;
        else
          rank -= secded_binomial(check_bits, candidate);
      end
    end

    // Unrank within the weight, from the top bit down.
    column = 0;
    for (int position = check_bits - 1; position >= 0; position--) begin
      if (weight > 0 && rank >= secded_binomial(position, weight)) begin
        column |= 1 << position;
        rank   -= secded_binomial(position, weight);
        weight -= 1;
      end
    end
    return column;
  endfunction

endpackage
