# ============================================================================
# kmte_cluster.sdc : cluster constraints, functional mode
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress and egress, both directions, against the abutting router
set inputs  [get_ports {in_valid in_last in_data[*] out_ready out_credit}]
set outputs [get_ports {in_ready in_credit out_valid out_last out_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs
set_input_delay  {*}$outside -max 380 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 380 $outputs
set_output_delay {*}$outside -min 0   $outputs

# Status
set outputs [get_ports {status_idle status_error status_code[*]}]
set_load 10 $outputs
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0   $outputs

# Reset and scan
set other_budget [expr {0.40 * $period}]
set inputs  [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $other_budget $inputs
set_input_delay  {*}$outside -min 0             $inputs
set_output_delay {*}$outside -max $other_budget $outputs
set_output_delay {*}$outside -min 0             $outputs
