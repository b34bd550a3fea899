#!/bin/bash
set -u -o pipefail

if (( $# < 3 )); then
  echo "usage: $0 LEVEL OUTPUT_DIR NETLIST..."
  exit 1
fi
level=$1
out=$2
shift 2
netlists=("$@")
threads=${NUM_THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-1200}
seeds=${SCAN_SEEDS:-"1 2"}

fail() {
  echo "SCAN SHIFT FAIL: $level: $*"
  exit 1
}

mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/chain_table.txt "$out"/result.txt

# INPUTS
for file in "${netlists[@]}"; do
  [[ -s $file ]] || fail "missing netlist $file"
done
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
case $level in
  dpd_channel) defines=() ;;
  dpd_top) defines=(+define+SCAN_TOP) ;;
  *) fail "unknown level" ;;
esac

# CHAIN TRACE
start=$(date +%s)
NETLISTS="${netlists[*]}" TOP=$level CHAINS_OUT=$out/chains.txt \
  timeout $time_limit openroad -no_init -no_splash -threads $threads -exit scripts/scan/trace_chains.tcl \
  > "$out"/trace.log 2>&1 || { tail -5 "$out"/trace.log; fail "chain trace failed, see $out/trace.log"; }
grep -E "^(Chain|Scan flip-flops)" "$out"/trace.log
[[ -s $out/chains.txt ]] || fail "no chain found"
awk '{ print $1, ($4 == "ok" ? $2 : 0), $3 }' "$out"/chains.txt > "$out"/chain_table.txt
echo "trace $(( $(date +%s) - start )) s"

# CELL MODELS
# Combinational cells come from their Liberty functions, at any one corner.
start=$(date +%s)
scripts/scan/cell_models.sh "$out"/combinational_cells.v > "$out"/models.log 2>&1 \
  || { tail -3 "$out"/models.log; fail "cell models failed, see $out/models.log"; }

# COMPILE
rm -rf "$out"/obj
timeout $time_limit verilator --binary --timing --timescale 1ns/1ps -O1 -j $threads \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique "${defines[@]}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$out"/obj -o scan_shift \
  "$out"/combinational_cells.v scripts/scan/sequential_cells.sv rtl/macros/fakeregfile_64x64.sv \
  "${netlists[@]}" scripts/scan/scan_shift_tb.sv > "$out"/compile.log 2>&1 \
  || { grep -m 20 "%Error" "$out"/compile.log; fail "compile failed, see $out/compile.log"; }
echo "compile $(( $(date +%s) - start )) s"

# SHIFT
# Verilator has no unknown value, so every flip-flop starts at a random value, once per seed; a
# scan output that depends on the start state then shows as a wrong bit.
status=0
judge() {
  local name=$1 run=$2 log=$3
  grep -E "^(PASS|FAIL) chain" "$log"
  if (( run == 124 )); then
    echo "$name: timed out after $time_limit s"
    status=1
  elif (( run != 0 )) || ! grep -q "^SCAN SHIFT PASS" "$log"; then
    grep -m 5 -i -E "error|fatal|^SCAN SHIFT" "$log"
    status=1
  else
    grep "^SCAN SHIFT" "$log"
  fi
}

for seed in $seeds; do
  start=$(date +%s)
  timeout $time_limit "$out"/obj/scan_shift +chains=$out/chain_table.txt +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$out"/shift_$seed.log 2>&1
  run=$?
  echo "seed $seed: $(( $(date +%s) - start )) s"
  judge "seed $seed" $run "$out"/shift_$seed.log
done

# FOUR-STATE SHIFT
# Icarus starts every flip-flop unknown, so a bit that is not shifted through shows as unknown.
if [[ ${SCAN_ICARUS:-0} == 1 ]]; then
  start=$(date +%s)
  command -v iverilog > /dev/null || fail "missing tool iverilog"
  timeout $time_limit iverilog -g2012 "${defines[@]/+define+/-D}" -o "$out"/scan_shift.vvp -s scan_shift_tb \
    "$out"/combinational_cells.v scripts/scan/sequential_cells.sv rtl/macros/fakeregfile_64x64.sv \
    "${netlists[@]}" scripts/scan/scan_shift_tb.sv > "$out"/icarus_compile.log 2>&1 \
    || { head -20 "$out"/icarus_compile.log; fail "Icarus compile failed"; }
  timeout $time_limit vvp -n "$out"/scan_shift.vvp +chains=$out/chain_table.txt +seed=1 > "$out"/shift_icarus.log 2>&1
  run=$?
  echo "four-state: $(( $(date +%s) - start )) s"
  judge four-state $run "$out"/shift_icarus.log
fi

if (( status )) || grep -qv " ok$" "$out"/chains.txt; then
  grep -v " ok$" "$out"/chains.txt | sed 's/^/broken chain /'
  fail "see $out"
fi
echo "SCAN SHIFT PASS: $level, $(wc -l < "$out"/chains.txt) chains" | tee "$out"/result.txt
