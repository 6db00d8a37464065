#!/usr/bin/env bash
# Usage: FLAT_OUT=DIR [FLAT_NO_SPEF=1] [FLAT_TOP_NETLIST=...] [FLAT_PART_NETLIST=...] [FLAT_TOP_SPEF=...]
#        [FLAT_PART_SPEF=...] [FLAT_MODES="func shift"] [FLAT_CORNERS="slow fast"] scripts/flat_timing.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:?FLAT_OUT must name the output folder}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# INPUTS
top_results=$root/build/flow_top/results/asap7/btu/eco
part_results=$root/build/flow_part/results/asap7/btu_part/eco
export FLAT_TOP_NETLIST=$(realpath -m "${FLAT_TOP_NETLIST:-$top_results/6_final.v}")
export FLAT_PART_NETLIST=$(realpath -m "${FLAT_PART_NETLIST:-$part_results/6_final.v}")
export FLAT_TOP_SPEF=$(realpath -m "${FLAT_TOP_SPEF:-$top_results/6_final.spef}")
export FLAT_PART_SPEF=$(realpath -m "${FLAT_PART_SPEF:-$part_results/6_final.spef}")
export FLAT_NO_SPEF=${FLAT_NO_SPEF:-0}
export FLAT_OUT=$out
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
threads=${FLAT_THREADS:-4}
session_limit=${FLAT_TIMEOUT:-3600}

# LIBERTY
# The standard-cell lists are taken from the platform, with the top's ASAP7_USE_VT (LVT RVT SLVT).
platform_list() {
  make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/btu/config.mk" "print-$1" | sed -n "s/^$1: //p"
}
nldm=$flow_home/platforms/asap7/lib/NLDM
macro_libs="$nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib"
slow_libs="$(platform_list WC_NLDM_LIB_FILES) $macro_libs"
fast_libs="$(platform_list BC_NLDM_LIB_FILES) $macro_libs"
for list in "$slow_libs" "$fast_libs"; do
  if [ "$(echo $list | wc -w)" -ne 17 ]; then
    echo "ERROR expected 15 standard-cell and 2 macro Liberty files, got: $list"
    exit 1
  fi
done

# SESSIONS
value() { sed -n "s/^$1 //p" "$values"; }
status=0
rows=()
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    if [ "$corner" = slow ]; then libs=$slow_libs; else libs=$fast_libs; fi
    rm -f "$out/$session.values"
    echo "$session: sta, log in $out/$session.log"
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC="$root/sdc/btu_$mode.sdc" FLAT_LIBS="$libs" \
      timeout "$session_limit" sta -no_splash -exit -threads $threads "$root/scripts/flat_timing.tcl" \
      > "$out/$session.log" 2>&1
    code=$?
    seconds=$((SECONDS - start))
    values=$out/$session.values
    if [ $code -ne 0 ] || [ ! -s "$values" ] || [ "$(grep -c . "$values")" -ne 9 ]; then
      grep -E '^(ERROR|Error)' "$out/$session.log" | tail -n 3
      rows+=("$(printf '%-6s %-6s %s' $mode $corner "FAILED TO RUN (exit $code after $seconds s, see $session.log)")")
      status=1
      continue
    fi
    rows+=("$(printf '%-6s %-6s %10s %12s %10s %9s %9s %14s   %s' $mode $corner "$(value setup_wns)" \
      "$(value setup_tns)" "$(value hold_wns)" "$(value setup_failing)" "$(value hold_failing)" \
      "$(value unconstrained)" "$(value result)")")
    echo "$session: done in $seconds s"
  done
done

# SUMMARY
{
  echo "Flat timing of btu with the partition netlist in every instance"
  echo "top netlist        $FLAT_TOP_NETLIST"
  echo "partition netlist  $FLAT_PART_NETLIST"
  if [ "$FLAT_NO_SPEF" = 1 ]; then
    echo "parasitics         NONE: mechanics test without SPEF, so wires carry no RC and no figure below is sign-off"
  else
    echo "parasitics         $FLAT_TOP_SPEF"
    echo "                   $FLAT_PART_SPEF (for each partition instance)"
  fi
  echo
  printf '%-6s %-6s %10s %12s %10s %9s %9s %14s   %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
    "setup" "hold" "unconstrained" "result"
  printf '%-6s %-6s %10s %12s %10s %9s %9s %14s\n' "" "" "(ps)" "(ps)" "(ps)" "failing" "failing" "endpoints"
  printf '%s\n' "${rows[@]}"
} > "$out/summary.txt"
cat "$out/summary.txt"
exit $status
