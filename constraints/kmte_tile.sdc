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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each port is one register-to-register path to the top's station register.
# The top takes 55% of the period (519 ps), the tile keeps 424 ps for its pin wiring.
set port_budget [expr {round(0.55 * $period)}]

# Descriptor, load and drain
set inputs  [get_ports {desc_valid desc_data[*] ld_valid ld_first ld_data[*] dr_ready}]
set outputs [get_ports {desc_ready[*] ld_ready dr_valid dr_last dr_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs

# Reset and status
set inputs  [get_ports rst_n]
set outputs [get_ports {sts_idle sts_error}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs

# Scan. scan_en and scan_mode are not registered: they fan out to every scan
# flop and clock gate, and keep the common budget until the rebudget.
set inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs
set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs
