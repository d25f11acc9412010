# ============================================================================
# kmte_tile.sdc : tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 943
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
# Test controls
# ----------------------------------------------------------------------------
# scan_en and scan_mode are static in functional operation. scan_en fans out to
# every scan flop and clock gate and cannot be registered, so it is timed in the
# shift mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the clock at one tile register, as the top's
# station registers see it. The values come from flat timing of the cluster
# through its routed tiles (flat 4): the worst figure of a group over the
# eight instances plus 60 ps for -max, and its worst hold figure at SS or FF
# less 25 ps for -min, both rounded outwards to 5 ps. No -max lies below the
# top's 55% of the period (519 ps) and no -min above 0.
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

#               -max  -min  ports
input_budget    519     0  {desc_valid desc_data[*]}
output_budget   525     0  {desc_ready[*]}
input_budget    630     0  {ld_valid ld_first ld_data[*]}
output_budget   520    -5  {ld_ready}
input_budget    519     0  {dr_ready}
output_budget   540   -25  {dr_valid dr_last dr_data[*]}
input_budget    519     0  {rst_n}
output_budget   519   -10  {sts_idle sts_error}
input_budget    700     0  {scan_in[*]}
output_budget   615     0  {scan_out[*]}

# scan_en and scan_mode are held by case analysis above. They keep the budget
# of the scan inputs so that no port is left unconstrained.
input_budget    700     0  {scan_en scan_mode}
