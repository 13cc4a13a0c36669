#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_OUT:-$root/build/unit/req}
mkdir -p "$out"
cd "$root"

passed=0
failed=0
tests="hits merge model evict port exempt lookup_release stream stream_gapped pause random soak invalidate
  invalidate_tag_write reset reset_output disable"

# Four lanes as built, and two lanes, whose fill writes every other cycle and
# whose block port takes a block every 8 cycles.
for lanes in 4 2; do
  if [ "$lanes" -eq 4 ]; then
    name=""
    obj="$out/obj"
  else
    name="lanes$lanes "
    obj="$out/obj_lanes$lanes"
  fi
  rm -f "$obj/txd_req_tb"
  verilator --binary --timing --timescale 1ns/1ps --assert -j "${UNIT_THREADS:-3}" \
    -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-INITIALDLY -GLANES="$lanes" \
    --Mdir "$obj" --top-module txd_req_tb -o txd_req_tb \
    rtl/txd_pkg.sv rtl/txd_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.sv \
    rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x64.sv \
    rtl/txd_sram_tags.sv rtl/txd_sram_bank.sv \
    rtl/txd_req_miss.sv rtl/txd_req_queue.sv rtl/txd_req_fill_buffer.sv \
    rtl/txd_req_output.sv rtl/txd_req.sv tests/unit/req/txd_req_tb.sv > "$obj.build.log" 2>&1
  if [ ! -x "$obj/txd_req_tb" ]; then
    echo "FAIL ${name}build, see $obj.build.log"
    failed=$((failed + 1))
    continue
  fi

  for test in $tests; do
    log="$out/${name:+lanes${lanes}_}$test.log"
    timeout 120 "$obj/txd_req_tb" "+test=$test" > "$log" 2>&1
    if tail -n 20 "$log" | grep -q "^UNIT PASS $test$" && ! grep -q -e "UNIT FAIL" -e "%Error" "$log"; then
      passed=$((passed + 1))
      echo "pass $name$test $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL $name$test (log in $log)"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
