// ============================================================================
// kmte_issue.sv : in-order descriptor queue and issue rules
// ============================================================================

module kmte_issue
  import kmte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  input  logic                  entry_valid,
  input  logic                  entry_drop,
  input  logic [63:0]           entry_data,
  output logic                  entry_ready,
  output logic                  issue_started,

  input  logic [TILES-1:0][2:0] ready_seen,
  input  logic [TILES-1:0][3:0] bank_busy,
  input  logic                  load_guard,
  input  logic [1:0]            load_guard_bank,
  input  logic                  write_space,

  output logic                  issue_valid,
  output logic [63:0]           issue_data,

  output logic                  write_valid,
  output logic [63:0]           write_data,

  output logic                  issue_idle
);

  localparam int QUEUE_DEPTH      = 2;
  localparam int POINTER          = $clog2(QUEUE_DEPTH);
  // Cycles after an issue before the engine's ready flag can be trusted again:
  // issue, drop and port registers, the engine's own ready register and the station sample
  localparam int READY_ROUND_TRIP = 6;
  localparam int GUARD_WIDTH      = $clog2(READY_ROUND_TRIP + 1);

  // Queue
  logic [64:0]            queue_word [QUEUE_DEPTH];
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       fill;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic                   head_drop;
  logic [63:0]            head_data;

  // Head decode
  logic [2:0]             opcode;
  logic                   is_write;
  logic                   is_map;
  logic                   is_stream;
  logic                   is_set_o;
  logic [2:0]             engine;
  logic                   output_half;
  logic [1:0]             read_bank;
  logic [2:0]             ready_all;
  logic [3:0]             bank_busy_any;

  // Interlocks
  logic [GUARD_WIDTH-1:0] guard [3];
  logic [2:0]             guard_clear;
  logic [2:0]             guard_arm;
  logic                   write_half;
  logic                   drain_busy;
  logic                   half_blocked;
  logic                   bank_blocked;
  logic                   write_blocked;
  logic                   engine_ready;
  logic                   descriptor_fire;
  logic [1:0]             in_flight;
  logic                   all_started;
  logic                   issue_clk;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  assign entry_ready = (fill != (POINTER+1)'(QUEUE_DEPTH));
  assign push        = entry_valid & entry_ready;
  assign pop         = descriptor_fire | (head_valid & head_drop);

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {entry_drop, entry_data};
    end

    assign queue_word[index] = stored;
  end

  assign head_valid = (fill != '0);
  assign head_drop  = queue_word[read_pointer][64];
  assign head_data  = queue_word[read_pointer][63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(push);
      read_pointer  <= read_pointer + POINTER'(pop);
      fill          <= fill + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------

  assign opcode      = head_data[63:61];
  assign is_write    = (opcode == OP_WRITE);
  assign is_map      = (opcode == OP_MAP);
  assign is_stream   = (opcode == OP_STREAM);
  assign is_set_o    = (opcode == OP_SET_O);

  always_comb begin
    engine             = '0;
    engine[ENG_STREAM] = !is_map & !is_write;
    engine[ENG_DRAIN]  = is_write;
    engine[ENG_MAP]    = is_map;
  end

  assign output_half = is_set_o ? head_data[39] : head_data[31];

  // Bank index {bank, target}, target 1 for the streaming buffer
  assign read_bank   = is_stream ? {head_data[32], 1'b1} : {head_data[23], 1'b0};

  always_comb begin
    ready_all     = 3'b111;
    bank_busy_any = 4'b0000;
    for (int tile = 0; tile < TILES; tile++) begin
      ready_all     = ready_all & ready_seen[tile];
      bank_busy_any = bank_busy_any | bank_busy[tile];
    end
  end

  // ---------------------------------------------------------------------------
  // Issue rules
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 3; index++) begin : g_guard
    assign guard_clear[index] = (guard[index] == '0);
  end

  assign drain_busy      = !guard_clear[ENG_DRAIN] | !ready_all[ENG_DRAIN];
  assign half_blocked    = (is_set_o | is_stream) & drain_busy & (write_half == output_half);
  assign bank_blocked    = (is_stream | is_map) & (bank_busy_any[read_bank] | (load_guard & (load_guard_bank == read_bank)));
  assign write_blocked   = is_write & !write_space;
  assign engine_ready    = |(engine & ready_all & guard_clear);

  assign descriptor_fire = head_valid & !head_drop & engine_ready & !half_blocked & !bank_blocked & !write_blocked;

  // Loads wait in the decoder until every earlier descriptor has reached its engine
  assign all_started     = !issue_valid & (in_flight == '0);
  assign issue_started   = !head_valid & all_started;

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (descriptor_fire),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      in_flight   <= '0;
      write_half  <= 1'b0;
    end else begin
      issue_valid <= descriptor_fire;
      in_flight   <= {in_flight[0], issue_valid};
      if (descriptor_fire & is_write) begin
        write_half <= head_data[60];
      end
    end
  end

  // A mapping fill also holds the stream flag low, so an ExecuteMapping arms both guards
  always_comb begin
    guard_arm             = engine;
    guard_arm[ENG_STREAM] = engine[ENG_STREAM] | is_map;
  end

  for (genvar index = 0; index < 3; index++) begin : g_guard_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        guard[index] <= '0;
      end else if (descriptor_fire & guard_arm[index]) begin
        guard[index] <= GUARD_WIDTH'(READY_ROUND_TRIP);
      end else if (!guard_clear[index]) begin
        guard[index] <= guard[index] - GUARD_WIDTH'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write hand-off
  // ---------------------------------------------------------------------------

  assign write_valid   = descriptor_fire & is_write;
  assign write_data    = head_data;

  assign issue_idle    = !head_valid & all_started & (guard_clear == 3'b111);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. The reset pipeline holds
  // random values at power-up for fewer cycles than that. They stop while
  // scan_mode is high, since shifted data is no functional state.
  logic [2:0] reset_run    = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_run != 3'd6) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
    if (scan_mode === 1'b1) begin
      checks_armed <= 1'b0;
    end else if (reset_run == 3'd6) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) descriptor_fire |-> |(engine & ready_all))
    else $error("kmte_issue: descriptor issued to an engine that is not ready in every tile");
`endif

endmodule
