#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/tile_rtl/sim}
mkdir -p "$build"

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# one build serves every tile row, which is an input
sources=(
  rtl/bge_pkg.sv
  rtl/fp8_multiplier.sv
  rtl/fp32_adder.sv
  rtl/clock_gate.sv
  rtl/dgrad_pe.sv
  rtl/wgrad_pe.sv
  rtl/bge_tile.sv
  tests/tile/icg_model.sv
  tests/tile/tile_bench.sv
)
# registers start random, so the reset checks mean something
if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique --top-module tile_bench \
    -Mdir "$build/obj" -o tile_bench "${sources[@]}" > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# tile row, tile column, seed
cases=(
  "0 0 1"
  "1 2 2"
  "2 1 3"
  "3 3 4"
  "3 0 5"
)

passed=0
failed=0
for case in "${cases[@]}"; do
  read -r row column seed <<< "$case"
  name=$build/row${row}_column${column}
  if ! python3 tests/tile/tile_vectors.py --tile-row "$row" --tile-column "$column" --seed "$seed" \
      --output "$name.txt"; then
    echo "tile row $row column $column: no vectors"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$build/obj/tile_bench" +vectors="$name.txt" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$name.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$name.log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    tail -20 "$name.log"
    echo "tile row $row column $column: simulation ended with status $status"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^(cycle|tile row)' "$name.log"
  read -r run_passed _ run_failed _ <<< "${summary//,/}"
  if [ "$run_passed" -eq 0 ]; then
    echo "tile row $row column $column: nothing checked"
    failed=$((failed + 1))
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
