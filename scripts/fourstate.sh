#!/usr/bin/env bash
# Four-state reset simulation of the top

set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_ROOT:-rtl}
build=${BUILD_ROOT:-build}/fourstate
mkdir -p "$build"

# List the sources
{
  ls "$rtl"/common/*.sv "$rtl"/models/*.sv "$rtl"/panel/*.sv "$rtl"/top/*.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tests/fourstate/tdoa_fourstate_tb.sv
} > "$build/files.f"
echo "fourstate: $(wc -l < "$build/files.f") files from $rtl"

# Run from an all-X start
tools/sim.sh rtl tdoa_fourstate_tb "$build/files.f" 2>&1 | tee "$build/run.log" | grep -v warning
status=${PIPESTATUS[0]}

# Pass only on a clean exit that printed the pass line
if [ "$status" -eq 0 ] && tail -1 "$build/run.log" | grep -qx "fourstate: testbench checks passed"; then
  echo "FOURSTATE PASS"
  exit 0
fi
echo "FOURSTATE FAIL (simulator exit $status, log $build/run.log)"
exit 1
