#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:?usage: flow/pnr.sh pack|place|route [SEED]}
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
case "$mode" in place|route) ;; *) echo "pnr.sh: unknown mode $mode" >&2; exit 2 ;; esac
out=build/pnr/seed$seed
# Nothing of an earlier run may stand in for a run that stops early
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
limit=${PNR_TIME_LIMIT:-28800}
: > "$out/elapsed.txt"
stamp() { echo "$1 $(( $(date +%s) - start ))" >> "$out/elapsed.txt"; }

# Placement in two steps (run record of the fifteenth attempt). The static
# placer's strict legalisation places one cell at a time and searches without
# end for a flip-flop whose clock and LSR group has no room left in any tile,
# which at 75% of the flip-flops it does on this design, and it does not
# legalise logic regions either. So it places a copy of the netlist whose
# flip-flops have no LSR but keep their enables (run record of the sixteenth
# attempt), with the block RAM bindings of the floorplan and no logic regions;
# flow/ff_legalise.py moves flip-flops until every tile and slice is legal for
# the real controls; the real netlist is bound to that placement, and the
# placer's annealing refines it.
python3 flow/uniform_controls.py "$netlist" "$out/uniform.json"
FLOORPLAN_REGIONS=none timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --placer static --threads 4 \
  --lpf constraints/salado_jf.lpf --pre-place flow/floorplan.py --json "$out/uniform.json" --no-route --write "$out/first_placed.json" \
  --log "$out/first.log" --quiet || { echo "pnr.sh: first placement failed, see $out/first.log" >&2; exit 1; }
stamp first_placement
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only --lpf constraints/salado_jf.lpf --json "$netlist" --write "$out/packed.json" --log "$out/pack.log" --quiet
python3 flow/ff_legalise.py map "$out/first_placed.json" "$out/packed.json" "$out/placement_map.json" \
  | tee "$out/ff_legalise.txt"
stamp ff_legalise
rm -f "$out/uniform.json" "$out/packed.json"

# Router1, because router2 diverged on every placement up to the tenth
# full-size run; ROUTER=router2 tries it again on a given placement.
# The placement is written before routing, so that a route that never ends can
# still be drawn; nextpnr checks every tile after placement and stops on a bad one.
router=${ROUTER:-router1}
case "$router" in router1|router2) ;; *) echo "pnr.sh: unknown router $router" >&2; exit 2 ;; esac
route=(--router "$router" --textcfg "$out/$top.config" --write "$out/routed.json")
[ "$router" = router1 ] || route+=(--router2-heatmap "$out/heatmap")
[ "$mode" = route ] || route=(--no-route --write "$out/placed_full.json")
PLACEMENT_MAP="$out/placement_map.json" PLACEMENT_JSON="$out/placed.json" timeout "$limit" \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --placer static --threads 4 "${route[@]}" \
  --lpf constraints/salado_jf.lpf --pre-place flow/bind_placement.py --pre-route flow/dump_placement.py --json "$netlist" \
  --report "$out/report.json" --log "$out/nextpnr.log" --quiet || true
stamp "$mode"
[ "$(( $(date +%s) - start ))" -lt "$limit" ] || echo "pnr.sh: place and route stopped after $limit s" >&2
if [ "$mode" = place ]; then
  python3 flow/ff_legalise.py check "$out/placed_full.json" "$out/placement_map.json" | tee "$out/ff_check.txt"
  python3 scripts/summarize_pnr.py --place "$out/nextpnr.log" --report "$out/report.json" | tee "$out/summary.txt"
else
  python3 flow/ff_legalise.py check "$out/placed.json" "$out/placement_map.json" | tee "$out/ff_check.txt"
  python3 scripts/summarize_pnr.py --route "$out/nextpnr.log" --report "$out/report.json" | tee "$out/summary.txt"
fi
