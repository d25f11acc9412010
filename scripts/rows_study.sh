#!/usr/bin/env bash
# ============================================================================
# rows_study.sh : sustained workload rate at each ROWS
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
study=$root/build/rows_study

for rows in 3 4 5; do
  work=$study/$rows
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$work/"

  # The package is the only file that names the size
  sed -i -E "s/(localparam int ROWS[[:space:]]*=[[:space:]]*)[0-9]+;/\1$rows;/" "$work/rtl/kmte_pkg.sv"
  if ! grep -Eq "localparam int ROWS[[:space:]]*=[[:space:]]*$rows;" "$work/rtl/kmte_pkg.sv"; then
    echo "ROWS $rows  macs_per_cycle -  FAIL (ROWS not set)"
    continue
  fi

  if ! (cd "$work" && python3 model/gen_cases.py --rows "$rows" workload) > "$work/cases.log" 2>&1; then
    echo "ROWS $rows  macs_per_cycle -  FAIL (case generation, see $work/cases.log)"
    continue
  fi

  sources=$(ls "$work"/rtl/*.sv | grep -v '/kmte_pkg.sv$')
  if ! (cd "$work" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module kmte_tb \
        -Mdir obj rtl/kmte_pkg.sv $sources tb/models/*.sv tb/kmte_tb.sv) > "$work/build.log" 2>&1; then
    echo "ROWS $rows  macs_per_cycle -  FAIL (build, see $work/build.log)"
    continue
  fi

  (cd "$work" && timeout 600 ./obj/Vkmte_tb +test=workload) > "$work/run.log" 2>&1
  rate=$(awk '/^FIGURE macs_per_cycle/ {print $3}' "$work/run.log")
  if grep -q '^BENCH PASS' "$work/run.log"; then
    verdict="BENCH PASS"
  else
    verdict="BENCH FAIL"
  fi
  echo "ROWS $rows  macs_per_cycle ${rate:--}  $verdict"
done
