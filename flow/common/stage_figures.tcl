# ============================================================================
# stage_figures.tcl : cells, area and timing of a stage
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
# Taps and fill are left out of the count, as in the placement runs.
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "cells         %d" $cells]
puts [format "cell area     %.0f um2" $cell_area]

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------
puts [format "setup WNS     %.1f ps" [worst_slack -max -corner slow]]
puts [format "setup TNS     %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold WNS      %.1f ps (fast %.1f ps)" [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
