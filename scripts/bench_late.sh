#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The top bench's reset sweep with synchronizers that resolve late at random. It reads internal signals, so
# the sign-off bench, which also runs on netlists, is built without it.
folder=build/bench_late
rm -rf "$folder"
mkdir -p "$folder"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  +define+BTU_TB_LATE_RESOLUTION --top-module btu_tb --Mdir "$folder/obj" -o bench --output-groups 4 \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_L.v \
  $rtl tb/btu_tb.sv > "$folder/build.log" 2>&1 || {
  tail -n 40 "$folder/build.log"
  echo "FAIL the late-resolution bench did not build"
  exit 1
}

# RUN
"$folder/obj/bench" +test=resets,drain_resets,drain_resets_next +next_reg_ns=50 +period_ns=1 > "$folder/run.log" 2>&1 || true
grep -E '^(late resolution|next batch sweep)' "$folder/run.log" || true
if grep -q 'BENCH FAIL' "$folder/run.log" || [ "$(grep -v '^- ' "$folder/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  grep -E '^(ERROR|BENCH)' "$folder/run.log" | head -n 20
  echo "FAIL reset sweep with late synchronizers"
  exit 1
fi
grep -q '^late resolution: [1-9]' "$folder/run.log" || {
  echo "FAIL no late resolution was injected"
  exit 1
}
echo "PASS reset sweep with late synchronizers"
