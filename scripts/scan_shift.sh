#!/bin/bash
set -uo pipefail
source scripts/icarus.sh

if [ $# -ne 0 ] && [ $# -ne 3 ] && [ $# -ne 6 ]; then
  echo "usage: scripts/scan_shift.sh [TOP.v BANK.v CORRELATOR.v [TOP.chains BANK.chains CORRELATOR.chains]]" >&2
  exit 2
fi

check="scan shift"
work=${WORK:-build/checks/scan_shift}
start_work "$work"

levels=(mus_top sig_bank correlator)
netlists=(build/mus_top/final.v build/sig_bank/final.v build/correlator/final.v)
reports=(build/mus_top/reports/scan.chains build/sig_bank/reports/scan.chains
         build/correlator/reports/scan.chains)
[ $# -lt 3 ] || netlists=("${@:1:3}")
[ $# -lt 6 ] || reports=("${@:4:3}")

# The flow may rewrite its outputs while this runs, so every level is
# simulated from copies taken here.
copy_netlists "$work" "${netlists[@]}"
copies=("${sources[@]:1}")

for i in 0 1 2; do
  require "${reports[$i]}"
  cp "${reports[$i]}" "$work/${levels[$i]}.chains"
done

chain_limit=300

# chain_lengths LEVEL INDEX: sets lengths to the flop count of each chain of
# the level, in chain order, from its report's header and one line a chain
chain_lengths() {
  local output
  output=$(awk '
    NR == 1 && !($1 == "chain" && $2 == "scan_in" && $3 == "scan_out" && $4 == "flops") {
      print "its header does not parse"; failed = 1; exit
    }
    NR == 1 { next }
    NF != 7 || $1 != NR - 2 || $2 != "scan_in[" NR - 2 "]" || $3 != "scan_out[" NR - 2 "]" ||
      $4 !~ /^[1-9][0-9]{0,3}$/ || $6 != ".." {
      print "line " NR " does not parse"; failed = 1; exit
    }
    { print $4; chains++ }
    END {
      if (failed) exit 1
      if (!chains) { print "it lists no chain"; exit 1 }
    }' "$work/$1.chains")
  [ $? -eq 0 ] || verdict "FAIL: the chain report of $1 (${reports[$2]}): $(tail -1 <<< "$output")"
  lengths=($output)
  local length
  for length in "${lengths[@]}"; do
    [ "$length" -le "$chain_limit" ] ||
      verdict "FAIL: $1 has a chain of $length flops, over the limit of $chain_limit"
  done
}

# scan_width NETLIST: sets width to the width of its scan_out port
scan_width() {
  local msb
  msb=$(sed -nE 's/^ *output \[([0-9]+):0\] scan_out;.*/\1/p' "$1" | head -1)
  [ -n "$msb" ] || verdict "FAIL: no scan_out port in $1"
  width=$((msb + 1))
}

# describe LENGTH...: the count and the range of lengths
describe() {
  local sorted=($(printf '%s\n' "$@" | sort -n))
  local shortest=${sorted[0]} longest=${sorted[-1]}
  if [ "$shortest" = "$longest" ]; then
    echo "$# chains of $longest flops"
  else
    echo "$# chains of $shortest to $longest flops"
  fi
}

chain_lengths mus_top 0
top_lengths=("${lengths[@]}")
chain_lengths sig_bank 1
bank_lengths=("${lengths[@]}")
chain_lengths correlator 2
correlator_lengths=("${lengths[@]}")

# Each partition must report one chain for every bit of its scan ports. The
# top's own chains take the low bits, then those of each bank and of the
# correlator, in the order of the top's instances.
scan_width "${copies[0]}"
top_width=$width
scan_width "${copies[1]}"
bank_width=$width
scan_width "${copies[2]}"
correlator_width=$width
[ ${#bank_lengths[@]} -eq "$bank_width" ] ||
  verdict "FAIL: ${reports[1]} lists ${#bank_lengths[@]} chains for $bank_width scan ports"
[ ${#correlator_lengths[@]} -eq "$correlator_width" ] ||
  verdict "FAIL: ${reports[2]} lists ${#correlator_lengths[@]} chains for $correlator_width scan ports"
own_width=$((top_width - 4 * bank_width - correlator_width))
[ ${#top_lengths[@]} -eq "$own_width" ] ||
  verdict "FAIL: ${reports[0]} lists ${#top_lengths[@]} chains for the top's own $own_width scan ports"

# write_chains LEVEL OWN LENGTH...: the bench's parameters for one level,
# whose first OWN chains are its own
write_chains() {
  local level=$1 own=$2 longest=0 packed="" length
  shift 2
  for length in "$@"; do
    [ "$length" -le "$longest" ] || longest=$length
    packed="16'd$length${packed:+, }$packed"
  done
  mkdir -p "$work/$level"
  cat > "$work/$level/scan_chains.svh" << EOF
localparam string LEVEL = "$level";
localparam int CHAINS = $#;
localparam int OWN = $own;
localparam int BANK = $bank_width;
localparam int LONGEST = $longest;
localparam logic [16*CHAINS-1:0] LENGTHS = {$packed};
EOF
}

# run_level LEVEL DESCRIPTION NETLIST...: shift every chain of one level
failures=""
run_level() {
  local level=$1 description=$2
  shift 2
  sources=(tests/delayed_scan_flop.v "$@")
  echo "$level: $description"
  run_bench "$work/$level" tests/scan_shift_tb.sv SCAN
  echo "$level: $result"
  [ "${result%%:*}" = PASS ] || failures="${failures:+$failures; }$level: ${result#FAIL: }"
}

# partitions alone, then the top through them
write_chains sig_bank "$bank_width" "${bank_lengths[@]}"
run_level sig_bank "$(describe "${bank_lengths[@]}")" "${copies[1]}"

write_chains correlator "$correlator_width" "${correlator_lengths[@]}"
run_level correlator "$(describe "${correlator_lengths[@]}")" "${copies[2]}"

write_chains mus_top "$own_width" "${top_lengths[@]}" "${bank_lengths[@]}" "${bank_lengths[@]}" \
  "${bank_lengths[@]}" "${bank_lengths[@]}" "${correlator_lengths[@]}"
run_level mus_top "$(describe "${top_lengths[@]}") of its own, 4 x $(describe "${bank_lengths[@]}") \
in the banks and $(describe "${correlator_lengths[@]}") in the correlator" "${copies[@]}"

[ -z "$failures" ] || verdict "FAIL: $failures (see vvp.log under $work)"
verdict "PASS: sig_bank $bank_width, correlator $correlator_width and mus_top $top_width chains (through the partitions) \
shift by their reported length"
