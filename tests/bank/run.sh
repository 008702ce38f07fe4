#!/bin/sh
# usage: tests/bank/run.sh [output directory], default build/bank
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/bank}
seed=${SEED:-1}
jobs=${JOBS:-4}
mkdir -p "$out"

build() {
  top=$1
  shift
  verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-UNUSEDPARAM -Wno-fatal \
    --x-assign unique --x-initial unique \
    --top-module "$top" -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1 || {
    cat "$out/$top.build.log"
    exit 1
  }
}

build sram_tb \
  "$root/tb/models/fakeram_256x64.v" \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/rtl/sram_256x64.sv" \
  "$root/rtl/sram_256x128.sv" \
  "$root/tests/bank/sram_tb.sv"

build weight_bank_tb \
  "$root/rtl/bge_pkg.sv" \
  "$root/rtl/fp32_adder.sv" \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/rtl/sram_256x128.sv" \
  "$root/rtl/drain_collector.sv" \
  "$root/rtl/bank_update.sv" \
  "$root/rtl/readback.sv" \
  "$root/rtl/weight_bank.sv" \
  "$root/tests/bank/weight_bank_tb.sv"

build ring_node_tb \
  "$root/rtl/bge_pkg.sv" \
  "$root/rtl/synchronizer.sv" \
  "$root/rtl/ring_node.sv" \
  "$root/tests/bank/ring_node_tb.sv"

status=0

run() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "pass $name: $(grep -v '^PASS' "$out/$name.log" | grep -v '^-' | tail -n 1)"
  else
    echo "FAIL $name"
    tail -n 25 "$out/$name.log"
    status=1
  fi
}

run sram "$out/sram_tb/sram_tb" +verilator+seed+"$seed" +verilator+rand+reset+2
run weight_bank "$out/weight_bank_tb/weight_bank_tb" +verilator+seed+"$seed" +verilator+rand+reset+2

# ring and compute clocks at the nominal and at unrelated periods
for periods in 10000:1250 10000:1171 9370:1433 10000:1610 7300:1090; do
  ring=${periods%%:*}
  compute=${periods##*:}
  run "ring_node_${ring}_${compute}" "$out/ring_node_tb/ring_node_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +ring_period="$ring" +clk_period="$compute"
done

exit $status
