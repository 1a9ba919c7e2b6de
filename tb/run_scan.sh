#!/usr/bin/env bash
# Scan shift simulation of a TCC netlist in Verilator, from the project root
#
#   tb/run_scan.sh NETLIST [CHAINS_REPORT]
#
# The cell models are made from the kit's SS Liberty by Yosys, apart from the
# integrated clock gate, whose Liberty has no function that Yosys reads, and
# the register file, which has its own model in rtl/macros.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
netlist="${1:-}"
report="${2:-build/flow/reports/asap7/tcc/base/scan_chains.txt}"
build="${SCAN_BUILD:-build/scan_sim}"
jobs="${SCAN_JOBS:-6}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
lib_dir="$flow_home/platforms/asap7/lib/NLDM"

fail() {
  echo "run_scan: $*"
  echo "SCAN FAIL"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$report" ] || fail "chain report $report is missing or empty"
mkdir -p "$build"

# Chain lengths from the stitching report
declare -a lengths
while IFS=$'\t' read -r chain clock length _; do
  [ "$chain" = chain ] && continue
  [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable line in $report: $chain $clock $length"
  lengths[chain]=$length
done < "$report"
[ "${#lengths[@]}" -eq 16 ] || fail "$report lists ${#lengths[@]} chains, not 16"

# Scan cells in the netlist: every one must be on a chain, and the ring's on chain 15
scan_cells=$(grep -c -E '^\s*SDFH[a-zA-Z0-9_]+\s' "$netlist")
ring_cells=$(grep -c -E '^\s*SDFH[a-zA-Z0-9_]+\s+\\?u_ring\.' "$netlist")
total=0
for length in "${lengths[@]}"; do
  total=$((total + length))
done
echo "run_scan: $netlist has $scan_cells scan flip-flops, $ring_cells of them in the ring; the chains hold $total"
[ "$scan_cells" -gt 0 ] || fail "no scan flip-flops in $netlist"
[ "$total" -eq "$scan_cells" ] || fail "the chains hold $total stages, the netlist has $scan_cells scan flip-flops"
[ "${lengths[15]}" -eq "$ring_cells" ] || fail "chain 15 has ${lengths[15]} stages, the ring has $ring_cells scan flip-flops"

# Cell models from Liberty
models="$build/cells.v"
script="$build/cells.ys"
: > "$script"
for flavour in L SL R; do
  for file in "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${flavour}VT_SS_nldm_*.lib.gz \
              "$lib_dir"/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib; do
    [ -f "$file" ] || fail "missing Liberty file $file"
    echo "read_liberty -ignore_miss_func $file" >> "$script"
  done
done
echo "write_verilog -noattr $models" >> "$script"
if ! yosys -q -s "$script" > "$build/cells.log" 2>&1; then
  tail -5 "$build/cells.log"
  fail "cell models could not be made"
fi

# Build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    --top-module tcc_scan_tb -j "$jobs" --Mdir "$build/obj" -o tcc_scan_tb \
    "$models" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICG_sizes.sv rtl/macros/fakeregfile_128x64.sv \
    "$netlist" tb/tcc_scan_tb.sv > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  fail "build failed, see $build/build.log"
fi

# Run
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[chain]}")
done
timeout 600 "$build/obj/tcc_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep -v '^- ' "$build/run.log"
last="$(grep -v '^- ' "$build/run.log" | tail -1)"
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  echo "run_scan: exit $status"
  echo "SCAN FAIL"
  exit 1
fi
