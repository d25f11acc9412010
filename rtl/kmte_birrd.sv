// ============================================================================
// kmte_birrd.sv : three-stage reduction and reorder butterfly
// ============================================================================

module kmte_birrd
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_sum  [4],
  input  logic [1:0]  in_mode [6],
  output logic [31:0] out_sum [4]
);

  logic [1:0] mode_mid [4];
  logic [1:0] mode_last [2];

  // Stage 0, pairs (0,1) and (2,3)
  logic [31:0] stage0 [4];

  kmte_birrd_switch u_stage0_upper (
    .clk       (clk),
    .mode      (in_mode[0]),
    .left_in   (in_sum[0]),
    .right_in  (in_sum[1]),
    .left_out  (stage0[0]),
    .right_out (stage0[1])
  );

  kmte_birrd_switch u_stage0_lower (
    .clk       (clk),
    .mode      (in_mode[1]),
    .left_in   (in_sum[2]),
    .right_in  (in_sum[3]),
    .left_out  (stage0[2]),
    .right_out (stage0[3])
  );

  always_ff @(posedge clk) begin
    mode_mid[0] <= in_mode[2];
    mode_mid[1] <= in_mode[3];
    mode_mid[2] <= in_mode[4];
    mode_mid[3] <= in_mode[5];
  end

  // Stage 1, pairs (0,2) and (1,3)
  logic [31:0] stage1 [4];

  kmte_birrd_switch u_stage1_even (
    .clk       (clk),
    .mode      (mode_mid[0]),
    .left_in   (stage0[0]),
    .right_in  (stage0[2]),
    .left_out  (stage1[0]),
    .right_out (stage1[2])
  );

  kmte_birrd_switch u_stage1_odd (
    .clk       (clk),
    .mode      (mode_mid[1]),
    .left_in   (stage0[1]),
    .right_in  (stage0[3]),
    .left_out  (stage1[1]),
    .right_out (stage1[3])
  );

  always_ff @(posedge clk) begin
    mode_last[0] <= mode_mid[2];
    mode_last[1] <= mode_mid[3];
  end

  // Stage 2, pairs (0,1) and (2,3), output lane b feeds bank b
  kmte_birrd_switch u_stage2_upper (
    .clk       (clk),
    .mode      (mode_last[0]),
    .left_in   (stage1[0]),
    .right_in  (stage1[1]),
    .left_out  (out_sum[0]),
    .right_out (out_sum[1])
  );

  kmte_birrd_switch u_stage2_lower (
    .clk       (clk),
    .mode      (mode_last[1]),
    .left_in   (stage1[2]),
    .right_in  (stage1[3]),
    .left_out  (out_sum[2]),
    .right_out (out_sum[3])
  );

endmodule
