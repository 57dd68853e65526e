#!/usr/bin/env bash
# Runs of the extra testbench (tests/extra) on one RTL tree, built by Verilator with the kit's models.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
build=$root/build/checks/extra_bench
jobs=4
tests=()

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --test) tests+=("$2"); shift 2 ;;
    *) echo "error: unknown argument $1" >&2; exit 2 ;;
  esac
done

# One fixed seed a test, so that a failure repeats
declare -A seeds=([limbs]=21 [tables]=22 [scan_out]=23 [scan_en]=24)
if [[ ${#tests[@]} -eq 0 ]]; then
  tests=(limbs tables scan_out scan_en)
fi
for test in "${tests[@]}"; do
  [[ -n ${seeds[$test]:-} ]] || { echo "error: unknown test $test" >&2; exit 2; }
done

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=$kit/fakeram7_256x32.v
bench=$root/tests/extra/racc_extra_tb.sv
for file in "$sequential" "$sram" "$bench" "$rtl/racc_pkg.sv" "$rtl/top/racc.sv"; do
  [[ -f $file ]] || { echo "error: missing $file" >&2; exit 1; }
done
command -v verilator >/dev/null || { echo "error: verilator is not on PATH" >&2; exit 1; }
mkdir -p "$build"

# Kit models, as the half-rate check reads them
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$sram" > "$build/fakeram7_256x32.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram7_256x32.v" \
  || { echo "error: the write of $sram did not match" >&2; exit 1; }
python3 "$root/scripts/asap7_cell_models.py" "$sequential" --output "$build/cell_flavours.v" > /dev/null

# Build, skipped when nothing it reads has changed
sources=("$build/fakeram7_256x32.v" "$build/cell_flavours.v" "$sequential"
         "$rtl/racc_pkg.sv" "$rtl"/lib/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv "$bench")
digest=$( (verilator --version; for file in "${sources[@]}"; do sha256sum < "$file"; done) | sha256sum)
if [[ -x $build/obj/bench && -f $build/sources.sha256 && $(cat "$build/sources.sha256") == "$digest" ]]; then
  echo "build: unchanged, $build/obj/bench"
else
  rm -rf "$build/obj" "$build/sources.sha256"
  start=$(date +%s)
  if ! verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --top-module racc_extra_tb -o bench \
      "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "error: verilator build failed, see $build/build.log" >&2
    exit 1
  fi
  echo "$digest" > "$build/sources.sha256"
  echo "build: $(( $(date +%s) - start )) s"
fi

# Runs as sign-off makes them, with +period_ns last
status=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s)
  if ! (cd "$root" && timeout 120 "$build/obj/bench" +test="$test" +seed="${seeds[$test]}" +period_ns=0.941) \
      > "$log" 2>&1; then
    echo "FAIL $test: the simulator exited with an error or ran past 120 s, see $log"
    status=1
  fi
  grep -E 'BENCH FAIL|%Error' "$log" | head -n 10 | sed "s/^/$test: /" || true
  if grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "FAIL $test: see $log"
    status=1
  elif [[ $(grep -v -E '^- |^\s*$' "$log" | tail -n 1) != "BENCH PASS" ]]; then
    echo "FAIL $test: the last line is not BENCH PASS, see $log"
    status=1
  else
    echo "PASS $test ($(( $(date +%s) - start )) s)"
  fi
done

if [[ $status -eq 0 ]]; then
  echo "check_extra_bench: PASS"
else
  echo "check_extra_bench: FAIL"
fi
exit $status
