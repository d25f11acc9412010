// ============================================================================
// kmte_load_dist.sv : load beat broadcast along the spine
// ============================================================================

module kmte_load_dist
  import kmte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_zero,
  input  logic [255:0]     beat_data,
  output logic             beat_ready,

  input  logic [TILES-1:0] header_free,
  input  logic [TILES-1:0] data_free,

  output logic             bus_valid,
  output logic             bus_first,
  output logic [TILES-1:0] bus_mask,
  output logic [255:0]     bus_data,

  output logic             guard_valid,
  output logic [1:0]       guard_bank,
  output logic             load_idle
);

  // Header in flight until the stations' bank flags show it: bus, station register, flag register
  localparam logic [1:0] HEADER_GUARD = 2'd3;

  logic [TILES-1:0] mask;
  logic [TILES-1:0] beat_mask;
  logic [TILES-1:0] header_credit;
  logic [TILES-1:0] data_credit;
  logic [TILES-1:0] credit_ok;
  logic [63:0]      tile_header;
  logic             send;
  logic             send_header;
  logic [1:0]       guard_count;
  logic             bus_clk;

  // ---------------------------------------------------------------------------
  // Station credits
  // ---------------------------------------------------------------------------

  // Each station holds one header and one data beat, and a free pulse can be spent in the cycle it arrives
  assign beat_mask   = beat_first ? beat_data[247:240] : mask;
  assign credit_ok   = beat_first ? (header_credit | header_free) : (data_credit | data_free);
  assign beat_ready  = &(credit_ok | ~beat_mask);
  assign send        = beat_valid & beat_ready;
  assign send_header = send & beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_credit <= '1;
      data_credit   <= '1;
      mask          <= '0;
      guard_count   <= '0;
      guard_bank    <= '0;
    end else begin
      header_credit <= (header_credit | header_free) & ~(beat_mask & {TILES{send_header}});
      data_credit   <= (data_credit | data_free) & ~(beat_mask & {TILES{send & !beat_first}});
      if (send_header) begin
        mask        <= beat_data[247:240];
        guard_count <= HEADER_GUARD;
        guard_bank  <= {beat_data[238], beat_data[239]};
      end else if (guard_count != '0) begin
        guard_count <= guard_count - 2'd1;
      end
    end
  end

  assign guard_valid = (guard_count != '0);
  assign load_idle   = !bus_valid & (header_credit == '1) & (data_credit == '1);

  // ---------------------------------------------------------------------------
  // Spine bus register
  // ---------------------------------------------------------------------------

  // Tile header: [63:56] start row, [55:47] word count, [1] bank, [0] target
  assign tile_header = {beat_data[231:224], beat_data[216:208], 45'd0, beat_data[238], beat_data[239]};

  kmte_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // A load cut short by the network is completed with zero words
  always_ff @(posedge bus_clk) begin
    bus_data <= beat_first ? {beat_data[255:64], tile_header} : beat_data & {256{!beat_zero}};
    bus_mask <= beat_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
    end else begin
      bus_valid <= send;
      bus_first <= send_header;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) send |-> (beat_mask != '0))
    else $error("kmte_load_dist: load beat with an empty tile mask");
`endif

endmodule
