#!/bin/bash
set -uo pipefail
source scripts/icarus.sh

usage() {
  echo "usage: scripts/xcheck_icarus.sh rtl" >&2
  echo "       scripts/xcheck_icarus.sh netlist [TOP.v BANK.v CORRELATOR.v]" >&2
  exit 2
}

mode=${1:-}
shift
if [ "$mode" = rtl ]; then
  [ $# -eq 0 ] || usage
elif [ "$mode" = netlist ]; then
  [ $# -eq 0 ] || [ $# -eq 3 ] || usage
else
  usage
fi

check="xcheck $mode"
work=${WORK:-build/checks/xcheck_$mode}
start_work "$work"

if [ $mode = rtl ]; then
  sources=(rtl/*.sv)
else
  copy_netlists "$work" "$@"
  defines=(-DNETLIST)
fi

simulate "$work" tests/xcheck_tb.sv XCHECK
