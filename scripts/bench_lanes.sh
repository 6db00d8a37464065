#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:?usage: scripts/bench_lanes.sh LANES}
copy=build/bench_lanes$lanes
rm -rf "$copy"
mkdir -p "$copy"

# DESIGN COPY
cp -r rtl "$copy/rtl"
sed -i -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" "$copy/rtl/btu_pkg.sv"
grep -q "parameter int LANES = $lanes;" "$copy/rtl/btu_pkg.sv" || {
  echo "LANES was not set to $lanes in $copy/rtl/btu_pkg.sv"
  exit 1
}
python3 scripts/gen_schedule.py --lanes "$lanes" --package "$copy/rtl/btu_core_schedule_pkg.sv"

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$copy")

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module btu_tb --Mdir "$copy/obj" -o bench --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_L.v \
  $rtl tb/btu_tb.sv > "$copy/build.log" 2>&1 || {
  tail -n 40 "$copy/build.log"
  echo "the $lanes-lane bench did not build"
  exit 1
}

# RUN
"$copy/obj/bench" +test=workload +period_ns=1 > "$copy/workload.log" 2>&1 || true
grep '^FIGURE ' "$copy/workload.log" || true

if grep -q 'BENCH FAIL' "$copy/workload.log" || [ "$(grep -v '^- ' "$copy/workload.log" | tail -n 1)" != "BENCH PASS" ]; then
  grep -E '^(ERROR|BENCH)' "$copy/workload.log" | head -n 20
  echo "FAIL workload at $lanes lanes"
  exit 1
fi
grep -qx "FIGURE lanes $lanes" "$copy/workload.log" || {
  echo "FAIL the bench did not read $lanes lanes from the ID register"
  exit 1
}
grep -qE '^FIGURE dihedrals_per_kcycle [0-9.]+$' "$copy/workload.log" || {
  echo "FAIL the workload printed no dihedral rate"
  exit 1
}
echo "PASS workload at $lanes lanes"
