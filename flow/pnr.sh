#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:?usage: flow/pnr.sh pack|route [SEED]}
seed=${2:-1}
top=${TOP:-salado_jf_top}
netlist=build/synth/$top.json
[ -f "$netlist" ] || { echo "pnr.sh: $netlist is missing, run make synth" >&2; exit 1; }

# PACK ONLY
if [ "$mode" = pack ]; then
  out=build/pack
  mkdir -p "$out"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only \
    --lpf constraints/salado_jf.lpf --json "$netlist" \
    --log "$out/nextpnr.log" --quiet
  grep -q "Info: Packing" "$out/nextpnr.log" || { echo "pnr.sh: no packing in the log" >&2; exit 1; }

  # A design that does not fit fails here, unless the miss is listed with its reason.
  [ -f flow/known_misses.txt ] || { echo "pnr.sh: flow/known_misses.txt is missing" >&2; exit 1; }
  listed=$(grep -c "^pack_utilisation " flow/known_misses.txt || true)
  if python3 scripts/summarize_pnr.py --pack "$out/nextpnr.log"; then
    [ "$listed" -eq 0 ] || { echo "pnr.sh: UNEXPECTED PASS of the listed miss pack_utilisation" >&2; exit 1; }
  else
    [ "$listed" -ne 0 ] || exit 1
    echo "pnr.sh: known miss: $(grep "^pack_utilisation " flow/known_misses.txt)"
  fi
  exit 0
fi

# PLACE AND ROUTE, one seed
[ "$mode" = route ] || { echo "pnr.sh: unknown mode $mode" >&2; exit 2; }
out=build/pnr/seed$seed
mkdir -p "$out"
start=$(date +%s)
# Router1, because router2 diverges on this design (tenth full-size run record).
# The floorplan keeps each bank's receivers at the bank. The placement is
# written before routing, so that a route that never ends can still be drawn.
# The static placer's strict legalisation can run without end on a design it
# cannot legalise (thirteenth full-size run record), so a run is stopped after
# PNR_TIME_LIMIT seconds and then fails on its missing report.
limit=${PNR_TIME_LIMIT:-28800}
PLACEMENT_JSON="$out/placed.json" timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
  --placer static --router router1 --threads 4 \
  --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --lpf constraints/salado_jf.lpf --json "$netlist" \
  --textcfg "$out/$top.config" --report "$out/report.json" --write "$out/routed.json" \
  --log "$out/nextpnr.log" --quiet || true
echo "elapsed_seconds $(( $(date +%s) - start ))" > "$out/elapsed.txt"
[ "$(( $(date +%s) - start ))" -lt "$limit" ] || echo "pnr.sh: place and route stopped after $limit s" >&2
python3 scripts/summarize_pnr.py --route "$out/nextpnr.log" --report "$out/report.json" | tee "$out/summary.txt"
