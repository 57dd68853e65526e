#!/usr/bin/env bash
# Four-state reset simulation of the racc RTL in Icarus Verilog.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
build=$root/build/checks/xprop

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "error: unknown argument $1" >&2; exit 2 ;;
  esac
done

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=$kit/fakeram7_256x32.v
bench=$root/tests/xprop/racc_xprop_tb.sv
for file in "$sequential" "$sram" "$bench" "$rtl/racc_pkg.sv"; do
  [[ -f $file ]] || { echo "error: missing $file" >&2; exit 1; }
done
command -v iverilog >/dev/null || { echo "error: iverilog is not on PATH" >&2; exit 1; }

rm -rf "$build"
mkdir -p "$build"

# Kit models
#
# Icarus stops on the path delay in the SRAM model's specify block, so we read a copy
# without that block. The ICG in the RTL is the LVT name, which the kit models only as RVT.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$sram" > "$build/fakeram7_256x32.v"
grep -q '^module fakeram7_256x32' "$build/fakeram7_256x32.v"
python3 "$root/scripts/asap7_cell_models.py" "$sequential" --output "$build/cell_flavours.v"

# Compile
sources=("$rtl/racc_pkg.sv" "$rtl"/lib/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv)
iverilog -g2012 -o "$build/racc_xprop.vvp" -s racc_xprop_tb \
  "${sources[@]}" "$bench" "$build/cell_flavours.v" "$sequential" "$build/fakeram7_256x32.v" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "error: compile failed" >&2; exit 1; }

# Runs, one for each divider phase, at both ends of the clock offset
status=0
for run in "0 0" "1 20"; do
  read -r phase offset <<< "$run"
  log=$build/run_phase${phase}.log
  if ! timeout 600 vvp -n "$build/racc_xprop.vvp" +cfg_phase="$phase" +cfg_offset_ps="$offset" > "$log" 2>&1; then
    echo "FAIL phase $phase: simulator exited with an error, see $log"
    status=1
    continue
  fi
  grep '^XPROP' "$log" || true
  # An RTL assertion that fires on an unknown value fails the run too.
  if grep -q -E '^(ERROR|FATAL)' "$log"; then
    grep -E '^(ERROR|FATAL)' "$log" | head -n 10
    echo "FAIL phase $phase: assertion messages in $log"
    status=1
  elif ! grep -q "^XPROP PASS$" "$log"; then
    echo "FAIL phase $phase: see $log"
    status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "check_xprop: PASS"
else
  echo "check_xprop: FAIL"
fi
exit $status
