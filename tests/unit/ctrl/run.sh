#!/bin/sh
set -u

out=${1:-build/unit/ctrl}
mkdir -p "$out"
failures=0

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-INITIALDLY -Wno-fatal \
    --top-module "$name" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1
}

run() {
  name=$1
  shift
  log="$out/$name$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  "$out/$name/V$name" "$@" > "$log" 2>&1
  if grep -q "^PASS $name" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL $name $* (see $log)"
    grep -E "MISMATCH|FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
}

if build txd_ring_tb rtl/txd_pkg.sv rtl/txd_sync.sv rtl/txd_reset_sync.sv rtl/txd_async_fifo.sv \
    rtl/txd_ring.sv tests/unit/ctrl/txd_ring_tb.sv; then
  run txd_ring_tb +seed=1
  run txd_ring_tb +seed=2
else
  echo "FAIL txd_ring_tb does not build (see $out/txd_ring_tb.build.log)"
  failures=$((failures + 1))
fi

# Clock pairs: the design's ring and core clocks both ways round, and two unrelated periods.
if build txd_async_fifo_tb rtl/txd_sync.sv rtl/txd_reset_sync.sv rtl/txd_async_fifo.sv \
    tests/unit/ctrl/txd_async_fifo_tb.sv; then
  run txd_async_fifo_tb +write_ns=10 +read_ns=0.909 +seed=1
  run txd_async_fifo_tb +write_ns=0.909 +read_ns=10 +seed=2
  run txd_async_fifo_tb +write_ns=3.7 +read_ns=5.3 +seed=3
  run txd_async_fifo_tb +write_ns=5.31 +read_ns=5.3 +seed=4
else
  echo "FAIL txd_async_fifo_tb does not build (see $out/txd_async_fifo_tb.build.log)"
  failures=$((failures + 1))
fi

if build txd_bank_tb rtl/txd_pkg.sv rtl/models/fakeram_256x64.sv rtl/txd_sram_bank.sv rtl/txd_bank.sv \
    tests/unit/ctrl/txd_bank_tb.sv; then
  run txd_bank_tb +seed=1
else
  echo "FAIL txd_bank_tb does not build (see $out/txd_bank_tb.build.log)"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "ctrl unit tests: $failures failed"
  exit 1
fi
echo "ctrl unit tests: all passed"
