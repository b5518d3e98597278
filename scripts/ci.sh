#!/usr/bin/env bash
# the checks of every landing; prints one line a check and a count at the end
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

function_run() {
  signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/$1-function
}

# function at every level, side by side
for level in mus_top sig_bank correlator; do
  (check function-$level function_run $level > build/ci/function-$level.verdict) &
done

# synthesis of every level, then the bank's flow through placement
check synth make -j 3 NUM_CORES=1 synth-all
check place-sig_bank make NUM_CORES=4 place-sig_bank
check early-sig_bank signoff run signoff/sig_bank.toml --early build/sig_bank/place.odb --out build/ci/sig_bank-early
check early-correlator signoff run signoff/correlator.toml --early build/correlator/synth.v --out build/ci/correlator-early
check early-mus_top signoff run signoff/mus_top.toml --early build/mus_top/synth.v --out build/ci/mus_top-early
check floorplan-sig_bank make check-floorplan-sig_bank
check floorplan-refuses-damage make check-floorplan-damaged
check xcheck-rtl scripts/xcheck_icarus.sh rtl
check xcheck-netlist scripts/xcheck_icarus.sh netlist
check log-accuracy python3 scripts/check_log_accuracy.py

wait
for level in mus_top sig_bank correlator; do
  cat build/ci/function-$level.verdict
  if grep -q "^PASS" build/ci/function-$level.verdict; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("function-$level")
  fi
done

echo "CI: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
