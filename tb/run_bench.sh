#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs its runs from the project root
#
#   tb/run_bench.sh                  every run
#   tb/run_bench.sh workload resets  the runs whose test names are given
#   RANDOM_START=7 tb/run_bench.sh   design state randomised from seed 7
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BENCH_BUILD:-/var/cache/tcc/build/bench}"
jobs="${BENCH_JOBS:-3}"
period_ns="${PERIOD_NS:-0.889}"
random_start="${RANDOM_START:-}"

# Runs, as listed for sign-off, and the forced stall, which only this build has
runs=(
  "+test=workload"
  "+test=random"
  "+test=review"
  "+test=overflow"
  "+test=framing"
  "+test=thresholds"
  "+test=empty"
  "+test=resets"
  "+test=crossing"
  "+test=stall +stall_halves=1"
  "+test=stall +stall_force_pct=20 +stall_halves=1"
  "+test=crossing +core_period_ns=2.2 +ring_phase_ns=0.61"
  "+test=resets +ring_period_ns=13.7 +ring_phase_ns=0.37"
)

if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        selected+=("$run")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "run_bench: no run named $name" >&2
      exit 2
    fi
  done
  runs=("${selected[@]}")
fi

# Sources
cd "$root" || exit 2
if [ ! -f rtl/tcc_pkg.sv ] || [ ! -f rtl/tcc.sv ]; then
  echo "run_bench: rtl/tcc_pkg.sv or rtl/tcc.sv is missing" >&2
  exit 2
fi
sources=(rtl/tcc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tcc_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/macros/*.sv tb/models/*.sv tb/tcc_tb.sv tb/tcc_stall_halves.sv \
  tb/tcc_lane_checks.sv tb/tcc_stall_force.sv)

# Build
mkdir -p "$build/logs"
rm -f "$build"/logs/*
echo "run_bench: building in $build/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    --top-module tcc_tb -Itb -j "$jobs" --Mdir "$build/obj" -o tcc_tb \
    "${sources[@]}" > "$build/logs/build.txt" 2>&1; then
  tail -30 "$build/logs/build.txt"
  echo "run_bench: build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs, at most $jobs together
BENCH_EXTRA=""
if [ -n "$random_start" ]; then
  BENCH_EXTRA="+verilator+rand+reset+2 +verilator+seed+$random_start"
fi
export build period_ns BENCH_EXTRA

run_one() {
  local plusargs="$1"
  local name log start end status
  name="$(echo "${plusargs//+/}" | tr ' ' ',')"
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/tcc_tb" $plusargs $BENCH_EXTRA "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  echo "$name $status $(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')" > "$log.status"
}
export -f run_one

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

# Verdicts. The bound checks print their summaries after the bench's own verdict.
passed=0
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  name="$(echo "${run//+/}" | tr ' ' ',')"
  log="$build/logs/$name.log"
  read -r _ status seconds < "$log.status" 2>/dev/null || { status=99; seconds=0; }
  if [ "$status" = 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  total_seconds=$(awk -v a="$total_seconds" -v b="$seconds" 'BEGIN { printf "%.1f", a + b }')
  printf '%-20s %s %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -h -e '^FIGURE' -e '^lane checks:' -e '^stall halves:' -e '^stall force:' "$log" 2>/dev/null | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -h -e '^ERROR' -e '^%Error' "$log" 2>/dev/null | head -5 | sed 's/^/    /'
  fi
done
echo "run_bench: ${total_seconds} s of runs, logs in $build/logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
