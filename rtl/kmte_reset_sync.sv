// ============================================================================
// kmte_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module kmte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift must not see a reset pulse from the pin, so test mode holds it released
  assign sync_rst_n = scan_mode | stage2;

endmodule
