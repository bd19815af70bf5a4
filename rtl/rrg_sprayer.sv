// Path credits, sequence numbers and round-robin path pick of the responses.
module rrg_sprayer
  import rrg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // CONFIGURATION
  input  logic [15:0]             cfg_rto,
  input  logic [6*PATHS-1:0]      cfg_path_limit,
  input  logic [16*PATH_SETS-1:0] cfg_path_set,
  input  logic                    tick,
  // ECHOES
  input  logic                    echo_valid,
  input  logic [3:0]              echo_path,
  input  logic [15:0]             echo_seq,
  // PICK
  input  logic                    pick_request,    // a response takes a path at this edge if one has credit
  input  logic                    pick_retry,      // the request is the retry of a waiting response
  input  logic [3:0]              pick_set,        // set of a new response
  input  logic [3:0]              retry_set,       // set of the waiting response
  output logic                    pick_found,
  output logic [3:0]              pick_path,
  output logic [15:0]             pick_seq
);

  logic [15:0] sent        [PATHS];   // sequence number of the next response
  logic [5:0]  outstanding [PATHS];   // sent minus (echo + 1)
  logic [15:0] countdown   [PATHS];   // ticks left until a refill
  logic [3:0]  last        [PATH_SETS];

  // FIRST SET BIT, ONE-HOT
  // Each bit looks at all bits below it at once, so that no chain runs through the word.
  function automatic logic [31:0] first_one(input logic [31:0] bits);
    for (int index = 0; index < 32; index++) begin
      first_one[index] = bits[index] && ((bits & ((32'd1 << index) - 32'd1)) == '0);
    end
  endfunction

  // PICK
  // Round robin within the set, starting after the path that the set took last. Each set's mask of the paths
  // after its last one is decoded before the set is selected. The set of a new response and that of a waiting
  // one are looked up side by side, and the retry selects late.
  logic [15:0] credit;
  logic [15:0] after_last [PATH_SETS];
  logic [15:0] set_mask;
  logic [15:0] above_mask;
  logic [15:0] candidates;
  logic [31:0] ordered;
  logic [15:0] grant;
  logic [15:0] seq_bits [16];

  for (genvar path = 0; path < PATHS; path++) begin : g_credit
    assign credit[path] = outstanding[path] < cfg_path_limit[6*path +: 6];
  end

  for (genvar set = 0; set < PATH_SETS; set++) begin : g_after
    assign after_last[set] = ~((16'd2 << last[set]) - 16'd1);
  end

  assign set_mask   = pick_retry ? cfg_path_set[16*retry_set +: 16] : cfg_path_set[16*pick_set +: 16];
  assign above_mask = pick_retry ? after_last[retry_set] : after_last[pick_set];
  assign candidates = set_mask & credit;
  assign ordered    = first_one({candidates, candidates & above_mask});
  assign grant      = ordered[31:16] | ordered[15:0];
  assign pick_found = |candidates;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_encode
    logic [15:0] positions;
    for (genvar path = 0; path < PATHS; path++) begin : g_position
      assign positions[path] = path[bit_index];
    end
    assign pick_path[bit_index] = |(grant & positions);
  end

  for (genvar seq_bit = 0; seq_bit < 16; seq_bit++) begin : g_seq
    for (genvar path = 0; path < PATHS; path++) begin : g_path_bit
      assign seq_bits[seq_bit][path] = sent[path][seq_bit];
    end
    assign pick_seq[seq_bit] = |(grant & seq_bits[seq_bit]);
  end

  // ECHO
  // An echo e is taken when it lies among the outstanding responses, that is when the responses sent after
  // it, g = sent - 1 - e, are fewer than those outstanding. They then stay outstanding. g is worked out as the
  // echo is registered, and applied in the next cycle, plus one if the path took a response at that edge.
  logic        echo_held;
  logic [3:0]  echo_held_path;
  logic        echo_bump;             // the echo's path took a response as the echo was registered
  logic [15:0] echo_gap;
  logic [5:0]  gap        [3];        // g, g + 1 and g + 2, low bits
  logic        gap_small  [2];        // g and g + 1 are below 64
  logic [5:0]  gap_now;
  logic [5:0]  gap_now_plus;
  logic        gap_now_small;

  assign echo_gap = sent[echo_path] - 16'd1 - echo_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_held <= 1'b0;
    end else begin
      echo_held <= echo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (echo_valid) begin
      echo_held_path <= echo_path;
      echo_bump      <= pick_request && grant[echo_path];
      gap[0]         <= echo_gap[5:0];
      gap[1]         <= sent[echo_path][5:0] - echo_seq[5:0];
      gap[2]         <= sent[echo_path][5:0] - echo_seq[5:0] + 6'd1;
      gap_small[0]   <= echo_gap[15:6] == '0;
      gap_small[1]   <= (echo_gap[15:6] == '0 && echo_gap[5:0] != '1) || echo_gap == '1;
    end
  end

  assign gap_now       = echo_bump ? gap[1] : gap[0];
  assign gap_now_plus  = echo_bump ? gap[2] : gap[1];
  assign gap_now_small = echo_bump ? gap_small[1] : gap_small[0];

  // PATH STATE
  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic       accept;
    logic       picked;
    logic       refill;
    logic [5:0] next_kept;
    logic [5:0] next_taken;

    assign accept = echo_held && (echo_held_path == 4'(path)) && gap_now_small && (gap_now < outstanding[path]);
    assign picked = pick_request && grant[path];
    assign refill = tick && (outstanding[path] != '0) && !accept && (countdown[path][15:1] == '0);

    // The count is worked out both ways ahead of the grant, which comes last and only selects. A refill never
    // meets an accepted echo.
    always_comb begin
      case ({accept, refill})
        2'b10: begin
          next_kept  = gap_now;
          next_taken = gap_now_plus;
        end
        2'b01: begin
          next_kept  = 6'd0;
          next_taken = 6'd1;
        end
        default: begin
          next_kept  = outstanding[path];
          next_taken = outstanding[path] + 6'd1;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent[path]        <= '0;
        outstanding[path] <= '0;
        countdown[path]   <= '0;
      end else begin
        if (picked) begin
          sent[path] <= sent[path] + 16'd1;
        end
        outstanding[path] <= picked ? next_taken : next_kept;
        // The count restarts at each accepted echo and while nothing is outstanding, and runs on ticks.
        if (accept || refill || outstanding[path] == '0) begin
          countdown[path] <= cfg_rto;
        end else if (tick) begin
          countdown[path] <= countdown[path] - 16'd1;
        end
      end
    end
  end

  // LAST PATH OF EACH SET
  for (genvar set = 0; set < PATH_SETS; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last[set] <= 4'd15;
      end else if (pick_request && pick_found && (pick_retry ? retry_set : pick_set) == 4'(set)) begin
        last[set] <= pick_path;
      end
    end
  end

endmodule
