#!/bin/bash
set -uo pipefail
source scripts/icarus.sh

if [ $# -ne 0 ] && [ $# -ne 3 ]; then
  echo "usage: scripts/read_latency.sh [TOP.v BANK.v CORRELATOR.v]" >&2
  exit 2
fi

check="read latency"
work=${WORK:-build/checks/read_latency}
start_work "$work"
copy_netlists "$work" "$@"
simulate "$work" tests/read_latency_tb.sv LATENCY
