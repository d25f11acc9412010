// ============================================================================
// kmte_latency_probe.sv : descriptor start and bank latency probe
// ============================================================================

// The probe is bound into kmte_cluster and reaches the tiles by hierarchical
// names from there. The testbench itself never looks inside the design.
`define KMTE_PROBE_TILE(index) \
  assign tile_start[index] = u_tile_``index``.u_desc_port.layout_start | \
                             u_tile_``index``.u_desc_port.stream_start | \
                             u_tile_``index``.u_desc_port.map_start    | \
                             u_tile_``index``.u_desc_port.write_start; \
  assign tile_word[index]  = u_tile_``index``.u_desc_port.desc_word; \
  assign row_valid[index]  = u_tile_``index``.u_nest.row_valid; \
  assign row_hold[index]   = u_tile_``index``.u_nest.hold; \
  assign row_sum[index]    = u_tile_``index``.u_nest.row_sum; \
  for (genvar bank = 0; bank < COLS; bank++) begin : g_bank_``index`` \
    assign bank_valid[index][bank] = u_tile_``index``.g_bank[bank].u_obank.acc_valid; \
    assign bank_sum[index][bank]   = u_tile_``index``.g_bank[bank].u_obank.acc_data; \
  end

module kmte_latency_probe
  import kmte_pkg::*;
(
  input logic clk,
  input logic reset_n
);

  localparam int DESC_START_LIMIT   = 4;
  localparam int BANK_LATENCY_LIMIT = 6;
  // Sums that match no row of this many cycles count as lost
  localparam int ROW_WINDOW         = 16;
  localparam int REPORT_LIMIT       = 10;

  // ==========================================================================
  // Observed signals
  // ==========================================================================

  logic              issue_valid;
  logic [63:0]       issue_data;
  logic [TILES-1:0]  tile_start;
  logic [63:0]       tile_word  [TILES];
  logic [TILES-1:0]  row_valid;
  logic [TILES-1:0]  row_hold;
  logic [31:0]       row_sum    [TILES][COLS];
  logic [COLS-1:0]   bank_valid [TILES];
  logic [31:0]       bank_sum   [TILES][COLS];

  assign issue_valid = u_issue.issue_valid;
  assign issue_data  = u_issue.issue_data;

  `KMTE_PROBE_TILE(0)
  `KMTE_PROBE_TILE(1)
  `KMTE_PROBE_TILE(2)
  `KMTE_PROBE_TILE(3)
  `KMTE_PROBE_TILE(4)
  `KMTE_PROBE_TILE(5)
  `KMTE_PROBE_TILE(6)
  `KMTE_PROBE_TILE(7)

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    longint      issued;
    logic [63:0] word;
    longint      first_start;
    longint      last_start;
    int          started;
  } descriptor_t;

  typedef struct {
    longint      left;
    logic [31:0] sums [COLS];
  } row_t;

  longint      cycle = 0;
  bit          armed = 1'b0;
  int          errors = 0;

  descriptor_t descriptors [$];
  int          next_start [TILES];
  int          start_count [int];
  int          spread_count [int];
  int          descriptor_total = 0;
  int          worst_start = 0;

  row_t        rows [TILES][$];
  int          floor_row [TILES];
  bit          held [TILES];
  int          bank_count [int];
  int          row_total = 0;
  int          arrival_total = 0;
  int          traced = 0;
  int          ambiguous = 0;
  int          worst_bank = 0;

  function automatic void report(string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $error("latency probe: %s (cycle %0d)", text, cycle);
    end
  endfunction

  // A bank lane carries the sum of one group of a row's columns
  function automatic bit holds_sum(row_t row, logic [31:0] value);
    for (int mask = 1; mask < (1 << COLS); mask++) begin
      logic [31:0] total;
      total = '0;
      for (int column = 0; column < COLS; column++) begin
        if (mask[column]) begin
          total = total + row.sums[column];
        end
      end
      if (total === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Every signal is sampled in the middle of the cycle, after all flops and
  // gated clocks have settled.
  always @(negedge clk) begin
    cycle = cycle + 1;

    if (reset_n !== 1'b1) begin
      descriptors.delete();
      for (int tile = 0; tile < TILES; tile++) begin
        next_start[tile] = 0;
        rows[tile].delete();
        floor_row[tile] = 0;
        held[tile] = 1'b0;
      end
      armed = (reset_n === 1'b0);
    end else if (armed) begin
      sample_descriptors();
      for (int tile = 0; tile < TILES; tile++) begin
        sample_rows(tile);
      end
    end
  end

  // ==========================================================================
  // Descriptor start
  // ==========================================================================

  // The descriptor leaves the issue register in the cycle in which
  // issue_valid is high. It starts in a tile in the cycle after the tile's
  // engine strobe, when the engine's own registers hold it.
  task automatic sample_descriptors();
    descriptor_t entry;

    if (issue_valid === 1'b1) begin
      entry.issued      = cycle;
      entry.word        = issue_data;
      entry.first_start = -1;
      entry.last_start  = -1;
      entry.started     = 0;
      descriptors.push_back(entry);
    end

    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_start[tile] !== 1'b0) begin
        if (next_start[tile] >= descriptors.size()) begin
          report($sformatf("tile %0d started a descriptor that was not issued", tile));
          continue;
        end
        entry = descriptors[next_start[tile]];
        if (tile_word[tile] !== entry.word) begin
          report($sformatf("tile %0d started %h, issued was %h", tile, tile_word[tile], entry.word));
        end
        if (entry.started == 0) begin
          entry.first_start = cycle + 1;
        end
        entry.last_start = cycle + 1;
        entry.started = entry.started + 1;
        descriptors[next_start[tile]] = entry;
        next_start[tile] = next_start[tile] + 1;
      end
    end

    while (descriptors.size() > 0 && descriptors[0].started == TILES) begin
      int latency;
      int spread;

      entry   = descriptors.pop_front();
      latency = int'(entry.last_start - entry.issued);
      spread  = int'(entry.last_start - entry.first_start);
      for (int tile = 0; tile < TILES; tile++) begin
        next_start[tile] = next_start[tile] - 1;
      end
      descriptor_total = descriptor_total + 1;
      start_count[latency]++;
      spread_count[spread]++;
      worst_start = (latency > worst_start) ? latency : worst_start;
      if (latency > DESC_START_LIMIT) begin
        report($sformatf("descriptor %h started %0d cycles after issue", entry.word, latency));
      end
      if (spread != 0) begin
        report($sformatf("descriptor %h started in the tiles up to %0d cycles apart", entry.word, spread));
      end
    end

    if (descriptors.size() > 0 && cycle - descriptors[0].issued > 2 * DESC_START_LIMIT) begin
      report($sformatf("descriptor %h issued in cycle %0d has started in %0d tiles only",
                       descriptors[0].word, descriptors[0].issued, descriptors[0].started));
      void'(descriptors.pop_front());
      for (int tile = 0; tile < TILES; tile++) begin
        if (next_start[tile] > 0) begin
          next_start[tile] = next_start[tile] - 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Bank latency
  // ==========================================================================

  // A row leaves the array in the first cycle that the array's row register
  // holds it. Each sum that reaches a bank input is traced back by value to
  // the oldest row of the window that can have formed it, never to a row
  // older than the last one traced, because rows reach the banks in order.
  task automatic sample_rows(int tile);
    row_t row;

    if (row_valid[tile] === 1'b1 && !held[tile]) begin
      row.left = cycle;
      for (int column = 0; column < COLS; column++) begin
        row.sums[column] = row_sum[tile][column];
      end
      rows[tile].push_back(row);
      row_total = row_total + 1;
    end
    held[tile] = (row_valid[tile] === 1'b1) && (row_hold[tile] === 1'b1);

    for (int bank = 0; bank < COLS; bank++) begin
      int candidates;
      int found;
      int newest;
      int latency;

      if (bank_valid[tile][bank] === 1'b0) begin
        continue;
      end
      arrival_total = arrival_total + 1;
      candidates = 0;
      found   = -1;
      for (int index = floor_row[tile]; index < rows[tile].size(); index++) begin
        if (rows[tile][index].left < cycle && holds_sum(rows[tile][index], bank_sum[tile][bank])) begin
          candidates = candidates + 1;
          newest = index;
          if (found < 0) begin
            found = index;
          end
        end
      end
      if (found < 0) begin
        report($sformatf("tile %0d bank %0d received %h, which no row of the last %0d cycles holds",
                         tile, bank, bank_sum[tile][bank], ROW_WINDOW));
        continue;
      end
      latency = int'(cycle - rows[tile][found].left);
      if (candidates > 1) begin
        // Several rows hold the value (zero sums, mostly). The arrival is
        // left out of the figures and does not move the trace forward, but
        // it still fails when even the newest of those rows is too old.
        ambiguous = ambiguous + 1;
        if (cycle - rows[tile][newest].left > BANK_LATENCY_LIMIT) begin
          report($sformatf("tile %0d bank %0d received a sum over %0d cycles after any row that holds it left the array",
                           tile, bank, BANK_LATENCY_LIMIT));
        end
        continue;
      end
      floor_row[tile] = found;
      traced = traced + 1;
      bank_count[latency]++;
      worst_bank = (latency > worst_bank) ? latency : worst_bank;
      if (latency > BANK_LATENCY_LIMIT) begin
        report($sformatf("tile %0d bank %0d received a sum %0d cycles after its row left the array",
                         tile, bank, latency));
      end
    end

    while (rows[tile].size() > 0 && cycle - rows[tile][0].left >= ROW_WINDOW) begin
      void'(rows[tile].pop_front());
      if (floor_row[tile] > 0) begin
        floor_row[tile] = floor_row[tile] - 1;
      end
    end
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    if (descriptors.size() != 0) begin
      report($sformatf("%0d descriptors issued but not started in every tile", descriptors.size()));
    end
    if (descriptor_total == 0) begin
      report("no descriptor was issued");
    end
    if (traced == 0) begin
      report("no sum was traced to its row");
    end

    foreach (start_count[latency]) begin
      $display("desc_start %0d cycles: %0d descriptors", latency, start_count[latency]);
    end
    foreach (spread_count[spread]) begin
      $display("desc_start spread %0d cycles: %0d descriptors", spread, spread_count[spread]);
    end
    foreach (bank_count[latency]) begin
      $display("bank_latency %0d cycles: %0d sums", latency, bank_count[latency]);
    end
    $display("bank_latency: %0d rows left the arrays, %0d sums reached the banks, %0d traced, %0d ambiguous",
             row_total, arrival_total, traced, ambiguous);
    $display("FIGURE desc_start_cycles %0d", worst_start);
    $display("FIGURE bank_latency_cycles %0d", worst_bank);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
    end
  end

endmodule

`undef KMTE_PROBE_TILE

bind kmte_cluster kmte_latency_probe u_latency_probe (
  .clk     (clk),
  .reset_n (reset_west)
);
