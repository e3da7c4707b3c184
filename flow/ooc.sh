#!/usr/bin/env bash
# Usage: [OOC_EXTRA_SOURCES="FILE..."] [OOC_BUILD=DIR] flow/ooc.sh MODULE [FREQUENCY_MHZ] [nowidelut|widelut] [SEED...]
set -euo pipefail

module=${1:?usage: flow/ooc.sh MODULE [FREQUENCY_MHZ] [nowidelut|widelut] [SEED...]}
frequency=${2:-107}
lut_mode=${3:-nowidelut}
shift $(( $# < 3 ? $# : 3 ))
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1)

case $lut_mode in
  nowidelut|widelut) ;;
  *) echo "ooc.sh: LUT mode must be nowidelut or widelut, not $lut_mode" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/ooc}/$module-$lut_mode
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# SYNTHESIS
sources=("$root/rtl/core/salado_pkg.sv")
for file in "$root"/rtl/core/*.sv; do
  [ "$file" = "$root/rtl/core/salado_pkg.sv" ] || sources+=("$file")
done
# Sources from outside rtl/core, for example rtl/link/link_receiver.sv or a
# harness that registers the ports, come in OOC_EXTRA_SOURCES.
sources+=(${OOC_EXTRA_SOURCES:-})

yosys -q -l "$out/yosys.log" -p "
  read_slang --blackboxed-module CCU2C $root/sim/ecp5/CCU2C.sv ${sources[*]} --top $module
  synth_ecp5 -$lut_mode -top $module -json $out/$module.yosys.json
  tee -q -o $out/cells.txt stat
"
# The carry chain ends that no output needs are opened as in flow/synth.sh.
python3 "$root/flow/open_carry.py" --top "$module" "$out/$module.yosys.json" "$out/$module.json" > "$out/open_carry.txt"

# PLACE AND ROUTE, one process per seed
pids=()
for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/$module.json" --freq "$frequency" --seed "$seed" \
    --report "$out/report-$seed.json" --log "$out/nextpnr-$seed.log" --quiet &
  pids+=($!)
done

status=0
for index in "${!seeds[@]}"; do
  seed=${seeds[$index]}
  if wait "${pids[$index]}"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  python3 - "$out/report-$seed.json" "$module" "$lut_mode" "$seed" "$frequency" "$result" <<'PYTHON' || status=1
import json
import sys

path, module, lut_mode, seed, frequency, result = sys.argv[1:]
try:
    with open(path) as handle:
        report = json.load(handle)
    fmax = min(clock["achieved"] for clock in report["fmax"].values())
    used = {name: value["used"] for name, value in report["utilization"].items()}
except (OSError, ValueError, KeyError) as error:
    print(f"{module} {lut_mode} seed {seed}: no usable report ({error}), {result}")
    sys.exit(1)
print(f"{module} {lut_mode} seed {seed}: Fmax {fmax:.1f} MHz (target {frequency}), "
      f"LUT4 {used.get('TRELLIS_COMB', 0)}, FF {used.get('TRELLIS_FF', 0)}, "
      f"EBR {used.get('DP16KD', 0)}, MULT18 {used.get('MULT18X18D', 0)}, {result}")
sys.exit(0 if result == "pass" else 1)
PYTHON
done
exit $status
