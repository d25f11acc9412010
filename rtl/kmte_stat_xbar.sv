// ============================================================================
// kmte_stat_xbar.sv : stationary word to PE shadow sets
// ============================================================================

module kmte_stat_xbar
  import kmte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [31:0]          rd_data,
  input  logic [ROWS*COLS-1:0] fill_en,
  input  logic [1:0]           fill_lane [ROWS*COLS],
  input  logic [ROWS*COLS-1:0] fill_zero,
  input  logic [2:0]           fill_elem,

  output logic [7:0]           shadow_byte [ROWS*COLS],
  output logic [ROWS*COLS-1:0] shadow_enable,
  output logic [ROWS-1:0]      shadow_element [COLS]
);

  logic [ROWS-1:0] element_select;

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      element_select[e] = (fill_elem == 3'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Write enables
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_enable <= '0;
    end else begin
      shadow_enable <= fill_en;
    end
  end

  // ---------------------------------------------------------------------------
  // Column distribution registers
  // ---------------------------------------------------------------------------

  // One register set per column is placed beside its PEs, so the fan-out
  // from the stationary bank across the macro rows gets a cycle of its own.
  for (genvar c = 0; c < COLS; c++) begin : g_column
    logic            column_clk;
    logic [ROWS-1:0] column_fill;
    logic [ROWS-1:0] column_element;

    for (genvar r = 0; r < ROWS; r++) begin : g_fill
      assign column_fill[r] = fill_en[r*COLS+c];
    end

    kmte_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (|column_fill),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_element <= element_select;
    end

    assign shadow_element[c] = column_element;

    for (genvar r = 0; r < ROWS; r++) begin : g_pe
      localparam int PE = r*COLS + c;

      logic [7:0] lane_byte;
      logic [7:0] distributed;

      assign lane_byte = rd_data[8*fill_lane[PE] +: 8];

      always_ff @(posedge column_clk) begin
        distributed <= lane_byte & {8{!fill_zero[PE]}};
      end

      assign shadow_byte[PE] = distributed;
    end
  end

endmodule
