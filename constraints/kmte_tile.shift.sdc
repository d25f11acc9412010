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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.40 * $period)}]

# Scan chains and enable
set inputs  [get_ports {scan_en scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs

# Functional ports, held by the tester
set inputs  [get_ports {rst_n desc_valid desc_data[*] ld_valid ld_first ld_data[*] dr_ready}]
set outputs [get_ports {desc_ready[*] ld_ready dr_valid dr_last dr_data[*] sts_idle sts_error}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs
