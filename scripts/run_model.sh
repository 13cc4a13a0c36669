#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}
pipeline=$root/model/protocol/txd_pipeline.m
mkdir -p "$out"

# PIPELINE MODEL, FIRST SIZE
# A run has one core reset or one invalidate, so it splits into one model for each
# with the same states, which keeps each model within five minutes.
sed -e '/^rule "invalidate request"$/,/^==>$/s/^  events_left > 0$/  false/' \
    -e '/cover "invalidate completes with responses waiting"/d' \
    "$pipeline" > "$out/txd_pipeline_reset.m"
sed -e '/^rule "core reset"$/,/^==>$/s/^  events_left > 0$/  false/' \
    "$pipeline" > "$out/txd_pipeline_invalidate.m"

# PIPELINE MODEL, SECOND SIZE
sed -e 's/^  SETS: 2; /  SETS: 3; /' \
    -e 's/^  QUEUE: 2; /  QUEUE: 3; /' \
    -e 's/^  OUTPUTS: 2; /  OUTPUTS: 3; /' \
    -e 's/^  IN_FLIGHT: 4; /  IN_FLIGHT: 5; /' \
    -e 's/^  EVENTS: 1; /  EVENTS: 0; /' \
    -e 's/^--B //' \
    -e '/-- shared sets$/d' \
    "$pipeline" > "$out/txd_pipeline_fill.m"

# PIPELINE MODEL, ONE OUTPUT PLACE
# A buffer read waits for a place only behind the port register and every place, so
# with two places it needs five requests in flight, which runs past five minutes.
sed -e 's/^  OUTPUTS: 2; /  OUTPUTS: 1; /' \
    -e 's/^  EVENTS: 1; /  EVENTS: 0; /' \
    -e 's/^--C //' \
    -e '/-- shared sets$/d' \
    "$pipeline" > "$out/txd_pipeline_one_place.m"

# RULES THAT MUST FAIL
# Two keys on one set with three requests in flight reach A, B, A. A set released at
# issue lets B allocate while the first A is unanswered. With the port left open, a
# second request waits behind a conflicting request in compare.
smallest() {
  sed -e 's/^  KEYS: 3;/  KEYS: 2;/' \
      -e 's/^  SETS: 2; /  SETS: 1; /' \
      -e 's/^  ENTRIES: 2; /  ENTRIES: 1; /' \
      -e 's/^  QUEUE: 2; /  QUEUE: 1; /' \
      -e 's/^  OUTPUTS: 2; /  OUTPUTS: 1; /' \
      -e 's/^  IN_FLIGHT: 4; /  IN_FLIGHT: 3; /' \
      -e 's/^  EVENTS: 1; /  EVENTS: 0; /' \
      "$pipeline"
}
smallest | sed -e 's/^      | set_owned\[s\];$/      | (exists i: QueueIndex do i < waiting_count \& waiting[i].slot = s endexists) | (issue.valid \& issue.slot = s);/' \
  > "$out/txd_pipeline_release_at_issue.m"
smallest | sed -e 's/^  port_closing := lookup_conflict | compare_closes;$/  port_closing := false;/' \
  > "$out/txd_pipeline_port_open.m"

for variant in reset invalidate fill one_place release_at_issue port_open; do
  if cmp -s "$pipeline" "$out/txd_pipeline_$variant.m"; then
    echo "variant $variant of the pipeline model was not made"
    exit 1
  fi
done
if ! grep -q '^  port_closing := false;$' "$out/txd_pipeline_port_open.m" \
   || ! grep -q 'issue.valid & issue.slot = s);$' "$out/txd_pipeline_release_at_issue.m" \
   || [ "$(grep -c '^  false$' "$out/txd_pipeline_reset.m")" != 1 ] \
   || [ "$(grep -c '^  false$' "$out/txd_pipeline_invalidate.m")" != 1 ]; then
  echo "a rule to remove was not found in the pipeline model"
  exit 1
fi

status=0
run() {
  local model=$1 expect=$2
  local name result seconds states found
  name=$(basename "$model" .m)
  rumur --threads "$threads" --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  if "$out/$name" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states,' "$out/$name.log" | tail -1 | cut -d' ' -f1)
  echo "$name: $result, ${states:-?} states, $seconds s (log in $out/$name.log)"
  if [ "$expect" = pass ] && [ "$result" != pass ]; then
    status=1
  fi
  # The error must be the expected check, an assertion by its message.
  if [ "$expect" != pass ]; then
    found=$(grep -A2 '^The following is the error trace for the error:' "$out/$name.log" \
      | sed -n -e 's/^\tAssertion failed: [^ ]*: //p' -e 's/^\t\(invariant .*\)/\1/p')
    if [ "$found" != "$expect" ]; then
      echo "$name: expected to fail with \"$expect\", found \"${found:-no error trace}\""
      status=1
    fi
  fi
  if [ "$seconds" -gt 300 ]; then
    echo "$name: over the five-minute limit"
    status=1
  fi
}

run "$root/model/protocol/txd_messages.m" pass
run "$out/txd_pipeline_reset.m" pass
run "$out/txd_pipeline_invalidate.m" pass
run "$out/txd_pipeline_fill.m" pass
run "$out/txd_pipeline_one_place.m" pass
run "$out/txd_pipeline_release_at_issue.m" "miss allocates while an older request on its set is unanswered"
run "$out/txd_pipeline_port_open.m" \
  'invariant "one request at most behind a conflicting request" failed'
exit $status
