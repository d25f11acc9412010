// ============================================================================
// kmte_seq.sv : layout, mapping, streaming and output sequencer
// ============================================================================

module kmte_seq
  import kmte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  input  logic                   layout_start,
  input  logic                   stream_start,
  input  logic                   map_start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            desc_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   stream_idle,
  output logic                   map_idle,
  output logic                   seq_idle,

  output logic                   srd_en,
  output logic                   srd_bank,
  output logic [7:0]             srd_addr,
  input  logic [31:0]            srd_data,
  output logic [31:0]            cap_data,
  output logic [3:0]             cap_en,
  output logic [1:0]             cap_lane [4],
  output logic [3:0]             cap_zero,
  output logic                   head_advance,
  output logic                   head_first,
  output logic                   head_swap,

  output logic                   wrd_en,
  output logic                   wrd_bank,
  output logic [7:0]             wrd_addr,
  output logic [ROWS*COLS-1:0]   fill_en,
  output logic [1:0]             fill_lane [ROWS*COLS],
  output logic [ROWS*COLS-1:0]   fill_zero,
  output logic [2:0]             fill_elem,

  output logic                   hold,
  input  logic                   row_valid,
  input  logic [31:0]            row_sum [4],

  output logic [3:0]             acc_valid,
  output logic [7:0]             acc_addr [4],
  output logic [31:0]            acc_data [4],
  output logic [3:0]             clr_valid,
  output logic                   clr_half,
  output logic [7:0]             clr_count [4],

  output logic [1:0]             stream_bank_busy,
  output logic [1:0]             stat_bank_busy,
  output logic [1:0]             acc_busy_half
);

  localparam int PES         = ROWS * COLS;
  localparam int ADDR_BITS   = $clog2(VN_SLOTS);
  localparam int VN_ROW_BITS = ADDR_BITS - 2;
  localparam int SKID_DEPTH  = 4;
  localparam int EVENT_DEPTH = 4;

  localparam logic [2:0] ROWS_RADIX = 3'(ROWS);
  localparam logic [2:0] LAST_ROW   = 3'(ROWS - 1);

  localparam logic [1:0] MODE_PASS      = 2'd0;
  localparam logic [1:0] MODE_SWAP      = 2'd1;
  localparam logic [1:0] MODE_ADD_LEFT  = 2'd2;
  localparam logic [1:0] MODE_ADD_RIGHT = 2'd3;

  // Layout register sets
  localparam logic [1:0] LAYOUT_W = 2'd0;
  localparam logic [1:0] LAYOUT_I = 2'd1;

  // Rank identifiers inside a layout
  localparam logic [1:0] RANK_L0  = 2'd0;
  localparam logic [1:0] RANK_L1  = 2'd1;
  localparam logic [1:0] RANK_RED = 2'd2;

  // An index split by a radix, with its address contribution
  typedef struct packed {
    logic [8:0]  quot;
    logic [2:0]  rem;
    logic [ADDR_BITS-1:0] addr;
  } digit_t;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Mixed-radix add of a pre-split step. The quotient saturates so that an
  // index beyond every layout stays out of bounds.
  function automatic digit_t digit_step(input digit_t value, input digit_t step,
                                        input logic [2:0] radix, input logic [ADDR_BITS-1:0] carry_fix);
    logic [3:0]  rem_sum;
    logic        carry;
    logic [9:0]  quot_sum;
    digit_t      result;
    rem_sum  = {1'b0, value.rem} + {1'b0, step.rem};
    carry    = rem_sum >= {1'b0, radix};
    quot_sum = {1'b0, value.quot} + {1'b0, step.quot} + {9'd0, carry};
    result.rem  = carry ? 3'(rem_sum - {1'b0, radix}) : rem_sum[2:0];
    result.quot = quot_sum[9] ? 9'h1ff : quot_sum[8:0];
    result.addr = value.addr + step.addr + (carry ? carry_fix : '0);
    return result;
  endfunction

  // Column aw divided by a group size of 1 to 4
  function automatic logic [1:0] column_div(input int aw, input logic [2:0] group);
    logic [1:0] result;
    case (group)
      3'd2:    result = 2'(aw / 2);
      3'd3:    result = 2'(aw / 3);
      3'd4:    result = 2'd0;
      default: result = 2'(aw);
    endcase
    return result;
  endfunction

  function automatic logic [1:0] column_mod(input int aw, input logic [2:0] group);
    logic [1:0] result;
    case (group)
      3'd2:    result = 2'(aw % 2);
      3'd3:    result = 2'(aw % 3);
      3'd4:    result = 2'(aw);
      default: result = 2'd0;
    endcase
    return result;
  endfunction

  // Small multiple 0..3 of a stride
  function automatic logic [ADDR_BITS-1:0] stride_times(input logic [1:0] count, input logic [ADDR_BITS-1:0] stride);
    logic [ADDR_BITS-1:0] result;
    case (count)
      2'd1:    result = stride;
      2'd2:    result = stride << 1;
      2'd3:    result = stride + (stride << 1);
      default: result = '0;
    endcase
    return result;
  endfunction

  // Buffer row of element e in VN row r
  function automatic logic [7:0] buffer_row(input logic [VN_ROW_BITS-1:0] vn_row, input logic [2:0] elem);
    return 8'(vn_row) * 8'(ROWS) + 8'(elem);
  endfunction

  // ==========================================================================
  // Layout engine
  // ==========================================================================
  typedef enum logic [2:0] {
    LAYOUT_IDLE,
    LAYOUT_PRODUCT,
    LAYOUT_STRIDE,
    LAYOUT_FIX,
    LAYOUT_COMMIT
  } layout_state_t;

  layout_state_t layout_state;
  logic [1:0]    layout_target;
  logic [2:0]    layout_order;
  logic [2:0]    layout_f0;
  logic [8:0]    layout_f1;
  logic [8:0]    layout_fr;
  logic [ADDR_BITS-1:0] product_01;
  logic [ADDR_BITS-1:0] product_0r;
  logic [ADDR_BITS-1:0] product_1r;
  logic [ADDR_BITS-1:0] new_stride [3];
  logic [7:0]    new_size;
  logic [ADDR_BITS-1:0] new_fix;
  logic          layout_commit;
  logic          layout_busy;
  logic          output_idle;

  assign layout_busy   = layout_state != LAYOUT_IDLE;
  assign layout_commit = (layout_state == LAYOUT_COMMIT) & (!layout_target[1] | output_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout_state <= LAYOUT_IDLE;
    end else begin
      case (layout_state)
        LAYOUT_IDLE:    if (layout_start) layout_state <= LAYOUT_PRODUCT;
        LAYOUT_PRODUCT: layout_state <= LAYOUT_STRIDE;
        LAYOUT_STRIDE:  layout_state <= LAYOUT_FIX;
        LAYOUT_FIX:     layout_state <= LAYOUT_COMMIT;
        LAYOUT_COMMIT:  if (layout_commit) layout_state <= LAYOUT_IDLE;
        default:        layout_state <= LAYOUT_IDLE;
      endcase
    end
  end

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (layout_start) begin
      layout_target <= (desc_word[63:61] == OP_SET_O) ? {1'b1, desc_word[39]} : desc_word[62:61];
      layout_order  <= desc_word[60:58];
      layout_f0     <= {1'b0, desc_word[57:56]} + 3'd1;
      layout_f1     <= {1'b0, desc_word[55:48]} + 9'd1;
      layout_fr     <= {1'b0, desc_word[47:40]} + 9'd1;
    end
  end

  // Split-factor products
  always_ff @(posedge clk) begin
    if (layout_state == LAYOUT_PRODUCT) begin
      product_01 <= ADDR_BITS'(layout_f0) * ADDR_BITS'(layout_f1);
      product_0r <= ADDR_BITS'(layout_f0) * ADDR_BITS'(layout_fr);
      product_1r <= ADDR_BITS'(layout_f1) * ADDR_BITS'(layout_fr);
    end
  end

  // Ranks from outermost to innermost
  logic [1:0] rank_outer;
  logic [1:0] rank_middle;
  logic [1:0] rank_inner;

  always_comb begin
    if (layout_target[1]) begin
      case (layout_order)
        3'd0:    {rank_outer, rank_middle, rank_inner} = {RANK_L1,  RANK_L0,  RANK_RED};
        3'd1:    {rank_outer, rank_middle, rank_inner} = {RANK_L1,  RANK_RED, RANK_L0};
        3'd2:    {rank_outer, rank_middle, rank_inner} = {RANK_L0,  RANK_L1,  RANK_RED};
        3'd3:    {rank_outer, rank_middle, rank_inner} = {RANK_L0,  RANK_RED, RANK_L1};
        3'd4:    {rank_outer, rank_middle, rank_inner} = {RANK_RED, RANK_L1,  RANK_L0};
        default: {rank_outer, rank_middle, rank_inner} = {RANK_RED, RANK_L0,  RANK_L1};
      endcase
    end else begin
      case (layout_order)
        3'd0:    {rank_outer, rank_middle, rank_inner} = {RANK_RED, RANK_L0,  RANK_L1};
        3'd1:    {rank_outer, rank_middle, rank_inner} = {RANK_RED, RANK_L1,  RANK_L0};
        3'd2:    {rank_outer, rank_middle, rank_inner} = {RANK_L0,  RANK_RED, RANK_L1};
        3'd3:    {rank_outer, rank_middle, rank_inner} = {RANK_L0,  RANK_L1,  RANK_RED};
        3'd4:    {rank_outer, rank_middle, rank_inner} = {RANK_L1,  RANK_RED, RANK_L0};
        default: {rank_outer, rank_middle, rank_inner} = {RANK_L1,  RANK_L0,  RANK_RED};
      endcase
    end
  end

  // Strides
  logic [ADDR_BITS-1:0] rank_size [4];
  logic [ADDR_BITS-1:0] outer_stride;

  assign rank_size[RANK_L0]  = ADDR_BITS'(layout_f0);
  assign rank_size[RANK_L1]  = ADDR_BITS'(layout_f1);
  assign rank_size[RANK_RED] = ADDR_BITS'(layout_fr);
  assign rank_size[3]        = '0;

  always_comb begin
    case (rank_outer)
      RANK_L0:  outer_stride = product_1r;
      RANK_L1:  outer_stride = product_0r;
      default:  outer_stride = product_01;
    endcase
  end

  always_ff @(posedge clk) begin
    if (layout_state == LAYOUT_STRIDE) begin
      for (int rank = 0; rank < 3; rank++) begin
        if (rank_inner == 2'(rank)) begin
          new_stride[rank] <= ADDR_BITS'(1);
        end else if (rank_middle == 2'(rank)) begin
          new_stride[rank] <= rank_size[rank_inner];
        end else begin
          new_stride[rank] <= outer_stride;
        end
      end
      new_size <= 8'(layout_f0) * 8'(product_1r);
    end
  end

  // Correction added when a remainder wraps into the quotient
  always_ff @(posedge clk) begin
    if (layout_state == LAYOUT_FIX) begin
      new_fix <= new_stride[RANK_L1] - ADDR_BITS'(layout_f0) * new_stride[RANK_L0];
    end
  end

  // Layout sets W, I, O half 0, O half 1
  logic [2:0] lay_f0     [4];
  logic [8:0] lay_f1     [4];
  logic [8:0] lay_fr     [4];
  logic [ADDR_BITS-1:0] lay_stride0 [4];
  logic [ADDR_BITS-1:0] lay_stride1 [4];
  logic [ADDR_BITS-1:0] lay_strider [4];
  logic [ADDR_BITS-1:0] lay_fix    [4];

  for (genvar set = 0; set < 4; set++) begin : g_layout
    logic       set_clk;
    logic [2:0] f0_q;
    logic [8:0] f1_q;
    logic [8:0] fr_q;
    logic [ADDR_BITS-1:0] stride0_q;
    logic [ADDR_BITS-1:0] stride1_q;
    logic [ADDR_BITS-1:0] strider_q;
    logic [ADDR_BITS-1:0] fix_q;

    kmte_clock_gate u_gate (
      .clk         (clk),
      .enable      (layout_commit && (layout_target == 2'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      f0_q      <= layout_f0;
      f1_q      <= layout_f1;
      fr_q      <= layout_fr;
      stride0_q <= new_stride[RANK_L0];
      stride1_q <= new_stride[RANK_L1];
      strider_q <= new_stride[RANK_RED];
      fix_q     <= new_fix;
    end

    assign lay_f0[set]      = f0_q;
    assign lay_f1[set]      = f1_q;
    assign lay_fr[set]      = fr_q;
    assign lay_stride0[set] = stride0_q;
    assign lay_stride1[set] = stride1_q;
    assign lay_strider[set] = strider_q;
    assign lay_fix[set]     = fix_q;
  end

  // ==========================================================================
  // Mapping engine
  // ==========================================================================
  typedef enum logic [3:0] {
    MAP_IDLE,
    MAP_WAIT,
    MAP_FEED,
    MAP_COLLECT,
    MAP_ROWS,
    MAP_FILL,
    MAP_READY,
    MAP_FLIGHT
  } map_state_t;

  map_state_t map_state;
  logic       map_filling;
  logic       stat_layout_busy;
  logic       split_front;
  logic       swap_taken;
  logic       swap_passed;

  // Mapping descriptor
  logic       map_clk;
  logic [2:0] map_gr;
  logic [2:0] map_gc;
  logic [7:0] map_r0;
  logic [7:0] map_c0;
  logic [7:0] map_sr;
  logic [7:0] map_sc;
  logic       map_df;
  logic       map_bank;

  kmte_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // A stream before the first mapping reads these, so reset gives them the
  // fields of an all-zero mapping descriptor.
  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      map_gr   <= 3'd1;
      map_gc   <= 3'd1;
      map_r0   <= 8'd0;
      map_c0   <= 8'd0;
      map_sr   <= 8'd0;
      map_sc   <= 8'd0;
      map_df   <= 1'b0;
      map_bank <= 1'b0;
    end else begin
      map_gr   <= {1'b0, desc_word[60:59]} + 3'd1;
      map_gc   <= {1'b0, desc_word[58:57]} + 3'd1;
      map_r0   <= desc_word[56:49];
      map_c0   <= desc_word[48:41];
      map_sr   <= desc_word[40:33];
      map_sc   <= desc_word[32:25];
      map_df   <= desc_word[24];
      map_bank <= desc_word[23];
    end
  end

  // Stationary layout: W under weight stationary, I under input stationary
  logic [1:0] stat_set;

  assign stat_set = map_df ? LAYOUT_W : LAYOUT_I;

  // Precompute feeds
  logic [2:0]  map_feed;
  logic        map_gen_valid;
  logic [3:0]  map_gen_tag;
  logic [9:0]  map_gen_index;
  logic [2:0]  map_gen_radix;
  logic [ADDR_BITS-1:0] map_gen_stride_quot;
  logic [ADDR_BITS-1:0] map_gen_stride_rem;
  logic        map_res_valid;
  logic [3:0]  map_res_tag;
  digit_t      map_res;

  always_comb begin
    map_gen_valid       = map_state == MAP_FEED;
    map_gen_tag         = {1'b1, map_feed};
    map_gen_radix       = lay_f0[stat_set];
    map_gen_stride_quot = lay_stride1[stat_set];
    map_gen_stride_rem  = lay_stride0[stat_set];
    case (map_feed)
      3'd0:    map_gen_index = 10'(map_c0);
      3'd1:    map_gen_index = 10'(map_c0) + 10'(map_sc);
      3'd2:    map_gen_index = 10'(map_c0) + (10'(map_sc) << 1);
      3'd3:    map_gen_index = 10'(map_c0) + 10'(map_sc) + (10'(map_sc) << 1);
      3'd4:    map_gen_index = 10'(map_sr);
      default: map_gen_index = 10'(map_r0);
    endcase
    if (map_feed == 3'd5) begin
      map_gen_radix       = 3'd1;
      map_gen_stride_quot = lay_strider[stat_set];
      map_gen_stride_rem  = '0;
    end
  end


  // Column walk, loaded as the split results arrive
  digit_t     map_step;
  digit_t     map_col [4];
  logic [ADDR_BITS-1:0] map_col_raddr [4];
  logic [3:0] map_col_rok;
  logic [2:0] map_row;

  // PE table, index ah*4+aw
  logic [VN_ROW_BITS-1:0] pe_vn_row [PES];
  logic [1:0] pe_lane   [PES];
  logic [PES-1:0] pe_ok;

  // The walk starts in the cycle r0 arrives, with row 0 formed from the
  // result itself.
  logic                 map_r0_arrive;
  logic                 map_walk;
  logic [ADDR_BITS-1:0] first_raddr [4];
  logic [3:0]           first_rok;

  assign map_r0_arrive = (map_state == MAP_COLLECT) & map_res_valid & (map_res_tag == 4'd5);
  assign map_walk      = map_r0_arrive | (map_state == MAP_ROWS);

  always_comb begin
    for (int aw = 0; aw < COLS; aw++) begin
      logic [1:0] group;
      logic [8:0] row_index;
      group           = column_div(aw, map_gr);
      row_index       = 9'(map_r0) + 9'(group);
      first_raddr[aw] = map_res.addr + stride_times(group, lay_strider[stat_set]);
      first_rok[aw]   = row_index < lay_fr[stat_set];
    end
  end

  always_ff @(posedge clk) begin
    for (int aw = 0; aw < COLS; aw++) begin
      if (map_res_valid && map_res_tag[2:0] == 3'(column_mod(aw, map_gc))) begin
        map_col[aw] <= map_res;
      end
    end
    if (map_res_valid && map_res_tag == 4'd4) begin
      map_step <= map_res;
    end
    if (map_walk) begin
      for (int aw = 0; aw < COLS; aw++) begin
        map_col[aw] <= digit_step(map_col[aw], map_step, lay_f0[stat_set], lay_fix[stat_set]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_r0_arrive) begin
      map_col_raddr <= first_raddr;
      map_col_rok   <= first_rok;
    end
  end

  always_ff @(posedge clk) begin
    if (map_walk) begin
      for (int ah = 0; ah < ROWS; ah++) begin
        if (map_row == 3'(ah)) begin
          for (int aw = 0; aw < COLS; aw++) begin
            logic [ADDR_BITS-1:0] row_addr;
            logic                 row_ok;
            logic [ADDR_BITS-1:0] pe_addr;
            row_addr              = map_r0_arrive ? first_raddr[aw] : map_col_raddr[aw];
            row_ok                = map_r0_arrive ? first_rok[aw] : map_col_rok[aw];
            pe_addr               = row_addr + map_col[aw].addr;
            pe_vn_row[ah*COLS+aw] <= pe_addr[ADDR_BITS-1:2];
            pe_lane[ah*COLS+aw]   <= pe_addr[1:0];
            pe_ok[ah*COLS+aw]     <= row_ok & (map_col[aw].quot < lay_f1[stat_set]);
          end
        end
      end
    end
  end

  // Fill passes, one per distinct VN row
  logic [PES-1:0] fill_pending;
  logic           pass_active;
  logic           pass_read;
  logic [VN_ROW_BITS-1:0] pass_row;
  logic [PES-1:0] pass_match;
  logic [PES-1:0] pass_zero;
  logic [2:0]     pass_elem;
  logic           pass_last;
  logic           pass_load;
  logic           select_read;
  logic [VN_ROW_BITS-1:0] select_row;
  logic [PES-1:0] select_match;
  logic [PES-1:0] select_zero;

  always_comb begin
    select_read = 1'b0;
    select_row  = '0;
    for (int pe = PES - 1; pe >= 0; pe--) begin
      if (fill_pending[pe] & pe_ok[pe]) begin
        select_read = 1'b1;
        select_row  = pe_vn_row[pe];
      end
    end
    for (int pe = 0; pe < PES; pe++) begin
      select_match[pe] = fill_pending[pe] & pe_ok[pe] & (pe_vn_row[pe] == select_row);
      select_zero[pe]  = fill_pending[pe] & ~pe_ok[pe];
    end
  end

  assign pass_last = pass_active & (pass_elem == LAST_ROW);
  assign pass_load = (map_state == MAP_FILL) & (!pass_active | pass_last) & (fill_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (map_state == MAP_FILL) begin
      if (pass_load) begin
        pass_active <= 1'b1;
      end else if (pass_last) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_state == MAP_ROWS) begin
      fill_pending <= '1;
    end else if (pass_load) begin
      fill_pending <= fill_pending & ~(select_match | select_zero);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_load) begin
      pass_read  <= select_read;
      pass_row   <= select_row;
      pass_match <= select_match;
      pass_zero  <= select_zero;
      pass_elem  <= 3'd0;
    end else if (pass_active) begin
      pass_elem <= pass_elem + 3'd1;
    end
  end

  // Mapping state. The fill is reported done with its last read, four cycles
  // before the last shadow write lands. That is safe because a streaming
  // descriptor needs longer than that for its own precompute before the swap
  // element can reach the array.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_state  <= MAP_IDLE;
      map_feed   <= 3'd0;
      map_row    <= 3'd0;
    end else begin
      case (map_state)
        MAP_IDLE: begin
          if (map_start) map_state <= (stat_layout_busy | split_front) ? MAP_WAIT : MAP_FEED;
          map_feed <= 3'd0;
        end
        MAP_WAIT: begin
          if (!stat_layout_busy && !split_front) map_state <= MAP_FEED;
        end
        MAP_FEED: begin
          map_feed <= (map_feed == map_gc - 3'd1) ? 3'd4 : map_feed + 3'd1;
          if (map_feed == 3'd5) map_state <= MAP_COLLECT;
        end
        MAP_COLLECT: begin
          if (map_r0_arrive) map_state <= MAP_ROWS;
          map_row <= map_r0_arrive ? 3'd1 : 3'd0;
        end
        MAP_ROWS: begin
          map_row <= map_row + 3'd1;
          if (map_row == LAST_ROW) map_state <= MAP_FILL;
        end
        MAP_FILL: begin
          if (!pass_load && (!pass_active || pass_last)) map_state <= MAP_READY;
        end
        MAP_READY: begin
          if (swap_taken) map_state <= MAP_FLIGHT;
        end
        MAP_FLIGHT: begin
          if (swap_passed) map_state <= MAP_IDLE;
        end
        default: map_state <= MAP_IDLE;
      endcase
    end
  end

  // Only a W or I layout change can move the stationary VNs
  assign stat_layout_busy = layout_busy & !layout_target[1];

  assign map_filling = (map_state != MAP_IDLE) & (map_state != MAP_READY) & (map_state != MAP_FLIGHT);
  assign map_idle    = (map_state == MAP_IDLE) | ((map_state == MAP_FLIGHT) & swap_passed);

  // Stationary read and fill controls, aligned with the read data two cycles on
  logic [PES-1:0] fill_en_q  [2];
  logic [PES-1:0] fill_zero_q [2];
  logic [2:0]     fill_elem_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrd_en       <= 1'b0;
      fill_en_q[0] <= '0;
      fill_en_q[1] <= '0;
      fill_en      <= '0;
    end else begin
      wrd_en       <= pass_active & pass_read;
      fill_en_q[0] <= pass_active ? (pass_match | pass_zero) : '0;
      fill_en_q[1] <= fill_en_q[0];
      fill_en      <= fill_en_q[1];
    end
  end

  always_ff @(posedge clk) begin
    wrd_bank       <= map_bank;
    wrd_addr       <= buffer_row(pass_row, pass_elem);
    fill_zero_q[0] <= pass_zero;
    fill_zero_q[1] <= fill_zero_q[0];
    fill_zero      <= fill_zero_q[1];
    fill_elem_q[0] <= pass_elem;
    fill_elem_q[1] <= fill_elem_q[0];
    fill_elem      <= fill_elem_q[1];
  end

  assign fill_lane = pe_lane;

  assign stat_bank_busy[0] = map_filling & !map_bank;
  assign stat_bank_busy[1] = map_filling & map_bank;

  // ==========================================================================
  // Stream engine front
  // ==========================================================================
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_FEED,
    FRONT_COLLECT,
    FRONT_RUN
  } front_state_t;

  front_state_t front_state;

  // Streaming descriptor with a copy of the mapping it runs against
  logic       stream_clk;
  logic       es_df;
  logic [7:0] es_m0;
  logic [7:0] es_sm;
  logic [7:0] es_last_step;
  logic       es_bank;
  logic       es_half;
  logic       es_swap;
  logic [2:0] es_gr;
  logic [2:0] es_gc;
  logic [7:0] es_r0;
  logic [7:0] es_c0;
  logic [7:0] es_sr;
  logic [7:0] es_sc;

  assign swap_taken = stream_start & (map_state == MAP_READY);

  kmte_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_start),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    es_df        <= desc_word[60];
    es_m0        <= desc_word[59:52];
    es_sm        <= desc_word[51:44];
    es_last_step <= desc_word[43:36];
    es_bank      <= desc_word[32];
    es_half      <= desc_word[31];
    es_swap      <= swap_taken;
    es_gr        <= map_gr;
    es_gc        <= map_gc;
    es_r0        <= map_r0;
    es_c0        <= map_c0;
    es_sr        <= map_sr;
    es_sc        <= map_sc;
  end

  // Streaming layout: I under weight stationary, W under input stationary
  logic [1:0] str_set;

  assign str_set = es_df ? LAYOUT_I : LAYOUT_W;

  // Precompute feeds
  logic [2:0]  front_feed;
  logic        front_gen_valid;
  logic [3:0]  front_gen_tag;
  logic [9:0]  front_gen_index;
  logic [2:0]  front_gen_radix;
  logic [ADDR_BITS-1:0] front_gen_stride_quot;
  logic [ADDR_BITS-1:0] front_gen_stride_rem;
  logic        front_res_valid;
  logic [3:0]  front_res_tag;
  digit_t      front_res;

  // Offset (aw % Gr) / Gc of the streaming row index per column
  logic [1:0] es_offset [4];
  logic [1:0] es_last_offset;

  assign es_last_offset = es_offset[2'(es_gr - 3'd1)];

  always_comb begin
    for (int aw = 0; aw < COLS; aw++) begin
      case (es_gc)
        3'd2:    es_offset[aw] = column_mod(aw, es_gr) >> 1;
        3'd3:    es_offset[aw] = (column_mod(aw, es_gr) == 2'd3) ? 2'd1 : 2'd0;
        3'd4:    es_offset[aw] = 2'd0;
        default: es_offset[aw] = column_mod(aw, es_gr);
      endcase
    end
  end

  always_comb begin
    front_gen_valid       = front_state == FRONT_FEED;
    front_gen_tag         = {1'b0, front_feed};
    front_gen_radix       = lay_f0[str_set];
    front_gen_stride_quot = lay_stride1[str_set];
    front_gen_stride_rem  = lay_stride0[str_set];
    case (front_feed)
      3'd4:    front_gen_index = 10'(es_r0);
      3'd5:    front_gen_index = 10'(es_sm);
      default: front_gen_index = 10'(es_m0) + 10'(front_feed);
    endcase
    if (front_feed == 3'd4) begin
      front_gen_radix       = 3'd1;
      front_gen_stride_quot = lay_strider[str_set];
      front_gen_stride_rem  = '0;
    end
  end

  // One splitter serves both engines. The mapping engine feeds it only while
  // the front is not feeding, which costs nothing in steady streaming because
  // a mapping starts after the last swap has passed, when the front runs.
  logic       split_res_valid;
  logic [3:0] split_res_tag;
  digit_t     split_res;

  assign split_front = front_state == FRONT_FEED;

  kmte_addr_gen #(
    .ADDR_BITS (ADDR_BITS)
  ) u_split_addr_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (split_front ? front_gen_valid : map_gen_valid),
    .in_tag         (split_front ? front_gen_tag : map_gen_tag),
    .in_index       (split_front ? front_gen_index : map_gen_index),
    .in_radix       (split_front ? front_gen_radix : map_gen_radix),
    .in_stride_quot (split_front ? front_gen_stride_quot : map_gen_stride_quot),
    .in_stride_rem  (split_front ? front_gen_stride_rem : map_gen_stride_rem),
    .out_valid      (split_res_valid),
    .out_tag        (split_res_tag),
    .out_quot       (split_res.quot),
    .out_rem        (split_res.rem),
    .out_addr       (split_res.addr)
  );

  // Mapping results carry tag bit 3
  assign map_res_valid   = split_res_valid & split_res_tag[3];
  assign map_res_tag     = {1'b0, split_res_tag[2:0]};
  assign map_res         = split_res;
  assign front_res_valid = split_res_valid & !split_res_tag[3];
  assign front_res_tag   = split_res_tag;
  assign front_res       = split_res;

  // Feeds: the distinct column bases m0 + (aw % Gr) / Gc, r0, then sm. The
  // first step is formed in the cycle r0 arrives, from the result itself, and
  // the columns advance by sm when it arrives a cycle later.
  digit_t     front_col [4];
  digit_t     front_step;
  logic [ADDR_BITS-1:0] front_col_jaddr [4];
  logic [3:0] front_col_jok;
  logic       front_r0_arrive;
  logic [ADDR_BITS-1:0] first_jaddr [4];
  logic [3:0] first_jok;

  assign front_r0_arrive = front_res_valid & (front_res_tag == 4'd4);

  always_comb begin
    for (int aw = 0; aw < COLS; aw++) begin
      logic [1:0] group;
      logic [8:0] j_index;
      group           = column_div(aw, es_gr);
      j_index         = 9'(es_r0) + 9'(group);
      first_jaddr[aw] = front_res.addr + stride_times(group, lay_strider[str_set]);
      first_jok[aw]   = j_index < lay_fr[str_set];
    end
  end

  // Step registers: VN row, lane and existence of each column VN
  logic [VN_ROW_BITS-1:0] step_row  [4];
  logic [1:0] step_lane [4];
  logic [3:0] step_ok;
  logic [3:0] elem_pending;
  logic       elem_first_read;
  logic [2:0] front_elem;
  logic [7:0] front_t;
  logic       step_load;
  logic [3:0] next_ok;
  logic [ADDR_BITS-1:0] next_addr [4];

  always_comb begin
    for (int aw = 0; aw < COLS; aw++) begin
      logic [ADDR_BITS-1:0] jaddr;
      logic                 jok;
      jaddr         = front_r0_arrive ? first_jaddr[aw] : front_col_jaddr[aw];
      jok           = front_r0_arrive ? first_jok[aw] : front_col_jok[aw];
      next_addr[aw] = jaddr + front_col[aw].addr;
      next_ok[aw]   = jok & (front_col[aw].quot < lay_f1[str_set]);
    end
  end

  always_ff @(posedge clk) begin
    for (int aw = 0; aw < COLS; aw++) begin
      if (front_res_valid && front_res_tag == 4'(es_offset[aw])) begin
        front_col[aw] <= front_res;
      end
    end
    if (front_res_valid && front_res_tag == 4'd5) begin
      front_step <= front_res;
      for (int aw = 0; aw < COLS; aw++) begin
        front_col[aw] <= digit_step(front_col[aw], front_res, lay_f0[str_set], lay_fix[str_set]);
      end
    end else if (step_load && !front_r0_arrive) begin
      for (int aw = 0; aw < COLS; aw++) begin
        front_col[aw] <= digit_step(front_col[aw], front_step, lay_f0[str_set], lay_fix[str_set]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_r0_arrive) begin
      front_col_jaddr <= first_jaddr;
      front_col_jok   <= first_jok;
    end
  end

  // Element reads: one per distinct VN row among the columns still waiting
  logic       issue_ok;
  logic       issue;
  logic       elem_has_read;
  logic [VN_ROW_BITS-1:0] elem_row;
  logic [3:0] elem_match;
  logic [3:0] elem_rest;
  logic       elem_done;
  logic       step_done;
  logic       front_done;

  always_comb begin
    elem_has_read = 1'b0;
    elem_row      = '0;
    for (int aw = COLS - 1; aw >= 0; aw--) begin
      if (elem_pending[aw]) begin
        elem_has_read = 1'b1;
        elem_row      = step_row[aw];
      end
    end
    for (int aw = 0; aw < COLS; aw++) begin
      elem_match[aw] = elem_pending[aw] & (step_row[aw] == elem_row);
    end
    elem_rest = elem_pending & ~elem_match;
  end

  assign issue      = (front_state == FRONT_RUN) & issue_ok;
  assign elem_done  = elem_rest == 4'd0;
  assign step_done  = elem_done & (front_elem == LAST_ROW);
  assign front_done = step_done & (front_t == es_last_step);
  assign step_load  = ((front_state == FRONT_COLLECT) & front_r0_arrive) | (issue & step_done & !front_done);

  always_ff @(posedge clk) begin
    if (step_load) begin
      for (int aw = 0; aw < COLS; aw++) begin
        step_row[aw]  <= next_addr[aw][ADDR_BITS-1:2];
        step_lane[aw] <= next_addr[aw][1:0];
      end
      step_ok <= next_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      front_feed  <= 3'd0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (stream_start) begin
            front_state <= FRONT_FEED;
            front_feed  <= 3'd0;
          end
        end
        FRONT_FEED: begin
          front_feed <= (front_feed == 3'(es_last_offset)) ? 3'd4 : front_feed + 3'd1;
          if (front_feed == 3'd5) front_state <= FRONT_COLLECT;
        end
        FRONT_COLLECT: begin
          if (front_r0_arrive) front_state <= FRONT_RUN;
        end
        FRONT_RUN: begin
          if (issue && front_done) front_state <= FRONT_IDLE;
        end
        default: front_state <= FRONT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      elem_pending    <= next_ok;
      elem_first_read <= 1'b1;
      front_elem      <= 3'd0;
      front_t         <= (front_state == FRONT_COLLECT) ? 8'd0 : front_t + 8'd1;
    end else if (issue) begin
      if (elem_done) begin
        elem_pending    <= step_ok;
        elem_first_read <= 1'b1;
        front_elem      <= front_elem + 3'd1;
      end else begin
        elem_pending    <= elem_rest;
        elem_first_read <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Streaming read pipeline and capture skid
  // ==========================================================================
  typedef struct packed {
    logic [3:0] cap_en;
    logic [7:0] cap_lane;
    logic [3:0] cap_zero;
    logic       advance;
    logic       first;
    logic       swap;
  } capture_t;

  capture_t issue_ctrl;
  logic     read_valid [3];
  capture_t read_ctrl  [3];

  always_comb begin
    issue_ctrl.cap_en   = elem_match | (elem_first_read ? ~step_ok : 4'd0);
    issue_ctrl.cap_zero = ~step_ok;
    issue_ctrl.cap_lane = {step_lane[3], step_lane[2], step_lane[1], step_lane[0]};
    issue_ctrl.advance  = elem_done;
    issue_ctrl.first    = front_elem == 3'd0;
    issue_ctrl.swap     = (front_elem == 3'd0) & (front_t == 8'd0) & es_swap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srd_en        <= 1'b0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      srd_en        <= issue & elem_has_read;
      read_valid[0] <= issue;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    srd_bank     <= es_bank;
    srd_addr     <= buffer_row(elem_row, front_elem);
    read_ctrl[0] <= issue_ctrl;
    read_ctrl[1] <= read_ctrl[0];
    read_ctrl[2] <= read_ctrl[1];
  end

  // Read data cannot be held in the buffer, so data that lands during a hold
  // waits here and the front stops issuing until every read in flight has a slot.
  logic [31:0] skid_data [SKID_DEPTH];
  capture_t    skid_ctrl [SKID_DEPTH];
  logic [2:0]  skid_count;
  logic [2:0]  occupancy;
  logic        arrive;
  logic        deliver;
  logic        bypass;
  logic [31:0] deliver_data;
  capture_t    deliver_ctrl;

  assign arrive    = read_valid[2];
  assign deliver   = !hold & ((skid_count != 3'd0) | arrive);
  assign bypass    = arrive & (skid_count == 3'd0) & deliver;
  assign occupancy = skid_count + 3'(read_valid[0]) + 3'(read_valid[1]) + 3'(read_valid[2]);
  assign issue_ok  = !hold & (occupancy < 3'(SKID_DEPTH));

  assign deliver_data = (skid_count != 3'd0) ? skid_data[0] : srd_data;
  assign deliver_ctrl = (skid_count != 3'd0) ? skid_ctrl[0] : read_ctrl[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
    end else begin
      skid_count <= skid_count + 3'(arrive & !bypass) - 3'(deliver & !bypass);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
      logic [2:0] fill_slot;
      fill_slot = (deliver & !bypass) ? skid_count - 3'd1 : skid_count;
      if (deliver & !bypass & (slot < SKID_DEPTH - 1)) begin
        skid_data[slot] <= skid_data[slot + 1];
        skid_ctrl[slot] <= skid_ctrl[slot + 1];
      end
      if (arrive & !bypass & (fill_slot == 3'(slot))) begin
        skid_data[slot] <= srd_data;
        skid_ctrl[slot] <= read_ctrl[2];
      end
    end
  end

  // The column heads load the staged bytes on the release edge, so an element
  // is released the cycle after its last capture and never during a hold.
  logic release_pending;
  logic release_first;
  logic release_swap;

  always_comb begin
    cap_data = deliver_data;
    cap_en   = deliver ? deliver_ctrl.cap_en : 4'd0;
    cap_zero = deliver_ctrl.cap_zero;
    for (int aw = 0; aw < COLS; aw++) begin
      cap_lane[aw] = deliver_ctrl.cap_lane[2*aw +: 2];
    end
  end

  assign head_advance = release_pending & !hold;
  assign head_first   = release_first;
  assign head_swap    = release_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= (deliver & deliver_ctrl.advance) | (release_pending & hold);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_swap  <= 1'b0;
    end else if (deliver & deliver_ctrl.advance) begin
      release_first <= deliver_ctrl.first;
      release_swap  <= deliver_ctrl.swap;
    end
  end

  // The swap element reaches PE row r on the (r+1)th unheld cycle after its
  // release, so the shadow sets are free after ROWS unheld cycles.
  logic       swap_moving;
  logic [2:0] swap_count;

  assign swap_passed = swap_moving & (swap_count == 3'd1) & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_moving <= 1'b0;
      swap_count  <= 3'd0;
    end else if (head_advance && head_swap) begin
      swap_moving <= 1'b1;
      swap_count  <= 3'(ROWS);
    end else if (swap_moving && !hold) begin
      swap_count  <= swap_count - 3'd1;
      swap_moving <= swap_count != 3'd1;
    end
  end

  assign stream_bank_busy[0] = (front_state != FRONT_IDLE) & !es_bank;
  assign stream_bank_busy[1] = (front_state != FRONT_IDLE) & es_bank;

  // ==========================================================================
  // Output walker
  // ==========================================================================

  // The row part follows the stationary index c and the step part the
  // streaming index m. Under weight stationary c is q and m is p, under
  // input stationary the reverse.
  typedef struct packed {
    logic [2:0] row_radix;
    logic [ADDR_BITS-1:0] row_stride_quot;
    logic [ADDR_BITS-1:0] row_stride_rem;
    logic [ADDR_BITS-1:0] row_fix;
    logic [8:0] row_limit;
    logic [2:0] step_radix;
    logic [ADDR_BITS-1:0] step_stride_quot;
    logic [ADDR_BITS-1:0] step_stride_rem;
    logic [ADDR_BITS-1:0] step_fix;
    logic [8:0] step_limit;
  } out_param_t;

  function automatic out_param_t out_params(input logic df, input logic [2:0] f0, input logic [8:0] f1,
                                            input logic [8:0] fr, input logic [ADDR_BITS-1:0] stride0,
                                            input logic [ADDR_BITS-1:0] stride1, input logic [ADDR_BITS-1:0] strider,
                                            input logic [ADDR_BITS-1:0] fix);
    out_param_t param;
    if (df) begin
      param.row_radix        = ROWS_RADIX;
      param.row_stride_quot  = strider;
      param.row_stride_rem   = '0;
      param.row_fix          = strider;
      param.row_limit        = fr;
      param.step_radix       = f0;
      param.step_stride_quot = stride1;
      param.step_stride_rem  = stride0;
      param.step_fix         = fix;
      param.step_limit       = f1;
    end else begin
      param.row_radix        = f0;
      param.row_stride_quot  = stride1;
      param.row_stride_rem   = stride0;
      param.row_fix          = fix;
      param.row_limit        = f1;
      param.step_radix       = ROWS_RADIX;
      param.step_stride_quot = strider;
      param.step_stride_rem  = '0;
      param.step_fix         = strider;
      param.step_limit       = fr;
    end
    return param;
  endfunction

  // Precompute of the next streaming descriptor's outputs
  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_FEED,
    PREP_COLLECT,
    PREP_DONE
  } prep_state_t;

  prep_state_t prep_state;
  logic        job_pending;
  logic        prep_valid;
  logic [9:0]  prep_index;
  logic        prep_row_part;
  logic        prep_res_valid;
  logic [3:0]  prep_res_tag;
  digit_t      prep_res;
  logic [3:0]  prep_feed;
  logic        prep_df;
  logic        prep_half;
  logic [7:0]  prep_last_step;
  logic [2:0]  prep_gc;
  logic [1:0]  prep_offset [4];
  logic [1:0]  prep_set;
  // verilator lint_off UNUSEDSIGNAL
  out_param_t  prep_param;
  // verilator lint_on UNUSEDSIGNAL
  logic        prep_start;
  logic        walk_take;

  assign prep_start = (prep_state == PREP_IDLE) & job_pending;
  assign prep_set   = {1'b1, es_half};
  assign prep_param = out_params(es_df, lay_f0[prep_set], lay_f1[prep_set], lay_fr[prep_set],
                                 lay_stride0[prep_set], lay_stride1[prep_set], lay_strider[prep_set],
                                 lay_fix[prep_set]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
      prep_feed  <= 4'd0;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (prep_start) begin
            prep_state <= PREP_FEED;
            prep_feed  <= 4'd0;
          end
        end
        PREP_FEED: begin
          if (prep_feed == 4'(es_gc) - 4'd1) begin
            prep_feed <= 4'd4;
          end else if (prep_feed == 4'(es_last_offset) + 4'd5) begin
            prep_feed <= 4'd9;
          end else begin
            prep_feed <= prep_feed + 4'd1;
          end
          if (prep_feed == 4'd9) prep_state <= PREP_COLLECT;
        end
        PREP_COLLECT: begin
          if (prep_res_valid && prep_res_tag == 4'd9) prep_state <= PREP_DONE;
        end
        PREP_DONE: begin
          if (walk_take) prep_state <= PREP_IDLE;
        end
        default: prep_state <= PREP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      prep_df        <= es_df;
      prep_half      <= es_half;
      prep_last_step <= es_last_step;
      prep_gc        <= es_gc;
      prep_offset    <= es_offset;
    end
  end

  // Job slot: the streaming registers are read until the last feed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
    end else if (stream_start) begin
      job_pending <= 1'b1;
    end else if (prep_state == PREP_FEED && prep_feed == 4'd9) begin
      job_pending <= 1'b0;
    end
  end

  // Row part (c bases and sr) first, then step part (m bases and sm), each
  // base only for the distinct column offsets
  assign prep_valid    = prep_state == PREP_FEED;
  assign prep_row_part = prep_feed < 4'd5;

  always_comb begin
    case (prep_feed)
      4'd0:    prep_index = 10'(es_c0);
      4'd1:    prep_index = 10'(es_c0) + 10'(es_sc);
      4'd2:    prep_index = 10'(es_c0) + (10'(es_sc) << 1);
      4'd3:    prep_index = 10'(es_c0) + 10'(es_sc) + (10'(es_sc) << 1);
      4'd4:    prep_index = 10'(es_sr);
      4'd9:    prep_index = 10'(es_sm);
      default: prep_index = 10'(es_m0) + 10'(prep_feed - 4'd5);
    endcase
  end

  kmte_addr_gen #(
    .ADDR_BITS (ADDR_BITS)
  ) u_prep_addr_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (prep_valid),
    .in_tag         (prep_feed),
    .in_index       (prep_index),
    .in_radix       (prep_row_part ? prep_param.row_radix : prep_param.step_radix),
    .in_stride_quot (prep_row_part ? prep_param.row_stride_quot : prep_param.step_stride_quot),
    .in_stride_rem  (prep_row_part ? prep_param.row_stride_rem : prep_param.step_stride_rem),
    .out_valid      (prep_res_valid),
    .out_tag        (prep_res_tag),
    .out_quot       (prep_res.quot),
    .out_rem        (prep_res.rem),
    .out_addr       (prep_res.addr)
  );

  digit_t prep_row_base [4];
  digit_t prep_row_step;
  digit_t prep_step_base [4];
  digit_t prep_step_step;

  always_ff @(posedge clk) begin
    if (prep_res_valid) begin
      case (prep_res_tag)
        4'd0, 4'd1, 4'd2, 4'd3: prep_row_base[prep_res_tag[1:0]] <= prep_res;
        4'd4:                   prep_row_step <= prep_res;
        4'd5, 4'd6, 4'd7, 4'd8: prep_step_base[2'(prep_res_tag - 4'd5)] <= prep_res;
        default:                prep_step_step <= prep_res;
      endcase
    end
  end

  // Walk over finish events (t, ah) in the order the array produces them
  logic       walk_active;
  logic       walk_df;
  logic       walk_half;
  logic [7:0] walk_last_step;
  logic [1:0] walk_set;
  // verilator lint_off UNUSEDSIGNAL
  out_param_t walk_param;
  // verilator lint_on UNUSEDSIGNAL
  digit_t     walk_row [4];
  digit_t     walk_col_base [4];
  digit_t     walk_step [4];
  digit_t     walk_row_step;
  digit_t     walk_step_step;
  logic [2:0] walk_ah;
  logic [7:0] walk_t;
  logic       walk_emit;
  logic       walk_last;
  logic       event_room;

  assign walk_set   = {1'b1, walk_half};
  assign walk_param = out_params(walk_df, lay_f0[walk_set], lay_f1[walk_set], lay_fr[walk_set],
                                 lay_stride0[walk_set], lay_stride1[walk_set], lay_strider[walk_set],
                                 lay_fix[walk_set]);

  assign walk_emit = walk_active & event_room;
  assign walk_last = (walk_ah == LAST_ROW) & (walk_t == walk_last_step);
  assign walk_take = (prep_state == PREP_DONE) & (!walk_active | (walk_emit & walk_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (walk_take) begin
      walk_active <= 1'b1;
    end else if (walk_emit && walk_last) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_df        <= prep_df;
      walk_half      <= prep_half;
      walk_last_step <= prep_last_step;
      walk_row_step  <= prep_row_step;
      walk_step_step <= prep_step_step;
      for (int aw = 0; aw < COLS; aw++) begin
        walk_row[aw]      <= prep_row_base[column_mod(aw, prep_gc)];
        walk_col_base[aw] <= prep_row_base[column_mod(aw, prep_gc)];
        walk_step[aw]     <= prep_step_base[prep_offset[aw]];
      end
      walk_ah <= 3'd0;
      walk_t  <= 8'd0;
    end else if (walk_emit) begin
      if (walk_ah == LAST_ROW) begin
        for (int aw = 0; aw < COLS; aw++) begin
          walk_row[aw]  <= walk_col_base[aw];
          walk_step[aw] <= digit_step(walk_step[aw], walk_step_step, walk_param.step_radix, walk_param.step_fix);
        end
        walk_ah <= 3'd0;
        walk_t  <= walk_t + 8'd1;
      end else begin
        for (int aw = 0; aw < COLS; aw++) begin
          walk_row[aw] <= digit_step(walk_row[aw], walk_row_step, walk_param.row_radix, walk_param.row_fix);
        end
        walk_ah <= walk_ah + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Event stage A: output index of every column
  // ==========================================================================
  logic       event_a_valid;
  logic [3:0] event_a_ok;
  logic [7:0] event_a_vn [4];
  logic [2:0] event_a_elem [4];
  logic       event_a_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_a_valid <= 1'b0;
    end else begin
      event_a_valid <= walk_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_emit) begin
      for (int aw = 0; aw < COLS; aw++) begin
        logic [7:0] out_index;
        out_index          = 8'(walk_row[aw].addr + walk_step[aw].addr);
        event_a_vn[aw]     <= out_index;
        event_a_elem[aw]   <= walk_df ? walk_row[aw].rem : walk_step[aw].rem;
        event_a_ok[aw]     <= (walk_row[aw].quot < walk_param.row_limit) & (walk_step[aw].quot < walk_param.step_limit);
      end
      event_a_half <= walk_half;
    end
  end

  // ==========================================================================
  // Event stage B: grouping, bank passes and sum addresses
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  ok;
    logic [7:0]  leader;
    logic [7:0]  bank;
    logic [31:0] addr;
    logic [7:0]  pass;
    logic [1:0]  last_pass;
    logic        half;
    logic [11:0] first_route;
  } event_t;

  // Switch settings for one pass of an event. The two first-stage choices are
  // tried in parallel and the first that routes every group is used.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [12:0] route_pass(input event_t entry, input logic [1:0] pass);
  // verilator lint_on UNUSEDSIGNAL
    logic       member      [4];
    logic [1:0] member_gid  [4];
    logic [1:0] member_lane [4];
    logic [11:0] route_mode [4];
    logic [3:0]  route_ok;
    logic [11:0] chosen;
    for (int aw = 0; aw < COLS; aw++) begin
      member_gid[aw]  = entry.leader[2*aw +: 2];
      member_lane[aw] = entry.bank[2*aw +: 2];
      member[aw]      = entry.ok[aw] & (entry.pass[2*aw +: 2] == pass);
    end
    for (int choice = 0; choice < 4; choice++) begin
      logic       upper_swap;
      logic       lower_swap;
      logic       slot_valid [2][2];
      logic [1:0] slot_gid   [2][2];
      logic [1:0] slot_lane  [2][2];
      logic       half_valid [2][2];
      logic [1:0] half_gid   [2][2];
      logic [1:0] half_lane  [2][2];
      logic [1:0] mode       [6];
      upper_swap       = choice[0];
      lower_swap       = choice[1];
      route_ok[choice] = 1'b1;
      for (int side = 0; side < 2; side++) begin
        logic       flip;
        flip = (side == 0) ? upper_swap : lower_swap;
        if (member[2*side] && member[2*side+1] && member_gid[2*side] == member_gid[2*side+1]) begin
          mode[side]                   = flip ? MODE_ADD_RIGHT : MODE_ADD_LEFT;
          slot_valid[side][flip]       = 1'b1;
          slot_gid[side][flip]         = member_gid[2*side];
          slot_lane[side][flip]        = member_lane[2*side];
          slot_valid[side][!flip]      = 1'b0;
          slot_gid[side][!flip]        = 2'd0;
          slot_lane[side][!flip]       = 2'd0;
        end else begin
          mode[side]                   = flip ? MODE_SWAP : MODE_PASS;
          slot_valid[side][flip]       = member[2*side];
          slot_gid[side][flip]         = member_gid[2*side];
          slot_lane[side][flip]        = member_lane[2*side];
          slot_valid[side][!flip]      = member[2*side+1];
          slot_gid[side][!flip]        = member_gid[2*side+1];
          slot_lane[side][!flip]       = member_lane[2*side+1];
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        logic upper_valid;
        logic lower_valid;
        logic upper_half;
        logic lower_half;
        upper_valid = slot_valid[0][slot];
        lower_valid = slot_valid[1][slot];
        upper_half  = slot_lane[0][slot][1];
        lower_half  = slot_lane[1][slot][1];
        half_valid[0][slot] = 1'b0;
        half_valid[1][slot] = 1'b0;
        half_gid[0][slot]   = 2'd0;
        half_gid[1][slot]   = 2'd0;
        half_lane[0][slot]  = 2'd0;
        half_lane[1][slot]  = 2'd0;
        if (upper_valid && lower_valid && slot_gid[0][slot] == slot_gid[1][slot]) begin
          mode[2 + slot]                  = upper_half ? MODE_ADD_RIGHT : MODE_ADD_LEFT;
          half_valid[upper_half][slot]    = 1'b1;
          half_gid[upper_half][slot]      = slot_gid[0][slot];
          half_lane[upper_half][slot]     = slot_lane[0][slot];
        end else if (upper_valid || lower_valid) begin
          if (upper_valid && lower_valid && upper_half == lower_half) begin
            route_ok[choice] = 1'b0;
          end
          if (upper_valid) begin
            mode[2 + slot] = upper_half ? MODE_SWAP : MODE_PASS;
          end else begin
            mode[2 + slot] = lower_half ? MODE_PASS : MODE_SWAP;
          end
          if (upper_valid) begin
            half_valid[upper_half][slot] = 1'b1;
            half_gid[upper_half][slot]   = slot_gid[0][slot];
            half_lane[upper_half][slot]  = slot_lane[0][slot];
          end
          if (lower_valid) begin
            half_valid[lower_half][slot] = 1'b1;
            half_gid[lower_half][slot]   = slot_gid[1][slot];
            half_lane[lower_half][slot]  = slot_lane[1][slot];
          end
        end else begin
          mode[2 + slot] = MODE_PASS;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (half_valid[side][0] && half_valid[side][1] && half_gid[side][0] == half_gid[side][1]) begin
          mode[4 + side] = half_lane[side][0][0] ? MODE_ADD_RIGHT : MODE_ADD_LEFT;
        end else if (half_valid[side][0]) begin
          mode[4 + side] = half_lane[side][0][0] ? MODE_SWAP : MODE_PASS;
        end else if (half_valid[side][1]) begin
          mode[4 + side] = half_lane[side][1][0] ? MODE_PASS : MODE_SWAP;
        end else begin
          mode[4 + side] = MODE_PASS;
        end
      end
      route_mode[choice] = {mode[5], mode[4], mode[3], mode[2], mode[1], mode[0]};
    end
    chosen = route_mode[3];
    for (int choice = 2; choice >= 0; choice--) begin
      if (route_ok[choice]) begin
        chosen = route_mode[choice];
      end
    end
    return {route_ok != 4'd0, chosen};
  endfunction

  event_t event_b;

  always_comb begin
    logic [3:0] is_leader;
    logic [1:0] max_pass;
    logic [1:0] group_pass [4];
    event_b   = '0;
    is_leader = 4'd0;
    max_pass  = 2'd0;
    for (int aw = 0; aw < COLS; aw++) begin
      logic [1:0] lead;
      logic [6:0] offset;
      lead = 2'(aw);
      for (int other = COLS - 1; other >= 0; other--) begin
        if (other < aw && event_a_ok[other] &&
            event_a_vn[other] == event_a_vn[aw] && event_a_elem[other] == event_a_elem[aw]) begin
          lead = 2'(other);
        end
      end
      offset                    = 7'(event_a_vn[aw][7:2]) * 7'(ROWS) + 7'(event_a_elem[aw]);
      event_b.leader[2*aw +: 2] = lead;
      event_b.bank[2*aw +: 2]   = event_a_vn[aw][1:0];
      event_b.addr[8*aw +: 8]   = {event_a_half, offset};
      is_leader[aw]             = event_a_ok[aw] & (lead == 2'(aw));
    end
    for (int aw = 0; aw < COLS; aw++) begin
      logic [1:0] count;
      count = 2'd0;
      for (int other = 0; other < COLS; other++) begin
        if (other < aw && is_leader[other] && event_a_vn[other][1:0] == event_a_vn[aw][1:0]) begin
          count = count + 2'd1;
        end
      end
      group_pass[aw] = count;
      if (is_leader[aw] && count > max_pass) begin
        max_pass = count;
      end
    end
    for (int aw = 0; aw < COLS; aw++) begin
      event_b.pass[2*aw +: 2] = group_pass[event_b.leader[2*aw +: 2]];
    end
    event_b.ok        = event_a_ok;
    event_b.last_pass = max_pass;
    event_b.half      = event_a_half;
  end

  // Event stage C: switch settings of the first pass
  logic        event_c_valid;
  event_t      event_c;
  event_t      event_push;
  logic [12:0] first_route;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_c_valid <= 1'b0;
    end else begin
      event_c_valid <= event_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_a_valid) begin
      event_c <= event_b;
    end
  end

  always_comb begin
    first_route            = route_pass(event_c, 2'd0);
    event_push             = event_c;
    event_push.first_route = first_route[11:0];
  end

  // Event queue ahead of the array, head at entry 0
  event_t     event_queue [EVENT_DEPTH];
  logic [2:0] event_count;
  logic       event_pop;
  event_t     event_now;

  assign event_room = (event_count + 3'(event_a_valid) + 3'(event_c_valid)) < 3'(EVENT_DEPTH);
  assign event_now  = event_queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= 3'd0;
    end else begin
      event_count <= event_count + 3'(event_c_valid) - 3'(event_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVENT_DEPTH; entry++) begin
      logic [2:0] fill_entry;
      fill_entry = event_count - 3'(event_pop);
      if (event_pop && entry < EVENT_DEPTH - 1) begin
        event_queue[entry] <= event_queue[entry + 1];
      end
      if (event_c_valid && fill_entry == 3'(entry)) begin
        event_queue[entry] <= event_push;
      end
    end
  end

  // ==========================================================================
  // Event consumption, bank collision passes and hold
  // ==========================================================================
  logic [1:0] pass_count;
  logic       event_ready;
  logic       take;
  logic [3:0] lane_valid;
  logic [7:0] lane_addr [4];

  assign event_ready = event_count != 3'd0;
  assign take        = row_valid & event_ready;
  assign hold        = row_valid & (!event_ready | (pass_count != event_now.last_pass));
  assign event_pop   = take & (pass_count == event_now.last_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 2'd0;
    end else if (event_pop) begin
      pass_count <= 2'd0;
    end else if (take) begin
      pass_count <= pass_count + 2'd1;
    end
  end

  // Columns whose group is sent in this pass, and the bank lanes they fill
  always_comb begin
    lane_valid = 4'd0;
    for (int lane = 0; lane < COLS; lane++) begin
      lane_addr[lane] = 8'd0;
    end
    for (int aw = 0; aw < COLS; aw++) begin
      logic [1:0] lane;
      lane = event_now.bank[2*aw +: 2];
      if (event_now.ok[aw] && event_now.leader[2*aw +: 2] == 2'(aw) && event_now.pass[2*aw +: 2] == pass_count) begin
        lane_valid[lane] = 1'b1;
        lane_addr[lane]  = event_now.addr[8*aw +: 8];
      end
    end
  end

  // The settings of the pass at the head sit in a register, so the first
  // switch stage sees only flops. The next pass of the same event is routed
  // one cycle ahead, and a new head brings its own first-pass settings.
  logic [12:0] next_route;
  logic [11:0] route_now;
  logic        head_change;
  logic [1:0]  birrd_mode [6];

  assign next_route  = route_pass(event_now, pass_count + 2'd1);
  assign head_change = event_pop | ((event_count == 3'd0) & event_c_valid);

  always_ff @(posedge clk) begin
    if (head_change) begin
      route_now <= (event_pop && event_count > 3'd1) ? event_queue[1].first_route : event_push.first_route;
    end else if (take) begin
      route_now <= next_route[11:0];
    end
  end

  always_comb begin
    for (int sw = 0; sw < 6; sw++) begin
      birrd_mode[sw] = route_now[2*sw +: 2];
    end
  end

  kmte_birrd u_birrd (
    .clk     (clk),
    .in_sum  (row_sum),
    .in_mode (birrd_mode),
    .out_sum (acc_data)
  );

  // Bank address and valid, in parallel with the switch stages
  logic [3:0] lane_valid_q [3];
  logic [7:0] lane_addr_q  [3][4];
  logic       lane_half_q  [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        lane_valid_q[stage] <= 4'd0;
      end
    end else begin
      lane_valid_q[0] <= take ? lane_valid : 4'd0;
      for (int stage = 1; stage < 3; stage++) begin
        lane_valid_q[stage] <= lane_valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_addr_q[0] <= lane_addr;
    lane_half_q[0] <= event_now.half;
    for (int stage = 1; stage < 3; stage++) begin
      lane_addr_q[stage] <= lane_addr_q[stage - 1];
      lane_half_q[stage] <= lane_half_q[stage - 1];
    end
  end

  assign acc_valid = lane_valid_q[2];
  assign acc_addr  = lane_addr_q[2];

  // ==========================================================================
  // Output clears
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_valid <= 4'd0;
    end else begin
      clr_valid <= (layout_commit && layout_target[1]) ? 4'b1111 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (layout_commit) begin
      clr_half <= layout_target[0];
      for (int bank = 0; bank < COLS; bank++) begin
        logic [8:0] covered;
        covered         = 9'(new_size) + 9'(3 - bank);
        clr_count[bank] <= 8'(covered >> 2);
      end
    end
  end

  // ==========================================================================
  // Engine flags
  // ==========================================================================
  logic pipe_busy;

  assign pipe_busy   = (lane_valid_q[0] != 4'd0) | (lane_valid_q[1] != 4'd0) | (lane_valid_q[2] != 4'd0);
  assign output_idle = !job_pending & (prep_state == PREP_IDLE) & !walk_active & !event_a_valid &
                       (event_count == 3'd0) & !event_c_valid & !pipe_busy;
  // The front counts as idle in the cycle of its last read. A new streaming
  // descriptor also waits until the walker has taken the outputs of the last
  // one, so that its own output precompute starts at once and is ready before
  // its first row finishes.
  assign stream_idle = ((front_state == FRONT_IDLE) | (issue & front_done)) & !layout_busy & !map_filling &
                       !job_pending & (prep_state == PREP_IDLE);
  assign seq_idle    = stream_idle & map_idle & output_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_busy_half <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        logic busy;
        busy = (layout_busy & (layout_target == {1'b1, half[0]})) |
               ((clr_valid != 4'd0) & (clr_half == half[0])) |
               (job_pending & (es_half == half[0])) |
               ((prep_state != PREP_IDLE) & (prep_half == half[0])) |
               (walk_active & (walk_half == half[0])) |
               (event_a_valid & (event_a_half == half[0])) |
               (event_c_valid & (event_c.half == half[0]));
        for (int entry = 0; entry < EVENT_DEPTH; entry++) begin
          if (3'(entry) < event_count && event_queue[entry].half == half[0]) begin
            busy = 1'b1;
          end
        end
        for (int stage = 0; stage < 3; stage++) begin
          if (lane_valid_q[stage] != 4'd0 && lane_half_q[stage] == half[0]) begin
            busy = 1'b1;
          end
        end
        acc_busy_half[half] <= busy;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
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

  logic [2:0] event_age;
  logic       pass_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_age <= 3'd0;
    end else if (!row_valid || event_pop) begin
      event_age <= 3'd0;
    end else if (event_age != 3'd7) begin
      event_age <= event_age + 3'd1;
    end
  end

  always_comb begin
    pass_clash = 1'b0;
    for (int aw = 0; aw < COLS; aw++) begin
      for (int other = 0; other < aw; other++) begin
        if (event_now.ok[aw] && event_now.ok[other] &&
            event_now.leader[2*aw +: 2] == 2'(aw) && event_now.leader[2*other +: 2] == 2'(other) &&
            event_now.pass[2*aw +: 2] == pass_count && event_now.pass[2*other +: 2] == pass_count &&
            event_now.bank[2*aw +: 2] == event_now.bank[2*other +: 2]) begin
          pass_clash = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   event_c_valid |-> first_route[12])
    else $error("no switch setting routes the groups of an event");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   (take && pass_count != event_now.last_pass) |-> next_route[12])
    else $error("no switch setting routes the groups of pass %0d", pass_count + 2'd1);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   take |-> !pass_clash)
    else $error("two sums sent to one bank in one pass");

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                     !(acc_valid[bank] & clr_valid[bank]))
      else $error("bank %0d input received an accumulate and a clear together", bank);
  end

  // Pass k of a row leaves the array k cycles after the row finished and
  // reaches the bank inputs 3 cycles later, so a row with four passes still
  // lands within 6 cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   row_valid |-> event_ready)
    else $error("row finished before its output addresses were ready");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   take |-> event_age == 3'(pass_count))
    else $error("row sums did not reach the bank inputs within 6 cycles");
`endif

endmodule
