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
  localparam int  CREDIT_IDLE    = 200;
  localparam real MIN_THROUGHPUT = 88.0;
  localparam real SHIFT_NS       = 10.0;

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
  string       ahead_list     = "";

  logic [256:0] ingress_beats [MAX_BEATS];
  logic [256:0] egress_beats  [MAX_BEATS];
  int           ingress_lines = 0;
  int           egress_lines  = 0;

  // Egress beats owed once ingress beat i is in, and whether the case is free of errors
  int           owed_after [MAX_BEATS];
  bit           owed_known    = 1'b0;

  // The result header defines only its type, B and the Write, so a run that
  // sets this beat index compares that header in those fields alone
  localparam logic [256:0] HEADER_FIELDS = {1'b1, 8'hff, 168'd0, 16'hffff, 64'hffff_ffff_ffff_ffff};

  int           defined_header = -1;

  longint expect_beats_in  = -1;
  longint expect_beats_out = -1;
  longint expect_error     = -1;
  longint expect_code      = -1;
  longint expect_macs      = -1;
  longint expect_rows      = -1;

  // Egress credit window of a case, -1 for none
  longint case_hold_at     = -1;
  longint case_hold_cycles = 0;

  // Most cycles from the first ingress beat to the last beat of a case, -1 for none
  longint case_cycle_limit = -1;

  // Ingress beats that wait for an idle cluster holding no ingress credit,
  // and the lengths of the scan shift windows played after a case
  bit     idle_holds [int];
  int     scan_shifts [$];
  int     scan_offsets [$];

  // ==========================================================================
  // Program handshake, written by the main sequence only
  // ==========================================================================

  int program_id   = 0;
  int in_total     = 0;
  bit in_enable    = 1'b0;
  bit loop_program = 1'b0;
  int out_expected = 0;

  // From the cycle in which beat credit_hold_at of the program has been
  // received, the router grants no egress credit for credit_hold_cycles
  // cycles, or until the next program when that is 0
  int credit_hold_at     = -1;
  int credit_hold_cycles = 0;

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
  int     in_idle_count      = 0;
  logic [31:0] in_random     = 32'h1;

  int     out_program        = 0;
  int     out_count          = 0;
  int     out_outstanding    = 0;
  int     grant_pending      = 0;
  int     grant_due [GRANT_SLOTS] = '{default: 0};
  bit     egress_primed      = 1'b0;
  longint last_out_cycle     = -1;
  longint hold_start_cycle   = -1;
  bit     credit_holding     = 1'b0;
  logic [31:0] out_random    = 32'h1;

  logic [31:0] control_random = 32'h1;
  logic [31:0] scan_random    = 32'h1;

  // From scan_mode rising until the functional reset after the shift, the
  // flops hold shifted data, so the router holds its outputs and nothing
  // at the ports is judged
  bit          scan_quiet     = 1'b0;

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
    if (scan_quiet) begin
      check_on   <= 1'b0;
      ready_seen <= 1'b0;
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
    bit          held;
    int          idle_count;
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

    // The cluster is in reset or in scan shift, so held credits and the partial packet are dropped
    if (in_ready !== 1'b1 || scan_quiet) begin
      credits = 0;
      if (next > 0) begin
        halted = 1'b1;
      end
    end

    // A held beat waits until the cluster has been idle for IDLE_LAG cycles with every credit back
    idle_count = (status_idle === 1'b1 && in_idle_count < 1000) ? in_idle_count + 1 : 0;
    held = idle_holds.exists(next) && !(idle_count > IDLE_LAG && credits == IN_DEPTH);

    // next beat
    in_valid <= 1'b0;
    if (gap > 0) begin
      gap = gap - 1;
    end else if (in_ready === 1'b1 && in_enable && !halted && credits > 0 && !held
                 && (loop_program || next < in_total) && in_total > 0) begin
      beat = ingress_beats[next % in_total];
      in_valid <= 1'b1;
      in_last  <= beat[256];
      in_data  <= beat[255:0];
      credits = credits - 1;
      next = next + 1;
      idle_count = 0;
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
    in_idle_count <= idle_count;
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
    longint hold_start;
    bit holding;
    logic [256:0] care;

    count       = out_count;
    outstanding = out_outstanding;
    pending     = grant_pending;
    hold_start  = hold_start_cycle;
    slot        = int'(cycle % longint'(GRANT_SLOTS));

    // new program
    if (out_program != program_id) begin
      count = 0;
      hold_start = -1;
      out_program <= program_id;
    end

    // granted credit
    if (out_credit) begin
      outstanding = outstanding + 1;
    end

    // Beats are ignored until in_ready is seen after reset, because a netlist starts from random state
    if (ready_seen && out_valid === 1'b1 && out_ready) begin
      if (count < out_expected) begin
        care = (count == defined_header) ? HEADER_FIELDS : '1;
        if ((({out_last, out_data} ^ egress_beats[count]) & care) !== '0) begin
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

    // credit window
    if (credit_hold_at >= 0 && hold_start < 0 && count >= credit_hold_at) begin
      hold_start = cycle;
    end
    holding = (hold_start >= 0)
              && (credit_hold_cycles == 0 || cycle < hold_start + longint'(credit_hold_cycles));

    // credit grants
    out_credit <= 1'b0;
    if (in_ready !== 1'b1 || scan_quiet) begin
      // The cluster is in reset or in scan shift, so the router takes back every credit and grants anew later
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
      if (pending > 0 && !holding) begin
        out_credit <= 1'b1;
        pending = pending - 1;
      end
    end

    // slow consumer, held through scan shift
    if (scan_quiet) begin
      out_ready <= out_ready;
    end else if (slow_egress) begin
      out_random = next_random(out_random);
      out_ready <= (out_random % 100) < READY_PERCENT;
    end else begin
      out_ready <= 1'b1;
    end

    out_count        <= count;
    out_outstanding  <= outstanding;
    grant_pending    <= pending;
    hold_start_cycle <= hold_start;
    credit_holding   <= holding;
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

  // While the router withholds credits, a cluster that owes results must
  // spend every credit it holds. A credit lost after reset shows only here,
  // since otherwise the router grants one for every beat it receives.
  always @(posedge clk) begin
    longint quiet_since;
    quiet_since = (last_out_cycle > hold_start_cycle) ? last_out_cycle : hold_start_cycle;
    if (check_on && rst_n && ready_seen && credit_holding && out_outstanding > 0
        && (loop_program || out_count < out_expected) && cycle - quiet_since > longint'(CREDIT_IDLE)) begin
      fail($sformatf("cluster left %0d egress credits unused for %0d cycles with results owed",
                     out_outstanding, CREDIT_IDLE));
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
          "beats_in":           expect_beats_in  = value;
          "beats_out":          expect_beats_out = value;
          "status_error":       expect_error     = value;
          "status_code":        expect_code      = value;
          "macs":               expect_macs      = value;
          "rows":               expect_rows      = value;
          "credit_hold_at":     case_hold_at     = value;
          "credit_hold_cycles": case_hold_cycles = value;
          "cycle_limit":        case_cycle_limit = value;
          "idle_before":        idle_holds[int'(value)] = 1'b1;
          "scan_shift":         scan_shifts.push_back(int'(value));
          "scan_offset":        scan_offsets.push_back(int'(value));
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
    case_hold_at     = -1;
    case_hold_cycles = 0;
    case_cycle_limit = -1;
    owed_known       = 1'b0;
    idle_holds.delete();
    scan_shifts.delete();
    scan_offsets.delete();

    read_expect({folder, "expect.txt"});
    read_beats({folder, "ingress.hex"}, 1'b0, ingress_lines);
    read_beats({folder, "egress.hex"}, 1'b1, egress_lines);

    if (scan_offsets.size() != scan_shifts.size()) begin
      fail($sformatf("case %s has %0d scan shift lengths and %0d offsets", case_name,
                     scan_shifts.size(), scan_offsets.size()));
    end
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
    in_total           = ingress_lines;
    out_expected       = egress_lines;
    loop_program       = loop;
    in_enable          = enable;
    credit_hold_at     = int'(case_hold_at);
    credit_hold_cycles = int'(case_hold_cycles);
    program_id         = program_id + 1;
  endtask

  task automatic finish_program();
    int     waited;
    longint span;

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

    // cycle limit
    if (case_cycle_limit >= 0) begin
      span = ((last_out_cycle > last_in_cycle) ? last_out_cycle : last_in_cycle) - first_in_cycle + 1;
      $display("case %s took %0d cycles, limit %0d", case_name, span, case_cycle_limit);
      if (span > case_cycle_limit) begin
        fail($sformatf("case %s took %0d cycles from its first ingress to its last beat, over its limit of %0d",
                       case_name, span, case_cycle_limit));
      end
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
  // Reset while a stream swaps a mapping in
  // ==========================================================================

  localparam int SWAP_ROUNDS  = 32;
  localparam int FILL_WAIT    = 64;
  localparam int SWAP_STEPS   = 8;
  localparam int ZERO_STEPS   = 2;
  localparam int SWAP_OUTPUTS = 12;
  localparam int SWAP_TIMEOUT = 2000;

  // Order 0 and half 0 throughout
  function automatic logic [63:0] layout_word(input logic [2:0] opcode, input int f0, input int f1, input int fr);
    logic [63:0] word;
    word        = '0;
    word[63:61] = opcode;
    word[57:56] = 2'(f0 - 1);
    word[55:48] = 8'(f1 - 1);
    word[47:40] = 8'(fr - 1);
    return word;
  endfunction

  // PE (ah, aw) takes W VN (0, ah) of stationary bank 0
  function automatic logic [63:0] mapping_word();
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_MAP;
    word[60:59] = 2'd3;
    word[40:33] = 8'd1;
    word[24]    = 1'b1;
    return word;
  endfunction

  // Column aw takes I VN (t + aw, 0) of streaming bank 0 in step t
  function automatic logic [63:0] stream_word(input int steps);
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_STREAM;
    word[60]    = 1'b1;
    word[51:44] = 8'd1;
    word[43:36] = 8'(steps - 1);
    word[35:33] = 3'(ROWS - 1);
    return word;
  endfunction

  function automatic logic [63:0] write_word();
    logic [63:0] word;
    word        = '0;
    word[63:61] = OP_WRITE;
    word[51:44] = 8'(SWAP_OUTPUTS - 1);
    return word;
  endfunction

  task automatic add_beat(input bit last, input logic [255:0] data);
    ingress_beats[ingress_lines] = {last, data};
    owed_after[ingress_lines]    = 0;
    ingress_lines = ingress_lines + 1;
  endtask

  // Random words into rows 0 and up of bank 0 in every tile
  task automatic add_load(input bit streaming, input int count);
    logic [255:0] beat;

    beat          = '0;
    beat[255:248] = PKT_LOAD;
    beat[247:240] = 8'hff;
    beat[239]     = streaming;
    beat[216:208] = 9'(count);
    add_beat(1'b0, beat);

    for (int first = 0; first < count; first += 8) begin
      beat = '0;
      for (int word = 0; word < 8 && first + word < count; word++) begin
        beat[32 * word +: 32] = {16'(control_draw(65536)), 16'(control_draw(65536))};
      end
      add_beat(first + 8 >= count, beat);
    end
  endtask

  task automatic add_config(input logic [63:0] words [$]);
    logic [255:0] beat;

    beat          = '0;
    beat[255:248] = PKT_CONFIG;
    beat[7:0]     = 8'(words.size());
    add_beat(1'b0, beat);

    for (int first = 0; first < words.size(); first += 4) begin
      beat = '0;
      for (int slot = 0; slot < 4 && first + slot < words.size(); slot++) begin
        beat[64 * slot +: 64] = words[first + slot];
      end
      add_beat(first + 4 >= words.size(), beat);
    end
  endtask

  task automatic clear_program();
    ingress_lines    = 0;
    egress_lines     = 0;
    defined_header   = -1;
    expect_beats_out = 0;
    expect_error     = 0;
    expect_code      = 0;
    owed_known       = 1'b1;
  endtask

  // The I layout puts the four VNs of an element in four VN rows, so
  // element 0 of the first step takes four reads and a reset can land
  // between them while the swap is in flight.
  task automatic mapping_program();
    logic [63:0] words [$];

    clear_program();
    add_load(1'b1, 4 * ROWS);
    add_load(1'b0, 2 * ROWS);
    words.push_back(layout_word(OP_SET_W, 4, 2, 1));
    words.push_back(layout_word(OP_SET_I, 4, 4, 1));
    words.push_back(layout_word(OP_SET_O, 4, 3, 1));
    words.push_back(mapping_word());
    add_config(words);
  endtask

  task automatic stream_program();
    logic [63:0] words [$];

    clear_program();
    words.push_back(stream_word(SWAP_STEPS));
    add_config(words);
  endtask

  // No mapping since reset, so the PEs hold zeros and every drained sum is 0
  task automatic zero_program();
    logic [63:0]  words [$];
    logic [255:0] header;
    int           beats;

    clear_program();
    words.push_back(layout_word(OP_SET_W, 4, 2, 1));
    words.push_back(layout_word(OP_SET_I, 4, 4, 1));
    words.push_back(layout_word(OP_SET_O, 4, 3, 1));
    words.push_back(stream_word(ZERO_STEPS));
    words.push_back(write_word());
    add_config(words);

    beats           = (SWAP_OUTPUTS * ((ROWS + 1) / 2) + 3) / 4;
    header          = '0;
    header[255:248] = PKT_RESULT;
    header[79:64]   = 16'(beats);
    header[63:0]    = write_word();
    egress_beats[0] = {1'b0, header};
    for (int index = 1; index <= TILES * beats; index++) begin
      egress_beats[index] = {index == TILES * beats, 256'd0};
    end
    egress_lines   = TILES * beats + 1;
    defined_header = 0;

    owed_after[ingress_lines - 1] = egress_lines;
    expect_beats_out = egress_lines;
  endtask

  task automatic wait_program(input int round);
    int waited;
    waited = 0;
    while (in_sent < in_total || out_count < out_expected) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > SWAP_TIMEOUT) begin
        fail($sformatf("round %0d, %0d of %0d ingress and %0d of %0d egress beats after %0d cycles",
                       round, in_sent, in_total, out_count, out_expected, waited));
      end
    end
  endtask

  // Round r resets the cluster r cycles after the stream packet is in
  task automatic swap_rounds();
    for (int round = 0; round < SWAP_ROUNDS; round++) begin

      // loads, layouts and mapping, started by the power-up reset in round 0
      if (round > 0) begin
        set_reset(1'b0);
        repeat (2 + control_draw(4)) begin
          @(negedge clk);
        end
        mapping_program();
        start_program(1'b0, 1'b1);
        set_reset(1'b1);
        wait_ready();
      end
      wait_program(round);

      // The stream is sent once the fill has ended, so that the offsets count
      // from its own packet and do not depend on the fill time.
      repeat (FILL_WAIT) begin
        @(negedge clk);
      end
      stream_program();
      start_program(1'b0, 1'b1);
      wait_program(round);

      // reset at the round's offset, then a stream without a mapping
      repeat (round) begin
        @(negedge clk);
      end
      $display("reset %0d cycles after the stream packet, at cycle %0d", round, cycle);
      set_reset(1'b0);
      repeat (2 + control_draw(4)) begin
        @(negedge clk);
      end
      zero_program();
      start_program(1'b0, 1'b1);
      set_reset(1'b1);
      wait_ready();
      if (round < SWAP_ROUNDS - 1) begin
        wait_program(round);
        if (status_error !== 1'b0) begin
          fail($sformatf("round %0d, status_code %0d", round, status_code));
        end
      end else begin
        finish_program();
      end
    end
  endtask

  // ==========================================================================
  // Reset with the drain stalled and with a load in flight
  // ==========================================================================

  localparam int    STALL_ROUNDS  = 4;
  localparam string STALL_CASE    = "sp2_credits";
  localparam int    STALL_SETTLE  = 64;
  localparam int    LOAD_ROUNDS   = 8;
  localparam int    LOAD_OFFSETS  = 24;
  localparam int    ROUND_TIMEOUT = 2000;
  localparam string LOAD_CASES [2] = '{"small", "sparse_fill"};

  int load_beats [MAX_BEATS];
  int load_count = 0;

  // Beats of load packets after their header
  task automatic mark_loads();
    bit header;
    bit load;

    header     = 1'b1;
    load       = 1'b0;
    load_count = 0;
    for (int i = 0; i < ingress_lines; i++) begin
      if (header) begin
        load = (ingress_beats[i][255:248] == PKT_LOAD);
      end
      if (load && !header) begin
        load_beats[load_count] = i;
        load_count = load_count + 1;
      end
      header = ingress_beats[i][256];
    end
    if (load_count == 0) begin
      fail($sformatf("case %s has no load to reset against", case_name));
    end
  endtask

  // The case is read only once the router has stopped sending, since it
  // replaces the beats of the program that runs
  task automatic restart(input string next_case, input bit loop, input bit withhold);
    set_reset(1'b0);
    repeat (2 + control_draw(4)) begin
      @(negedge clk);
    end
    if (next_case != "") begin
      case_name = next_case;
      load_case();
      mark_loads();
    end
    start_program(loop, 1'b1);
    if (withhold) begin
      credit_hold_at     = 1;
      credit_hold_cycles = 0;
    end
    set_reset(1'b1);
    wait_ready();

    while (first_launch_cycle < 0) begin
      @(negedge clk);
    end
    if (first_launch_cycle != first_credit_cycle) begin
      fail("first beat after reset not sent with the first credit");
    end
  endtask

  // The router grants its first egress credits after each reset and then
  // withholds every credit. The cluster spends them, and the first Write of
  // the case stops with most of its sums still in the banks. The issue unit
  // holds the next output layout, the packet buffer fills, and the reset
  // comes with no credit on either side.
  task automatic stall_rounds();
    int waited;

    for (int round = 0; round < STALL_ROUNDS; round++) begin
      restart((round == 0) ? STALL_CASE : "", 1'b1, 1'b1);

      waited = 0;
      while (!(in_credits == 0 && out_outstanding == 0 && out_count > 0
               && cycle - last_out_cycle > longint'(STALL_SETTLE))) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > ROUND_TIMEOUT) begin
          fail($sformatf("stall %0d, ingress credits %0d and egress credits %0d after %0d cycles",
                         round, in_credits, out_outstanding, waited));
        end
      end
      repeat (control_draw(16)) begin
        @(negedge clk);
      end
      $display("reset with the egress stalled at cycle %0d after %0d egress and %0d ingress beats",
               cycle, out_count, in_sent);
    end

    restart("", 1'b0, 1'b0);
    finish_program();
  endtask

  // Each reset comes up to LOAD_OFFSETS cycles after the ingress port took
  // a beat of a load, and the other case follows, so that load words left
  // over from before the reset would corrupt its results.
  task automatic load_rounds();
    int waited;
    int offset;
    int beat;

    restart(LOAD_CASES[0], 1'b1, 1'b0);

    for (int round = 0; round < LOAD_ROUNDS; round++) begin
      beat   = load_beats[control_draw(load_count)];
      offset = control_draw(LOAD_OFFSETS);
      waited = 0;
      while (!(last_in_cycle == cycle - 1 && (in_sent - 1) % in_total == beat)) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > ROUND_TIMEOUT) begin
          fail($sformatf("load %0d, ingress beat %0d not taken in %0d cycles", round, beat, waited));
        end
      end
      repeat (offset) begin
        @(negedge clk);
      end
      $display("reset %0d cycles after load beat %0d of case %s, at cycle %0d", offset, beat, case_name, cycle);
      restart(LOAD_CASES[(round + 1) % 2], round < LOAD_ROUNDS - 1, 1'b0);
    end

    finish_program();
  endtask

  // ==========================================================================
  // Scan shift windows and cases ahead of the run
  // ==========================================================================

  // The new period starts with the next high phase
  task automatic set_period(input real period);
    @(negedge clk);
    low_ns  = $floor(period * 500.0 + 0.5) / 1000.0;
    high_ns = period - low_ns;
  endtask

  // The case has run once. Each window restarts it and shifts at the shift
  // clock, from scan_offsets cycles after its last ingress beat, with
  // scan_in changing and every functional input held. Results received
  // before the window are checked. A functional reset long enough to arm
  // the RTL checks ends the window, and the last reset is followed by the
  // whole program.
  task automatic scan_rounds();
    int waited;

    foreach (scan_shifts[window]) begin
      set_reset(1'b0);
      repeat (RESET_CYCLES) begin
        @(negedge clk);
      end
      scan_quiet = 1'b0;
      start_program(1'b0, 1'b1);
      set_reset(1'b1);
      wait_ready();

      waited = 0;
      while (in_sent < in_total) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > STALL_TIMEOUT) begin
          fail($sformatf("scan window %0d, %0d of %0d ingress beats after %0d cycles",
                         window, in_sent, in_total, waited));
        end
      end
      repeat (scan_offsets[window]) begin
        @(negedge clk);
      end

      in_enable  = 1'b0;
      scan_quiet = 1'b1;
      scan_mode  = 1'b1;
      set_period(SHIFT_NS);
      @(negedge clk);
      $display("scan shift window %0d, %0d cycles from cycle %0d after %0d egress beats",
               window, scan_shifts[window], cycle, out_count);
      scan_en = 1'b1;
      repeat (scan_shifts[window]) begin
        scan_random = next_random(scan_random);
        scan_in = scan_random[7:0];
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
      scan_mode = 1'b0;
      set_period(period_ns);
    end

    if (scan_shifts.size() > 0) begin
      set_reset(1'b0);
      repeat (RESET_CYCLES) begin
        @(negedge clk);
      end
      scan_quiet = 1'b0;
      start_program(1'b0, 1'b1);
      set_reset(1'b1);
      wait_ready();
      finish_program();
    end
  endtask

  // The cases named by the ahead plusarg play from power-up, each after a
  // reset, and a reset ends them. Each draws from random states seeded by
  // its own name, as in a run of that name, so the run that follows gets
  // the stimulus that it gets alone.
  task automatic play_ahead(input string list);
    string       names [$];
    string       run_case;
    int          start;
    int unsigned case_seed;
    logic [31:0] saved_in;
    logic [31:0] saved_out;
    logic [31:0] saved_control;
    logic [31:0] saved_scan;

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end

    saved_in      = in_random;
    saved_out     = out_random;
    saved_control = control_random;
    saved_scan    = scan_random;
    run_case      = case_name;

    foreach (names[index]) begin
      case_name = names[index];
      $display("case %s ahead of the run after %0d cycles", case_name, cycle);
      if (index > 0) begin
        set_reset(1'b0);
      end

      case_seed = 1;
      for (int i = 0; i < case_name.len(); i++) begin
        case_seed = case_seed * 31 + int'(case_name[i]);
      end
      in_random      = next_random(case_seed ^ 32'h6a09e667) | 32'h1;
      out_random     = next_random(case_seed ^ 32'hbb67ae85) | 32'h1;
      control_random = next_random(case_seed ^ 32'h3c6ef372) | 32'h1;
      scan_random    = next_random(case_seed ^ 32'h1f83d9ab) | 32'h1;

      load_case();
      repeat ((index == 0) ? RESET_CYCLES : 2 + control_draw(4)) begin
        @(negedge clk);
      end
      start_program(1'b0, 1'b1);
      set_reset(1'b1);
      wait_ready();
      finish_program();
      scan_rounds();
    end

    set_reset(1'b0);
    $display("cases ahead done, reset at cycle %0d", cycle);
    case_name      = run_case;
    in_random      = saved_in;
    out_random     = saved_out;
    control_random = saved_control;
    scan_random    = saved_scan;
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
      "swap_reset": begin
        ingress_gaps = 1'b0;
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
    scan_random    = next_random(seed ^ 32'h1f83d9ab) | 32'h1;
    $display("run test %s case %s seed %0d period %.3f ns", test_name, case_name, seed, period_ns);

    if ($value$plusargs("ahead=%s", ahead_list)) begin
      play_ahead(ahead_list);
    end

    if (test_name == "swap_reset") begin
      mapping_program();
    end else begin
      load_case();
    end

    // power-on reset
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    start_program(test_name == "reset", 1'b1);
    set_reset(1'b1);
    wait_ready();

    if (test_name == "reset") begin
      reset_rounds();
      stall_rounds();
      load_rounds();
    end else if (test_name == "swap_reset") begin
      swap_rounds();
    end else begin
      finish_program();
      scan_rounds();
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
      scan_rounds();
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
