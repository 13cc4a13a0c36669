#!/usr/bin/env bash
# Samples the machine's memory every 30 seconds until it is stopped: epoch
# seconds, available memory in MB and swap in use in MB, one line each, for
# scripts/flow_times.py --memory.
set -euo pipefail
out=${1:?usage: memory_sampler.sh FILE}
while true; do
  awk -v now="$(date +%s)" '/^MemAvailable:/ { a = $2 } /^SwapTotal:/ { t = $2 } /^SwapFree:/ { f = $2 }
    END { if (a == "" || t == "" || f == "") exit 1; printf "%d %d %d\n", now, a / 1024, (t - f) / 1024 }' /proc/meminfo >> "$out"
  sleep 30
done
