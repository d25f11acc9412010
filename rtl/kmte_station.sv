// ============================================================================
// kmte_station.sv : per-tile descriptor, load and drain station
// ============================================================================

module kmte_station
  import kmte_pkg::*;
#(
  // The head of the gather chain has no chain input to merge
  parameter bit CHAIN_HEAD = 1'b0
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         issue_valid,
  input  logic [63:0]  issue_data,
  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic [2:0]   desc_ready,
  output logic [2:0]   ready_seen,

  input  logic         load_valid,
  input  logic         load_first,
  input  logic         load_select,
  input  logic [255:0] load_data,
  output logic         header_free,
  output logic         data_free,
  output logic [3:0]   bank_busy,

  output logic         ld_valid,
  output logic         ld_first,
  output logic [63:0]  ld_data,
  input  logic         ld_ready,

  input  logic         dr_valid,
  input  logic         dr_last,
  input  logic [63:0]  dr_data,
  output logic         dr_ready,

  input  logic         gather_select,
  input  logic         gather_take,
  output logic         gather_ready,
  input  logic [255:0] gather_in,
  output logic [255:0] gather_out,

  input  logic         sts_idle,
  input  logic         sts_error,
  output logic         tile_idle,
  output logic         tile_error,
  output logic         station_idle
);

  // The tile writes one load word a cycle and a header in one cycle, so the station keeps a count
  // of the write cycles still owed. A load is written that count plus LOAD_LATENCY cycles after
  // its last piece leaves (pin register, skid entry, write register, macro write, one spare).
  localparam int LOAD_LATENCY  = 5;
  localparam int BACKLOG_WIDTH = 5;
  localparam int SETTLE_WIDTH  = 6;

  logic                     desc_clk;
  logic [2:0]               issue_engine;

  // Load serializer
  logic                     ld_ready_seen;
  logic                     header_full;
  logic [18:0]              header;
  logic                     entry_full;
  logic [255:0]             entry;
  logic [1:0]               entry_slot;
  logic                     send_header_slot;
  logic [1:0]               send_slot;
  logic                     take_header;
  logic                     take_data;
  logic                     send_header;
  logic                     send_data;
  logic                     entry_done;
  logic                     load_done;
  logic                     header_clk;
  logic                     entry_clk;

  // Load tracking
  logic                     load_active;
  logic [8:0]               words_left;
  logic [1:0]               load_bank;
  logic [3:0]               pending_onehot;
  logic [3:0]               load_onehot;
  logic [SETTLE_WIDTH-1:0]  settle_count;
  logic [3:0]               settle_banks;
  logic [BACKLOG_WIDTH-1:0] backlog;
  logic [BACKLOG_WIDTH-1:0] backlog_next;
  logic [1:0]               send_work;

  // Drain gather
  logic [2:0]               gather_count;
  logic [2:0]               gather_count_next;
  logic                     gather_closed;
  logic                     gather_closed_next;
  logic                     gather_selected;
  logic                     dr_ready_last;
  logic [2:0]               gather_claimed;
  logic [255:0]             gather_data;

  // ---------------------------------------------------------------------------
  // Descriptor drop register
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data <= issue_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid    <= 1'b0;
      ready_seen    <= '0;
      ld_ready_seen <= 1'b0;
      tile_idle     <= 1'b0;
      tile_error    <= 1'b0;
    end else begin
      desc_valid    <= issue_valid;
      ready_seen    <= desc_ready;
      ld_ready_seen <= ld_ready;
      tile_idle     <= sts_idle;
      tile_error    <= sts_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Load serializer
  // ---------------------------------------------------------------------------

  // A header waits until the previous load has sent its last piece
  assign take_header = load_valid & load_select & load_first;
  assign take_data   = load_valid & load_select & !load_first;
  assign send_header = header_full & !load_active & ld_ready_seen;
  assign send_data   = entry_full & load_active & ld_ready_seen;
  assign entry_done  = (entry_slot == 2'd3) | (words_left <= 9'd2);
  assign load_done   = send_data & (words_left <= 9'd2);

  kmte_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= {load_data[63:47], load_data[1:0]};
  end

  kmte_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_full      <= 1'b0;
      entry_full       <= 1'b0;
      entry_slot       <= '0;
      send_header_slot <= 1'b0;
      send_slot        <= '0;
      ld_valid         <= 1'b0;
      ld_first         <= 1'b0;
      header_free      <= 1'b0;
      data_free        <= 1'b0;
    end else begin
      ld_valid    <= send_header | send_data;
      header_free <= send_header;
      data_free   <= send_data & entry_done;
      if (send_header | send_data) begin
        ld_first         <= send_header;
        send_header_slot <= send_header;
        send_slot        <= entry_slot;
      end
      if (take_header) begin
        header_full <= 1'b1;
      end else if (send_header) begin
        header_full <= 1'b0;
      end
      if (take_data) begin
        entry_full <= 1'b1;
        entry_slot <= '0;
      end else if (send_data & entry_done) begin
        entry_full <= 1'b0;
      end else if (send_data) begin
        entry_slot <= entry_slot + 2'd1;
      end
    end
  end

  // Both registers are refilled two cycles after they are freed at the earliest, so the tile pin has taken them
  assign ld_data = send_header_slot ? {header[18:2], 45'd0, header[1:0]} : entry[64*send_slot +: 64];

  // ---------------------------------------------------------------------------
  // Load tracking
  // ---------------------------------------------------------------------------

  // A bank counts as loading from the header's arrival until the settle time after its last piece
  always_comb begin
    pending_onehot                = 4'b0000;
    pending_onehot[header[1:0]]   = header_full;
    load_onehot                   = 4'b0000;
    load_onehot[load_bank]        = load_active;
  end

  assign send_work    = send_header ? 2'd1 : (send_data ? ((words_left == 9'd1) ? 2'd1 : 2'd2) : 2'd0);
  assign backlog_next = ((backlog != '0) ? backlog - BACKLOG_WIDTH'(1) : backlog) + BACKLOG_WIDTH'(send_work);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      words_left   <= '0;
      load_bank    <= '0;
      backlog      <= '0;
      settle_count <= '0;
      settle_banks <= '0;
      bank_busy    <= '0;
    end else begin
      backlog <= backlog_next;

      if (send_header) begin
        load_active <= 1'b1;
        words_left  <= header[10:2];
        load_bank   <= header[1:0];
      end else if (send_data) begin
        words_left <= (words_left <= 9'd2) ? 9'd0 : words_left - 9'd2;
        if (load_done) begin
          load_active <= 1'b0;
        end
      end

      if (load_done) begin
        settle_count <= SETTLE_WIDTH'(backlog_next) + SETTLE_WIDTH'(LOAD_LATENCY);
        settle_banks <= settle_banks | load_onehot;
      end else if (settle_count != '0) begin
        settle_count <= settle_count - SETTLE_WIDTH'(1);
        if (settle_count == SETTLE_WIDTH'(1)) begin
          settle_banks <= '0;
        end
      end

      bank_busy <= settle_banks | load_onehot | pending_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain gather
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 4; index++) begin : g_gather
    logic        slot_clk;
    logic [63:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (dr_valid & (gather_count == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= dr_data;
    end

    // Unwritten slots of a short last beat read as zero
    assign gather_data[64*index +: 64] = stored & {64{gather_selected & (gather_count > 3'(index))}};
  end

  always_comb begin
    gather_count_next  = gather_count;
    gather_closed_next = gather_closed;
    if (gather_take & gather_selected) begin
      gather_count_next  = '0;
      gather_closed_next = 1'b0;
    end else if (dr_valid) begin
      gather_count_next  = gather_count + 3'd1;
      gather_closed_next = (gather_count == 3'd3) | dr_last;
    end
  end

  // The tile sends a beat two cycles after it was shown ready, so the entries held plus the beats
  // that the last two ready cycles can still bring must leave one entry for the next ready cycle.
  // A partly filled beat then keeps ready high, which a flat four-free-entries rule would not.
  assign gather_claimed = gather_count_next + 3'(dr_ready_last) + 3'(dr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count    <= '0;
      gather_closed   <= 1'b0;
      gather_selected <= 1'b0;
      dr_ready        <= 1'b0;
      dr_ready_last   <= 1'b0;
    end else begin
      gather_count    <= gather_count_next;
      gather_closed   <= gather_closed_next;
      gather_selected <= gather_select;
      dr_ready        <= !gather_closed_next & (gather_claimed < 3'd4);
      dr_ready_last   <= dr_ready;
    end
  end

  assign gather_ready = gather_closed;

  // Gather chain: an unselected station drives zeros, so each station passes on the OR of the
  // chain input and its own masked beat. The chain is combinational from the stations' beat
  // registers to the egress's output register.
  if (CHAIN_HEAD) begin : g_chain_head
    logic [255:0] unused_gather_in;
    assign unused_gather_in = gather_in;
    assign gather_out       = gather_data;
  end else begin : g_chain_link
    assign gather_out = gather_in | gather_data;
  end

  assign station_idle = !header_full & !entry_full & !load_active & (settle_count == '0) & !ld_valid & !desc_valid &
                        (gather_count == '0) & !gather_closed;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    issue_engine             = '0;
    issue_engine[ENG_STREAM] = (issue_data[63:61] != OP_WRITE) & (issue_data[63:61] != OP_MAP);
    issue_engine[ENG_DRAIN]  = (issue_data[63:61] == OP_WRITE);
    issue_engine[ENG_MAP]    = (issue_data[63:61] == OP_MAP);
  end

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) issue_valid |-> |($past(ready_seen) & issue_engine))
    else $error("kmte_station: descriptor offered while the tile engine was seen not ready");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) backlog <= BACKLOG_WIDTH'(24))
    else $error("kmte_station: tile load backlog beyond its skid");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take_header |-> !header_full)
    else $error("kmte_station: load header arrived with the header register full");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take_data |-> !entry_full)
    else $error("kmte_station: load beat arrived with the entry full");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) dr_valid |-> !gather_closed & (gather_count < 3'd4))
    else $error("kmte_station: drain beat arrived with no free entry");
`endif

endmodule
