#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "${1:-}" = --hierarchy ]; then
  mode=hierarchy
  lanes=6
else
  mode=flat
  lanes=${1:?usage: scripts/engine_size.sh LANES, or scripts/engine_size.sh --hierarchy}
fi
copy=build/engine_size/${mode}_lanes$lanes
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rm -rf "$copy"
mkdir -p "$copy/lib"

# DESIGN COPY
cp -r rtl "$copy/rtl"
sed -i -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" "$copy/rtl/btu_pkg.sv"
grep -q "parameter int LANES = $lanes;" "$copy/rtl/btu_pkg.sv" || {
  echo "LANES was not set to $lanes in $copy/rtl/btu_pkg.sv"
  exit 1
}
python3 scripts/gen_schedule.py --lanes "$lanes" --package "$copy/rtl/btu_core_schedule_pkg.sv"

sources="$copy/rtl/btu_pkg.sv $copy/rtl/btu_core_schedule_pkg.sv $copy/rtl/btu_icg.sv $copy/rtl/btu_part_core.sv"
sources+=" $(ls "$copy"/rtl/btu_core_*.sv | grep -v btu_core_schedule_pkg.sv | tr '\n' ' ')"

# LIBERTY
# ABC cannot read the compressed files.
for file in "$nldm"/*_LVT_SS_*.lib*; do
  case $file in
    *.gz) gunzip -c "$file" > "$copy/lib/$(basename "$file" .gz)" ;;
    *) cp "$file" "$copy/lib/" ;;
  esac
done
liberty=$(ls "$copy"/lib/*.lib | sed 's/^/-liberty /' | tr '\n' ' ')

# COLLINEARITY TEST
# The test is written inline in the front end and the dihedral datapath. The hierarchical run moves the cells of
# its source lines into modules of their own, btu_collinear_front and btu_collinear_dihedral, before synthesis.
move_lines() {
  local cells
  cells=$(awk -v first="$3" -v last="$4" -v file="$(basename "$2")" -v module="$(basename "$2" .sv)" '
    $0 ~ first { on = 1 }
    $0 ~ last { on = 0 }
    on { printf "%s$*/a:src=*/%s:%d.* ", module, file, NR }' "$2")
  if [ -n "$cells" ]; then
    printf 'select -set %s %s\nsubmod -name btu_collinear_%s @%s\nselect -clear\n' "$1" "$cells" "$1" "$1"
  fi
}

moves=
if [ $mode = hierarchy ]; then
  moves=$(move_lines front "$copy/rtl/btu_core_front.sv" "// DROPPED BITS" "^endmodule"
          move_lines dihedral "$copy/rtl/btu_core_dihedral.sv" "// EXACT COLLINEARITY" "// MIDDLE BOND")
  if [ "$(grep -c '^submod' <<< "$moves")" != 2 ]; then
    echo "WARNING the collinearity test was not found in both files, so its cells stay with their modules"
  fi
fi

# SYNTHESIS
# Yosys moves no cells out of a module that holds memories, so the hierarchical run reads arrays as plain signals.
if [ $mode = hierarchy ]; then
  options="--keep-hierarchy --no-implicit-memories"
  flatten=
  netlist="write_json $copy/engine.json"
else
  options=
  flatten=-flatten
  netlist=
fi

cat > "$copy/synth.ys" <<EOF
read_liberty -lib $copy/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang --threads 1 $options --top btu_part_core $sources
$moves
synth $flatten -top btu_part_core
dfflibmap $liberty
abc $liberty
opt_clean
tee -o $copy/stat.txt stat
$netlist
EOF

start=$SECONDS
yosys -q -l "$copy/yosys.log" "$copy/synth.ys" > /dev/null || {
  grep -E '^ERROR' "$copy/yosys.log" | head -n 5
  echo "synthesis failed at $lanes lanes, see $copy/yosys.log"
  exit 1
}
echo "synthesis in $((SECONDS - start)) s, log in $copy/yosys.log"

# COUNTS
# The last table of the statistics covers the whole engine, with its submodules if any.
awk -v lanes=$lanes '
  $1 == "===" { cells = 0; flops = 0; gates = 0 }
  $2 ~ /_ASAP7_/ { cells += $1 }
  $2 ~ /^(DFF|SDF)/ { flops += $1 }
  $2 ~ /^ICG/ { gates += $1 }
  END { printf "lanes %d  cells %d  flip-flops %d  clock gates %d\n", lanes, cells, flops, gates }' "$copy/stat.txt"

[ $mode = hierarchy ] || exit 0

# CELLS PER INSTANCE
python3 - "$copy/engine.json" <<'EOF'
import collections
import functools
import json
import sys

modules = json.load(open(sys.argv[1]))['modules']
modules = {name: module for name, module in modules.items() if not module['attributes'].get('blackbox')}


def base(name):
    return name.split('$')[0]


def children(name):
    cells = modules[name]['cells'].items()
    return sorted((instance, cell['type']) for instance, cell in cells if cell['type'] in modules)


def own(name):
    return sum(1 for cell in modules[name]['cells'].values() if cell['type'] not in modules)


@functools.lru_cache(maxsize=None)
def total(name):
    return own(name) + sum(total(child) for _, child in children(name))


# The collinearity modules count the holds below them as their own.
per_module = collections.Counter()


def walk(name, path, group):
    if base(name).startswith('btu_collinear_'):
        group = base(name)
    per_module[group or base(name)] += own(name)
    print('%7d %7d  %-24s %s' % (own(name), total(name), base(name), path))
    for instance, child in children(name):
        walk(child, path + '.' + instance, group)


print('    own   total  module                   instance')
walk('btu_part_core', 'btu_part_core', None)
print()
print('cells per module, without submodules')
for name, cells in per_module.most_common():
    print('%7d  %s' % (cells, name))
print('%7d  total' % total('btu_part_core'))
EOF
