#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb_part/lookup
mkdir -p "$out"

# The kit has no simulation model of its clock gate, so a behavioural one is written here.
cat > "$out/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module btu_part_table_tb --Mdir "$out/obj" -o sim \
  rtl/btu_pkg.sv rtl/btu_part_table.sv rtl/btu_sram_sp256x64.sv rtl/btu_icg.sv "$out/icg_model.sv" \
  tb/macros/fakeram_256x64.sv tb/btu_part_table_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  echo "lookup testbench did not build"
  exit 1
}

"$out/obj/sim" +period_ns=1 > "$out/sim.log" 2>&1 || true
grep -v '^- ' "$out/sim.log" || true

if grep -q 'BENCH FAIL' "$out/sim.log" || [ "$(grep -v '^- ' "$out/sim.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "lookup testbench failed"
  exit 1
fi
