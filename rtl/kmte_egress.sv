// ============================================================================
// kmte_egress.sv : result packet assembly and egress credits
// ============================================================================

module kmte_egress
  import kmte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic             write_valid,
  input  logic [63:0]      write_data,
  output logic             write_space,

  input  logic [TILES-1:0] gather_ready,
  input  logic [255:0]     gather_data,
  output logic [TILES-1:0] gather_select,
  output logic             gather_take,

  output logic             out_valid,
  output logic             out_last,
  output logic [255:0]     out_data,
  input  logic             out_ready,
  input  logic             out_credit,

  output logic             egress_idle
);

  localparam int WRITE_DEPTH  = 2;
  localparam int CREDIT_WIDTH = 8;
  localparam int DRAIN_PER_VN = (ROWS + 1) / 2;

  // Write queue
  logic [63:0]             write_word [WRITE_DEPTH];
  logic                    write_in_pointer;
  logic                    write_out_pointer;
  logic [1:0]              write_fill;
  logic [63:0]             write_head;
  logic                    write_pop;

  // Packet walk
  logic                    packet_active;
  logic [2:0]              tile_pointer;
  logic [7:0]              round;
  logic [7:0]              rounds;
  logic [8:0]              vn_count;
  logic [9:0]              drain_beats;
  logic [7:0]              head_rounds;
  logic                    packet_active_next;
  logic [2:0]              tile_pointer_next;
  logic [TILES-1:0]        gather_ready_seen;

  // Output stage, where the head register drives the port and the skid takes one beat while out_ready is low
  logic                    push;
  logic                    pop;
  logic [256:0]            beat_new;
  logic [255:0]            header_beat;
  logic                    beat_last;
  logic                    head_full;
  logic                    skid_full;
  logic [256:0]            skid;
  logic                    load_head_new;
  logic                    load_head_skid;
  logic                    load_skid;
  logic                    head_clk;
  logic                    skid_clk;

  // Credits
  logic                    out_credit_seen;
  logic [CREDIT_WIDTH-1:0] credit_count;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  assign write_space = (write_fill != 2'(WRITE_DEPTH));

  for (genvar index = 0; index < WRITE_DEPTH; index++) begin : g_write
    logic        write_clk;
    logic [63:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_in_pointer == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= write_data;
    end

    assign write_word[index] = stored;
  end

  assign write_head = write_word[write_out_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_in_pointer  <= 1'b0;
      write_out_pointer <= 1'b0;
      write_fill        <= '0;
    end else begin
      write_in_pointer  <= write_in_pointer ^ write_valid;
      write_out_pointer <= write_out_pointer ^ write_pop;
      write_fill        <= write_fill + 2'(write_valid) - 2'(write_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Packet walk
  // ---------------------------------------------------------------------------

  // Beats per tile: ceil(count * ceil(ROWS / 2) / 4)
  assign vn_count    = {1'b0, write_head[51:44]} + 9'd1;
  assign drain_beats = 10'(vn_count * DRAIN_PER_VN);
  assign head_rounds = 8'((drain_beats + 10'd3) >> 2);

  assign header_beat = {PKT_RESULT, 168'd0, 8'd0, head_rounds, write_head};

  assign beat_last   = packet_active & (tile_pointer == 3'(TILES - 1)) & (round == rounds - 8'd1);
  assign beat_new    = {beat_last, packet_active ? gather_data : header_beat};

  // Every push holds a credit, so out_valid is never raised without one
  assign push        = (packet_active ? gather_ready_seen[tile_pointer] : (write_fill != '0)) &
                       (credit_count != '0) & !(head_full & skid_full);
  assign write_pop   = push & !packet_active;
  assign gather_take = push & packet_active;

  always_comb begin
    packet_active_next = packet_active;
    tile_pointer_next  = tile_pointer;
    if (push) begin
      if (!packet_active) begin
        packet_active_next = 1'b1;
        tile_pointer_next  = '0;
      end else begin
        tile_pointer_next = tile_pointer + 3'd1;
        if (beat_last) begin
          packet_active_next = 1'b0;
        end
      end
    end
  end

  // The station registers its select, so it matches tile_pointer in the cycle it is read
  always_comb begin
    gather_select = '0;
    gather_select[tile_pointer_next] = packet_active_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active     <= 1'b0;
      tile_pointer      <= '0;
      round             <= '0;
      rounds            <= '0;
      gather_ready_seen <= '0;
    end else begin
      packet_active     <= packet_active_next;
      tile_pointer      <= tile_pointer_next;
      gather_ready_seen <= gather_ready;
      if (write_pop) begin
        round  <= '0;
        rounds <= head_rounds;
      end else if (gather_take & (tile_pointer == 3'(TILES - 1))) begin
        round <= round + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  assign pop            = head_full & out_ready;
  assign load_head_new  = push & (!head_full | pop);
  assign load_head_skid = skid_full & pop;
  assign load_skid      = push & head_full & !pop;

  kmte_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head_new | load_head_skid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  kmte_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // A full skid blocks pushes, so its flag alone selects the source and keeps out_ready off the wide mux
  always_ff @(posedge head_clk) begin
    out_data <= skid_full ? skid[255:0] : beat_new[255:0];
  end

  always_ff @(posedge skid_clk) begin
    skid <= beat_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (load_head_new | load_head_skid) begin
        out_last <= skid_full ? skid[256] : beat_new[256];
      end
      head_full <= load_head_new | load_head_skid | (head_full & !pop);
      skid_full <= load_skid | (skid_full & !pop);
    end
  end

  assign out_valid = head_full;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit_seen <= 1'b0;
      credit_count    <= '0;
    end else begin
      out_credit_seen <= out_credit;
      credit_count    <= credit_count + CREDIT_WIDTH'(out_credit_seen) - CREDIT_WIDTH'(push);
    end
  end

  assign egress_idle = !packet_active & (write_fill == '0) & !head_full;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) push |-> (credit_count != '0))
    else $error("kmte_egress: beat queued without an egress credit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) out_credit_seen |-> (credit_count != '1) | push)
    else $error("kmte_egress: egress credit counter overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) write_valid |-> write_space)
    else $error("kmte_egress: Write descriptor with the result queue full");
`endif

endmodule
