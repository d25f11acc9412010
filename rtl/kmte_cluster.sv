// ============================================================================
// kmte_cluster.sv : eight-tile cluster top with spine logic
// ============================================================================

module kmte_cluster
  import kmte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         in_credit,

  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_ready,
  input  logic         out_credit,

  output logic         status_idle,
  output logic         status_error,
  output logic [3:0]   status_code,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset pipeline
  logic                   sync_rst_n;
  logic                   reset_spine;
  logic                   reset_west_early;
  logic                   reset_west;
  logic                   reset_port;
  // Copies per column and per tile are kept, or synthesis merges them into one driver
  (* keep *) logic [3:0]       reset_column_early;
  (* keep *) logic [3:0]       reset_column;
  (* keep *) logic [TILES-1:0] reset_tile;

  // Ingress and decode
  logic                   head_valid;
  logic                   head_last;
  logic                   head_config;
  logic                   head_load;
  logic                   head_bad;
  logic [255:0]           head_data;
  logic                   head_pop;
  logic                   entry_valid;
  logic                   entry_drop;
  logic [63:0]            entry_data;
  logic                   entry_ready;
  logic                   issue_started;
  logic                   beat_valid;
  logic                   beat_first;
  logic                   beat_zero;
  logic                   beat_ready;
  logic                   error_valid;
  logic [3:0]             error_code;

  // Issue
  logic                   issue_valid;
  logic [63:0]            issue_data;
  logic                   write_valid;
  logic [63:0]            write_data;
  logic                   write_space;
  logic [TILES-1:0][2:0]  ready_seen;
  logic [TILES-1:0][3:0]  bank_busy;

  // Load bus
  logic                   load_idle;
  logic                   load_guard;
  logic [1:0]             load_guard_bank;
  logic [TILES-1:0]       header_free;
  logic [TILES-1:0]       data_free;
  logic                   bus_valid;
  logic                   bus_first;
  logic [TILES-1:0]       bus_mask;
  logic [255:0]           bus_data;

  // Drain gather
  logic [TILES-1:0]       gather_ready;
  logic [TILES-1:0]       gather_select;
  logic                   gather_take;
  logic [255:0]           gather_chain [TILES];
  logic [255:0]           gather_bus;

  // Tile ports
  logic [TILES-1:0]       tile_desc_valid;
  logic [63:0]            tile_desc_data [TILES];
  logic [2:0]             tile_desc_ready [TILES];
  logic [TILES-1:0]       tile_ld_valid;
  logic [TILES-1:0]       tile_ld_first;
  logic [63:0]            tile_ld_data [TILES];
  logic [TILES-1:0]       tile_ld_ready;
  logic [TILES-1:0]       tile_dr_valid;
  logic [TILES-1:0]       tile_dr_last;
  logic [63:0]            tile_dr_data [TILES];
  logic [TILES-1:0]       tile_dr_ready;
  logic [TILES-1:0]       tile_sts_idle;
  logic [TILES-1:0]       tile_sts_error;
  logic [1:0]             unused_tile_scan_out [TILES];

  // Status
  logic                   ingress_idle;
  logic                   decode_idle;
  logic                   issue_idle;
  logic [TILES-1:0]       tile_idle;
  logic [TILES-1:0]       tile_error;
  logic [TILES-1:0]       station_idle;
  logic                   egress_idle;
  logic                   units_idle;
  logic                   unused_scan_in;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  kmte_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sync_rst_n)
  );

  // Three stages to every tile and every top unit, so all leave reset on the same cycle
  always_ff @(posedge clk) begin
    reset_spine        <= sync_rst_n;
    reset_west_early   <= reset_spine;
    reset_west         <= reset_west_early;
    reset_column_early <= {4{reset_spine}};
    reset_column       <= reset_column_early;
    reset_tile         <= {reset_column_early, reset_column_early};
  end

  // The network ports also take the synchronizer output, so in_ready, in_credit and out_valid
  // fall at the first clock edge of a reset and the router never sees a port behind a reset.
  // Release is unchanged, so every unit still leaves reset on the same cycle.
  assign reset_port = sync_rst_n & reset_spine & reset_west_early & reset_west;

  // ---------------------------------------------------------------------------
  // Network side
  // ---------------------------------------------------------------------------

  kmte_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_port),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .in_credit    (in_credit),
    .head_valid   (head_valid),
    .head_last    (head_last),
    .head_config  (head_config),
    .head_load    (head_load),
    .head_bad     (head_bad),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .ingress_idle (ingress_idle)
  );

  kmte_cfg_decode u_cfg_decode (
    .clk         (clk),
    .rst_n       (reset_west),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_config (head_config),
    .head_load   (head_load),
    .head_bad    (head_bad),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .entry_valid   (entry_valid),
    .entry_drop    (entry_drop),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready),
    .issue_started (issue_started),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_zero     (beat_zero),
    .beat_ready  (beat_ready),
    .error_valid (error_valid),
    .error_code  (error_code),
    .decode_idle (decode_idle)
  );

  kmte_issue u_issue (
    .clk             (clk),
    .rst_n           (reset_west),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid),
    .entry_drop      (entry_drop),
    .entry_data      (entry_data),
    .entry_ready     (entry_ready),
    .issue_started   (issue_started),
    .ready_seen      (ready_seen),
    .bank_busy       (bank_busy),
    .load_guard      (load_guard),
    .load_guard_bank (load_guard_bank),
    .write_space     (write_space),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .issue_idle      (issue_idle)
  );

  kmte_load_dist u_load_dist (
    .clk         (clk),
    .rst_n       (reset_west),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_zero   (beat_zero),
    .beat_data   (head_data),
    .beat_ready  (beat_ready),
    .header_free (header_free),
    .data_free   (data_free),
    .bus_valid   (bus_valid),
    .bus_first   (bus_first),
    .bus_mask    (bus_mask),
    .bus_data    (bus_data),
    .guard_valid (load_guard),
    .guard_bank  (load_guard_bank),
    .load_idle   (load_idle)
  );

  kmte_egress u_egress (
    .clk           (clk),
    .rst_n         (reset_port),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_space   (write_space),
    .gather_ready  (gather_ready),
    .gather_data   (gather_bus),
    .gather_select (gather_select),
    .gather_take   (gather_take),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .out_credit    (out_credit),
    .egress_idle   (egress_idle)
  );

  // ---------------------------------------------------------------------------
  // Stations, tile t under column t % 4
  // ---------------------------------------------------------------------------

  // The gather chain runs west from the east end and visits the stations in the order
  // 7, 3, 6, 2, 5, 1, 4, 0: column group c passes on the chain of the groups east of it.
  // gather_chain[t] is the chain at station t's output; CHAIN_PREV gives each station's input.
  localparam int CHAIN_PREV [TILES] = '{4, 5, 6, 7, 1, 2, 3, 0};

  for (genvar tile = 0; tile < TILES; tile++) begin : g_station
    kmte_station #(
      .CHAIN_HEAD (tile == 7)
    ) u_station (
      .clk           (clk),
      .rst_n         (reset_column[tile % 4]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .issue_valid   (issue_valid),
      .issue_data    (issue_data),
      .desc_valid    (tile_desc_valid[tile]),
      .desc_data     (tile_desc_data[tile]),
      .desc_ready    (tile_desc_ready[tile]),
      .ready_seen    (ready_seen[tile]),
      .load_valid    (bus_valid),
      .load_first    (bus_first),
      .load_select   (bus_mask[tile]),
      .load_data     (bus_data),
      .header_free   (header_free[tile]),
      .data_free     (data_free[tile]),
      .bank_busy     (bank_busy[tile]),
      .ld_valid      (tile_ld_valid[tile]),
      .ld_first      (tile_ld_first[tile]),
      .ld_data       (tile_ld_data[tile]),
      .ld_ready      (tile_ld_ready[tile]),
      .dr_valid      (tile_dr_valid[tile]),
      .dr_last       (tile_dr_last[tile]),
      .dr_data       (tile_dr_data[tile]),
      .dr_ready      (tile_dr_ready[tile]),
      .gather_select (gather_select[tile]),
      .gather_take   (gather_take),
      .gather_ready  (gather_ready[tile]),
      .gather_in     ((tile == 7) ? 256'd0 : gather_chain[CHAIN_PREV[tile]]),
      .gather_out    (gather_chain[tile]),
      .sts_idle      (tile_sts_idle[tile]),
      .sts_error     (tile_sts_error[tile]),
      .tile_idle     (tile_idle[tile]),
      .tile_error    (tile_error[tile]),
      .station_idle  (station_idle[tile])
    );
  end

  // Station 0 ends the chain beside the egress
  assign gather_bus = gather_chain[0];

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  kmte_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (reset_tile[0]),
    .desc_valid (tile_desc_valid[0]),
    .desc_data  (tile_desc_data[0]),
    .desc_ready (tile_desc_ready[0]),
    .ld_valid   (tile_ld_valid[0]),
    .ld_first   (tile_ld_first[0]),
    .ld_data    (tile_ld_data[0]),
    .ld_ready   (tile_ld_ready[0]),
    .dr_valid   (tile_dr_valid[0]),
    .dr_last    (tile_dr_last[0]),
    .dr_data    (tile_dr_data[0]),
    .dr_ready   (tile_dr_ready[0]),
    .sts_idle   (tile_sts_idle[0]),
    .sts_error  (tile_sts_error[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[0])
  );

  kmte_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (reset_tile[1]),
    .desc_valid (tile_desc_valid[1]),
    .desc_data  (tile_desc_data[1]),
    .desc_ready (tile_desc_ready[1]),
    .ld_valid   (tile_ld_valid[1]),
    .ld_first   (tile_ld_first[1]),
    .ld_data    (tile_ld_data[1]),
    .ld_ready   (tile_ld_ready[1]),
    .dr_valid   (tile_dr_valid[1]),
    .dr_last    (tile_dr_last[1]),
    .dr_data    (tile_dr_data[1]),
    .dr_ready   (tile_dr_ready[1]),
    .sts_idle   (tile_sts_idle[1]),
    .sts_error  (tile_sts_error[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[1])
  );

  kmte_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (reset_tile[2]),
    .desc_valid (tile_desc_valid[2]),
    .desc_data  (tile_desc_data[2]),
    .desc_ready (tile_desc_ready[2]),
    .ld_valid   (tile_ld_valid[2]),
    .ld_first   (tile_ld_first[2]),
    .ld_data    (tile_ld_data[2]),
    .ld_ready   (tile_ld_ready[2]),
    .dr_valid   (tile_dr_valid[2]),
    .dr_last    (tile_dr_last[2]),
    .dr_data    (tile_dr_data[2]),
    .dr_ready   (tile_dr_ready[2]),
    .sts_idle   (tile_sts_idle[2]),
    .sts_error  (tile_sts_error[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[2])
  );

  kmte_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (reset_tile[3]),
    .desc_valid (tile_desc_valid[3]),
    .desc_data  (tile_desc_data[3]),
    .desc_ready (tile_desc_ready[3]),
    .ld_valid   (tile_ld_valid[3]),
    .ld_first   (tile_ld_first[3]),
    .ld_data    (tile_ld_data[3]),
    .ld_ready   (tile_ld_ready[3]),
    .dr_valid   (tile_dr_valid[3]),
    .dr_last    (tile_dr_last[3]),
    .dr_data    (tile_dr_data[3]),
    .dr_ready   (tile_dr_ready[3]),
    .sts_idle   (tile_sts_idle[3]),
    .sts_error  (tile_sts_error[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[3])
  );

  kmte_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (reset_tile[4]),
    .desc_valid (tile_desc_valid[4]),
    .desc_data  (tile_desc_data[4]),
    .desc_ready (tile_desc_ready[4]),
    .ld_valid   (tile_ld_valid[4]),
    .ld_first   (tile_ld_first[4]),
    .ld_data    (tile_ld_data[4]),
    .ld_ready   (tile_ld_ready[4]),
    .dr_valid   (tile_dr_valid[4]),
    .dr_last    (tile_dr_last[4]),
    .dr_data    (tile_dr_data[4]),
    .dr_ready   (tile_dr_ready[4]),
    .sts_idle   (tile_sts_idle[4]),
    .sts_error  (tile_sts_error[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[4])
  );

  kmte_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (reset_tile[5]),
    .desc_valid (tile_desc_valid[5]),
    .desc_data  (tile_desc_data[5]),
    .desc_ready (tile_desc_ready[5]),
    .ld_valid   (tile_ld_valid[5]),
    .ld_first   (tile_ld_first[5]),
    .ld_data    (tile_ld_data[5]),
    .ld_ready   (tile_ld_ready[5]),
    .dr_valid   (tile_dr_valid[5]),
    .dr_last    (tile_dr_last[5]),
    .dr_data    (tile_dr_data[5]),
    .dr_ready   (tile_dr_ready[5]),
    .sts_idle   (tile_sts_idle[5]),
    .sts_error  (tile_sts_error[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[5])
  );

  kmte_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (reset_tile[6]),
    .desc_valid (tile_desc_valid[6]),
    .desc_data  (tile_desc_data[6]),
    .desc_ready (tile_desc_ready[6]),
    .ld_valid   (tile_ld_valid[6]),
    .ld_first   (tile_ld_first[6]),
    .ld_data    (tile_ld_data[6]),
    .ld_ready   (tile_ld_ready[6]),
    .dr_valid   (tile_dr_valid[6]),
    .dr_last    (tile_dr_last[6]),
    .dr_data    (tile_dr_data[6]),
    .dr_ready   (tile_dr_ready[6]),
    .sts_idle   (tile_sts_idle[6]),
    .sts_error  (tile_sts_error[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[6])
  );

  kmte_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (reset_tile[7]),
    .desc_valid (tile_desc_valid[7]),
    .desc_data  (tile_desc_data[7]),
    .desc_ready (tile_desc_ready[7]),
    .ld_valid   (tile_ld_valid[7]),
    .ld_first   (tile_ld_first[7]),
    .ld_data    (tile_ld_data[7]),
    .ld_ready   (tile_ld_ready[7]),
    .dr_valid   (tile_dr_valid[7]),
    .dr_last    (tile_dr_last[7]),
    .dr_data    (tile_dr_data[7]),
    .dr_ready   (tile_dr_ready[7]),
    .sts_idle   (tile_sts_idle[7]),
    .sts_error  (tile_sts_error[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (unused_tile_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Status and scan
  // ---------------------------------------------------------------------------

  assign units_idle = ingress_idle & decode_idle & issue_idle & load_idle & egress_idle &
                      (station_idle == '1) & (tile_idle == '1);

  kmte_status u_status (
    .clk          (clk),
    .rst_n        (reset_west),
    .error_valid  (error_valid),
    .error_code   (error_code),
    .tile_error   (tile_error),
    .units_idle   (units_idle),
    .status_idle  (status_idle),
    .status_error (status_error),
    .status_code  (status_code)
  );

  // Chains are stitched in the layout flow
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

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
    if (reset_west === 1'b0) begin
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

  // The pin carries in cycle 1 what the issue register held in cycle 0,
  // so every tile's port register holds it in cycle 2
  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_west !== 1'b1 || !checks_armed)
                     $past(issue_valid) |-> tile_desc_valid[tile] && (tile_desc_data[tile] == $past(issue_data)))
      else $error("kmte_cluster: descriptor not at tile %0d port register two cycles after issue", tile);

    assert property (@(posedge clk) disable iff (reset_west !== 1'b1 || !checks_armed) tile_desc_valid[tile] |-> $past(issue_valid))
      else $error("kmte_cluster: tile %0d offered a descriptor that was not issued", tile);
  end
`endif

endmodule
