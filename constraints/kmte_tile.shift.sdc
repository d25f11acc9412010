# ============================================================================
# kmte_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they take a 10% derate each way
# in place of the corner they lack.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is left free, so that its own paths to the scan flops and clock
# gates are timed at the shift clock, for the last shift and the capture alike.

# The tester holds scan_mode high for the whole test.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets from flat timing of the cluster through its routed tiles (flat 4),
# as in the functional constraints, with no -max below the top's 40% of the
# period (4000 ps) and no -min above 0. The scan data pass the top's lockup
# latches, which open half a period after the edge, and scan_en comes through
# the top's own budget and its fanout tree.
source /opt/signoff/sdc.tcl
set ::outside [at_mean_arrival clk]

proc input_budget {max min ports} {
  set ports [get_ports $ports]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ports
  set_input_delay  {*}$::outside -max $max $ports
  set_input_delay  {*}$::outside -min $min $ports
}

proc output_budget {max min ports} {
  set ports [get_ports $ports]
  set_load 10 $ports
  set_output_delay {*}$::outside -max $max $ports
  set_output_delay {*}$::outside -min $min $ports
}

# Scan chains and enable
#               -max  -min  ports
input_budget   5345     0  {scan_en}
input_budget   5140     0  {scan_in[*]}
output_budget  5145     0  {scan_out[*]}

# Functional ports, held by the tester
input_budget   4000     0  {rst_n desc_valid desc_data[*] ld_valid ld_first ld_data[*] dr_ready}
output_budget  4000     0  {desc_ready[*]}
output_budget  4000    -5  {ld_ready}
output_budget  4000   -25  {dr_valid dr_last dr_data[*]}
output_budget  4000   -10  {sts_idle sts_error}
