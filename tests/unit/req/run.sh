#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_OUT:-$root/build/unit/req}
mkdir -p "$out"
cd "$root"
rm -f "$out/obj/txd_req_tb"

verilator --binary --timing --timescale 1ns/1ps --assert -j "${UNIT_THREADS:-3}" \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-INITIALDLY \
  --Mdir "$out/obj" --top-module txd_req_tb -o txd_req_tb \
  rtl/txd_pkg.sv rtl/txd_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.sv \
  rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x64.sv \
  rtl/txd_sram_tags.sv rtl/txd_sram_bank.sv \
  rtl/txd_req_miss.sv rtl/txd_req_queue.sv rtl/txd_req_fill_buffer.sv \
  rtl/txd_req_output.sv rtl/txd_req.sv tests/unit/req/txd_req_tb.sv > "$out/build.log" 2>&1
if [ ! -x "$out/obj/txd_req_tb" ]; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in hits merge model evict port exempt lookup_release stream stream_gapped pause random soak invalidate invalidate_tag_write reset reset_output disable; do
  timeout 120 "$out/obj/txd_req_tb" "+test=$test" > "$out/$test.log" 2>&1
  if tail -n 20 "$out/$test.log" | grep -q "^UNIT PASS $test$" && ! grep -q -e "UNIT FAIL" -e "%Error" "$out/$test.log"; then
    passed=$((passed + 1))
    echo "pass $test $(grep '^FIGURE' "$out/$test.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $test (log in $out/$test.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
