// ============================================================================
// kmte_obank.sv : output bank with in-place accumulate
// ============================================================================

module kmte_obank
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        acc_valid,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_data,

  input  logic        clr_valid,
  input  logic        clr_half,
  input  logic [7:0]  clr_count,

  input  logic        rd_valid,
  input  logic [6:0]  rd_word,
  output logic [63:0] rd_data,

  output logic        busy_half [2]
);

  // Clear flags
  logic [OB_SUMS-1:0]     clear_flag;
  logic [OB_SUMS-1:0]     flag_set;
  logic [OB_SUMS-1:0]     flag_hit;
  logic [OVN_ROWS_HALF:0] row_cleared;
  logic                   flag_clk;

  // Macro ports
  logic [6:0]  read_word;
  logic [63:0] macro_data;
  logic [63:0] write_mask;

  // Stage 1, read word in flight
  logic        s1_acc;
  logic        s1_read;
  logic [7:0]  s1_addr;
  logic [31:0] s1_data;
  logic [1:0]  s1_flags;
  logic        s1_zero;
  logic        match_newest;
  logic        match_middle;
  logic        match_oldest;
  logic        s1_clk;

  // Stage 2, adder
  logic        s2_acc;
  logic [7:0]  s2_addr;
  logic [31:0] s2_data;
  logic        take_newest;
  logic        take_middle;
  logic        take_oldest;
  logic        take_memory;
  logic [63:0] word;
  logic [63:0] word_next;
  logic [31:0] addend;
  logic        s2_clk;
  logic        word_clk;

  // Result history, newest first. A read misses the writes of the three accumulates ahead of it,
  // so their results are kept for forwarding.
  logic        result_valid;
  logic [7:0]  result_addr;
  logic [31:0] result;
  logic        middle_valid;
  logic [7:0]  middle_addr;
  logic [31:0] middle;
  logic [31:0] oldest;
  logic        result_clk;
  logic        middle_clk;
  logic        oldest_clk;

  logic        busy_next [2];

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  kmte_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (acc_valid | clr_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  kmte_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (acc_valid | rd_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  kmte_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (s1_acc | s1_read),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  kmte_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_acc),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  kmte_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s2_acc),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  kmte_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  kmte_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  // ---------------------------------------------------------------------------
  // Clear flags
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row <= OVN_ROWS_HALF; row++) begin : g_row
    assign row_cleared[row] = clr_valid & (clr_count > 8'(row));
  end

  for (genvar sum = 0; sum < OB_SUMS; sum++) begin : g_sum
    localparam int HALF = sum / OB_HALF_SUMS;
    localparam int ROW  = (sum % OB_HALF_SUMS) / ROWS;

    assign flag_set[sum] = row_cleared[ROW] & (clr_half == 1'(HALF));
    assign flag_hit[sum] = acc_valid & (acc_addr == 8'(sum));
  end

  // A clear in the same cycle as an accumulate is ordered after it, so the set wins
  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      clear_flag <= '1;
    end else begin
      clear_flag <= flag_set | (clear_flag & ~flag_hit);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 0, macro read
  // ---------------------------------------------------------------------------

  assign read_word = acc_valid ? acc_addr[7:1] : rd_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_acc  <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_acc  <= acc_valid;
      s1_read <= rd_valid & !acc_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_addr  <= acc_addr;
    s1_data  <= acc_data;
    s1_flags <= clear_flag[{read_word, 1'b0} +: 2];
  end

  // ---------------------------------------------------------------------------
  // Cycle 1, read word and forwarding compares
  // ---------------------------------------------------------------------------

  assign s1_zero      = s1_addr[0] ? s1_flags[1] : s1_flags[0];
  assign match_newest = s2_acc & (s2_addr == s1_addr);
  assign match_middle = result_valid & (result_addr == s1_addr);
  assign match_oldest = middle_valid & (middle_addr == s1_addr);

  // A drain read returns both sums with their flags applied, an accumulate only its own half
  always_comb begin
    word_next[63:32] = s1_flags[1] ? 32'd0 : macro_data[63:32];
    if (s1_read) begin
      word_next[31:0] = s1_flags[0] ? 32'd0 : macro_data[31:0];
    end else begin
      word_next[31:0] = s1_addr[0] ? macro_data[63:32] : macro_data[31:0];
    end
  end

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_acc <= 1'b0;
    end else begin
      s2_acc <= s1_acc;
    end
  end

  // Flagged sums take zero, otherwise the newest matching result, otherwise the macro word
  always_ff @(posedge s2_clk) begin
    s2_addr     <= s1_addr;
    s2_data     <= s1_data;
    take_newest <= !s1_zero & match_newest;
    take_middle <= !s1_zero & !match_newest & match_middle;
    take_oldest <= !s1_zero & !match_newest & !match_middle & match_oldest;
    take_memory <= !s1_zero & !match_newest & !match_middle & !match_oldest;
  end

  assign rd_data = word;

  // ---------------------------------------------------------------------------
  // Cycle 2, accumulate loop
  // ---------------------------------------------------------------------------

  assign addend = ({32{take_newest}} & result)
                | ({32{take_middle}} & middle)
                | ({32{take_oldest}} & oldest)
                | ({32{take_memory}} & word[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      result_valid <= s2_acc;
      middle_valid <= result_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    result_addr <= s2_addr;
    result      <= s2_data + addend;
  end

  always_ff @(posedge middle_clk) begin
    middle_addr <= result_addr;
    middle      <= result;
  end

  always_ff @(posedge oldest_clk) begin
    oldest <= middle;
  end

  // ---------------------------------------------------------------------------
  // Cycle 3, masked write and macro
  // ---------------------------------------------------------------------------

  assign write_mask = result_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  kmte_sram_tp u_sram (
    .clk     (clk),
    .rd_en   (acc_valid | rd_valid),
    .rd_addr (read_word),
    .rd_data (macro_data),
    .wr_en   (result_valid),
    .wr_addr (result_addr[7:1]),
    .wr_data ({result, result}),
    .wr_mask (write_mask)
  );

  // ---------------------------------------------------------------------------
  // Half busy flags
  // ---------------------------------------------------------------------------

  // The flags cover cycles 1 to 3 only, so the caller must account for its own bank input register

  for (genvar half = 0; half < 2; half++) begin : g_busy
    assign busy_next[half] = (acc_valid & (acc_addr[7] == 1'(half)))
                           | (s1_acc & (s1_addr[7] == 1'(half)))
                           | (s2_acc & (s2_addr[7] == 1'(half)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_half[half] <= 1'b0;
      end else begin
        busy_half[half] <= busy_next[half];
      end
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(acc_valid && rd_valid))
        else $error("kmte_obank: drain read in a cycle with an accumulate");
    end
  end
`endif

endmodule
