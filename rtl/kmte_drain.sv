// ============================================================================
// kmte_drain.sv : Write descriptor engine and drain port
// ============================================================================

module kmte_drain
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        wr_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] wr_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        acc_active [COLS],
  input  logic        acc_pending [2],
  input  logic        busy_half [COLS][2],
  output logic        rd_valid [COLS],
  output logic [6:0]  rd_word [COLS],
  input  logic [63:0] rd_data [COLS],

  output logic        dr_valid,
  output logic        dr_last,
  output logic [63:0] dr_data,
  input  logic        dr_ready,

  output logic        drain_idle
);

  // Words read and beats sent per output VN
  localparam int WORDS      = (ROWS + 1) / 2;
  localparam int SLOT_BITS  = $clog2(WORDS + 1);
  localparam int SKID_DEPTH = 4;
  localparam int POINTER    = $clog2(SKID_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  // One read slot in flight: beat formed from the word read, or from the word before it
  typedef struct packed {
    logic       valid;
    logic       read;
    logic       beat;
    logic       shift;
    logic       upper_zero;
    logic       last;
    logic [1:0] bank;
  } slot_t;

  state_t                state;
  logic                  half;
  logic [1:0]            bank;
  logic [7:0]            base;
  logic [7:0]            start_base;
  logic [7:0]            next_base;
  logic [7:0]            vn_left;
  logic [SLOT_BITS-1:0]  slot;
  logic                  half_busy;

  // Current slot
  logic                  odd_base;
  logic                  final_slot;
  logic                  slot_reads;
  logic                  slot_beats;
  logic                  room;
  logic                  issue;
  logic [6:0]            word_addr;
  slot_t                 issued;
  slot_t                 stage1;
  slot_t                 stage2;

  // Beat assembly
  logic [63:0]           bank_word;
  logic [31:0]           carry;
  logic [63:0]           beat;
  logic                  carry_clk;

  // Output skid
  logic [64:0]           entry [SKID_DEPTH];
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER:0]      fill;
  logic                  push;
  logic                  ready_pin;
  logic                  pop;
  logic                  out_clk;

  // ---------------------------------------------------------------------------
  // Descriptor and wait for the half
  // ---------------------------------------------------------------------------

  always_comb begin
    half_busy = acc_pending[half];
    for (int index = 0; index < COLS; index++) begin
      half_busy = half_busy | busy_half[index][half];
    end
  end

  // Descriptor fields: [60] half, [59:52] first output VN, [51:44] count less one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= wr_start ? WAIT : IDLE;
        WAIT:    state <= half_busy ? WAIT : RUN;
        RUN:     state <= (issue & final_slot & (vn_left == 8'd0)) ? IDLE : RUN;
        default: state <= IDLE;
      endcase
    end
  end

  assign start_base = {wr_desc[60], 7'(wr_desc[59:54] * ROWS)};
  assign next_base  = (bank == 2'(COLS - 1)) ? base + 8'(ROWS) : base;

  always_ff @(posedge clk) begin
    if (state == IDLE && wr_start) begin
      half      <= wr_desc[60];
      bank      <= wr_desc[53:52];
      base      <= start_base;
      word_addr <= start_base[7:1];
      vn_left   <= wr_desc[51:44];
      slot      <= '0;
    end else if (issue) begin
      if (final_slot) begin
        bank      <= bank + 2'd1;
        base      <= next_base;
        word_addr <= next_base[7:1];
        vn_left   <= vn_left - 8'd1;
        slot      <= '0;
      end else begin
        word_addr <= word_addr + 7'd1;
        slot      <= slot + SLOT_BITS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read slots
  // ---------------------------------------------------------------------------

  // An odd first sum address needs one extra slot: it reads nothing and sends the last sum from the carry
  assign odd_base   = ((ROWS % 2) == 1) & base[0];
  assign final_slot = odd_base ? (slot == SLOT_BITS'(WORDS)) : (slot == SLOT_BITS'(WORDS - 1));
  assign slot_reads = !(odd_base & (slot == SLOT_BITS'(WORDS)));
  assign slot_beats = !(odd_base & (slot == '0));

  assign room  = (int'(fill) + int'(stage1.beat) + int'(stage2.beat)) < SKID_DEPTH;
  assign issue = (state == RUN) & (room | !slot_beats) & !(slot_reads & acc_active[bank]);

  always_comb begin
    issued.valid      = issue;
    issued.read       = slot_reads;
    issued.beat       = slot_beats;
    issued.shift      = odd_base;
    issued.upper_zero = final_slot & ((ROWS % 2) == 1);
    issued.last       = final_slot & (vn_left == 8'd0);
    issued.bank       = bank;
  end

  for (genvar index = 0; index < COLS; index++) begin : g_read
    assign rd_valid[index] = issue & slot_reads & (bank == 2'(index));
    assign rd_word[index]  = word_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= issued;
      stage2 <= stage1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  assign bank_word = rd_data[stage2.bank];

  always_comb begin
    beat[31:0] = stage2.shift ? carry : bank_word[31:0];
    if (stage2.upper_zero) begin
      beat[63:32] = 32'd0;
    end else if (stage2.shift) begin
      beat[63:32] = bank_word[31:0];
    end else begin
      beat[63:32] = bank_word[63:32];
    end
  end

  kmte_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (stage2.valid & stage2.read),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= bank_word[63:32];
  end

  // ---------------------------------------------------------------------------
  // Output skid
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {stage2.last, beat};
    end

    assign entry[index] = stored;
  end

  // Beats leave only while the station's ready, seen through the pin register, is high
  assign push = stage2.valid & stage2.beat;
  assign pop  = (fill != '0) & ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      ready_pin     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(SKID_DEPTH - 1)) ? '0 : write_pointer + POINTER'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(SKID_DEPTH - 1)) ? '0 : read_pointer + POINTER'(1);
      end
      fill      <= fill + (POINTER+1)'(push) - (POINTER+1)'(pop);
      ready_pin <= dr_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain port
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dr_data <= entry[read_pointer][63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid   <= 1'b0;
      dr_last    <= 1'b0;
      drain_idle <= 1'b0;
    end else begin
      dr_valid   <= pop;
      dr_last    <= pop & entry[read_pointer][64];
      drain_idle <= (state == IDLE) & !wr_start & !stage1.valid & !stage2.valid & (fill == '0) & !dr_valid;
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && wr_start) begin
      assert (state == IDLE)
        else $error("kmte_drain: Write started while busy");
    end
  end
`endif

endmodule
