# ============================================================================
# kmte_cluster.shift.sdc : cluster constraints, scan shift mode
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

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is left free, so that its own paths to the scan flops and clock
# gates are timed at the shift clock, for the last shift and the capture alike.

# scan_mode holds the synchronized reset released for the whole test.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $period}]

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
set inputs  [get_ports {rst_n in_valid in_last in_data[*] out_ready out_credit}]
set outputs [get_ports {in_ready in_credit out_valid out_last out_data[*] status_idle status_error status_code[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs
