// ============================================================================
// kmte_tb.sv : cluster testbench with router model
// ============================================================================

`timescale 1ns / 1ps

module kmte_tb;

  import kmte_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int  EGRESS_DEPTH   = 8;
  localparam int  MAX_BEATS      = 16384;
  localparam int  RESET_CYCLES   = 12;
  localparam int  RESET_LATENCY  = 1;
  localparam int  READY_TIMEOUT  = 64;
  localparam int  STALL_TIMEOUT  = 20000;
  localparam int  IDLE_TIMEOUT   = 5000;
  localparam int  DRAIN_CYCLES   = 64;
  localparam int  IDLE_LAG       = 16;
  localparam int  OWED_LAG       = 4;
  localparam int  FALL_LAG       = 6;
  localparam int  MAX_CASES      = 8;
  localparam int  RESET_ROUNDS   = IN_DEPTH + 2;
  localparam int  GAP_PERCENT    = 30;
  localparam int  READY_PERCENT  = 40;
  localparam int  GRANT_DELAY    = 24;
  localparam int  GRANT_SLOTS    = 32;
  localparam real MIN_THROUGHPUT = 88.0;

  // ==========================================================================
  // Cluster ports
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         in_valid     = 1'b0;
  logic         in_last      = 1'b0;
  logic [255:0] in_data      = '0;
  logic         in_ready;
  logic         in_credit;
  logic         out_valid;
  logic         out_last;
  logic [255:0] out_data;
  logic         out_ready    = 1'b1;
  logic         out_credit   = 1'b0;
  logic         status_idle;
  logic         status_error;
  logic [3:0]   status_code;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;

  kmte_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .in_credit    (in_credit),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .out_credit   (out_credit),
    .status_idle  (status_idle),
    .status_error (status_error),
    .status_code  (status_code),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and case data
  // ==========================================================================

  string       test_name      = "workload";
  string       case_name      = "workload";
  int unsigned seed           = 1;
  longint      max_cycles     = 400000;
  real         period_ns      = 0.943;
  real         low_ns         = 0.472;
  real         high_ns        = 0.471;
  bit          ingress_gaps   = 1'b1;
  bit          slow_egress    = 1'b0;
  bit          throughput_run = 1'b0;

  string       case_list [MAX_CASES];
  int          case_count     = 0;

  logic [256:0] ingress_beats [MAX_BEATS];
  logic [256:0] egress_beats  [MAX_BEATS];
  int           ingress_lines = 0;
  int           egress_lines  = 0;

  // Egress beats owed once ingress beat i is in, and whether the case is free of errors
  int           owed_after [MAX_BEATS];
  bit           owed_known    = 1'b0;

  longint expect_beats_in  = -1;
  longint expect_beats_out = -1;
  longint expect_error     = -1;
  longint expect_code      = -1;
  longint expect_macs      = -1;
  longint expect_rows      = -1;

  // ==========================================================================
  // Program handshake, written by the main sequence only
  // ==========================================================================

  int program_id   = 0;
  int in_total     = 0;
  bit in_enable    = 1'b0;
  bit loop_program = 1'b0;
  int out_expected = 0;

  // ==========================================================================
  // Router state, written by the router processes only
  // ==========================================================================

  longint cycle              = 0;
  int     in_program         = 0;
  int     in_next            = 0;
  int     in_sent            = 0;
  int     in_credits         = 0;
  int     in_gap             = 0;
  bit     in_halted          = 1'b0;
  longint first_in_cycle     = -1;
  longint last_in_cycle      = -1;
  longint first_credit_cycle = -1;
  longint first_launch_cycle = -1;
  logic [31:0] in_random     = 32'h1;

  int     out_program        = 0;
  int     out_count          = 0;
  int     out_outstanding    = 0;
  int     grant_pending      = 0;
  int     grant_due [GRANT_SLOTS] = '{default: 0};
  bit     egress_primed      = 1'b0;
  longint last_out_cycle     = -1;
  logic [31:0] out_random    = 32'h1;

  logic [31:0] control_random = 32'h1;

  // ==========================================================================
  // Reset observation for the port checks
  // ==========================================================================

  int unsigned high_edges = 0;
  int unsigned low_edges  = 0;
  bit          check_on   = 1'b0;
  bit          ready_seen = 1'b0;
  logic        xcheck_on;

  // Outputs count from the second edge after release, once the synchronizer has let go
  assign xcheck_on = check_on && (high_edges >= 2);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      low_edges <= 0;
      if (high_edges < 1000) begin
        high_edges <= high_edges + 1;
      end
      if (high_edges >= 1) begin
        check_on <= 1'b1;
      end
      if (in_ready === 1'b1) begin
        ready_seen <= 1'b1;
      end
    end else begin
      high_edges <= 0;
      ready_seen <= 1'b0;
      if (low_edges < 1000) begin
        low_edges <= low_edges + 1;
      end
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int control_draw(input int range);
    control_random = next_random(control_random);
    return int'(control_random % range);
  endfunction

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
  // Router ingress side
  // ==========================================================================

  always @(posedge clk) begin
    int          next;
    int          sent;
    int          credits;
    int          gap;
    bit          halted;
    logic [256:0] beat;

    next    = in_next;
    sent    = in_sent;
    credits = in_credits;
    gap     = in_gap;
    halted  = in_halted;

    // new program
    if (in_program != program_id) begin
      next   = 0;
      sent   = 0;
      gap    = 0;
      halted = 1'b0;
      first_in_cycle     <= -1;
      last_in_cycle      <= -1;
      first_credit_cycle <= -1;
      first_launch_cycle <= -1;
      in_program <= program_id;
    end

    // accepted beat
    if (in_valid && in_ready) begin
      sent = sent + 1;
      last_in_cycle <= cycle;
      if (sent == 1) begin
        first_in_cycle <= cycle;
      end
    end

    // returned credit
    if (in_credit === 1'b1) begin
      credits = credits + 1;
      if (first_credit_cycle < 0) begin
        first_credit_cycle <= cycle;
      end
    end

    // The cluster is in reset, so held credits and the partial packet are dropped
    if (in_ready !== 1'b1) begin
      credits = 0;
      if (next > 0) begin
        halted = 1'b1;
      end
    end

    // next beat
    in_valid <= 1'b0;
    if (gap > 0) begin
      gap = gap - 1;
    end else if (in_ready === 1'b1 && in_enable && !halted && credits > 0
                 && (loop_program || next < in_total) && in_total > 0) begin
      beat = ingress_beats[next % in_total];
      in_valid <= 1'b1;
      in_last  <= beat[256];
      in_data  <= beat[255:0];
      credits = credits - 1;
      next = next + 1;
      if (first_launch_cycle < 0) begin
        first_launch_cycle <= cycle;
      end
      if (ingress_gaps) begin
        in_random = next_random(in_random);
        if (in_random % 100 < GAP_PERCENT) begin
          gap = 1 + int'((in_random >> 8) % 4);
        end
      end
    end

    in_next    <= next;
    in_sent    <= sent;
    in_credits <= credits;
    in_gap     <= gap;
    in_halted  <= halted;
  end

  // ==========================================================================
  // Router egress side
  // ==========================================================================

  always @(posedge clk) begin
    int count;
    int outstanding;
    int pending;
    int slot;
    int delay;

    count       = out_count;
    outstanding = out_outstanding;
    pending     = grant_pending;
    slot        = int'(cycle % longint'(GRANT_SLOTS));

    // new program
    if (out_program != program_id) begin
      count = 0;
      out_program <= program_id;
    end

    // granted credit
    if (out_credit) begin
      outstanding = outstanding + 1;
    end

    // Beats are ignored until in_ready is seen after reset, because a netlist starts from random state
    if (ready_seen && out_valid === 1'b1 && out_ready) begin
      if (count < out_expected) begin
        if ({out_last, out_data} !== egress_beats[count]) begin
          $display("egress beat %0d of %0d differs", count, out_expected);
          $display("  expected %h", egress_beats[count]);
          $display("  received %h", {out_last, out_data});
          fail($sformatf("egress beat %0d mismatch", count));
        end
      end else if (!loop_program) begin
        $display("  received %h", {out_last, out_data});
        fail($sformatf("egress beat %0d beyond the expected %0d", count, out_expected));
      end
      count = count + 1;
      outstanding = outstanding - 1;
      last_out_cycle <= cycle;
      if (slow_egress) begin
        out_random = next_random(out_random);
        delay = 1 + int'(out_random % GRANT_DELAY);
        grant_due[(slot + delay) % GRANT_SLOTS] += 1;
      end else begin
        pending = pending + 1;
      end
    end

    // credit grants
    out_credit <= 1'b0;
    if (in_ready !== 1'b1) begin
      // The cluster is in reset, so the router takes back every credit and grants anew later
      outstanding = 0;
      pending = 0;
      for (int i = 0; i < GRANT_SLOTS; i++) begin
        grant_due[i] = 0;
      end
      egress_primed <= 1'b0;
    end else begin
      if (!egress_primed) begin
        egress_primed <= 1'b1;
        if (slow_egress) begin
          for (int i = 0; i < EGRESS_DEPTH; i++) begin
            out_random = next_random(out_random);
            delay = 1 + int'(out_random % GRANT_DELAY);
            grant_due[(slot + delay) % GRANT_SLOTS] += 1;
          end
        end else begin
          pending = pending + EGRESS_DEPTH;
        end
      end
      pending = pending + grant_due[slot];
      grant_due[slot] = 0;
      if (pending > 0) begin
        out_credit <= 1'b1;
        pending = pending - 1;
      end
    end

    // slow consumer
    if (slow_egress) begin
      out_random = next_random(out_random);
      out_ready <= (out_random % 100) < READY_PERCENT;
    end else begin
      out_ready <= 1'b1;
    end

    out_count       <= count;
    out_outstanding <= outstanding;
    grant_pending   <= pending;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    longint progress;
    progress = (last_in_cycle > last_out_cycle) ? last_in_cycle : last_out_cycle;
    if (progress < 0) begin
      progress = 0;
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog, run longer than %0d cycles", max_cycles));
    end
    if (cycle - progress > longint'(STALL_TIMEOUT)) begin
      $display("stalled with ingress credits %0d, egress credits %0d, out_valid %b, status_idle %b, status_code %0d",
               in_credits, out_outstanding, out_valid, status_idle, status_code);
      fail($sformatf("watchdog, no beat in either direction for %0d cycles, ingress %0d of %0d, egress %0d of %0d",
                     STALL_TIMEOUT, in_sent, in_total, out_count, out_expected));
    end
  end

  // ==========================================================================
  // Port protocol assertions
  // ==========================================================================

  // control outputs known
  assert property (@(posedge clk) disable iff (!xcheck_on)
    !$isunknown({out_valid, out_last, in_ready, in_credit, status_idle, status_error, status_code}))
    else fail($sformatf({"unknown control output: out_valid %b out_last %b in_ready %b in_credit %b",
                         " status_idle %b status_error %b status_code %b"},
                        out_valid, out_last, in_ready, in_credit, status_idle, status_error, status_code));

  // ingress ready and credits, allowing the edge that registers the reset
  assert property (@(posedge clk) disable iff (!check_on)
    (!rst_n && low_edges >= RESET_LATENCY) |-> (!in_ready && !in_credit))
    else fail($sformatf("in_ready %b, in_credit %b after %0d cycles with rst_n low",
                        in_ready, in_credit, low_edges));

  assert property (@(posedge clk) disable iff (!check_on)
    (rst_n && ready_seen) |-> in_ready)
    else fail("in_ready low outside reset");

  assert property (@(posedge clk) disable iff (!check_on)
    in_credit |-> in_ready)
    else fail("in_credit while in_ready is low");

  assert property (@(posedge clk) disable iff (!check_on)
    in_credits <= IN_DEPTH)
    else fail($sformatf("cluster returned more than %0d ingress credits", IN_DEPTH));

  // egress credits and stalls
  assert property (@(posedge clk) disable iff (!check_on)
    out_valid |-> (out_outstanding > 0))
    else fail("out_valid without an egress credit");

  assert property (@(posedge clk) disable iff (!check_on || !rst_n || !ready_seen)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last)))
    else fail("egress beat changed or withdrawn while out_ready was low");

  // sticky status
  assert property (@(posedge clk) disable iff (!xcheck_on)
    status_error == (status_code != 4'd0))
    else fail("status_error and status_code disagree");

  assert property (@(posedge clk) disable iff (!xcheck_on || !rst_n)
    status_error |=> status_error)
    else fail("status_error fell outside reset");

  assert property (@(posedge clk) disable iff (!xcheck_on || !rst_n)
    (status_code != 4'd0) |=> $stable(status_code))
    else fail("status_code changed after the first error");

  // Once every ingress beat is inside and results are still owed, the cluster cannot be idle
  assert property (@(posedge clk) disable iff (!xcheck_on || loop_program)
    (in_total > 0 && in_sent == in_total && out_count < out_expected
     && last_in_cycle >= 0 && cycle - last_in_cycle > longint'(IDLE_LAG)) |-> !status_idle)
    else fail("status_idle high while results are still owed");

  // An idle cluster starts no work of its own, so status_idle falls only shortly after an ingress beat
  assert property (@(posedge clk) disable iff (!xcheck_on || !rst_n || !ready_seen)
    $fell(status_idle) |-> (last_in_cycle >= 0 && cycle - last_in_cycle <= longint'(FALL_LAG)))
    else fail($sformatf("status_idle fell %0d cycles after the last ingress beat", cycle - last_in_cycle));

  // A Write that is inside owes its whole result packet, so status_idle stays low from a few cycles
  // after its beat is accepted until the last beat of that packet has left
  int in_sent_lag [OWED_LAG];

  always @(posedge clk) begin
    in_sent_lag[0] <= in_sent;
    for (int i = 1; i < OWED_LAG; i++) begin
      in_sent_lag[i] <= in_sent_lag[i - 1];
    end
  end

  assert property (@(posedge clk) disable iff (!xcheck_on || !rst_n || loop_program || !owed_known)
    (in_program == program_id && in_sent_lag[OWED_LAG - 1] > 0 && in_sent_lag[OWED_LAG - 1] <= in_sent
     && out_count < owed_after[in_sent_lag[OWED_LAG - 1] - 1]) |-> !status_idle)
    else fail($sformatf("status_idle high with %0d of %0d owed egress beats received",
                        out_count, owed_after[in_sent_lag[OWED_LAG - 1] - 1]));

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic read_expect(input string path);
    int     file;
    int     fields;
    string  line;
    string  key;
    longint value;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s %d", key, value);
      if (fields == 2) begin
        case (key)
          "beats_in":     expect_beats_in  = value;
          "beats_out":    expect_beats_out = value;
          "status_error": expect_error     = value;
          "status_code":  expect_code      = value;
          "macs":         expect_macs      = value;
          "rows":         expect_rows      = value;
          default: ;
        endcase
      end
    end
    $fclose(file);

    if (expect_beats_in < 0 || expect_beats_out < 0 || expect_error < 0
        || expect_code < 0 || expect_macs < 0 || expect_rows < 0) begin
      fail($sformatf("%s lacks a required key", path));
    end
  endtask

  function automatic int hex_digits(input string line);
    int count;
    count = 0;
    for (int i = 0; i < line.len(); i++) begin
      if ((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f")
          || (line[i] >= "A" && line[i] <= "F")) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic read_beats(input string path, input bit egress, output int lines);
    int           file;
    string        line;
    logic [259:0] word;

    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h", word) == 1) begin
        if (lines >= MAX_BEATS) begin
          fail($sformatf("%s holds more than %0d beats", path, MAX_BEATS));
        end
        if (word[259:257] != 3'd0 || hex_digits(line) != 65) begin
          fail($sformatf("%s line %0d is not a beat", path, lines + 1));
        end
        if (egress) begin
          egress_beats[lines] = word[256:0];
        end else begin
          ingress_beats[lines] = word[256:0];
        end
        lines = lines + 1;
      end
    end
    $fclose(file);
  endtask

  // Result packet k answers the k-th Write, which holds only in a case without errors
  task automatic find_owed();
    int ends [MAX_BEATS];
    int packets;
    int writes;
    int left;
    bit header;
    logic [63:0] word;

    packets = 0;
    for (int i = 0; i < egress_lines; i++) begin
      if (egress_beats[i][256]) begin
        ends[packets] = i + 1;
        packets = packets + 1;
      end
    end

    writes = 0;
    header = 1'b1;
    left   = 0;
    for (int i = 0; i < ingress_lines; i++) begin
      if (header) begin
        left = (ingress_beats[i][255:248] == PKT_CONFIG) ? int'(ingress_beats[i][7:0]) : 0;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          word = ingress_beats[i][64*slot +: 64];
          if (left > 0 && word[63:61] == OP_WRITE) begin
            writes = writes + 1;
          end
          if (left > 0) begin
            left = left - 1;
          end
        end
      end
      header = ingress_beats[i][256];
      if (writes > packets) begin
        fail($sformatf("case %s has more Writes than result packets", case_name));
      end
      owed_after[i] = (writes == 0) ? 0 : ends[writes - 1];
    end
    if (writes != packets) begin
      fail($sformatf("case %s has %0d Writes and %0d result packets", case_name, writes, packets));
    end
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    expect_beats_in  = -1;
    expect_beats_out = -1;
    expect_error     = -1;
    expect_code      = -1;
    expect_macs      = -1;
    expect_rows      = -1;
    owed_known       = 1'b0;

    read_expect({folder, "expect.txt"});
    read_beats({folder, "ingress.hex"}, 1'b0, ingress_lines);
    read_beats({folder, "egress.hex"}, 1'b1, egress_lines);

    if (expect_rows != longint'(ROWS)) begin
      fail($sformatf("case %s was made for ROWS %0d, the package has %0d", case_name, expect_rows, ROWS));
    end
    if (longint'(ingress_lines) != expect_beats_in || ingress_lines == 0) begin
      fail($sformatf("ingress.hex has %0d beats, expect.txt says %0d", ingress_lines, expect_beats_in));
    end
    if (longint'(egress_lines) != expect_beats_out) begin
      fail($sformatf("egress.hex has %0d beats, expect.txt says %0d", egress_lines, expect_beats_out));
    end
    if (expect_code == 0) begin
      find_owed();
      owed_known = 1'b1;
    end
  endtask

  // ==========================================================================
  // Main sequence steps
  // ==========================================================================

  // Reset edges are placed inside the low phase, away from any clock edge
  task automatic set_reset(input logic level);
    @(negedge clk);
    #(low_ns * real'(10 + control_draw(70)) / 100.0);
    rst_n = level;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > READY_TIMEOUT) begin
        fail($sformatf("in_ready not high %0d cycles after reset", READY_TIMEOUT));
      end
    end
  endtask

  task automatic start_program(input bit loop, input bit enable);
    in_total     = ingress_lines;
    out_expected = egress_lines;
    loop_program = loop;
    in_enable    = enable;
    program_id   = program_id + 1;
  endtask

  task automatic finish_program();
    int waited;

    while (in_sent < in_total || out_count < out_expected) begin
      @(negedge clk);
    end

    // status after the last result
    waited = 0;
    while (status_idle !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > IDLE_TIMEOUT) begin
        fail($sformatf("status_idle still low %0d cycles after the last result", IDLE_TIMEOUT));
      end
    end
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      if (status_idle !== 1'b1) begin
        fail("status_idle fell with no traffic");
      end
    end

    if (longint'(out_count) != expect_beats_out) begin
      fail($sformatf("%0d egress beats, expected %0d", out_count, expect_beats_out));
    end
    if (status_error !== expect_error[0]) begin
      fail($sformatf("status_error %b, expected %0d", status_error, expect_error));
    end
    if (status_code !== expect_code[3:0]) begin
      fail($sformatf("status_code %0d, expected %0d", status_code, expect_code));
    end
    if (in_credits != IN_DEPTH) begin
      fail($sformatf("router holds %0d ingress credits at the end, expected %0d", in_credits, IN_DEPTH));
    end
  endtask

  task automatic report_throughput();
    longint cycles;
    real    rate;

    cycles = last_out_cycle - first_in_cycle + 1;
    rate = real'(expect_macs) / real'(cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE macs_per_cycle %.2f", rate);
    $display("FIGURE active_start_ns %.1f", low_ns + real'(first_in_cycle) * period_ns);
    $display("FIGURE active_end_ns %.1f", low_ns + real'(last_out_cycle) * period_ns);
    if (rate < MIN_THROUGHPUT) begin
      fail($sformatf("macs_per_cycle %.2f below %.0f", rate, MIN_THROUGHPUT));
    end
  endtask

  // The cases plusarg names several cases separated by colons, played in turn
  task automatic split_cases();
    string list;
    int    start;

    case_count = 1;
    case_list[0] = case_name;
    if (!$value$plusargs("cases=%s", list)) begin
      return;
    end
    case_count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (case_count >= MAX_CASES) begin
          fail($sformatf("more than %0d cases", MAX_CASES));
        end
        case_list[case_count] = list.substr(start, i - 1);
        case_count = case_count + 1;
        start = i + 1;
      end
    end
    case_name = case_list[0];
  endtask

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================

  task automatic reset_rounds();
    int  target;
    int  waited;
    int  hold;
    bit  quiet;
    bit  final_round;

    if (egress_lines == 0) begin
      fail($sformatf("case %s returns no results to reset against", case_name));
    end

    for (int round = 0; round < RESET_ROUNDS; round++) begin

      // Even rounds stop inside the first results, odd rounds after the program has looped
      if (round % 2 == 0) begin
        target = 1 + control_draw((egress_lines > 1) ? egress_lines - 1 : 1);
      end else begin
        target = egress_lines + 1 + control_draw(egress_lines);
      end

      // Results are owed and ingress beats sit in the packet buffer
      waited = 0;
      while (!(out_count >= target && in_credits < IN_DEPTH && in_sent >= 2 * IN_DEPTH)) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > STALL_TIMEOUT) begin
          fail($sformatf("reset %0d, still short of %0d egress beats after %0d cycles", round, target, waited));
        end
      end
      $display("reset %0d at cycle %0d after %0d egress and %0d ingress beats",
               round, cycle, out_count, in_sent);
      set_reset(1'b0);

      hold = 2 + control_draw(10);
      repeat (hold) begin
        @(negedge clk);
      end

      // Pre-reset results are dropped with the restart
      final_round = (round == RESET_ROUNDS - 1);
      quiet = !final_round && (round % 2 == 1);
      start_program(!final_round, !quiet);
      set_reset(1'b1);
      wait_ready();

      if (quiet) begin
        repeat (3 * IN_DEPTH + 8) begin
          @(negedge clk);
        end
        if (in_credits != IN_DEPTH) begin
          fail($sformatf("%0d ingress credits after reset, expected %0d", in_credits, IN_DEPTH));
        end
        in_enable = 1'b1;
      end else begin
        while (first_launch_cycle < 0) begin
          @(negedge clk);
        end
        if (first_launch_cycle != first_credit_cycle) begin
          fail("first beat after reset not sent with the first credit");
        end
      end
    end

    finish_program();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    // run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_name = test_name;
    case (test_name)
      "workload": begin
        throughput_run = 1'b1;
        ingress_gaps   = 1'b0;
      end
      "reset": begin
        case_name = "small";
      end
      "backpressure": begin
        case_name   = "random_1";
        slow_egress = 1'b1;
      end
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    split_cases();

    // seeds
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    in_random      = next_random(seed ^ 32'h6a09e667) | 32'h1;
    out_random     = next_random(seed ^ 32'hbb67ae85) | 32'h1;
    control_random = next_random(seed ^ 32'h3c6ef372) | 32'h1;
    $display("run test %s case %s seed %0d period %.3f ns", test_name, case_name, seed, period_ns);

    load_case();

    // power-on reset
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    start_program(test_name == "reset", 1'b1);
    set_reset(1'b1);
    wait_ready();

    if (test_name == "reset") begin
      reset_rounds();
    end else begin
      finish_program();
    end

    // further cases, each after a short reset
    for (int index = 1; index < case_count; index++) begin
      case_name = case_list[index];
      $display("case %s after %0d cycles", case_name, cycle);
      set_reset(1'b0);
      load_case();
      repeat (2 + control_draw(4)) begin
        @(negedge clk);
      end
      start_program(1'b0, 1'b1);
      set_reset(1'b1);
      wait_ready();
      finish_program();
    end

    $display("done in %0d cycles, %0d ingress and %0d egress beats, status_code %0d",
             cycle, in_sent, out_count, status_code);
    if (throughput_run) begin
      report_throughput();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
