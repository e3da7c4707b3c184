#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${HOLD_PROBE_OUT:-build/hold_probe}
mkdir -p "$out"
export TMPDIR=/tmp

# SYNTHESIS, PLACE AND ROUTE OF EVERY CONSTRUCTION
# nextpnr exits with an error status on a hold violation, so its status is
# not used. The log must still end normally.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
for top in hold_probe_far_clock hold_probe_far_global hold_probe_clock_chain hold_probe_pll_phase hold_probe_gearing; do
  yosys -q -l "$out/$top.yosys.log" -p "
    read_slang -v $cells --empty-blackboxes flow/hold_probe/lut4.sv rtl/io/bunch_pll.sv rtl/io/edge_clock.sv \
      rtl/io/link_rx.sv rtl/io/link_tx.sv flow/hold_probe/hold_probe.sv --top $top
    synth_ecp5 -top $top -json $out/$top.json"
  rm -f "$out/$top.log" "$out/$top.routes.tsv"
  ROUTE_DELAYS="$out/$top.routes.tsv" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
    --lpf flow/hold_probe/hold_probe.lpf --json "$out/$top.json" --post-route flow/hold_probe/route_delays.py \
    --report "$out/$top.report.json" --log "$out/$top.log" --quiet > /dev/null 2>&1 || true
  grep -q "Program finished normally" "$out/$top.log" || { echo "run.sh: nextpnr did not finish on $top" >&2; exit 1; }
  [ -s "$out/$top.routes.tsv" ] || { echo "run.sh: no route delays for $top" >&2; exit 1; }
  count=$(grep -o "[0-9]* Hold/min time violations" "$out/$top.log" | tail -1 | cut -d' ' -f1 || true)
  echo "$top: ${count:-0} hold violations reported"
  grep "^ERROR: Hold/min time violation for" "$out/$top.log" | sort -u | sed 's/^/  /' || true
done

# PLANTED VIOLATION
# The far clock's capture register must be reported, and the summary of its
# log must fail on it.
far=$out/hold_probe_far_clock
if ! grep -q "Hold/min time violation for path 'posedge [^']*bunch_clk[^']*' -> 'posedge late_clk'" "$far.log"; then
  echo "FAIL: nextpnr reports no hold violation on the planted far clock"
  exit 1
fi
if python3 scripts/summarize_pnr.py --route "$far.log" --expect bunch_clk > "$far.summary.txt"; then
  echo "FAIL: the summary of the planted far clock passes"
  exit 1
fi
if ! grep -q "^FAIL: hold" "$far.summary.txt"; then
  echo "FAIL: the summary of the planted far clock names no hold violation"
  exit 1
fi
echo "hold probe: the planted violation is reported and fails the summary"
