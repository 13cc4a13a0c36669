#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}
pipeline=$root/model/protocol/txd_pipeline.m
mkdir -p "$out"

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
# Two keys on one set with three requests in flight reach A, B, A. Without either
# rule the second A misses while the first is still unanswered.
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
smallest | sed -e 's/^  port_hold := lookup_conflict | (compare.valid & compare.conflict);$/  port_hold := false;/' \
  > "$out/txd_pipeline_port_open.m"

for variant in fill one_place release_at_issue port_open; do
  if cmp -s "$pipeline" "$out/txd_pipeline_$variant.m"; then
    echo "variant $variant of the pipeline model was not made"
    exit 1
  fi
done
if ! grep -q '^  port_hold := false;$' "$out/txd_pipeline_port_open.m" \
   || ! grep -q 'issue.valid & issue.slot = s);$' "$out/txd_pipeline_release_at_issue.m"; then
  echo "a rule to remove was not found in the pipeline model"
  exit 1
fi

status=0
run() {
  local model=$1 expect=$2
  local name result seconds states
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
  if [ "$expect" != pass ] && ! grep -q "Assertion failed: .*: $expect\$" "$out/$name.log"; then
    echo "$name: expected to fail with \"$expect\""
    status=1
  fi
  if [ "$seconds" -gt 300 ]; then
    echo "$name: over the five-minute limit"
    status=1
  fi
}

run "$root/model/protocol/txd_messages.m" pass
run "$pipeline" pass
run "$out/txd_pipeline_fill.m" pass
run "$out/txd_pipeline_one_place.m" pass
run "$out/txd_pipeline_release_at_issue.m" "second miss for a tile while a request for it waits"
run "$out/txd_pipeline_port_open.m" "second miss for a tile while a request for it waits"
exit $status
