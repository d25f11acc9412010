// ============================================================================
// kmte_birrd_switch.sv : registered 2x2 add-or-steer switch
// ============================================================================

module kmte_birrd_switch
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  mode,
  input  logic [31:0] left_in,
  input  logic [31:0] right_in,
  output logic [31:0] left_out,
  output logic [31:0] right_out
);

  // Switch modes, pass otherwise
  localparam logic [1:0] MODE_SWAP      = 2'd1;
  localparam logic [1:0] MODE_ADD_LEFT  = 2'd2;
  localparam logic [1:0] MODE_ADD_RIGHT = 2'd3;

  logic [31:0] total;
  logic [31:0] left_next;
  logic [31:0] right_next;

  assign total = left_in + right_in;

  always_comb begin
    case (mode)
      MODE_SWAP: begin
        left_next  = right_in;
        right_next = left_in;
      end
      MODE_ADD_LEFT: begin
        left_next  = total;
        right_next = right_in;
      end
      MODE_ADD_RIGHT: begin
        left_next  = left_in;
        right_next = total;
      end
      default: begin
        left_next  = left_in;
        right_next = right_in;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    left_out  <= left_next;
    right_out <= right_next;
  end

endmodule
