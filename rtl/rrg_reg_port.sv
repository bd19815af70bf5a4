// Register port of the slice, with the configuration, counter and status registers of the core domain.
module rrg_reg_port
  import rrg_pkg::PATHS;
  import rrg_pkg::PATH_SETS;
(
  // REGISTER CLOCK SIDE
  input  logic                    clk_reg,
  input  logic                    reg_rst_n,             // synchronized register-port reset
  input  logic                    core_up,               // core out of reset, seen in clk_reg
  input  logic                    reg_psel,
  input  logic                    reg_penable,
  input  logic                    reg_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             reg_paddr,             // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             reg_pwdata,
  output logic [31:0]             reg_prdata,
  output logic                    reg_pready,
  output logic                    reg_pslverr,
  // CORE CLOCK SIDE
  input  logic                    clk_core,
  input  logic                    core_rst_n,            // synchronized core reset
  input  logic                    scan_en,
  output logic [15:0]             cfg_rto,
  output logic [15:0]             cfg_tick,
  output logic [7:0]              cfg_reorder,
  output logic [3:0]              cfg_retry,
  output logic [6*PATHS-1:0]      cfg_path_limit,        // path p in [6p+5:6p]
  output logic [16*PATH_SETS-1:0] cfg_path_set,          // set s in [16s+15:16s]
  output logic                    abort_valid,           // pulse
  output logic [7:0]              abort_qp,
  input  logic                    abort_done,            // pulse
  input  logic [7:0]              abort_done_qp,
  output logic [3:0]              ecc_inject,            // ECC_INJECT[3:0]
  input  logic                    ecc_inject_ctx_taken,  // pulse, clears bits [1:0]
  input  logic                    ecc_inject_tag_taken,  // pulse, clears bits [3:2]
  input  logic                    ctx_corrected,         // pulses
  input  logic                    ctx_uncorrectable,
  input  logic [7:0]              ctx_error_word,
  input  logic                    tag_corrected,
  input  logic                    tag_uncorrectable,
  input  logic [7:0]              tag_error_word,
  output logic                    ctx_request,           // held until ctx_grant
  output logic                    ctx_write,
  output logic [7:0]              ctx_qp,
  output logic [119:0]            ctx_wdata,
  input  logic                    ctx_grant,             // pulse, access done
  input  logic [119:0]            ctx_rdata,             // valid with ctx_grant on a read
  input  logic                    event_cmp_drop,
  input  logic                    event_read_drop,
  input  logic                    event_record_drop,
  input  logic                    event_sent_drop,
  input  logic                    event_resend,
  input  logic                    event_timeout,
  input  logic                    event_response
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_VERSION      = 12'h000;
  localparam logic [11:0] ADDR_RTO          = 12'h008;
  localparam logic [11:0] ADDR_TICK         = 12'h00C;
  localparam logic [11:0] ADDR_REORDER      = 12'h010;
  localparam logic [11:0] ADDR_RETRY        = 12'h014;
  localparam logic [11:0] ADDR_ABORT        = 12'h018;
  localparam logic [11:0] ADDR_ABORT_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_ECC_INJECT   = 12'h020;
  localparam logic [11:0] ADDR_ECC_COUNTS   = 12'h024;
  localparam logic [11:0] ADDR_ECC_ADDRESS  = 12'h028;
  localparam logic [11:0] ADDR_PATH_LIMIT   = 12'h040;   // 16 words
  localparam logic [11:0] ADDR_PATH_SET     = 12'h080;   // 16 words
  localparam logic [11:0] ADDR_CTX_QP       = 12'h100;
  localparam logic [11:0] ADDR_CTX_DATA     = 12'h104;   // 4 words
  localparam logic [11:0] ADDR_CTX_CMD      = 12'h114;
  localparam logic [11:0] ADDR_COUNTERS     = 12'h200;   // 7 words

  localparam logic [31:0] VERSION  = 32'h0052_0100;
  localparam int          COUNTERS = 7;

  // HANDSHAKE
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic [31:0] read_data;

  rrg_reg_bridge u_bridge (
    .clk         (clk_reg),
    .rst_n       (reg_rst_n),
    .scan_en     (scan_en),
    .core_up     (core_up),
    .psel        (reg_psel),
    .penable     (reg_penable),
    .pwrite      (reg_pwrite),
    .paddr       (reg_paddr[11:2]),
    .pwdata      (reg_pwdata),
    .prdata      (reg_prdata),
    .pready      (reg_pready),
    .pslverr     (reg_pslverr),
    .request     (request),
    .held_write  (held_write),
    .held_word   (held_word),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .core_rdata  (read_data)
  );

  rrg_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ACCESS DECODE
  // The held address and data are stable from before the request rises until the acknowledge is seen.
  typedef enum logic [1:0] {
    FLUSH,
    WAIT_LOW,
    IDLE,
    CONTEXT
  } state_t;

  state_t      state;
  logic        settled;                                 // the second flush cycle
  logic        start;
  logic        write_access;
  logic        read_access;
  logic [11:0] address;
  logic        context_start;
  logic        abandoned;

  assign start        = (state == IDLE) && request_seen;
  assign write_access = start && held_write;
  assign read_access  = start && !held_write;
  assign address      = {held_word, 2'b00};

  logic                 write_rto;
  logic                 write_tick;
  logic                 write_reorder;
  logic                 write_retry;
  logic                 write_abort;
  logic                 write_ecc_inject;
  logic                 write_ecc_counts;
  logic                 write_ctx_qp;
  logic                 write_ctx_cmd;
  logic                 read_abort_status;
  logic [PATHS-1:0]     write_path_limit;
  logic [PATH_SETS-1:0] write_path_set;
  logic [3:0]           write_ctx_data;

  assign write_rto         = write_access && (address == ADDR_RTO);
  assign write_tick        = write_access && (address == ADDR_TICK);
  assign write_reorder     = write_access && (address == ADDR_REORDER);
  assign write_retry       = write_access && (address == ADDR_RETRY);
  assign write_abort       = write_access && (address == ADDR_ABORT);
  assign write_ecc_inject  = write_access && (address == ADDR_ECC_INJECT);
  assign write_ecc_counts  = write_access && (address == ADDR_ECC_COUNTS);
  assign write_ctx_qp      = write_access && (address == ADDR_CTX_QP);
  assign write_ctx_cmd     = write_access && (address == ADDR_CTX_CMD);
  assign read_abort_status = read_access && (address == ADDR_ABORT_STATUS);

  for (genvar path = 0; path < PATHS; path++) begin : g_write_path_limit
    assign write_path_limit[path] = write_access && (address == ADDR_PATH_LIMIT + 12'(4 * path));
  end

  for (genvar set = 0; set < PATH_SETS; set++) begin : g_write_path_set
    assign write_path_set[set] = write_access && (address == ADDR_PATH_SET + 12'(4 * set));
  end

  for (genvar word = 0; word < 4; word++) begin : g_write_ctx_data
    assign write_ctx_data[word] = write_access && (address == ADDR_CTX_DATA + 12'(4 * word));
  end

  // Command 1 reads the context word and 2 writes it. Other values finish at once.
  assign context_start = write_ctx_cmd && ((held_wdata[1:0] == 2'd1) || (held_wdata[1:0] == 2'd2));

  // CORE STATE
  // After a core reset the request synchronizer shows its reset value for two cycles, and then an access
  // that was cut by the reset may still show its request. The core waits for the request to fall, so that
  // it never repeats that access.
  // A request that falls while the context access runs was abandoned by a register-port reset. The access
  // completes but gets no acknowledge, which the register side could take for its next request.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state       <= FLUSH;
      settled     <= 1'b0;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
      ctx_request <= 1'b0;
      ctx_write   <= 1'b0;
    end else begin
      settled <= 1'b1;
      case (state)
        FLUSH: begin
          if (settled)
            state <= WAIT_LOW;
        end
        WAIT_LOW: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        IDLE: begin
          if (context_start) begin
            state       <= CONTEXT;
            abandoned   <= 1'b0;
            ctx_request <= 1'b1;
            ctx_write   <= held_wdata[1];
          end else if (request_seen) begin
            state       <= WAIT_LOW;
            acknowledge <= 1'b1;
          end
        end
        CONTEXT: begin
          if (!request_seen)
            abandoned <= 1'b1;
          if (ctx_grant) begin
            ctx_request <= 1'b0;
            if (abandoned || !request_seen) begin
              state <= IDLE;
            end else begin
              state       <= WAIT_LOW;
              acknowledge <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  rrg_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The read-data hold register has no reset, so that a core reset cannot change it while the register side
  // samples it.
  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // TIMER AND RECOVERY SETTINGS
  logic rto_clk;
  logic tick_clk;

  rrg_clock_gate u_rto_gate (
    .clk         (clk_core),
    .enable      (write_rto || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rto_clk)
  );

  always_ff @(posedge rto_clk) begin
    if (!core_rst_n)
      cfg_rto <= 16'h0100;
    else
      cfg_rto <= held_wdata[15:0];
  end

  rrg_clock_gate u_tick_gate (
    .clk         (clk_core),
    .enable      (write_tick || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!core_rst_n)
      cfg_tick <= 16'h003F;
    else
      cfg_tick <= held_wdata[15:0];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_reorder <= 8'h08;
      cfg_retry   <= 4'h7;
    end else begin
      if (write_reorder)
        cfg_reorder <= held_wdata[7:0];
      if (write_retry)
        cfg_retry <= held_wdata[3:0];
    end
  end

  // PATH LIMITS AND PATH SETS
  logic [5:0]  path_limit [PATHS];
  logic [15:0] path_set [PATH_SETS];

  for (genvar path = 0; path < PATHS; path++) begin : g_path_limit
    logic [5:0] limit;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n)
        limit <= 6'h20;
      else if (write_path_limit[path])
        limit <= held_wdata[5:0];
    end

    assign path_limit[path]            = limit;
    assign cfg_path_limit[6*path +: 6] = limit;
  end

  for (genvar set = 0; set < PATH_SETS; set++) begin : g_path_set
    logic        set_clk;
    logic [15:0] paths;

    rrg_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_path_set[set] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!core_rst_n)
        paths <= 16'hFFFF;
      else
        paths <= held_wdata[15:0];
    end

    assign path_set[set]              = paths;
    assign cfg_path_set[16*set +: 16] = paths;
  end

  // ABORT
  logic [7:0] abort_status_qp;
  logic       abort_status_ended;
  logic [7:0] abort_status_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      abort_valid <= 1'b0;
      abort_qp    <= '0;
    end else begin
      abort_valid <= write_abort;
      if (write_abort)
        abort_qp <= held_wdata[7:0];
    end
  end

  // An abort that ends in the cycle of a status read stays flagged for the next read.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      abort_status_qp    <= '0;
      abort_status_ended <= 1'b0;
      abort_status_count <= '0;
    end else begin
      if (abort_done) begin
        abort_status_qp    <= abort_done_qp;
        abort_status_ended <= 1'b1;
        if (abort_status_count != 8'hFF)
          abort_status_count <= abort_status_count + 8'd1;
      end else if (read_abort_status) begin
        abort_status_ended <= 1'b0;
      end
    end
  end

  // ERROR INJECTION
  // A taken pulse comes one cycle after the memory write that took the value. A pulse in the cycle of a register
  // write, or in the cycle after it, belongs to the value from before the write, so it clears nothing.
  logic ecc_inject_written;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ecc_inject         <= '0;
      ecc_inject_written <= 1'b0;
    end else begin
      ecc_inject_written <= write_ecc_inject;
      if (write_ecc_inject) begin
        ecc_inject <= held_wdata[3:0];
      end else if (!ecc_inject_written) begin
        if (ecc_inject_ctx_taken)
          ecc_inject[1:0] <= 2'b00;
        if (ecc_inject_tag_taken)
          ecc_inject[3:2] <= 2'b00;
      end
    end
  end

  // ECC COUNTS AND ADDRESS
  // A write clears the four counts. An error in the same cycle is counted after the clear.
  logic [3:0] ecc_events;
  logic [7:0] ecc_count [4];
  logic [7:0] ctx_error_address;
  logic [7:0] tag_error_address;

  assign ecc_events = {tag_uncorrectable, tag_corrected, ctx_uncorrectable, ctx_corrected};

  for (genvar kind = 0; kind < 4; kind++) begin : g_ecc_count
    logic [7:0] count;
    logic [7:0] base;

    assign base = write_ecc_counts ? 8'd0 : count;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n)
        count <= '0;
      else if (ecc_events[kind] && (base != 8'hFF))
        count <= base + 8'd1;
      else
        count <= base;
    end

    assign ecc_count[kind] = count;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ctx_error_address <= '0;
      tag_error_address <= '0;
    end else begin
      if (ctx_corrected || ctx_uncorrectable)
        ctx_error_address <= ctx_error_word;
      if (tag_corrected || tag_uncorrectable)
        tag_error_address <= tag_error_word;
    end
  end

  // CONTEXT ACCESS
  // CTX_DATA takes a write from APB or the word read from the context.
  logic [31:0] ctx_data [4];                            // read view, zero-extended
  logic        ctx_read_done;

  assign ctx_read_done = (state == CONTEXT) && ctx_grant && !ctx_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      ctx_qp <= '0;
    else if (write_ctx_qp)
      ctx_qp <= held_wdata[7:0];
  end

  for (genvar word = 0; word < 4; word++) begin : g_ctx_data
    localparam int BITS = (word == 3) ? 24 : 32;
    logic            data_clk;
    logic [BITS-1:0] data;

    rrg_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_ctx_data[word] || ctx_read_done || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!core_rst_n)
        data <= '0;
      else if (ctx_read_done)
        data <= ctx_rdata[32*word +: BITS];
      else
        data <= held_wdata[BITS-1:0];
    end

    assign ctx_data[word]             = 32'(data);
    assign ctx_wdata[32*word +: BITS] = data;
  end

  // EVENT COUNTERS
  // The last counter, RESPONSES, wraps. The others stop at all ones, where the carry out of the increment
  // holds them, so that no compare sits in front of the clock gate.
  logic [COUNTERS-1:0] counter_events;
  logic [31:0]         counter [COUNTERS];

  assign counter_events = {event_response, event_timeout, event_resend, event_sent_drop,
                           event_record_drop, event_read_drop, event_cmp_drop};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam bit WRAPS = (index == COUNTERS - 1);
    logic        counter_clk;
    logic [31:0] value;
    logic [31:0] sum;
    logic        carry;

    assign {carry, sum} = {1'b0, value} + 33'd1;

    rrg_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (counter_events[index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n)
        value <= '0;
      else
        value <= sum | {32{carry && !WRAPS}};
    end

    assign counter[index] = value;
  end

  // READ MULTIPLEXER
  // Unmapped addresses and the write-only registers read 0.
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_VERSION:      read_value = VERSION;
      ADDR_RTO:          read_value = {16'h0, cfg_rto};
      ADDR_TICK:         read_value = {16'h0, cfg_tick};
      ADDR_REORDER:      read_value = {24'h0, cfg_reorder};
      ADDR_RETRY:        read_value = {28'h0, cfg_retry};
      ADDR_ABORT_STATUS: read_value = {8'h0, abort_status_count, 7'h0, abort_status_ended, abort_status_qp};
      ADDR_ECC_INJECT:   read_value = {28'h0, ecc_inject};
      ADDR_ECC_COUNTS:   read_value = {ecc_count[3], ecc_count[2], ecc_count[1], ecc_count[0]};
      ADDR_ECC_ADDRESS:  read_value = {16'h0, tag_error_address, ctx_error_address};
      ADDR_CTX_QP:       read_value = {24'h0, ctx_qp};
      default: begin
        if (address[11:6] == ADDR_PATH_LIMIT[11:6])
          read_value = {26'h0, path_limit[address[5:2]]};
        else if (address[11:6] == ADDR_PATH_SET[11:6])
          read_value = {16'h0, path_set[address[5:2]]};
        for (int word = 0; word < 4; word++) begin
          if (address == ADDR_CTX_DATA + 12'(4 * word))
            read_value = ctx_data[word];
        end
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == ADDR_COUNTERS + 12'(4 * index))
            read_value = counter[index];
        end
      end
    endcase
  end

endmodule
