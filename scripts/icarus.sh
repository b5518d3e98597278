# Sourced by the Icarus checks, which set check to the name that starts their
# verdict line.

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v
        tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)

verdict() {
  echo "$check $1"
  [ "${1%%:*}" = PASS ]
  exit $?
}

require() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || verdict "FAIL: $file is missing"
  done
}

start_work() {
  rm -rf "$1"
  mkdir -p "$1" || verdict "FAIL: cannot create $1"
  require "${models[@]}" tests/mus_harness.svh
}

# The kit has Verilog models of its RVT cells alone. SLVT and LVT cells have
# the same functions, so the netlists' copies name the RVT cells instead.
# Their scan flops take the delayed model of tests/delayed_scan_flop.v.
copy_netlists() {
  local work=$1 i=0 netlist
  shift
  [ $# -gt 0 ] || set -- build/mus_top/synth.v build/sig_bank/synth.v build/correlator/synth.v
  sources=(tests/delayed_scan_flop.v)
  for netlist in "$@"; do
    require "$netlist"
    sed -E -e 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' \
      -e 's/^( *)SDFHx([1-4])_ASAP7_75t_R /\1delayed_scan_flop #(\2) /' "$netlist" > "$work/netlist_$i.v"
    sources+=("$work/netlist_$i.v")
    i=$((i + 1))
  done
}

# run_bench WORK BENCH TAG: compile BENCH with the models, sources and
# defines, run it, and set result to the last line that starts with TAG PASS
# or TAG FAIL, less the tag
defines=()
run_bench() {
  local work=$1 bench=$2 tag=$3 status
  require "$bench"
  if ! iverilog -g2012 -I tests -I "$work" -o "$work/sim.vvp" -s "$(basename "$bench" .sv)" \
       "${defines[@]}" "${models[@]}" "$bench" "${sources[@]}" > "$work/iverilog.log" 2>&1; then
    grep -v 'sorry:' "$work/iverilog.log" | head -5
    verdict "FAIL: Icarus did not compile the design (see $work/iverilog.log)"
  fi
  timeout 1800 vvp -n "$work/sim.vvp" > "$work/vvp.log" 2>&1
  status=$?
  grep -E "^($tag [a-z]|error:|FIGURE)" "$work/vvp.log" | head -20
  result=$(grep -E "^$tag (PASS|FAIL)" "$work/vvp.log" | tail -1)
  [ $status -eq 0 ] || verdict "FAIL: the simulation ended with status $status (see $work/vvp.log)"
  [ -n "$result" ] || verdict "FAIL: the simulation printed no verdict (see $work/vvp.log)"
  result=${result#$tag }
}

# simulate WORK BENCH TAG: run_bench, and judge its result
simulate() {
  run_bench "$@"
  verdict "$result"
}
