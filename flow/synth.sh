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
# A synchronous reset shared by fewer than RESET_GROUP_LIMIT flip-flops of one
# clock is made logic before the flip-flops are mapped (flow/small_resets.py),
# so that it does not take a logic tile of its own.
cat > "$out/synth.tcl" <<TCL
yosys read_slang -v $cells --empty-blackboxes --blackboxed-module CCU2C sim/ecp5/CCU2C.sv ${sources[*]} --top $top
yosys synth_ecp5 -nowidelut -top $top -run begin:map_ffs
yosys select $top
yosys write_json -selected $out/$top.gates.json
yosys select -clear
exec python3 flow/small_resets.py $out/$top.gates.json ${RESET_GROUP_LIMIT:-8} $out/small_resets.sel > $out/small_resets.txt
yosys select -read $out/small_resets.sel
yosys dffunmap -srst-only
yosys select -clear
yosys synth_ecp5 -nowidelut -top $top -run map_ffs: -json $out/$top.yosys.json
yosys tee -q -o $out/utilisation.txt stat
TCL
yosys -q -l "$out/yosys.log" -c "$out/synth.tcl"
cat "$out/small_resets.txt"
rm -f "$out/$top.gates.json"

# CARRY CHAIN ENDS
# nextpnr adds a feed-in and a feed-out cell to every chain whose carry ends
# are connected, and yosys connects them all; flow/open_carry.py opens those
# that no output needs, and checks each rewritten chain head.
python3 flow/open_carry.py --self-test
python3 flow/open_carry.py --top "$top" "$out/$top.yosys.json" "$out/$top.json" | tee "$out/open_carry.txt"

# PIN PLAN AGAINST THE NETLIST
python3 scripts/check_pinout.py --netlist "$out/$top.json" --top "$top"

python3 scripts/summarize_synth.py "$out/utilisation.txt" | tee "$out/summary.txt"
