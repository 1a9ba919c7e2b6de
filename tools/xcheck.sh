#!/usr/bin/env bash
# Four-state reset check of the control outputs, in Poppy
#
#   tools/xcheck.sh                       RTL in rtl/, seeds 1 2 3
#   RTL_DIR=build/bad_rtl tools/xcheck.sh another copy of the RTL
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
rtl="${RTL_DIR:-rtl}"
build="${XCHECK_BUILD:-build/xcheck}"
seeds="${XCHECK_SEEDS:-1 2 3}"

if ! command -v poppy > /dev/null; then
  echo "xcheck: poppy is not on PATH"
  echo "XCHECK FAIL"
  exit 1
fi
if [ ! -f "$rtl/tcc_pkg.sv" ] || [ ! -f "$rtl/tcc.sv" ]; then
  echo "xcheck: $rtl/tcc_pkg.sv or $rtl/tcc.sv is missing"
  echo "XCHECK FAIL"
  exit 1
fi

# Sources
mkdir -p "$build"
rm -f "$build"/*.log
files="$build/files.f"
{
  echo "$rtl/tcc_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/tcc_pkg.sv" ] || echo "$file"
  done
  ls "$rtl"/macros/*.sv tb/models/*.sv
  echo tb/tcc_xcheck_tb.sv
} > "$files"

# Domains
# The ring domain is the ring and its reset synchroniser. Every other unit
# instance of the top is on core_clk.
ring_scopes=(u_ring u_ring_rst_sync)
mapfile -t core_scopes < <(grep -E '^\s+(tcc_[a-z_]+|fakeregfile_128x64)\s+u_[a-z0-9_]+\s*\(' "$rtl/tcc.sv" \
  | awk '{print $2}' | grep -v -x -e u_stop -e u_ring -e u_ring_rst_sync)
if [ "${#core_scopes[@]}" -lt 10 ]; then
  echo "xcheck: found only ${#core_scopes[@]} core instances in $rtl/tcc.sv"
  echo "XCHECK FAIL"
  exit 1
fi

two_state() {
  local seed="$1"
  shift
  printf -- '--two-state=random:%s --two-state-no-assert' "$seed"
  for scope in "$@"; do
    printf -- ' --two-state-scope tcc_xcheck_tb.dut.%s' "$scope"
  done
}

# Runs
runs=("power_up 1")
for seed in $seeds; do
  runs+=("core $seed" "ring $seed")
done

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r phase seed <<< "$run"
  log="$build/$phase.$seed.log"
  extra=""
  case "$phase" in
    core) extra="$(two_state "$seed" "${ring_scopes[@]}")" ;;
    ring) extra="$(two_state "$seed" "${core_scopes[@]}")" ;;
  esac
  # shellcheck disable=SC2086
  timeout 300 poppy sim -f "$files" --top tcc_xcheck_tb --seed "$seed" --threads 1 --build-threads 2 \
    $extra "+phase=$phase" > "$log" 2>&1
  status=$?
  last="$(grep -v -e '^poppy: note:' -e 'warning:' "$log" | tail -1)"
  if [ "$status" = 0 ] && [ "$last" = "XCHECK PASS" ] && ! grep -q -e '^ERROR' -e 'XCHECK FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-10s seed %-3s %s  %s\n' "$phase" "$seed" "$verdict" "$(grep -m1 -E '^[a-z_]+: [0-9]+ core cycles' "$log")"
  if [ "$verdict" = FAIL ]; then
    grep -E -e '^ERROR' -e 'error' "$log" | head -6 | sed 's/^/    /'
  fi
done

echo "xcheck: $passed passed, $failed failed, logs in $build"
if [ "$failed" -eq 0 ]; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
  exit 1
fi
