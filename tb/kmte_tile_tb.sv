// ============================================================================
// kmte_tile_tb.sv : tile testbench at the tile ports
// ============================================================================

`timescale 1ns / 1ps

module kmte_tile_tb;

  import kmte_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int PES          = ROWS * COLS;
  localparam int VN_BEATS     = (ROWS + 1) / 2;
  localparam int HALF_VNS     = OVN_SLOTS_HALF;
  localparam int READY_LAG    = 4;
  localparam int RELEASE_LAG  = 6;
  localparam int IDLE_TIMEOUT = 20000;
  localparam int REFUSE_LAG   = 24;
  localparam int LOAD_SETTLE  = 16;

  localparam int SET_W = 0;
  localparam int SET_I = 1;
  localparam int SET_O = 2;

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data  = '0;
  logic [2:0]  desc_ready;
  logic        ld_valid   = 1'b0;
  logic        ld_first   = 1'b0;
  logic [63:0] ld_data    = '0;
  logic        ld_ready;
  logic        dr_valid;
  logic        dr_last;
  logic [63:0] dr_data;
  logic        dr_ready   = 1'b0;
  logic        sts_idle;
  logic        sts_error;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [1:0]  scan_in    = '0;
  logic [1:0]  scan_out;

  kmte_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .ld_valid   (ld_valid),
    .ld_first   (ld_first),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .dr_valid   (dr_valid),
    .dr_last    (dr_last),
    .dr_data    (dr_data),
    .dr_ready   (dr_ready),
    .sts_idle   (sts_idle),
    .sts_error  (sts_error),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name  = "compute";
  int unsigned seed       = 1;
  longint      max_cycles = 100000;
  real         period_ns  = 0.943;
  real         low_ns     = 0.472;
  real         high_ns    = 0.471;

  logic [31:0] random_state  = 32'h1;
  logic [31:0] ready_state   = 32'h1;
  int          ready_percent = 100;
  bit          trace         = 1'b0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle            = 0;
  bit     reset_seen       = 1'b0;
  logic   rst_q            = 1'b1;
  int     since_release    = 0;
  longint issue_cycle [3]  = '{default: -100};
  longint last_issue       = -100;
  longint last_load_beat   = -100;
  longint last_write_issue = -100;
  longint last_drain_beat  = -100;
  bit     issued_since_release = 1'b0;
  bit     refusal_expected = 1'b0;
  longint refusal_cycle    = -1;
  logic   ld_ready_q       = 1'b0;
  logic [1:0] ready_history = 2'b00;
  int     beats_checked    = 0;
  int     writes_checked   = 0;

  // Expected drain beats, with the half they belong to
  logic [63:0] expect_data [$];
  bit          expect_last [$];
  bit          expect_known [$];
  bit          expect_half [$];
  int          owed_half [2] = '{default: 0};

  // Buffer banks read since the tile was last idle, and the cycle by which
  // the last load into each bank is written at one word per cycle
  bit     bank_in_use [2][2];
  longint bank_settle [2][2];

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    int gr;
    int gc;
    int r0;
    int c0;
    int sr;
    int sc;
    bit df;
    bit bank;
  } mapping_t;

  logic [31:0] stream_buffer [2][BUF_DEPTH];
  logic [31:0] stat_buffer   [2][BUF_DEPTH];
  logic [31:0] sums          [COLS][OB_SUMS];

  int          layout_order [4];
  int          layout_f0    [4];
  int          layout_f1    [4];
  int          layout_fr    [4];

  logic [7:0]  shadow_set [PES][ROWS];
  logic [7:0]  active_set [PES][ROWS];
  mapping_t    shadow_map;
  mapping_t    active_map;
  bit          swap_pending  = 1'b0;
  bit          active_mapped = 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int draw(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  function automatic int draw_between(input int low, input int high);
    return low + draw(high - low + 1);
  endfunction

  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word[15:0]  = 16'(draw(65536));
    word[31:16] = 16'(draw(65536));
    return word;
  endfunction

  // ==========================================================================
  // Model: VN placement
  // ==========================================================================

  // Rank values are (k_L1, n_L0, n_L1) for W and I, (p_L1, p_L0, q_L1) for O
  function automatic int layout_vn(input int set, input int v0, input int v1, input int v2);
    int value [3];
    int size  [3];
    int a;
    int b;
    int c;
    value[0] = v0;
    value[1] = v1;
    value[2] = v2;
    size[1]  = layout_f0[set];
    if (set < SET_O) begin
      size[0] = layout_fr[set];
      size[2] = layout_f1[set];
    end else begin
      size[0] = layout_f1[set];
      size[2] = layout_fr[set];
    end
    case (layout_order[set])
      0:       begin a = 0; b = 1; c = 2; end
      1:       begin a = 0; b = 2; c = 1; end
      2:       begin a = 1; b = 0; c = 2; end
      3:       begin a = 1; b = 2; c = 0; end
      4:       begin a = 2; b = 0; c = 1; end
      default: begin a = 2; b = 1; c = 0; end
    endcase
    return value[a] * size[b] * size[c] + value[b] * size[c] + value[c];
  endfunction

  function automatic int w_vn(input int k, input int n);
    if (k >= layout_fr[SET_W] || n >= layout_f0[SET_W] * layout_f1[SET_W]) begin
      return -1;
    end
    return layout_vn(SET_W, k, n % layout_f0[SET_W], n / layout_f0[SET_W]);
  endfunction

  function automatic int i_vn(input int m, input int j);
    if (j >= layout_fr[SET_I] || m >= layout_f0[SET_I] * layout_f1[SET_I]) begin
      return -1;
    end
    return layout_vn(SET_I, j, m % layout_f0[SET_I], m / layout_f0[SET_I]);
  endfunction

  // Bank times OB_SUMS plus sum address, or -1 for an output that does not exist
  function automatic int output_slot(input int half, input int p, input int q);
    int set;
    int vn;
    set = SET_O + half;
    if (p >= layout_f0[set] * layout_f1[set] || q / ROWS >= layout_fr[set]) begin
      return -1;
    end
    vn = layout_vn(set, p / layout_f0[set], p % layout_f0[set], q / ROWS);
    return (vn % COLS) * OB_SUMS + OB_HALF_SUMS * half + (vn / COLS) * ROWS + q % ROWS;
  endfunction

  function automatic logic [7:0] vn_byte(input bit stationary, input bit bank, input int vn, input int element);
    logic [31:0] word;
    if (vn < 0) begin
      return 8'd0;
    end
    word = stationary ? stat_buffer[bank][(vn / COLS) * ROWS + element]
                      : stream_buffer[bank][(vn / COLS) * ROWS + element];
    return word[8 * (vn % COLS) +: 8];
  endfunction

  // ==========================================================================
  // Model: descriptors
  // ==========================================================================

  task automatic model_layout(input logic [63:0] word);
    int set;
    set = int'(word[63:61]);
    if (set == SET_O) begin
      set = SET_O + int'(word[39]);
    end
    layout_order[set] = int'(word[60:58]);
    layout_f0[set]    = int'(word[57:56]) + 1;
    layout_f1[set]    = int'(word[55:48]) + 1;
    layout_fr[set]    = int'(word[47:40]) + 1;

    // clear of the half
    if (set >= SET_O) begin
      for (int vn = 0; vn < layout_f0[set] * layout_f1[set] * layout_fr[set]; vn++) begin
        for (int element = 0; element < ROWS; element++) begin
          sums[vn % COLS][OB_HALF_SUMS * (set - SET_O) + (vn / COLS) * ROWS + element] = '0;
        end
      end
    end
  endtask

  task automatic model_mapping(input logic [63:0] word);
    mapping_t mapping;
    mapping.gr   = int'(word[60:59]) + 1;
    mapping.gc   = int'(word[58:57]) + 1;
    mapping.r0   = int'(word[56:49]);
    mapping.c0   = int'(word[48:41]);
    mapping.sr   = int'(word[40:33]);
    mapping.sc   = int'(word[32:25]);
    mapping.df   = word[24];
    mapping.bank = word[23];
    for (int ah = 0; ah < ROWS; ah++) begin
      for (int aw = 0; aw < COLS; aw++) begin
        int r;
        int c;
        int vn;
        r  = mapping.r0 + aw / mapping.gr;
        c  = mapping.c0 + mapping.sr * ah + mapping.sc * (aw % mapping.gc);
        vn = mapping.df ? w_vn(r, c) : i_vn(c, r);
        for (int element = 0; element < ROWS; element++) begin
          shadow_set[ah * COLS + aw][element] = vn_byte(1'b1, mapping.bank, vn, element);
        end
      end
    end
    shadow_map   = mapping;
    swap_pending = 1'b1;
  endtask

  task automatic model_stream(input logic [63:0] word);
    bit df;
    bit bank;
    int half;
    int m0;
    int sm;
    int steps;
    df    = word[60];
    m0    = int'(word[59:52]);
    sm    = int'(word[51:44]);
    steps = int'(word[43:36]) + 1;
    bank  = word[32];
    half  = int'(word[31]);
    if (swap_pending) begin
      active_set    = shadow_set;
      active_map    = shadow_map;
      swap_pending  = 1'b0;
      active_mapped = 1'b1;
    end

    // zero operands add nothing
    if (!active_mapped) begin
      return;
    end

    for (int t = 0; t < steps; t++) begin
      for (int aw = 0; aw < COLS; aw++) begin
        int j;
        int m;
        int vn;
        logic [7:0] streamed [ROWS];
        j  = active_map.r0 + aw / active_map.gr;
        m  = m0 + sm * t + (aw % active_map.gr) / active_map.gc;
        vn = df ? i_vn(m, j) : w_vn(j, m);
        for (int element = 0; element < ROWS; element++) begin
          streamed[element] = vn_byte(1'b0, bank, vn, element);
        end
        for (int ah = 0; ah < ROWS; ah++) begin
          int c;
          int slot;
          logic [31:0] dot;
          c   = active_map.c0 + active_map.sr * ah + active_map.sc * (aw % active_map.gc);
          dot = '0;
          for (int element = 0; element < ROWS; element++) begin
            dot = dot + 32'($signed(active_set[ah * COLS + aw][element]) * $signed(streamed[element]));
          end
          slot = df ? output_slot(half, m, c) : output_slot(half, c, m);
          if (slot >= 0) begin
            sums[slot / OB_SUMS][slot % OB_SUMS] = sums[slot / OB_SUMS][slot % OB_SUMS] + dot;
          end
        end
      end
    end
  endtask

  // VNs past the end of the half have no defined sums, so their beats are counted but not compared
  task automatic model_write(input logic [63:0] word);
    int half;
    int first;
    int count;
    half  = int'(word[60]);
    first = int'(word[59:52]);
    count = int'(word[51:44]) + 1;
    for (int index = 0; index < count; index++) begin
      int vn;
      vn = first + index;
      for (int beat = 0; beat < VN_BEATS; beat++) begin
        logic [31:0] lower;
        logic [31:0] upper;
        int          address;
        address = OB_HALF_SUMS * half + (vn / COLS) * ROWS + 2 * beat;
        lower   = '0;
        upper   = '0;
        if (vn < HALF_VNS) begin
          lower = sums[vn % COLS][address];
          if (2 * beat + 1 < ROWS) begin
            upper = sums[vn % COLS][address + 1];
          end
        end
        expect_data.push_back({upper, lower});
        expect_last.push_back(index == count - 1 && beat == VN_BEATS - 1);
        expect_known.push_back(vn < HALF_VNS);
        expect_half.push_back(half[0]);
      end
    end
    owed_half[half] += count * VN_BEATS;
  endtask

  task automatic model_reset();
    for (int bank = 0; bank < COLS; bank++) begin
      for (int address = 0; address < OB_SUMS; address++) begin
        sums[bank][address] = '0;
      end
    end
    swap_pending  = 1'b0;
    active_mapped = 1'b0;
    expect_data.delete();
    expect_last.delete();
    expect_known.delete();
    expect_half.delete();
    owed_half[0] = 0;
    owed_half[1] = 0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_in_use[buffer][bank] = 1'b0;
        bank_settle[buffer][bank] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    low_ns  = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Port checks, every cycle
  // ==========================================================================

  // Values read here were set by the previous edge, and rst_q holds the
  // reset level that edge sampled.
  always @(posedge clk) begin
    cycle         <= cycle + 1;
    rst_q         <= rst_n;
    ld_ready_q    <= ld_ready;
    ready_history <= {ready_history[0], dr_ready};

    if (cycle > max_cycles) begin
      fail("watchdog");
    end

    if (rst_n) begin
      if (since_release < 1000) begin
        since_release <= since_release + 1;
      end
    end else begin
      reset_seen    <= 1'b1;
      since_release <= 0;
    end

    // in reset
    if (reset_seen && !rst_q) begin
      if (desc_ready !== 3'b000) fail($sformatf("desc_ready %b in reset", desc_ready));
      if (ld_ready !== 1'b0)     fail("ld_ready high in reset");
      if (dr_valid !== 1'b0)     fail("dr_valid high in reset");
      if (dr_last !== 1'b0)      fail("dr_last high in reset");
      if (sts_error !== 1'b0)    fail("sts_error high in reset");
    end

    // out of reset
    if (reset_seen && rst_q) begin

      // drain beats
      if (dr_last && !dr_valid) begin
        fail("dr_last without dr_valid");
      end
      if (trace && (dr_valid || desc_ready != 3'b111 || !sts_idle)) begin
        $display("%0d ready %b idle %b drain %b %b %h", cycle, desc_ready, sts_idle, dr_valid, dr_last, dr_data);
      end
      if (dr_valid) begin
        if (!ready_history[1]) begin
          fail("drain beat sent while the sampled dr_ready was low");
        end
        if (expect_data.size() == 0) begin
          fail($sformatf("drain beat %h with no Write outstanding", dr_data));
        end else begin
          if (expect_known[0] && dr_data !== expect_data[0]) begin
            fail($sformatf("drain beat %h, expected %h", dr_data, expect_data[0]));
          end
          if (dr_last !== expect_last[0]) begin
            fail($sformatf("dr_last %b, expected %b", dr_last, expect_last[0]));
          end
          if (expect_last[0]) begin
            writes_checked <= writes_checked + 1;
          end
          owed_half[expect_half[0]] = owed_half[expect_half[0]] - 1;
          expect_data.pop_front();
          expect_last.pop_front();
          expect_known.pop_front();
          expect_half.pop_front();
          beats_checked   <= beats_checked + 1;
          last_drain_beat <= cycle;
        end
      end

      // engine flags
      if (expect_data.size() != 0 && cycle - last_write_issue >= READY_LAG) begin
        if (desc_ready[ENG_DRAIN]) fail("drain engine idle while drain beats are owed");
        if (sts_idle)              fail("sts_idle high while drain beats are owed");
      end
      if (expect_data.size() == 0 && !dr_valid && cycle - last_drain_beat > READY_LAG
          && cycle - last_write_issue > 2 * READY_LAG && since_release > RELEASE_LAG
          && !desc_ready[ENG_DRAIN]) begin
        fail("drain engine busy after the last drain beat");
      end
      if (sts_idle && (desc_ready !== 3'b111 || ld_ready !== 1'b1)) begin
        fail($sformatf("sts_idle with desc_ready %b and ld_ready %b", desc_ready, ld_ready));
      end

      // after release
      if (since_release == RELEASE_LAG && !issued_since_release) begin
        if (desc_ready !== 3'b111) fail($sformatf("desc_ready %b after reset", desc_ready));
        if (ld_ready !== 1'b1)     fail("ld_ready low after reset");
        if (sts_idle !== 1'b1)     fail("sts_idle low after reset");
      end

      // refused loads
      if (sts_error && !refusal_expected) begin
        fail("sts_error without a refused load");
      end
      if (refusal_expected && !sts_error && cycle - refusal_cycle > REFUSE_LAG) begin
        fail("load into a busy bank was not refused");
      end
    end
  end

  // ==========================================================================
  // Drain ready
  // ==========================================================================

  // Drawn from a stream of its own, so the program does not depend on the drain timing
  always @(negedge clk) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    dr_ready <= rst_n && (ready_state % 100 < 32'(ready_percent));
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  // Expectations stand until the first edge that samples the reset
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n      = 1'b0;
    desc_valid = 1'b0;
    ld_valid   = 1'b0;
    ld_first   = 1'b0;
    repeat (cycles) @(negedge clk);
    model_reset();
    refusal_expected     = 1'b0;
    issued_since_release = 1'b0;
    rst_n = 1'b1;
  endtask

  function automatic int engine_of(input logic [63:0] word);
    case (word[63:61])
      OP_WRITE: return ENG_DRAIN;
      OP_MAP:   return ENG_MAP;
      default:  return ENG_STREAM;
    endcase
  endfunction

  function automatic bit engine_ready(input int engine);
    return desc_ready[engine] && cycle - issue_cycle[engine] >= READY_LAG;
  endfunction

  // Returns at a falling edge
  task automatic wait_idle();
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (sts_idle && cycle - last_issue >= READY_LAG && cycle - last_load_beat >= READY_LAG) begin
        break;
      end
      if (cycle - start > IDLE_TIMEOUT) begin
        fail("tile did not become idle");
      end
    end
    if (expect_data.size() != 0) begin
      fail($sformatf("tile idle with %0d drain beats owed", expect_data.size()));
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_in_use[buffer][bank] = 1'b0;
      end
    end
  endtask

  // Holds a descriptor until the ordering rules of the top allow it, then
  // drives it for one cycle and applies it to the model.
  task automatic issue(input logic [63:0] word);
    int  engine;
    int  half;
    bit  reads_stream;
    bit  reads_stat;
    bit  bank;
    bit  half_rule;
    longint start;
    engine       = engine_of(word);
    reads_stream = word[63:61] == OP_STREAM;
    reads_stat   = word[63:61] == OP_MAP;
    bank         = reads_stat ? word[23] : word[32];
    half_rule    = word[63:61] == OP_STREAM || word[63:61] == OP_SET_O;
    half         = (word[63:61] == OP_STREAM) ? int'(word[31]) : int'(word[39]);

    start = cycle;
    forever begin
      @(negedge clk);
      if (engine_ready(engine) && !(half_rule && owed_half[half] != 0)
          && !(reads_stream && cycle < bank_settle[1][bank]) && !(reads_stat && cycle < bank_settle[0][bank])) begin
        break;
      end
      if (cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("engine %0d never ready for %h", engine, word));
      end
    end

    desc_valid = 1'b1;
    desc_data  = word;
    if (trace) begin
      $display("%0d issue %h", cycle, word);
    end
    issue_cycle[engine] = cycle;
    if (word[63:61] == OP_MAP) begin
      issue_cycle[ENG_STREAM] = cycle;
    end
    last_issue = cycle;
    issued_since_release = 1'b1;
    if (word[63:61] == OP_WRITE) begin
      last_write_issue = cycle;
    end
    if (reads_stream) bank_in_use[1][bank] = 1'b1;
    if (reads_stat)   bank_in_use[0][bank] = 1'b1;

    case (word[63:61])
      OP_SET_W, OP_SET_I, OP_SET_O: model_layout(word);
      OP_MAP:                       model_mapping(word);
      OP_STREAM:                    model_stream(word);
      OP_WRITE:                     model_write(word);
      default:                      ;
    endcase

    @(negedge clk);
    desc_valid = 1'b0;
    desc_data  = '0;
  endtask

  // Sends one beat once the registered ld_ready allows it, or with prompt
  // set, in the first cycle in which ld_ready itself is high
  task automatic send_beat(input bit first, input logic [63:0] data, input int gap_percent,
                           input bit prompt = 1'b0);
    forever begin
      @(negedge clk);
      ld_valid = 1'b0;
      if ((prompt ? ld_ready : ld_ready_q) && draw(100) >= gap_percent) begin
        break;
      end
    end
    if (prompt && ld_ready_q) begin
      fail("prompt load header after the first ready cycle");
    end
    ld_valid = 1'b1;
    ld_first = first;
    ld_data  = data;
    last_load_beat = cycle;
    issued_since_release = 1'b1;
  endtask

  task automatic end_load();
    @(negedge clk);
    ld_valid = 1'b0;
    ld_first = 1'b0;
    ld_data  = '0;
  endtask

  // target 1 is the streaming buffer
  task automatic load(input bit target, input bit bank, input int start, input int count,
                      input bit refused = 1'b0, input int gap_percent = 0, input bit prompt = 1'b0);
    logic [31:0] words [BUF_DEPTH];
    logic [63:0] header;
    for (int index = 0; index < count; index++) begin
      words[index] = draw_word();
    end

    if (!refused && bank_in_use[target][bank]) begin
      wait_idle();
    end

    header        = '0;
    header[63:56] = 8'(start);
    header[55:47] = 9'(count);
    header[1]     = bank;
    header[0]     = target;
    send_beat(1'b1, header, gap_percent, prompt);
    if (refused) begin
      refusal_expected = 1'b1;
      refusal_cycle    = cycle;
    end
    for (int index = 0; index < count; index += 2) begin
      logic [31:0] upper;
      upper = (index + 1 < count) ? words[index + 1] : 32'd0;
      send_beat(1'b0, {upper, words[index]}, gap_percent);
    end
    end_load();

    if (!refused) begin
      for (int index = 0; index < count; index++) begin
        if (target) begin
          stream_buffer[bank][start + index] = words[index];
        end else begin
          stat_buffer[bank][start + index] = words[index];
        end
      end
      bank_settle[target][bank] = cycle + count + LOAD_SETTLE;
    end
  endtask

  task automatic load_all();
    for (int target = 0; target < 2; target++) begin
      for (int bank = 0; bank < 2; bank++) begin
        load(target[0], bank[0], 0, BUF_DEPTH);
      end
    end
  endtask

  // ==========================================================================
  // Descriptor words
  // ==========================================================================

  function automatic logic [63:0] layout_word(input int set, input int order, input int f0,
                                              input int f1, input int fr, input int half = 0);
    logic [63:0] word;
    word        = '0;
    word[63:61] = 3'(set);
    word[60:58] = 3'(order);
    word[57:56] = 2'(f0 - 1);
    word[55:48] = 8'(f1 - 1);
    word[47:40] = 8'(fr - 1);
    word[39]    = half[0];
    return word;
  endfunction

  function automatic logic [63:0] mapping_word(input int gr, input int gc, input int r0, input int c0,
                                               input int sr, input int sc, input bit df, input bit bank);
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_MAP;
    word[60:59] = 2'(gr - 1);
    word[58:57] = 2'(gc - 1);
    word[56:49] = 8'(r0);
    word[48:41] = 8'(c0);
    word[40:33] = 8'(sr);
    word[32:25] = 8'(sc);
    word[24]    = df;
    word[23]    = bank;
    return word;
  endfunction

  function automatic logic [63:0] stream_word(input bit df, input int m0, input int sm, input int steps,
                                              input bit bank, input bit half);
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_STREAM;
    word[60]    = df;
    word[59:52] = 8'(m0);
    word[51:44] = 8'(sm);
    word[43:36] = 8'(steps - 1);
    word[35:33] = 3'(ROWS - 1);
    word[32]    = bank;
    word[31]    = half;
    return word;
  endfunction

  function automatic logic [63:0] write_word(input bit half, input int first, input int count);
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_WRITE;
    word[60]    = half;
    word[59:52] = 8'(first);
    word[51:44] = 8'(count - 1);
    return word;
  endfunction

  // ==========================================================================
  // Random layers
  // ==========================================================================

  // W and I share the reduction length, and the O layout covers the outputs
  // that the mapping can reach, so that most drained sums are nonzero.
  task automatic random_layer(input bit half);
    int  reduction;
    int  w_l0;
    int  w_l1;
    int  i_l0;
    int  i_l1;
    int  p_count;
    int  q_count;
    int  p_l0;
    int  p_l1;
    int  q_l1;
    int  o_count;
    bit  df;
    int  stat_cols;
    int  stream_count;
    int  first;
    int  count;
    int  maps;

    df        = draw(2) == 1;
    reduction = draw_between(1, 6);
    w_l0      = draw_between(1, 4);
    w_l1      = draw_between(1, 4);
    i_l0      = draw_between(1, 4);
    i_l1      = draw_between(1, 4);
    issue(layout_word(SET_W, draw(6), w_l0, w_l1, reduction));
    issue(layout_word(SET_I, draw(6), i_l0, i_l1, reduction));

    stat_cols    = df ? w_l0 * w_l1 : i_l0 * i_l1;
    stream_count = df ? i_l0 * i_l1 : w_l0 * w_l1;

    // output layout
    p_count = df ? stream_count : stat_cols;
    q_count = df ? stat_cols : stream_count;
    p_l0    = draw_between(1, 4);
    p_l1    = (p_count + p_l0 - 1) / p_l0;
    q_l1    = (q_count + ROWS - 1) / ROWS;
    if (draw(4) == 0 && p_l1 > 1) begin
      p_l1 = p_l1 - 1;
    end
    while (p_l0 * p_l1 * q_l1 > HALF_VNS) begin
      if (p_l1 > q_l1) begin
        p_l1 = p_l1 - 1;
      end else begin
        q_l1 = q_l1 - 1;
      end
    end
    o_count = p_l0 * p_l1 * q_l1;
    issue(layout_word(SET_O, draw(6), p_l0, p_l1, q_l1, half));

    // Every field is drawn into a variable first, so that the program does
    // not depend on the order in which a simulator evaluates arguments.
    maps = draw_between(1, 3);
    for (int map = 0; map < maps; map++) begin
      int gr;
      int gc;
      int r0;
      int c0;
      int sr;
      int sc;
      bit stat_bank;
      int streams;
      gr        = draw_between(1, 4);
      gc        = draw_between(1, 4);
      r0        = draw(reduction);
      r0        = (draw(8) == 0) ? reduction : r0;
      c0        = draw(stat_cols);
      sr        = draw(3);
      sc        = draw(3);
      stat_bank = draw(2) == 1;
      issue(mapping_word(gr, gc, r0, c0, sr, sc, df, stat_bank));

      streams = draw_between(1, 3);
      for (int stream = 0; stream < streams; stream++) begin
        int m0;
        int sm;
        int steps;
        bit stream_bank;
        m0          = draw(stream_count);
        sm          = draw(4);
        steps       = draw_between(1, 8);
        stream_bank = draw(2) == 1;
        issue(stream_word(df, m0, sm, steps, stream_bank, half));

        // load into a bank the array does not read
        if (draw(4) == 0) begin
          int start;
          int count;
          start = draw(128);
          count = draw_between(1, 64);
          load(1'b1, !stream_bank, start, count, 1'b0, 20);
        end
      end
    end

    // drains of both halves
    first = (draw(4) == 0) ? draw(o_count) : 0;
    count = (draw(4) == 0) ? draw_between(1, o_count - first) : o_count - first;
    issue(write_word(half, first, count));
    if (draw(3) == 0) begin
      first = draw(64);
      count = draw_between(1, 64);
      issue(write_word(!half, first, count));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Layers of random layouts, mappings and streams checked against the model
  task automatic test_compute();
    ready_percent = 70;
    apply_reset(4);
    load_all();
    for (int layer = 0; layer < 10; layer++) begin
      random_layer(layer[0]);
    end
    wait_idle();
  endtask

  // A fixed program whose every sum is nonzero, used around resets
  task automatic small_program(input bit half);
    issue(layout_word(SET_W, 0, 4, 1, 2));
    issue(layout_word(SET_I, 0, 4, 2, 2));
    issue(layout_word(SET_O, 0, 4, 2, 1, half));
    issue(mapping_word(2, 1, 0, 0, 1, 0, 1'b1, 1'b0));
    issue(stream_word(1'b1, 0, 1, 8, 1'b0, half));
    issue(write_word(half, 0, 8));
  endtask

  // Every input toggles in reset, and the tile must take none of it
  task automatic drive_in_reset(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data  = (index % 2 == 0) ? write_word(1'b0, 0, 4) : stream_word(1'b1, 0, 1, 4, 1'b0, 1'b0);
      ld_valid   = 1'b1;
      ld_first   = index == 0;
      ld_data    = {draw_word(), draw_word()};
    end
    @(negedge clk);
    desc_valid = 1'b0;
    ld_valid   = 1'b0;
    ld_first   = 1'b0;
  endtask

  task automatic test_reset();
    ready_percent = 100;

    // power-up with traffic on the inputs
    @(negedge clk);
    rst_n = 1'b0;
    drive_in_reset(6);
    apply_reset(2);
    repeat (RELEASE_LAG + 2) @(negedge clk);
    issue(layout_word(SET_O, 0, 4, 4, 2, 0));
    issue(write_word(1'b0, 0, 32));
    wait_idle();

    // full program, then a reset in the middle of the stream and the drain
    load_all();
    wait_idle();
    small_program(1'b0);
    wait_idle();
    ready_percent = 30;
    load(1'b1, 1'b1, 0, 64);
    issue(layout_word(SET_O, 0, 4, 2, 1, 1));
    issue(mapping_word(2, 1, 0, 0, 1, 0, 1'b1, 1'b0));
    issue(stream_word(1'b1, 0, 1, 64, 1'b0, 1'b0));
    issue(write_word(1'b1, 0, 8));
    repeat (5) @(negedge clk);
    apply_reset(3);

    // first descriptor as soon as the flags allow it, sums read zero
    issue(layout_word(SET_O, 0, 4, 2, 1, 1));
    issue(write_word(1'b1, 0, 8));
    issue(write_word(1'b0, 0, 8));
    wait_idle();

    // reset of a single cycle while a load and a stream run
    ready_percent = 100;
    load_all();
    wait_idle();
    issue(layout_word(SET_W, 0, 4, 1, 2));
    issue(layout_word(SET_I, 0, 4, 2, 2));
    issue(layout_word(SET_O, 0, 4, 2, 1, 0));
    issue(mapping_word(2, 1, 0, 0, 1, 0, 1'b1, 1'b0));
    issue(stream_word(1'b1, 0, 1, 64, 1'b0, 1'b0));
    repeat (12) @(negedge clk);
    send_beat(1'b1, {8'd0, 9'd64, 45'd0, 1'b1, 1'b1}, 0);
    for (int index = 0; index < 5; index++) begin
      send_beat(1'b0, {draw_word(), draw_word()}, 0);
    end
    apply_reset(1);

    // the load port takes a new header at once
    load_all();
    wait_idle();
    small_program(1'b1);
    wait_idle();

    // reset while dr_ready holds every beat of a Write back
    ready_percent = 0;
    issue(write_word(1'b1, 0, 8));
    repeat (24) @(negedge clk);
    if (expect_data.size() != 8 * VN_BEATS) begin
      fail($sformatf("%0d drain beats held back at the reset, expected %0d", expect_data.size(), 8 * VN_BEATS));
    end
    apply_reset(2);

    // load header in the first cycle that ld_ready allows, then a program
    // that reads the loaded bank
    ready_percent = 100;
    load(1'b1, 1'b0, 0, BUF_DEPTH, 1'b0, 0, 1'b1);
    load(1'b0, 1'b0, 0, BUF_DEPTH);
    small_program(1'b0);
    wait_idle();
  endtask

  // A reset that lands while the swap element of a stream is in flight must
  // leave the PEs at zero, so a stream without a new mapping adds nothing.
  // The I layout puts the four VNs of every element in four VN rows, so
  // element 0 takes four reads and the reset can fall between them.
  task automatic test_swap_reset();
    ready_percent = 100;
    for (int offset = 0; offset < 24; offset++) begin
      apply_reset(3);
      load(1'b0, 1'b0, 0, 32);
      load(1'b1, 1'b0, 0, 64);
      issue(layout_word(SET_W, 0, 4, 2, 1));
      issue(layout_word(SET_I, 0, 4, 4, 1));
      issue(layout_word(SET_O, 0, 4, 3, 1, 0));
      issue(mapping_word(4, 1, 0, 0, 1, 0, 1'b1, 1'b0));
      issue(stream_word(1'b1, 0, 1, 8, 1'b0, 1'b0));
      repeat (offset) @(negedge clk);
      if (trace) begin
        $display("%0d reset at offset %0d", cycle, offset);
      end
      apply_reset(3);

      issue(layout_word(SET_W, 0, 4, 2, 1));
      issue(layout_word(SET_I, 0, 4, 4, 1));
      issue(layout_word(SET_O, 0, 4, 3, 1, 0));
      issue(stream_word(1'b1, 0, 1, 8, 1'b0, 1'b0));
      issue(write_word(1'b0, 0, 12));
      wait_idle();
    end
  endtask

  task automatic test_edges();
    ready_percent = 100;
    apply_reset(4);
    load_all();
    wait_idle();

    // Write ranges beyond the end of the half
    small_program(1'b0);
    issue(write_word(1'b0, 0, 129));
    issue(write_word(1'b0, 120, 136));
    issue(write_word(1'b1, 255, 2));
    wait_idle();

    // drain under heavy back pressure, one VN at a time
    ready_percent = 15;
    for (int first = 0; first < 8; first++) begin
      issue(write_word(1'b0, first, 1));
    end
    issue(write_word(1'b0, 0, 128));
    wait_idle();

    // load port with gaps and a full bank
    ready_percent = 100;
    load(1'b1, 1'b1, 17, 239, 1'b0, 40);
    load(1'b0, 1'b1, 0, 1);
    load(1'b0, 1'b1, 255, 1);
    wait_idle();
    issue(layout_word(SET_W, 5, 4, 4, 4));
    issue(layout_word(SET_I, 2, 4, 8, 2));
    issue(layout_word(SET_O, 3, 4, 8, 4, 1));
    issue(mapping_word(4, 2, 0, 1, 2, 3, 1'b1, 1'b1));
    issue(stream_word(1'b1, 2, 3, 8, 1'b1, 1'b1));
    issue(write_word(1'b1, 0, 128));
    wait_idle();

    // Only PE 0 and PE 1 hold a VN, in VN rows 0 and 1, so the second fill
    // pass serves PE 1 alone and must still read its row.
    issue(layout_word(SET_W, 0, 4, 1, 2));
    issue(layout_word(SET_I, 0, 4, 1, 2));
    issue(layout_word(SET_O, 0, 4, 2, 1, 0));
    issue(mapping_word(1, 1, 0, 0, 4, 0, 1'b1, 1'b0));
    issue(stream_word(1'b1, 0, 1, 4, 1'b0, 1'b0));
    issue(write_word(1'b0, 0, 8));
    wait_idle();

    // a load into the streaming bank under a running stream is refused
    issue(layout_word(SET_O, 0, 4, 2, 1, 0));
    issue(mapping_word(2, 1, 0, 0, 1, 0, 1'b1, 1'b0));
    issue(stream_word(1'b1, 0, 1, 64, 1'b0, 1'b0));
    repeat (8) @(negedge clk);
    load(1'b1, 1'b0, 0, 16, 1'b1);
    wait_idle();
    issue(stream_word(1'b1, 0, 1, 8, 1'b0, 1'b0));
    issue(write_word(1'b0, 0, 8));
    wait_idle();
    if (sts_error !== 1'b1) begin
      fail("sts_error did not stay set");
    end
    apply_reset(2);
    repeat (2) @(negedge clk);
    if (sts_error !== 1'b0) begin
      fail("sts_error survived reset");
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9e3779b9 ^ 32'(seed);
    ready_state  = 32'h7f4a7c15 ^ 32'(seed);
    void'(draw(2));

    case (test_name)
      "compute":    test_compute();
      "reset":      test_reset();
      "swap_reset": test_swap_reset();
      "edges":      test_edges();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(negedge clk);
    $display("tile %s: %0d Writes, %0d drain beats checked in %0d cycles",
             test_name, writes_checked, beats_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
