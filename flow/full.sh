#!/bin/bash
# Release runs from a clean checkout: synthesis, four seeds, long simulations.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
status=0
step() {
  echo "== $*"
  "$@" || { echo "FAIL: $*"; status=1; }
}

# SYNTHESIS
step bash flow/synth.sh

# PLACE AND ROUTE, committed seed and three others side by side
seeds=(1 2 3 4)
for seed in "${seeds[@]}"; do
  bash flow/pnr.sh route "$seed" > "build/pnr-seed$seed.out" 2>&1 &
done
wait
for seed in "${seeds[@]}"; do
  echo "== seed $seed"
  cat "build/pnr-seed$seed.out"
done
if grep -q "^FAIL" build/pnr-seed1.out; then
  echo "FAIL: the committed seed 1 misses a clock"
  status=1
fi
passing=0
for seed in 2 3 4; do
  grep -q "^FAIL" "build/pnr-seed$seed.out" || passing=$((passing + 1))
done
[ $passing -ge 1 ] || { echo "FAIL: none of seeds 2, 3 and 4 meets every clock"; status=1; }

# BITSTREAM OF THE COMMITTED SEED
step ecppack --input build/pnr/seed1/salado_jf_top.config --bit build/pnr/seed1/salado_jf_top.bit

# PLACEMENT PICTURE
step python3 scripts/plot_placement.py build/pnr/seed1/placed.json build/pnr/seed1/placement.png

# UNITS ALONE AND THE I/O SKELETON
step bash flow/ooc_all.sh
step bash flow/skeleton.sh

# LONG SIMULATIONS
step bash tb/top/run.sh full
step bash tb/link/run.sh
step bash tb/link/sweep_left_reacquisition.sh
step bash tb/top/run.sh sweep

exit $status
