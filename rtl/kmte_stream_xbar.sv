// ============================================================================
// kmte_stream_xbar.sv : streaming word to column heads
// ============================================================================

module kmte_stream_xbar
  import kmte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [31:0]      rd_data,
  input  logic [COLS-1:0]  cap_en,
  input  logic [1:0]       cap_lane [COLS],
  input  logic [COLS-1:0]  cap_zero,

  input  logic             head_advance,
  input  logic             head_first,
  input  logic             head_swap,

  output logic [7:0]       head_byte [COLS],
  output logic             head_valid,
  output logic             head_first_o,
  output logic             head_swap_o
);

  // ---------------------------------------------------------------------------
  // Column staging
  // ---------------------------------------------------------------------------

  // A column keeps its byte until it is captured again, so a step whose VNs
  // lie in several buffer rows is gathered over several reads and released
  // together. Reset clears the staging through the zero path.
  for (genvar c = 0; c < COLS; c++) begin : g_column
    logic       staging_clk;
    logic       zero;
    logic [7:0] lane_byte;
    logic [7:0] staged;

    kmte_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (cap_en[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    assign zero      = cap_zero[c] || !rst_n;
    assign lane_byte = rd_data[8*cap_lane[c] +: 8];

    always_ff @(posedge staging_clk) begin
      staged <= lane_byte & {8{!zero}};
    end

    assign head_byte[c] = staged;
  end

  // ---------------------------------------------------------------------------
  // Head release
  // ---------------------------------------------------------------------------

  // The column head registers sit in the array, where hold freezes them, so
  // the release tags pass straight through and the bytes load on this edge.
  assign head_valid   = head_advance;
  assign head_first_o = head_first;
  assign head_swap_o  = head_swap;

endmodule
