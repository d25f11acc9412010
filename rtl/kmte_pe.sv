// ============================================================================
// kmte_pe.sv : INT8 multiply-accumulate processing element
// ============================================================================

module kmte_pe
  import kmte_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic [7:0]             element_in,
  input  logic                   take,
  input  logic [ROWS-1:0]        select_active,
  input  logic                   select_shadow,
  input  logic                   swap_take,
  input  logic                   accumulate,
  input  logic                   restart,

  input  logic [7:0]             fill_byte,
  input  logic                   fill_enable,
  input  logic [ROWS-1:0]        fill_element,

  output logic [7:0]             element_out,
  output logic [19:0]            sum
);

  logic [7:0]  active [ROWS];
  logic [7:0]  shadow [ROWS];
  logic [7:0]  operand;
  logic [15:0] product;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        active_clk;
  logic        shadow_clk [ROWS];

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  kmte_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  kmte_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap_take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar e = 0; e < ROWS; e++) begin : g_shadow_gate
    kmte_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (fill_enable & fill_element[e]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Stationary sets
  // ---------------------------------------------------------------------------

  // The swap copies the whole shadow set into the active set, so the shadow
  // can take the next mapping as soon as the swap has passed this row.
  for (genvar e = 0; e < ROWS; e++) begin : g_shadow
    logic [7:0] stored;

    always_ff @(posedge shadow_clk[e]) begin
      stored <= fill_byte;
    end

    assign shadow[e] = stored;
  end

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: operand select and multiply
  // ---------------------------------------------------------------------------

  // The swap element is always element 0, so it reads shadow[0] directly.
  // All selects low gives a zero operand (no mapping since reset).
  always_comb begin
    operand = shadow[0] & {8{select_shadow}};
    for (int e = 0; e < ROWS; e++) begin
      operand = operand | (active[e] & {8{select_active[e]}});
    end
  end

  always_ff @(posedge stage1_clk) begin
    product     <= 16'($signed(element_in) * $signed(operand));
    element_out <= element_in;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: accumulate
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage2_clk) begin
    if (restart) begin
      sum <= 20'($signed(product));
    end else begin
      sum <= sum + 20'($signed(product));
    end
  end

endmodule
