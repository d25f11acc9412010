// ============================================================================
// kmte_scan_latch.sv : low-transparent latch model for lockups
// ============================================================================

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
