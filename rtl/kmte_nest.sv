// ============================================================================
// kmte_nest.sv : PE array with per-column row output
// ============================================================================

module kmte_nest
  import kmte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic                 hold,

  input  logic [7:0]           head_byte [COLS],
  input  logic                 head_valid,
  input  logic                 head_first,
  input  logic                 head_swap,

  input  logic [7:0]           shadow_byte [ROWS*COLS],
  input  logic [ROWS*COLS-1:0] shadow_enable,
  input  logic [ROWS-1:0]      shadow_element [COLS],

  output logic                 row_valid,
  output logic [31:0]          row_sum [COLS]
);

  localparam logic [ROWS-1:0] FIRST_POSITION = ROWS'(1);

  logic            pipe_clk;

  logic [ROWS-1:0] next_position;
  logic [ROWS-1:0] head_position;

  logic [ROWS:0]   element_valid;
  logic [ROWS-1:0] element_swap;
  logic [ROWS-1:0] element_position [ROWS+1];
  logic [ROWS-1:0] element_select   [ROWS];

  logic [ROWS-1:0] mapped;
  logic [ROWS-1:0] mapped_next;
  logic [ROWS-1:0] product_valid;
  logic [ROWS-1:0] product_first;
  logic [ROWS-1:0] product_last;
  logic [ROWS-1:0] done;

  logic [ROWS-1:0] take;
  logic [ROWS-1:0] swap_take;
  logic [ROWS-1:0] accumulate;

  // The bottom row passes its elements nowhere
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]      element [ROWS+1][COLS];
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0]     pe_sum  [ROWS][COLS];
  logic [19:0]     finished [COLS];

  // ---------------------------------------------------------------------------
  // Element tags
  // ---------------------------------------------------------------------------

  // Tags are common to the four columns, because every column advances on the
  // same head_valid. Each row register holds the operand select already
  // decoded, so the multiplier sees only local flops. The product stage of
  // row r uses the tags of row r+1, which load on the same edge.
  kmte_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  assign head_position = head_first ? FIRST_POSITION : next_position;
  assign mapped_next   = mapped | (element_valid[ROWS-1:0] & element_swap);
  assign product_valid = element_valid[ROWS:1];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      product_first[r] = element_position[r+1][0];
      product_last[r]  = element_position[r+1][ROWS-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      next_position <= FIRST_POSITION;
      element_valid <= '0;
      element_swap  <= '0;
      mapped        <= '0;
      done          <= '0;
      row_valid     <= 1'b0;
      for (int r = 0; r <= ROWS; r++) begin
        element_position[r] <= FIRST_POSITION;
      end
      for (int r = 0; r < ROWS; r++) begin
        element_select[r] <= '0;
      end
    end else begin
      if (head_valid) begin
        next_position <= {head_position[ROWS-2:0], head_position[ROWS-1]};
      end

      element_valid       <= {element_valid[ROWS-1:0], head_valid};
      element_swap        <= {element_swap[ROWS-2:0], head_swap};
      element_position[0] <= head_position;
      element_select[0]   <= head_position & {ROWS{mapped_next[0] & !head_swap}};
      for (int r = 1; r <= ROWS; r++) begin
        element_position[r] <= element_position[r-1];
      end
      for (int r = 1; r < ROWS; r++) begin
        element_select[r] <= element_position[r-1] & {ROWS{mapped_next[r] & !element_swap[r-1]}};
      end

      mapped    <= mapped_next;
      done      <= product_valid & product_last;
      row_valid <= |done;
    end
  end

  // ---------------------------------------------------------------------------
  // Row controls
  // ---------------------------------------------------------------------------

  assign take       = element_valid[ROWS-1:0] & {ROWS{!hold}};
  assign swap_take  = take & element_swap;
  assign accumulate = product_valid & {ROWS{!hold}};

  // ---------------------------------------------------------------------------
  // Column heads
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < COLS; c++) begin : g_head
    logic       head_clk;
    logic [7:0] head_element;

    kmte_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_valid && !hold),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_element <= head_byte[c];
    end

    assign element[0][c] = head_element;
  end

  // ---------------------------------------------------------------------------
  // PE grid
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      kmte_pe u_pe (
        .clk           (clk),
        .scan_en       (scan_en),
        .element_in    (element[r][c]),
        .take          (take[r]),
        .select_active (element_select[r]),
        .select_shadow (element_swap[r]),
        .swap_take     (swap_take[r]),
        .accumulate    (accumulate[r]),
        .restart       (product_first[r]),
        .fill_byte     (shadow_byte[r*COLS+c]),
        .fill_enable   (shadow_enable[r*COLS+c]),
        .fill_element  (shadow_element[c]),
        .element_out   (element[r+1][c]),
        .sum           (pe_sum[r][c])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Row output
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      finished[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        finished[c] = finished[c] | (pe_sum[r][c] & {20{done[r]}});
      end
    end
  end

  for (genvar c = 0; c < COLS; c++) begin : g_output
    logic        output_clk;
    logic [19:0] finished_sum;

    kmte_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (|done && !hold),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      finished_sum <= finished[c];
    end

    assign row_sum[c] = {{12{finished_sum[19]}}, finished_sum};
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

  logic [ROWS-1:0] row_fill;
  logic [ROWS-1:0] swap_pending;

  // A swap element at or above a row has not yet copied that row's shadow
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_fill[r]     = |shadow_enable[r*COLS +: COLS];
      swap_pending[r] = element_valid[r] && element_swap[r] && hold;
      for (int j = 0; j < r; j++) begin
        swap_pending[r] = swap_pending[r] || (element_valid[j] && element_swap[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(done))
        else $error("kmte_nest: two PE rows finish in one cycle");
      assert (!(head_valid && hold))
        else $error("kmte_nest: element released into a held array");
      assert (!(head_valid && head_first != next_position[0]))
        else $error("kmte_nest: step does not have exactly ROWS elements");
      assert (!(head_valid && head_swap && !head_first))
        else $error("kmte_nest: swap on an element other than element 0");
      assert (!(|(row_fill & swap_pending)))
        else $error("kmte_nest: shadow write lands before the swap has passed its row");
    end
  end
`endif

endmodule
