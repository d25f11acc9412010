// ============================================================================
// kmte_status.sv : cluster idle and error status outputs
// ============================================================================

module kmte_status
  import kmte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             error_valid,
  input  logic [3:0]       error_code,
  input  logic [TILES-1:0] tile_error,
  input  logic             units_idle,

  output logic             status_idle,
  output logic             status_error,
  output logic [3:0]       status_code
);

  logic       any_error;
  logic [3:0] new_code;

  // A tile flags only refused loads, and a packet error in the same cycle is kept first
  assign any_error = error_valid | (tile_error != '0);
  assign new_code  = error_valid ? error_code : ERR_REFUSED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_idle  <= 1'b0;
      status_error <= 1'b0;
      status_code  <= ERR_NONE;
    end else begin
      status_idle <= units_idle;
      if (any_error & !status_error) begin
        status_error <= 1'b1;
        status_code  <= new_code;
      end
    end
  end

endmodule
