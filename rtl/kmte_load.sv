// ============================================================================
// kmte_load.sv : load port, skid and buffer writer
// ============================================================================

module kmte_load
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        ld_valid,
  input  logic        ld_first,
  input  logic [63:0] ld_data,
  output logic        ld_ready,

  input  logic        stream_bank_busy [2],
  input  logic        stat_bank_busy [2],

  output logic        sbuf_wr_en,
  output logic        wbuf_wr_en,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic        load_busy,
  output logic        load_refused
);

  // Ready asks for five free entries, counting the pin register, because up to two beats are on the
  // wire when it is computed and three more may follow after it falls
  localparam int SKID_DEPTH = 8;
  localparam int READY_FREE = 5;
  localparam int POINTER    = $clog2(SKID_DEPTH);

  // Pin registers
  logic                     pin_valid;
  logic                     pin_first;
  logic [63:0]              pin_data;

  // Skid
  logic [64:0]              entry [SKID_DEPTH];
  logic [POINTER-1:0]       write_pointer;
  logic [POINTER-1:0]       read_pointer;
  logic [POINTER:0]         fill;
  logic [64:0]              head;
  logic                     head_valid;
  logic                     head_first;
  logic                     pop;

  // Load in progress
  logic                     active;
  logic                     refused;
  logic                     target;
  logic                     bank;
  logic [7:0]               row;
  logic [8:0]               words_left;
  logic                     upper;

  logic                     header;
  logic                     target_busy;
  logic                     write_word;
  logic                     drop_beat;
  logic                     data_clk;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_first <= ld_first;
    pin_data  <= ld_data;
  end

  // ---------------------------------------------------------------------------
  // Skid
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid & (write_pointer == POINTER'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {pin_first, pin_data};
    end

    assign entry[index] = stored;
  end

  assign head       = entry[read_pointer];
  assign head_valid = (fill != '0);
  assign head_first = head[64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      ld_ready      <= 1'b0;
    end else begin
      if (pin_valid) begin
        write_pointer <= (write_pointer == POINTER'(SKID_DEPTH - 1)) ? '0 : write_pointer + POINTER'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(SKID_DEPTH - 1)) ? '0 : read_pointer + POINTER'(1);
      end
      fill          <= fill + (POINTER+1)'(pin_valid) - (POINTER+1)'(pop);
      ld_ready      <= (SKID_DEPTH - int'(fill) - int'(pin_valid)) >= READY_FREE;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat handling
  // ---------------------------------------------------------------------------

  // Header fields: [63:56] start row, [55:47] word count, [1] bank, [0] target (1 streaming)
  assign target_busy = head[0] ? stream_bank_busy[head[1]] : stat_bank_busy[head[1]];

  // A header always starts a new load, and data beats outside a load are dropped
  assign header     = head_valid & head_first;
  assign drop_beat  = head_valid & !head_first & (!active | refused);
  assign write_word = head_valid & !head_first & active & !refused;
  assign pop        = header | drop_beat | (write_word & (upper | (words_left == 9'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      upper  <= 1'b0;
    end else if (header) begin
      active <= (head[55:47] != 9'd0);
      upper  <= 1'b0;
    end else if (drop_beat & active) begin
      active <= (words_left > 9'd2);
    end else if (write_word) begin
      active <= (words_left != 9'd1);
      upper  <= !upper;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      refused    <= target_busy;
      target     <= head[0];
      bank       <= head[1];
      row        <= head[63:56];
      words_left <= head[55:47];
    end else if (drop_beat & active) begin
      words_left <= words_left - 9'd2;
    end else if (write_word) begin
      row        <= row + 8'd1;
      words_left <= words_left - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_bank <= bank;
    wr_addr <= row;
    wr_data <= upper ? head[63:32] : head[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbuf_wr_en   <= 1'b0;
      wbuf_wr_en   <= 1'b0;
      load_refused <= 1'b0;
      load_busy    <= 1'b0;
    end else begin
      sbuf_wr_en   <= write_word & target;
      wbuf_wr_en   <= write_word & !target;
      load_refused <= header & target_busy;
      load_busy    <= pin_valid | head_valid | active | write_word;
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
    if (rst_n && checks_armed && pin_valid) begin
      assert (int'(fill) < SKID_DEPTH || pop)
        else $error("kmte_load: skid overflow");
    end
  end
`endif

endmodule
