// ============================================================================
// kmte_wbuf.sv : stationary buffer, two ping-pong banks
// ============================================================================

module kmte_wbuf
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  localparam int BANKS = 2;

  logic [31:0] bank_data [BANKS];
  logic        read_pending;
  logic        read_bank;
  logic        data_clk;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] addr;

    assign read_here  = rd_en & (rd_bank == 1'(bank));
    assign write_here = wr_en & (wr_bank == 1'(bank));
    assign addr       = write_here ? wr_addr : rd_addr;

    kmte_sram_sp u_sram (
      .clk     (clk),
      .enable  (read_here | write_here),
      .write   (write_here),
      .addr    (addr),
      .wr_data (wr_data),
      .rd_data (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank <= rd_bank;
    end
  end

  kmte_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= bank_data[read_bank];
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && rd_en && wr_en) begin
      assert (rd_bank != wr_bank)
        else $error("kmte_wbuf: read and write on bank %0d in one cycle", rd_bank);
    end
  end
`endif

endmodule
