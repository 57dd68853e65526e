#!/usr/bin/env bash
# racc built with MULTIPLIERS_PER_LANE = 1, run by the testbench in Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
cases=$root/tests/cases
build=$root/build/checks/half_rate
logs=
bench_multipliers=1
jobs=2
runs="workload drain_hazard stress_basic stress_galois"

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --cases) cases=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    --logs) logs=$2; shift 2 ;;
    --bench-multipliers) bench_multipliers=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *) echo "error: unknown argument $1" >&2; exit 2 ;;
  esac
done

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=$kit/fakeram7_256x32.v
bench=$root/tb/racc_tb.sv
for file in "$sequential" "$sram" "$bench" "$rtl/racc_pkg.sv" "$cases/workload/config.hex"; do
  [[ -f $file ]] || { echo "error: missing $file" >&2; exit 1; }
done
command -v verilator >/dev/null || { echo "error: verilator is not on PATH" >&2; exit 1; }
logs=${logs:-$build}
mkdir -p "$build" "$logs"

# RTL with one multiplier
#
# The value is a localparam of the package, which no -G or -P reaches, so we build from a
# copy of the RTL with that one line changed.
rm -rf "$build/rtl"
cp -r "$rtl" "$build/rtl"
sed -i -E 's/^(\s*localparam int MULTIPLIERS_PER_LANE = )2;/\11;/' "$build/rtl/racc_pkg.sv"
changed=$(diff "$rtl/racc_pkg.sv" "$build/rtl/racc_pkg.sv" | grep -c '^>' || true)
if [[ $changed -ne 1 ]] || ! grep -q 'localparam int MULTIPLIERS_PER_LANE = 1;' "$build/rtl/racc_pkg.sv"; then
  echo "error: could not set MULTIPLIERS_PER_LANE to 1 in racc_pkg.sv" >&2
  exit 1
fi

# Kit models
#
# The SRAM model ORs every write into the old word and has a specify block, so we read a
# copy that writes the word and has no block. The RVT sequential cells stand in for the
# LVT clock gate of the RTL.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$sram" > "$build/fakeram7_256x32.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram7_256x32.v" \
  || { echo "error: the write of $sram did not match" >&2; exit 1; }
python3 "$root/scripts/asap7_cell_models.py" "$sequential" --output "$build/cell_flavours.v" > /dev/null

# Build, skipped when nothing it reads has changed
sources=("$build/fakeram7_256x32.v" "$build/cell_flavours.v" "$sequential"
         "$build/rtl/racc_pkg.sv" "$build/rtl"/lib/*.sv "$build/rtl"/lane/*.sv "$build/rtl"/top/*.sv "$bench")
digest=$( (verilator --version; for file in "${sources[@]}"; do sha256sum < "$file"; done) | sha256sum)
if [[ -x $build/obj/bench && -f $build/sources.sha256 && $(cat "$build/sources.sha256") == "$digest" ]]; then
  echo "build: unchanged, $build/obj/bench"
else
  rm -rf "$build/obj" "$build/sources.sha256"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --top-module racc_tb -o bench \
      "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "error: verilator build failed, see $build/build.log" >&2
    exit 1
  fi
  echo "$digest" > "$build/sources.sha256"
  echo "build: $(( $(date +%s) - start )) s"
fi

# Runs
#
# The bench reads tests/cases/ from its working folder.
mkdir -p "$logs/work/tests"
ln -sfn "$cases" "$logs/work/tests/cases"

declare -A plusargs=(
  [workload]="+test=workload +seed=1"
  [drain_hazard]="+test=drain_hazard +seed=4"
  [stress_basic]="+test=stress +case=basic +seed=2"
  [stress_galois]="+test=stress +case=galois +seed=12"
)

status=0
for run in $runs; do
  [[ -n ${plusargs[$run]:-} ]] || { echo "error: unknown run $run" >&2; exit 2; }
  log=$logs/$run.log
  # shellcheck disable=SC2086
  if ! (cd "$logs/work" && timeout 300 "$build/obj/bench" ${plusargs[$run]} \
      +multipliers="$bench_multipliers" +period_ns=0.941) > "$log" 2>&1; then
    echo "FAIL $run: the simulator exited with an error, see $log"
    status=1
  fi
  grep -E '^(FIGURE|BENCH FAIL)' "$log" | sed "s/^/$run: /" || true
  if grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "FAIL $run: see $log"
    status=1
  elif [[ $(grep -E '^BENCH ' "$log" | tail -n 1) != "BENCH PASS" ]]; then
    echo "FAIL $run: no BENCH PASS, see $log"
    status=1
  else
    echo "PASS $run ($(grep -o -E '[0-9]+ clk cycles simulated' "$log"))"
  fi
done

# The sustained run must report the half-rate figures
if [[ " $runs " == *" workload "* ]]; then
  for figure in cycles ref_cycles pass_cycles later_pass_cycles; do
    if ! grep -q -E "^FIGURE $figure [0-9]+$" "$logs/workload.log"; then
      echo "FAIL workload: no FIGURE $figure"
      status=1
    fi
  done
fi

if [[ $status -eq 0 ]]; then
  echo "check_half_rate: PASS"
else
  echo "check_half_rate: FAIL"
fi
exit $status
