// ============================================================================
// kmte_ingress.sv : network ingress port, packet buffer and credits
// ============================================================================

module kmte_ingress
  import kmte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         in_credit,

  output logic         head_valid,
  output logic         head_last,
  output logic         head_config,
  output logic         head_load,
  output logic         head_bad,
  output logic [255:0] head_data,
  input  logic         head_pop,

  output logic         ingress_idle
);

  localparam int CREDIT_WIDTH = $clog2(IN_DEPTH + 1);

  logic                    port_valid;
  logic                    port_last;
  logic [255:0]            port_data;

  logic [IN_DEPTH-1:0]     write_select;
  logic [IN_DEPTH-1:0]     read_select;
  logic [IN_DEPTH-1:0]     entry_full;
  logic [2:0]              port_class;
  logic [9:0]              port_load_end;
  logic [259:0]            entry_masked [IN_DEPTH];
  logic [259:0]            head_word;

  logic [CREDIT_WIDTH-1:0] credits_owed;
  logic                    credit_return;
  logic                    pop_seen;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      in_ready   <= 1'b1;
      port_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= in_last;
    port_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Header class
  // ---------------------------------------------------------------------------

  // Header checks are made on the way in, which keeps them off the decode path behind the buffer
  assign port_load_end = {2'b00, port_data[231:224]} + {1'b0, port_data[216:208]};

  always_comb begin
    port_class = 3'b000;
    if (port_data[255:248] == PKT_CONFIG) begin
      port_class = {1'b1, 1'b0, port_data[7:0] == '0};
    end else if (port_data[255:248] == PKT_LOAD) begin
      port_class = {1'b0, 1'b1, (port_data[247:240] == '0) | (port_data[216:208] == '0) | (port_load_end > 10'd256)};
    end
  end

  // ---------------------------------------------------------------------------
  // Packet buffer
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < IN_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [259:0] stored;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {port_class, port_last, port_data};
    end

    assign entry_masked[index] = stored & {260{read_select[index]}};
  end

  always_comb begin
    head_word = '0;
    for (int index = 0; index < IN_DEPTH; index++) begin
      head_word = head_word | entry_masked[index];
    end
  end

  assign head_valid  = |(entry_full & read_select);
  assign head_config = head_word[259];
  assign head_load   = head_word[258];
  assign head_bad    = head_word[257];
  assign head_last   = head_word[256];
  assign head_data   = head_word[255:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= IN_DEPTH'(1);
      read_select  <= IN_DEPTH'(1);
      entry_full   <= '0;
    end else begin
      if (port_valid) begin
        write_select <= {write_select[IN_DEPTH-2:0], write_select[IN_DEPTH-1]};
      end
      if (head_pop) begin
        read_select <= {read_select[IN_DEPTH-2:0], read_select[IN_DEPTH-1]};
      end
      entry_full <= (entry_full | (write_select & {IN_DEPTH{port_valid}})) & ~(read_select & {IN_DEPTH{head_pop}});
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // The counter starts at IN_DEPTH, so the first credits after reset are the empty buffer.
  // The pop is registered first to keep the packet decode off the counter.
  assign credit_return = (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen     <= 1'b0;
      credits_owed <= CREDIT_WIDTH'(IN_DEPTH);
      in_credit    <= 1'b0;
    end else begin
      pop_seen     <= head_pop;
      credits_owed <= credits_owed + CREDIT_WIDTH'(pop_seen) - CREDIT_WIDTH'(credit_return);
      in_credit    <= credit_return;
    end
  end

  assign ingress_idle = !port_valid & (entry_full == '0);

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) port_valid |-> !(|(entry_full & write_select)))
    else $error("kmte_ingress: beat arrived with the packet buffer full");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) head_pop |-> head_valid)
    else $error("kmte_ingress: pop of an empty packet buffer");
`endif

endmodule
