// ============================================================================
// kmte_desc_port.sv : descriptor pin register and engine start
// ============================================================================

module kmte_desc_port
  import kmte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic [2:0]  desc_ready,

  input  logic        stream_idle,
  input  logic        drain_idle,
  input  logic        map_idle,

  output logic        layout_start,
  output logic        stream_start,
  output logic        map_start,
  output logic        write_start,
  output logic [63:0] desc_word
);

  // Pin registers
  logic desc_clk;
  logic desc_valid_q;

  kmte_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_word <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
  end

  // Engine decode
  logic [2:0] opcode;

  assign opcode = desc_word[63:61];

  always_comb begin
    layout_start = 1'b0;
    stream_start = 1'b0;
    map_start    = 1'b0;
    write_start  = 1'b0;
    if (desc_valid_q) begin
      case (opcode)
        OP_SET_W, OP_SET_I, OP_SET_O: layout_start = 1'b1;
        OP_STREAM:                    stream_start = 1'b1;
        OP_MAP:                       map_start    = 1'b1;
        OP_WRITE:                     write_start  = 1'b1;
        default:                      ;
      endcase
    end
  end

  // Ready flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 3'b000;
    end else begin
      desc_ready[ENG_STREAM] <= stream_idle;
      desc_ready[ENG_DRAIN]  <= drain_idle;
      desc_ready[ENG_MAP]    <= map_idle;
    end
  end

  // Checks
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   (layout_start | stream_start) |-> stream_idle)
    else $error("descriptor reached a busy stream engine");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   map_start |-> map_idle)
    else $error("ExecuteMapping reached a busy mapping engine");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   write_start |-> drain_idle)
    else $error("Write reached a busy drain engine");
`endif

endmodule
