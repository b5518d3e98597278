#!/bin/bash
# the project's own checks on the final databases; every check runs, and the
# verdict counts them all
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
finals=(build/mus_top/final.v build/sig_bank/final.v build/correlator/final.v)
failed=()

check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  if "$@" > "$log" 2>&1; then
    echo "PASS $name: $(tail -1 "$log")"
  else
    echo "FAIL $name: $(tail -1 "$log")"
    failed+=("$name")
  fi
}

check xcheck_rtl scripts/xcheck_icarus.sh rtl
check xcheck_netlist scripts/xcheck_icarus.sh netlist "${finals[@]}"
check read_latency scripts/read_latency.sh "${finals[@]}"
check scan_shift scripts/scan_shift.sh
check levels env STAGE=final openroad -exit -no_init -no_splash scripts/check_levels.tcl
check ir_top env STAGE=final openroad -exit -no_init -no_splash -threads 2 scripts/ir_top.tcl
check flat_timing sta -no_init -exit scripts/flat_timing.tcl
check clock_report sta -no_init -exit scripts/clock_report.tcl
check log_accuracy python3 scripts/check_log_accuracy.py

echo "own checks: ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
