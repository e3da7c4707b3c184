#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-salado_jf_top}
out=build/synth
mkdir -p "$out"
export TMPDIR=/tmp

sources=(rtl/core/salado_pkg.sv)
for file in rtl/core/*.sv rtl/link/*.sv rtl/io/*.sv rtl/top/*.sv rtl/host/*.sv; do
  [ "$file" = rtl/core/salado_pkg.sv ] || sources+=("$file")
done

# SYNTHESIS
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "
  read_slang -v $cells --empty-blackboxes ${sources[*]} --top $top
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/utilisation.txt stat
"

# PIN PLAN AGAINST THE NETLIST
python3 scripts/check_pinout.py --netlist "$out/$top.json" --top "$top"

python3 scripts/summarize_synth.py "$out/utilisation.txt" | tee "$out/summary.txt"
