# ============================================================================
# report_place.tcl : cells, utilization and slow-corner timing
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells 0
set flops 0
set slvt  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts [format "cells         %d (scan flops %d, SLVT %.1f%%)" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts [format "cell area     %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "utilization   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
puts [format "setup WNS     %.1f ps" [worst_slack -max -corner slow]]
puts [format "setup TNS     %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold WNS      %.1f ps (fast %.1f ps)" [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
