// APB slave on the register clock that passes each access to the core by a four-phase handshake.
module rrg_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,           // core out of reset, seen in clk
  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  // HANDSHAKE
  output logic        request,           // level, held until the acknowledge or an error
  output logic        held_write,
  output logic [9:0]  held_word,         // byte address bits [11:2]
  output logic [31:0] held_wdata,
  input  logic        acknowledge,       // level from the core domain
  input  logic [31:0] core_rdata         // held by the core while the acknowledge is high
);

  typedef enum logic [1:0] {
    FLUSH,
    IDLE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   settled;                       // the second flush cycle
  logic   selected;                      // psel, registered
  logic   finished;                      // a transfer completed at the last edge
  logic   core_up_seen;
  logic   acknowledge_seen;
  logic   error_next;
  logic   read_done;
  logic   held_clk;
  logic   rdata_clk;

  // PORT REGISTERS
  // The transfer that completed at an edge still shows psel at that edge, so it is marked finished to keep
  // it from starting again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
      finished <= 1'b0;
    end else begin
      selected <= psel;
      finished <= psel & penable & pready;
    end
  end

  // core_up falls at once when the core reset asserts, so it is registered before the state machine uses it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_up_seen <= 1'b0;
    else
      core_up_seen <= core_up;
  end

  // HELD ACCESS
  // Address, direction and write data load only while no request is up, and stay until the next idle cycle.
  // The flush cycles after a reset keep them too, for an access that the core may have just started.
  rrg_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= pwrite;
    held_word  <= paddr;
    held_wdata <= pwdata;
  end

  // ACKNOWLEDGE
  rrg_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // STATE
  // After a reset the synchronizer shows its reset value for two cycles, so no access starts before it
  // shows the core's acknowledge. A new request waits for the acknowledge of the last one to fall.
  always_comb begin
    state_next = state;
    error_next = 1'b0;
    case (state)
      FLUSH: begin
        if (settled)
          state_next = IDLE;
      end
      IDLE: begin
        if (selected && !finished) begin
          if (!core_up_seen) begin
            state_next = RESPOND;
            error_next = 1'b1;
          end else if (!acknowledge_seen) begin
            state_next = WAIT_CORE;
          end
        end
      end
      WAIT_CORE: begin
        if (!core_up_seen) begin
          state_next = RESPOND;
          error_next = 1'b1;
        end else if (acknowledge_seen) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= FLUSH;
      settled <= 1'b0;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      state   <= state_next;
      settled <= 1'b1;
      request <= (state_next == WAIT_CORE);
      pready  <= (state_next == RESPOND);
      pslverr <= error_next;
    end
  end

  // READ DATA
  // The core holds its read data from before it raises the acknowledge until it sees the request fall.
  assign read_done = (state == WAIT_CORE) && (state_next == RESPOND) && !error_next && !held_write;

  rrg_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n)
      prdata <= '0;
    else
      prdata <= core_rdata;
  end

endmodule
