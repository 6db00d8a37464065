#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus reports every constant select in an always_comb as "sorry" and still builds correctly.
iverilog -g2012 -o "$out/btu_xcheck.vvp" -s btu_xcheck_tb \
  $rtl tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv \
  tb/models/ICGx2_ASAP7_75t_L.v tb/btu_xcheck_tb.sv > "$out/build.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$out/build.log" | tail -n 40
  echo "four-state testbench did not build"
  exit 1
}

vvp -n "$out/btu_xcheck.vvp" > "$out/sim.log" 2>&1 || true
grep -v '\$finish called' "$out/sim.log" || true

if grep -q 'BENCH FAIL' "$out/sim.log" || ! grep -qx 'BENCH PASS' "$out/sim.log"; then
  echo "four-state testbench failed"
  exit 1
fi
