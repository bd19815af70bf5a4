// Egress stage, output register and skid buffer of the response link.
module rrg_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // STAGE 6
  input  logic         s6_valid,
  input  logic         s6_sop,
  input  logic         s6_eop,
  input  logic [511:0] s6_data,
  input  logic         s6_drop,
  input  logic [127:0] s6_header,
  output logic         hold_back_next,    // the skid will be full after this edge
  // RESPONSE LINK
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [511:0] egr_data,
  output logic [127:0] egr_hdr
);

  localparam int BEAT_BITS = 512 + 128;

  logic                 stage_valid;
  logic                 stage_sop;
  logic                 stage_eop;
  logic [BEAT_BITS-1:0] stage_beat;
  logic                 stage_hold;       // copy of skid_valid for the stage enables
  logic                 skid_valid;
  logic                 skid_sop;
  logic                 skid_eop;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 out_valid;
  logic                 out_sop;
  logic                 out_eop;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 stage_load;
  logic                 push;
  logic                 take;
  logic                 out_load;
  logic                 skid_valid_next;

  // EGRESS STAGE
  // Dropped beats end here. The header is carried with every beat.
  assign stage_load = !stage_hold && s6_valid && !s6_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sop   <= 1'b0;
      stage_eop   <= 1'b0;
    end else if (!stage_hold) begin
      stage_valid <= s6_valid && !s6_drop;
      stage_sop   <= s6_sop;
      stage_eop   <= s6_eop;
    end
  end

  rrg_gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load),
    .d       ({s6_header, s6_data}),
    .q       (stage_beat)
  );

  // SKID CONTROL
  // egr_ready reaches only these few flops and the gate enables of the output register, all at the east edge.
  // Everything upstream holds on a registered copy of the skid state.
  assign push            = stage_valid && !skid_valid;
  assign take            = !out_valid || egr_ready;
  assign out_load        = take && (skid_valid || push);
  assign skid_valid_next = !take && (skid_valid || push);
  assign hold_back_next  = skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sop    <= 1'b0;
      out_eop    <= 1'b0;
      skid_valid <= 1'b0;
      stage_hold <= 1'b0;
      skid_sop   <= 1'b0;
      skid_eop   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      stage_hold <= skid_valid_next;
      if (take) begin
        out_valid <= skid_valid || push;
      end
      if (out_load) begin
        out_sop <= skid_valid ? skid_sop : stage_sop;
        out_eop <= skid_valid ? skid_eop : stage_eop;
      end
      if (push) begin
        skid_sop <= stage_sop;
        skid_eop <= stage_eop;
      end
    end
  end

  // SKID AND OUTPUT REGISTERS
  rrg_gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push),
    .d       (stage_beat),
    .q       (skid_beat)
  );

  rrg_gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (skid_valid ? skid_beat : stage_beat),
    .q       (out_beat)
  );

  assign egr_valid = out_valid;
  assign egr_sop   = out_sop;
  assign egr_eop   = out_eop;
  assign egr_data  = out_beat[511:0];
  assign egr_hdr   = out_beat[BEAT_BITS-1:512];

endmodule
