// ============================================================================
// kmte_tile.sv : matrix engine tile
// ============================================================================

module kmte_tile
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic [2:0]  desc_ready,

  input  logic        ld_valid,
  input  logic        ld_first,
  input  logic [63:0] ld_data,
  output logic        ld_ready,

  output logic        dr_valid,
  output logic        dr_last,
  output logic [63:0] dr_data,
  input  logic        dr_ready,

  output logic        sts_idle,
  output logic        sts_error,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  localparam int PES = ROWS * COLS;

  // ==========================================================================
  // Descriptor port
  // ==========================================================================
  logic        stream_idle;
  logic        map_idle;
  logic        seq_idle;
  logic        drain_idle;
  logic        layout_start;
  logic        stream_start;
  logic        map_start;
  logic        write_start;
  logic [63:0] desc_word;

  kmte_desc_port u_desc_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .stream_idle  (stream_idle),
    .drain_idle   (drain_idle),
    .map_idle     (map_idle),
    .layout_start (layout_start),
    .stream_start (stream_start),
    .map_start    (map_start),
    .write_start  (write_start),
    .desc_word    (desc_word)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        srd_en;
  logic        srd_bank;
  logic [7:0]  srd_addr;
  logic [31:0] srd_data;
  logic [31:0] cap_data;
  logic [3:0]  cap_en;
  logic [1:0]  cap_lane [COLS];
  logic [3:0]  cap_zero;
  logic        head_advance;
  logic        head_first;
  logic        head_swap;

  logic           wrd_en;
  logic           wrd_bank;
  logic [7:0]     wrd_addr;
  logic [31:0]    wrd_data;
  logic [PES-1:0] fill_en;
  logic [1:0]     fill_lane [PES];
  logic [PES-1:0] fill_zero;
  logic [2:0]     fill_elem;

  logic        hold;
  logic        row_valid;
  logic [31:0] row_sum [COLS];

  logic [3:0]  acc_valid;
  logic [7:0]  acc_addr [COLS];
  logic [31:0] acc_data [COLS];
  logic [3:0]  clr_valid;
  logic        clr_half;
  logic [7:0]  clr_count [COLS];

  logic [1:0]  stream_bank_busy;
  logic [1:0]  stat_bank_busy;
  logic [1:0]  acc_busy_half;

  kmte_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .layout_start     (layout_start),
    .stream_start     (stream_start),
    .map_start        (map_start),
    .desc_word        (desc_word),
    .stream_idle      (stream_idle),
    .map_idle         (map_idle),
    .seq_idle         (seq_idle),
    .srd_en           (srd_en),
    .srd_bank         (srd_bank),
    .srd_addr         (srd_addr),
    .srd_data         (srd_data),
    .cap_data         (cap_data),
    .cap_en           (cap_en),
    .cap_lane         (cap_lane),
    .cap_zero         (cap_zero),
    .head_advance     (head_advance),
    .head_first       (head_first),
    .head_swap        (head_swap),
    .wrd_en           (wrd_en),
    .wrd_bank         (wrd_bank),
    .wrd_addr         (wrd_addr),
    .fill_en          (fill_en),
    .fill_lane        (fill_lane),
    .fill_zero        (fill_zero),
    .fill_elem        (fill_elem),
    .hold             (hold),
    .row_valid        (row_valid),
    .row_sum          (row_sum),
    .acc_valid        (acc_valid),
    .acc_addr         (acc_addr),
    .acc_data         (acc_data),
    .clr_valid        (clr_valid),
    .clr_half         (clr_half),
    .clr_count        (clr_count),
    .stream_bank_busy (stream_bank_busy),
    .stat_bank_busy   (stat_bank_busy),
    .acc_busy_half    (acc_busy_half)
  );

  // ==========================================================================
  // Load port and operand buffers
  // ==========================================================================
  logic        sbuf_wr_en;
  logic        wbuf_wr_en;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        load_busy;
  logic        load_refused;
  logic        stream_busy_bank [2];
  logic        stat_busy_bank [2];

  assign stream_busy_bank[0] = stream_bank_busy[0];
  assign stream_busy_bank[1] = stream_bank_busy[1];
  assign stat_busy_bank[0]   = stat_bank_busy[0];
  assign stat_busy_bank[1]   = stat_bank_busy[1];

  kmte_load u_load (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .ld_valid         (ld_valid),
    .ld_first         (ld_first),
    .ld_data          (ld_data),
    .ld_ready         (ld_ready),
    .stream_bank_busy (stream_busy_bank),
    .stat_bank_busy   (stat_busy_bank),
    .sbuf_wr_en       (sbuf_wr_en),
    .wbuf_wr_en       (wbuf_wr_en),
    .wr_bank          (wr_bank),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .load_busy        (load_busy),
    .load_refused     (load_refused)
  );

  kmte_sbuf u_sbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .rd_en   (srd_en),
    .rd_bank (srd_bank),
    .rd_addr (srd_addr),
    .rd_data (srd_data),
    .wr_en   (sbuf_wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  kmte_wbuf u_wbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .rd_en   (wrd_en),
    .rd_bank (wrd_bank),
    .rd_addr (wrd_addr),
    .rd_data (wrd_data),
    .wr_en   (wbuf_wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // ==========================================================================
  // Crossbars and array
  // ==========================================================================
  logic [7:0]      head_byte [COLS];
  logic            head_valid;
  logic            head_first_out;
  logic            head_swap_out;
  logic [7:0]      shadow_byte [PES];
  logic [PES-1:0]  shadow_enable;
  logic [ROWS-1:0] shadow_element [COLS];

  kmte_stream_xbar u_stream_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rd_data      (cap_data),
    .cap_en       (cap_en),
    .cap_lane     (cap_lane),
    .cap_zero     (cap_zero),
    .head_advance (head_advance),
    .head_first   (head_first),
    .head_swap    (head_swap),
    .head_byte    (head_byte),
    .head_valid   (head_valid),
    .head_first_o (head_first_out),
    .head_swap_o  (head_swap_out)
  );

  kmte_stat_xbar u_stat_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rd_data        (wrd_data),
    .fill_en        (fill_en),
    .fill_lane      (fill_lane),
    .fill_zero      (fill_zero),
    .fill_elem      (fill_elem),
    .shadow_byte    (shadow_byte),
    .shadow_enable  (shadow_enable),
    .shadow_element (shadow_element)
  );

  kmte_nest u_nest (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .hold           (hold),
    .head_byte      (head_byte),
    .head_valid     (head_valid),
    .head_first     (head_first_out),
    .head_swap      (head_swap_out),
    .shadow_byte    (shadow_byte),
    .shadow_enable  (shadow_enable),
    .shadow_element (shadow_element),
    .row_valid      (row_valid),
    .row_sum        (row_sum)
  );

  // ==========================================================================
  // Output banks and drain
  // ==========================================================================
  logic        bank_acc_active [COLS];
  logic        bank_busy_half  [COLS][2];
  logic        bank_rd_valid   [COLS];
  logic [6:0]  bank_rd_word    [COLS];
  logic [63:0] bank_rd_data    [COLS];
  logic        acc_pending     [2];

  assign acc_pending[0] = acc_busy_half[0];
  assign acc_pending[1] = acc_busy_half[1];

  for (genvar bank = 0; bank < COLS; bank++) begin : g_bank
    assign bank_acc_active[bank] = acc_valid[bank];

    kmte_obank u_obank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .acc_valid (acc_valid[bank]),
      .acc_addr  (acc_addr[bank]),
      .acc_data  (acc_data[bank]),
      .clr_valid (clr_valid[bank]),
      .clr_half  (clr_half),
      .clr_count (clr_count[bank]),
      .rd_valid  (bank_rd_valid[bank]),
      .rd_word   (bank_rd_word[bank]),
      .rd_data   (bank_rd_data[bank]),
      .busy_half (bank_busy_half[bank])
    );
  end

  kmte_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_start    (write_start),
    .wr_desc     (desc_word),
    .acc_active  (bank_acc_active),
    .acc_pending (acc_pending),
    .busy_half   (bank_busy_half),
    .rd_valid    (bank_rd_valid),
    .rd_word     (bank_rd_word),
    .rd_data     (bank_rd_data),
    .dr_valid    (dr_valid),
    .dr_last     (dr_last),
    .dr_data     (dr_data),
    .dr_ready    (dr_ready),
    .drain_idle  (drain_idle)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  logic banks_busy;

  always_comb begin
    banks_busy = 1'b0;
    for (int bank = 0; bank < COLS; bank++) begin
      banks_busy = banks_busy | bank_busy_half[bank][0] | bank_busy_half[bank][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle  <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      sts_idle  <= seq_idle & drain_idle & !banks_busy & !load_busy;
      sts_error <= sts_error | load_refused;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
