// ============================================================================
// kmte_addr_gen.sv : index split by radix and address precompute
// ============================================================================

module kmte_addr_gen
  import kmte_pkg::*;
#(
  parameter int ADDR_BITS = 8
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [3:0]           in_tag,
  input  logic [9:0]           in_index,
  input  logic [2:0]           in_radix,
  input  logic [ADDR_BITS-1:0] in_stride_quot,
  input  logic [ADDR_BITS-1:0] in_stride_rem,

  output logic                 out_valid,
  output logic [3:0]           out_tag,
  output logic [8:0]           out_quot,
  output logic [2:0]           out_rem,
  output logic [ADDR_BITS-1:0] out_addr
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  logic       valid_a;
  logic [3:0] tag_a;
  logic [9:0] index_a;
  logic [2:0] radix_a;
  logic [ADDR_BITS-1:0] stride_quot_a;
  logic [ADDR_BITS-1:0] stride_rem_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_a         <= in_tag;
    index_a       <= in_index;
    radix_a       <= in_radix;
    stride_quot_a <= in_stride_quot;
    stride_rem_a  <= in_stride_rem;
  end

  // ------------------------------------------------------------------------
  // Reciprocal products
  // ------------------------------------------------------------------------
  // Division by 3 and 5 uses x*683>>11 and x*1639>>13, exact for every
  // 10-bit x, so no divider sits in the pipeline. A radix of 5 only occurs
  // as the row count.
  logic       valid_b;
  logic [3:0] tag_b;
  logic [9:0] index_b;
  logic [2:0] radix_b;
  logic [ADDR_BITS-1:0] stride_quot_b;
  logic [ADDR_BITS-1:0] stride_rem_b;
  logic [8:0] third_b;
  logic [8:0] fifth_b;

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] third_product;
  // verilator lint_on UNUSEDSIGNAL

  assign third_product = 20'(index_a) * 20'd683;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    tag_b         <= tag_a;
    index_b       <= index_a;
    radix_b       <= radix_a;
    stride_quot_b <= stride_quot_a;
    stride_rem_b  <= stride_rem_a;
    third_b       <= third_product[19:11];
  end

  if (ROWS == 5) begin : g_fifth
    // verilator lint_off UNUSEDSIGNAL
    logic [22:0] fifth_product;
    // verilator lint_on UNUSEDSIGNAL

    assign fifth_product = 23'(index_a) * 23'd1639;

    always_ff @(posedge clk) begin
      fifth_b <= fifth_product[21:13];
    end
  end else begin : g_no_fifth
    assign fifth_b = 9'd0;
  end

  // ------------------------------------------------------------------------
  // Quotient and remainder
  // ------------------------------------------------------------------------
  logic       valid_c;
  logic [3:0] tag_c;
  logic [ADDR_BITS-1:0] stride_quot_c;
  logic [ADDR_BITS-1:0] stride_rem_c;
  logic [9:0] quot_c;
  logic [2:0] rem_c;
  logic [9:0] quot_next;
  logic [9:0] multiple;

  // verilator lint_off UNUSEDSIGNAL
  logic [9:0] remainder;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    case (radix_b)
      3'd2:    quot_next = index_b >> 1;
      3'd3:    quot_next = {1'b0, third_b};
      3'd4:    quot_next = index_b >> 2;
      3'd5:    quot_next = {1'b0, fifth_b};
      default: quot_next = index_b;
    endcase
  end

  always_comb begin
    case (radix_b)
      3'd2:    multiple = quot_next << 1;
      3'd3:    multiple = quot_next + (quot_next << 1);
      3'd4:    multiple = quot_next << 2;
      3'd5:    multiple = quot_next + (quot_next << 2);
      default: multiple = quot_next;
    endcase
  end

  assign remainder = index_b - multiple;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    tag_c         <= tag_b;
    stride_quot_c <= stride_quot_b;
    stride_rem_c  <= stride_rem_b;
    quot_c        <= quot_next;
    rem_c         <= remainder[2:0];
  end

  // ------------------------------------------------------------------------
  // Address contribution
  // ------------------------------------------------------------------------
  // Every address that is used lies below the buffer's VN count, so the
  // products keep only the low address bits. A quotient of 512 or more lies
  // beyond every layout and saturates.
  logic [ADDR_BITS-1:0] quot_part;
  logic [ADDR_BITS-1:0] rem_part;

  assign quot_part = quot_c[ADDR_BITS-1:0] * stride_quot_c;
  assign rem_part  = ADDR_BITS'(rem_c) * stride_rem_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    out_tag  <= tag_c;
    out_quot <= quot_c[9] ? 9'h1ff : quot_c[8:0];
    out_rem  <= rem_c;
    out_addr <= quot_part + rem_part;
  end

endmodule
