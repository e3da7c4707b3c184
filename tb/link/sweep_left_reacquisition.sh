#!/usr/bin/env bash
# Moves of 16 to 170 bits later and 2 to 90 earlier at four clock settings,
# with the left links following and, below 76 bits, kept on the old timing.
# Then every left header exactly 16 bits after the reference through moves
# of 4k + 2 bits earlier, 2 to 94, at 40 clock, phase and grid bit settings.
# Needs the simulator that tb/link/run.sh builds.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LINK_TB_BUILD:-$root/build/link/tb}
jobs=${LINK_TB_JOBS:-8}
sim=$out/tb_left_reacquisition/sim
[ -x "$sim" ] || { echo "FAIL $sim is missing, run tb/link/run.sh first"; exit 1; }
results=$out/logs/sweep_left_reacquisition.txt
: > "$results"

settings=(
  "+PHASE_NS=0.7 +LEFT_SKEW_NS=0.9"
  "+PHASE_NS=0.03 +LEFT_SKEW_NS=0.0 +ECP5_SEED=2 +PROCESSING_PHASE_NS=2.0 +CLKDIVF_PHASE=1"
  "+PHASE_NS=1.3 +LEFT_SKEW_NS=1.7 +ECP5_SEED=3 +PROCESSING_PHASE_NS=5.5"
  "+PHASE_NS=1.9 +LEFT_SKEW_NS=0.4 +ECP5_SEED=4 +PROCESSING_PHASE_NS=3.0 +CLKDIVF_PHASE=1"
)

# Left data phase and left edge clock skew. The first three put the left
# edges just before the right ones with the left data early in the bit.
left_phases=(
  "+LEFT_PHASE_NS=0.2 +LEFT_SKEW_NS=2.0"
  "+LEFT_PHASE_NS=0.05 +LEFT_SKEW_NS=4.1"
  "+LEFT_PHASE_NS=0.4 +LEFT_SKEW_NS=1.9"
  "+LEFT_PHASE_NS=1.0 +LEFT_SKEW_NS=3.0"
  "+LEFT_PHASE_NS=1.6 +LEFT_SKEW_NS=0.5"
)

run() {
  local verdict
  verdict=$(timeout 600 "$sim" +MOVE_BITS="$1" $2 2>&1 | grep -E "^(PASS|FAIL) tb_left" | tail -1 | cut -d' ' -f1)
  echo "$1 $2 ${verdict:-NONE}" >> "$results"
}

count=0
for move in $(seq 16 170) $(seq -90 -2); do
  on_grid=$(( ((move % 192) + 192 + 96) % 192 - 96 ))
  for setting in 0 1 2 3; do
    for follow in 1 0; do
      [ "$follow" -eq 1 ] || { [ "$on_grid" -lt 76 ] && [ "$on_grid" -gt -76 ]; } || continue
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
      run "$move" "${settings[$setting]} +LEFT_FOLLOW=$follow" &
      count=$((count + 1))
    done
  done
done

# Each move as a restart 192 + d bits later, at both CLKDIVF seeds and every lead
for move in $(seq 98 4 190); do
  for seed in 1 3; do
    for lead in 40 41 42 43; do
      for phases in "${left_phases[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
        run "$move" "+LEFT_HEADER_BITS=16 $phases +ECP5_SEED=$seed +LEAD_BITS=$lead" &
        count=$((count + 1))
      done
    done
  done
done
wait

passed=$(grep -c " PASS$" "$results")
echo "sweep: $passed of $count runs passed, results in $results"
grep -v " PASS$" "$results" | head -20
[ "$passed" -eq "$count" ] && [ "$(wc -l < "$results")" -eq "$count" ]
