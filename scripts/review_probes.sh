#!/usr/bin/env bash
# ============================================================================
# review_probes.sh : bench runs against the RTL without each review fix
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$ROOT"

PROBE_DIR=${PROBE_DIR:-$ROOT/build/probes}
PROBE_THREADS=${PROBE_THREADS:-4}
PROBE_TIMEOUT=${PROBE_TIMEOUT:-120}
PATCH_DIR=${PROBE_PATCHES:-$ROOT/tests/cases/probes}

# ============================================================================
# Sources
# ============================================================================

read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "rtl":
    print("\n".join(design["files"]))
elif sys.argv[1] == "bench":
    print("\n".join(bench["files"]))
elif sys.argv[1] == "top":
    print(bench["top"])
elif sys.argv[1] == "period":
    print(design["clocks"][0]["period_ns"])
elif sys.argv[1] == "runs":
    print("\n".join(bench["plusargs"]))
EOF
}

mapfile -t RTL_FILES < <(read_design rtl)
mapfile -t BENCH_FILES < <(read_design bench)
mapfile -t BENCH_RUNS < <(read_design runs)
BENCH_TOP=$(read_design top)
PERIOD_NS=$(read_design period)
MODEL_FILES=(tb/models/*.sv)

if [[ ${#RTL_FILES[@]} -eq 0 || ${#BENCH_FILES[@]} -eq 0 || -z $BENCH_TOP || -z $PERIOD_NS ]]; then
  echo "review_probes: cannot read the bench sources from design.json" >&2
  exit 2
fi

# ============================================================================
# Probe selection
# ============================================================================

if [[ $# -gt 0 ]]; then
  PROBES=("$@")
else
  PROBES=()
  for patch in "$PATCH_DIR"/*.patch; do
    [[ -e $patch ]] && PROBES+=("$(basename "$patch" .patch)")
  done
fi

if [[ ${#PROBES[@]} -eq 0 ]]; then
  echo "review_probes: no probe patch in $PATCH_DIR" >&2
  exit 2
fi

mkdir -p "$PROBE_DIR"

# ============================================================================
# Build and run
# ============================================================================

# Build the bench from a folder that holds rtl/, skipped while the binary is newer than its inputs
build_bench() {
  local source_root=$1
  local out=$2
  local stamp=$3
  local binary=$out/obj/bench
  local files=()
  local file

  for file in "${RTL_FILES[@]}"; do
    files+=("$source_root/$file")
  done

  if [[ -x $binary ]] && [[ -z $(find "${files[@]}" "${MODEL_FILES[@]}" "${BENCH_FILES[@]}" design.json $stamp \
                                   -newer "$binary" 2>/dev/null) ]]; then
    return 0
  fi

  rm -rf "$out/obj"
  mkdir -p "$out"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$BENCH_TOP" \
    --Mdir "$out/obj" -o bench -j "$PROBE_THREADS" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    "${MODEL_FILES[@]}" "${files[@]}" "${BENCH_FILES[@]}" > "$out/build.log" 2>&1
}

# Run once from the repository root, leaving the verdict in VERDICT: PASS, or FAIL with its first cause
run_bench() {
  local binary=$1
  local log=$2
  shift 2
  local status
  local last
  local cause

  timeout --kill-after=10 "$PROBE_TIMEOUT" "$binary" +verilator+seed+1 "$@" +period_ns="$PERIOD_NS" > "$log" 2>&1
  status=$?

  # Report lines of the simulator itself start with a dash
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)

  if [[ $status -eq 124 || $status -eq 137 ]]; then
    VERDICT="FAIL (time-out after $PROBE_TIMEOUT s)"
  elif cause=$(grep -m 1 'BENCH FAIL' "$log"); then
    VERDICT="FAIL ($cause)"
  elif cause=$(grep -m 1 'Assertion failed' "$log"); then
    VERDICT="FAIL (assertion: ${cause#*Assertion failed in })"
  elif cause=$(grep -m 1 '%Error' "$log"); then
    VERDICT="FAIL (\$error: ${cause#*%Error: })"
  elif [[ $status -ne 0 ]]; then
    VERDICT="FAIL (crash, exit status $status)"
  elif [[ $last != "BENCH PASS" ]]; then
    VERDICT="FAIL (last line not BENCH PASS: $last)"
  else
    VERDICT="PASS"
  fi
}

# A run line of +test=NAME alone stands for the bench run that starts with it, case list included
expand_run() {
  local run=$1
  local found=()
  local entry

  if [[ $run =~ ^\+test=[^[:space:]]+$ ]]; then
    for entry in "${BENCH_RUNS[@]}"; do
      [[ ${entry%% *} == "$run" ]] && found+=("$entry")
    done
  fi
  if [[ ${#found[@]} -eq 1 ]]; then
    echo "${found[0]}"
  else
    echo "$run"
  fi
}

run_name() {
  echo "$*" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[:=]/_/g'
}

# ============================================================================
# Plain design
# ============================================================================

errors=0

echo "review_probes: building the plain design in $PROBE_DIR/design"
start=$SECONDS
if ! build_bench "$ROOT" "$PROBE_DIR/design" ""; then
  echo "review_probes: plain design build FAIL, see $PROBE_DIR/design/build.log"
  exit 1
fi
echo "review_probes: plain design built in $((SECONDS - start)) s"

declare -A PLAIN_VERDICT

# ============================================================================
# Probes
# ============================================================================

for probe in "${PROBES[@]}"; do
  patch_file=$PATCH_DIR/$probe.patch
  work=$PROBE_DIR/$probe

  if [[ ! -f $patch_file ]]; then
    echo "probe $probe: FAIL (no patch $patch_file)"
    errors=$((errors + 1))
    continue
  fi

  mapfile -t runs < <(sed -n 's/^# run:[[:space:]]*//p' "$patch_file")
  if [[ ${#runs[@]} -eq 0 ]]; then
    echo "probe $probe: FAIL (no '# run:' line)"
    errors=$((errors + 1))
    continue
  fi

  # A probe changes the RTL only
  if grep -E '^\+\+\+ ' "$patch_file" | grep -qvE '^\+\+\+ b/rtl/[^/]+([[:space:]]|$)'; then
    echo "probe $probe: FAIL (patch touches a file outside rtl/)"
    errors=$((errors + 1))
    continue
  fi

  # Patched copy, kept with its time stamps when unchanged so that the build is reused
  rm -rf "$work/fresh"
  mkdir -p "$work/fresh"
  cp -r rtl "$work/fresh/rtl"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/fresh" < "$patch_file" \
       > "$work/patch.log" 2>&1; then
    echo "probe $probe: FAIL (patch does not apply, see $work/patch.log)"
    errors=$((errors + 1))
    continue
  fi
  if ! diff -r -q "$work/fresh/rtl" "$work/rtl" > /dev/null 2>&1; then
    rm -rf "$work/rtl"
    mv "$work/fresh/rtl" "$work/rtl"
  fi
  rm -rf "$work/fresh"

  start=$SECONDS
  if ! build_bench "$work" "$work" "$patch_file"; then
    echo "probe $probe: FAIL (build failed without the fix, see $work/build.log)"
    errors=$((errors + 1))
    continue
  fi
  build_seconds=$((SECONDS - start))

  for line in "${runs[@]}"; do
    run=$(expand_run "$line")
    read -r -a args <<< "$run"
    name=$(run_name "$run")

    # plain run, once per run line
    if [[ -z ${PLAIN_VERDICT[$name]+set} ]]; then
      run_bench "$PROBE_DIR/design/obj/bench" "$PROBE_DIR/design/run.$name.log" "${args[@]}"
      PLAIN_VERDICT[$name]=$VERDICT
    fi
    plain=${PLAIN_VERDICT[$name]}

    start=$SECONDS
    run_bench "$work/obj/bench" "$work/run.$name.log" "${args[@]}"
    probe_seconds=$((SECONDS - start))

    echo "probe $probe ${run//+/}: design $plain, without fix $VERDICT [build $build_seconds s, run $probe_seconds s]"

    if [[ $plain != PASS ]]; then
      errors=$((errors + 1))
    fi
    if [[ $VERDICT == PASS ]]; then
      errors=$((errors + 1))
    fi
  done
done

if [[ $errors -ne 0 ]]; then
  echo "review_probes: $errors probe runs not as required"
  exit 1
fi
echo "review_probes: every probe run fails without its fix and passes on the design"
