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
# The seed verdicts must first be seen to fail on planted seeds.
step python3 -m pytest -q tests/flow/test_route_seeds.py
step bash flow/route_seeds.sh

# BITSTREAM OF THE COMMITTED SEED
step ecppack --input build/pnr/seed1/salado_jf_top.config --bit build/pnr/seed1/salado_jf_top.bit

# PLACEMENT PICTURE
step python3 scripts/plot_placement.py build/pnr/seed1/placed.json build/pnr/seed1/placement.png

# UNITS ALONE AND THE I/O SKELETON
step bash flow/ooc_all.sh
step bash flow/skeleton.sh

# LONG SIMULATIONS
step bash tb/top/run.sh full
step bash tb/top/run.sh icarus
step bash tb/link/run.sh
step bash tb/link/sweep_left_reacquisition.sh
step bash tb/top/run.sh sweep

exit $status
