#!/usr/bin/env bash
# CYCLES near the top of its range, run by a directed bench in Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
build=$root/build/checks/cycles_top
jobs=2

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "error: unknown argument $1" >&2; exit 2 ;;
  esac
done

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=$kit/fakeram7_256x32.v
bench=$root/tests/cycles/racc_cycles_tb.sv
for file in "$sequential" "$sram" "$bench" "$rtl/racc_pkg.sv" "$rtl/top/racc_sequencer.sv"; do
  [[ -f $file ]] || { echo "error: missing $file" >&2; exit 1; }
done
command -v verilator >/dev/null || { echo "error: verilator is not on PATH" >&2; exit 1; }

# The bench deposits into the count register by name, so an RTL without it cannot pass.
if ! grep -q 'g_cycle_count' "$rtl/top/racc_sequencer.sv"; then
  echo "error: $rtl/top/racc_sequencer.sv has no g_cycle_count, the count register of CYCLES" >&2
  exit 1
fi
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
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --top-module racc_cycles_tb -o bench \
      "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "error: verilator build failed, see $build/build.log" >&2
    exit 1
  fi
  echo "$digest" > "$build/sources.sha256"
  echo "build: $(( $(date +%s) - start )) s"
fi

# Runs with cfg_clk on the clk edge and 15 ps after it, so that the read data register samples
# the count before and after the edge that moves it.
status=0
for offset in 0 15; do
  log=$build/offset_${offset}ps.log
  if ! timeout 300 "$build/obj/bench" +cfg_offset_ps="$offset" > "$log" 2>&1; then
    echo "FAIL offset $offset ps: the simulator exited with an error, see $log"
    status=1
  fi
  grep -E '^CYCLES_TOP FAIL' "$log" | head -n 10 | sed "s/^/offset $offset ps: /" || true
  if grep -q -E '^CYCLES_TOP FAIL|%Error|Assertion failed' "$log"; then
    echo "FAIL offset $offset ps: see $log"
    status=1
  elif [[ $(grep -E '^CYCLES_TOP ' "$log" | tail -n 1) != "CYCLES_TOP PASS" ]]; then
    echo "FAIL offset $offset ps: no CYCLES_TOP PASS, see $log"
    status=1
  else
    echo "PASS offset $offset ps ($(grep -o -E 'counts [0-9]+ cycles' "$log"))"
  fi
done

if [[ $status -eq 0 ]]; then
  echo "check_cycles_top: PASS"
else
  echo "check_cycles_top: FAIL"
fi
exit $status
