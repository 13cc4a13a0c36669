#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

# PIPELINE MODEL, SECOND SIZE
sed -e 's/^  SETS: 2; /  SETS: 3; /' \
    -e 's/^  QUEUE: 2; /  QUEUE: 3; /' \
    -e 's/^  OUTPUTS: 2; /  OUTPUTS: 3; /' \
    -e 's/^  IN_FLIGHT: 4; /  IN_FLIGHT: 6; /' \
    -e 's/^  EVENTS: 1; /  EVENTS: 0; /' \
    -e 's/^--B //' \
    -e '/-- shared sets$/d' \
    "$root/model/protocol/txd_pipeline.m" > "$out/txd_pipeline_fill.m"
if cmp -s "$root/model/protocol/txd_pipeline.m" "$out/txd_pipeline_fill.m"; then
  echo "second size of the pipeline model was not made"
  exit 1
fi

status=0
for model in "$root/model/protocol/txd_messages.m" "$root/model/protocol/txd_pipeline.m" "$out/txd_pipeline_fill.m"; do
  name=$(basename "$model" .m)
  rumur --threads "$threads" --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  if "$out/$name" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states,' "$out/$name.log" | tail -1 | cut -d' ' -f1)
  echo "$name: $result, ${states:-?} states, $seconds s (log in $out/$name.log)"
  if [ "$seconds" -gt 300 ]; then
    echo "$name: over the five-minute limit"
    status=1
  fi
done
exit $status
