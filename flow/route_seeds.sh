#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-salado_jf_top}
seeds=(1 2 3 4)
mkdir -p build/pnr

# RUNS
# Results of an earlier run are removed first, so that a seed that stops
# early cannot pass on them.
declare -A process
for seed in "${seeds[@]}"; do
  rm -f "build/pnr/seed$seed/$top.config" "build/pnr/seed$seed/summary.txt"
  bash flow/pnr.sh route "$seed" > "build/pnr/seed$seed.out" 2>&1 &
  process[$seed]=$!
done

# VERDICTS
# A seed meets every clock only when pnr.sh exited with 0, its summary is
# complete and holds no FAIL line, and its configuration was written.
declare -A verdict
for seed in "${seeds[@]}"; do
  wait "${process[$seed]}"
  status=$?
  folder=build/pnr/seed$seed
  if [ "$status" -ne 0 ]; then
    verdict[$seed]="FAIL: pnr.sh exited with status $status"
  elif [ ! -f "$folder/summary.txt" ]; then
    verdict[$seed]="FAIL: no summary"
  elif grep -q "^FAIL" "$folder/summary.txt"; then
    verdict[$seed]="FAIL: $(grep -c "^FAIL" "$folder/summary.txt") FAIL lines in the summary"
  elif ! grep -q "^hold violations reported: 0$" "$folder/summary.txt"; then
    verdict[$seed]="FAIL: the summary ends before its hold line"
  elif [ ! -s "$folder/$top.config" ]; then
    verdict[$seed]="FAIL: no configuration"
  else
    verdict[$seed]="every clock met"
  fi
done

for seed in "${seeds[@]}"; do
  echo "== seed $seed"
  cat "build/pnr/seed$seed.out"
done

echo "== seeds"
status=0
others=0
for seed in "${seeds[@]}"; do
  echo "seed $seed: ${verdict[$seed]}"
  [ "$seed" = 1 ] || [ "${verdict[$seed]}" != "every clock met" ] || others=$((others + 1))
done
if [ "${verdict[1]}" != "every clock met" ]; then
  echo "FAIL: the committed seed 1 does not meet every clock"
  status=1
fi
if [ "$others" -eq 0 ]; then
  echo "FAIL: none of seeds 2, 3 and 4 meets every clock"
  status=1
fi
exit $status
