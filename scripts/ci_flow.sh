#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

make -f mk/flow.mk FLOW_THREADS=6 flow-ci
