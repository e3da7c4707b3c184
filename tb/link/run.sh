#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${LINK_TB_BUILD:-build/link/tb}
jobs=${LINK_TB_JOBS:-8}
mkdir -p "$out/logs"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); echo "PASS $2"
  else failed=$((failed + 1)); echo "FAIL $2"; fi
}

for tool in verilator timeout python3; do
  command -v "$tool" >/dev/null || { echo "FAIL tool $tool not found"; exit 1; }
done

sources="rtl/core/salado_pkg.sv rtl/core/crc12.sv rtl/io/link_rx.sv rtl/io/link_tx.sv rtl/link/*.sv"
models="sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/ODDRX2F.sv sim/ecp5/CLKDIVF.sv"
for file in $sources $models; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# LINT
for top in link_receiver event_grid output_transmitter grid_follower event_marker deskew_buffer; do
  verilator --lint-only -Wall --timing --timescale 1ns/1ps tb/link/lint.vlt $sources --top-module $top \
    >"$out/logs/lint-$top.log" 2>&1
  result $? "lint $top"
done
verilator --lint-only -Wall tb/link/lint.vlt rtl/link/sync_level.sv rtl/io/edge_clock_start.sv \
  rtl/top/clock_monitor.sv rtl/top/reset_synchronizer.sv --top-module clock_monitor \
  >"$out/logs/lint-clock_monitor.log" 2>&1
result $? "lint clock_monitor"

# BUILD
build() {
  local bench=$1
  timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out/$bench" -o sim -j "$jobs" $sources $models "tb/link/$bench.sv" >"$out/logs/build-$bench.log" 2>&1
}
build tb_link_receiver; result $? "build tb_link_receiver"
build tb_event_grid; result $? "build tb_event_grid"
build tb_left_reacquisition; result $? "build tb_left_reacquisition"

run_case() {
  local bench=$1 plusargs=$2 log=$3
  if [ ! -x "$out/$bench/sim" ]; then echo NONE; return; fi
  timeout 600 "$out/$bench/sim" $plusargs >"$log" 2>&1
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) $bench" "$log" | tail -n 1 | cut -d' ' -f1)
  echo "${verdict:-NONE}"
}

# CASES
# bench | plusargs | expected verdict | line that a planted failure must print
cases=$(cat <<'LIST'
tb_link_receiver|+PHASE_NS=0.0|PASS
tb_link_receiver|+PHASE_NS=0.5|PASS
tb_link_receiver|+PHASE_NS=1.0 +CLKDIVF_PHASE=1|PASS
tb_link_receiver|+PHASE_NS=1.5|PASS
tb_link_receiver|+PHASE_NS=2.0 +CLKDIVF_PHASE=1|PASS
tb_link_receiver|+CORRUPT=1|FAIL
tb_link_receiver|+PHASE_NS=0.7 +PLANT_TAP=1|FAIL|FAIL locked tap
tb_link_receiver|+PHASE_NS=0.0 +PLANT_ROUND=1|FAIL|FAIL locked tap
tb_event_grid|+PHASE_NS=0.0 +PROCESSING_PHASE_NS=2.0|PASS
tb_event_grid|+PHASE_NS=0.2 +PROCESSING_PHASE_NS=0.5|PASS
tb_event_grid|+PHASE_NS=0.7 +PROCESSING_PHASE_NS=1.0|PASS
tb_event_grid|+PHASE_NS=1.3 +PROCESSING_PHASE_NS=3.0|PASS
tb_event_grid|+PHASE_NS=1.9 +PROCESSING_PHASE_NS=5.5|PASS
tb_event_grid|+CORRUPT=1|FAIL
tb_event_grid|+COPY_FAULT=1|FAIL
tb_event_grid|+COPY_FAULT=2|FAIL
tb_event_grid|+PHASE_NS=0.0 +PROCESSING_PHASE_NS=2.0 +FRAME_DELAY=6|FAIL
LIST
)

# RE-ACQUISITION EARLIER BY PART OF A CYCLE
# Every link moves earlier by at most the grid bit, so the marker after the
# restart comes exactly one interval after the last one, with a lower bit,
# and its event must not be sent. The lead sets the grid bit.
cases+=$'\n'$(cat <<'LIST'
tb_event_grid|+PHASE_NS=0.7 +LEAD_BITS=41 +JUMP=1|PASS
tb_event_grid|+PHASE_NS=0.2 +LEAD_BITS=42 +JUMP=1 +JUMP_BITS=2 +CLKDIVF_PHASE=1|PASS
tb_event_grid|+PHASE_NS=1.3 +LEAD_BITS=43 +JUMP=1 +JUMP_BITS=1|PASS
tb_event_grid|+PHASE_NS=1.9 +LEAD_BITS=43 +PROCESSING_PHASE_NS=5.5 +JUMP=1|PASS
tb_event_grid|+PHASE_NS=0.7 +LEAD_BITS=41 +JUMP=1 +PLANT_IDLE=1|FAIL|more than idle words between
LIST
)

# RE-ACQUISITION 76 TO 96 BITS EARLIER
# The grid restarts in cycles 8 to 13 of the interval after the deciding
# collect, so the last marker before the restart must be the deciding
# event's, that event must leave whole and the next one must not be sent.
# At 96 bits a header of the next event can strobe in the collect cycle. The
# lead sets the grid bit, which these moves keep.
step=0
for move in 76 80 84 88 92 96; do
  for lead in 40 41 42 43; do
    phase=$(python3 -c "print(f'{0.03 + 0.31 * ($step % 6):.2f}')")
    cases+=$'\n'"tb_event_grid|+JUMP=1 +JUMP_BITS=$move +LEAD_BITS=$lead +PHASE_NS=$phase +PROCESSING_PHASE_NS=$((step % 5)).7 +CLKDIVF_PHASE=$((step % 2))|PASS"
    step=$((step + 1))
  done
done

# RE-ACQUISITION 72 TO 95 BITS LATER
# The links' offsets reach 20 bits, so from a move of 76 bits later some of
# their headers lie past 95 and are placed early, and from 87 bits on most
# of them. The last marker before the restart must be the deciding event's,
# or the next one's for 92 bits or more less the old grid bit, and the frame
# after it must follow at the new reference. A rejoin that raises the bit
# shift may send up to three zeros between the two idle cadences.
step=0
for move in 72 80 84 88 92 93 94 95; do
  for lead in 40 41 42 43; do
    phase=$(python3 -c "print(f'{0.11 + 0.29 * ($step % 7):.2f}')")
    cases+=$'\n'"tb_event_grid|+JUMP=1 +JUMP_BITS=-$move +LEAD_BITS=$lead +PHASE_NS=$phase +PROCESSING_PHASE_NS=$((step % 5)).2 +CLKDIVF_PHASE=$((step % 2))|PASS"
    step=$((step + 1))
  done
done
cases+=$'\n'"tb_event_grid|+JUMP=1 +JUMP_BITS=-94 +LEAD_BITS=40 +PLANT_IDLE=1|FAIL|more than idle words between"

# TRANSMIT MARGIN
# A marker may come two processing cycles late, so the transmit buffer must
# still be written in time with the schedule one cycle later than that, at
# eight clock phases.
for step in $(seq 0 7); do
  phase=$(python3 -c "print(f'{0.03 + 0.25 * $step:.2f}')")
  processing=$(python3 -c "print(f'{0.4 + 0.75 * $step:.2f}')")
  cases+=$'\n'"tb_event_grid|+PHASE_NS=$phase +PROCESSING_PHASE_NS=$processing +CLKDIVF_PHASE=$((step % 2)) +FRAME_DELAY=3|PASS"
done

# LEFT-SIDE STATUS AFTER A RE-ACQUISITION
# Every bank 3 and left link moves by MOVE_BITS, and each left status entry
# that the processing side reads from two events before the move to twelve
# after it must be good exactly when the header is in its window. A move of
# more than 96 bits later is one of less than 96 earlier on the grid. The
# link counts of every decision away from a restart must be those of the
# headers of its own event.
cases+=$'\n'$(cat <<'LIST'
tb_left_reacquisition|+MOVE_BITS=16|PASS
tb_left_reacquisition|+MOVE_BITS=40 +PHASE_NS=0.03 +LEFT_SKEW_NS=0.0 +ECP5_SEED=2 +PROCESSING_PHASE_NS=2.0|PASS
tb_left_reacquisition|+MOVE_BITS=60 +PHASE_NS=1.3 +LEFT_SKEW_NS=1.7 +ECP5_SEED=3 +PROCESSING_PHASE_NS=5.5|PASS
tb_left_reacquisition|+MOVE_BITS=64|PASS
tb_left_reacquisition|+MOVE_BITS=72 +PHASE_NS=1.9 +LEFT_SKEW_NS=0.4 +ECP5_SEED=4 +PROCESSING_PHASE_NS=3.0|PASS
tb_left_reacquisition|+MOVE_BITS=80 +PHASE_NS=0.03 +LEFT_SKEW_NS=0.0 +ECP5_SEED=2 +PROCESSING_PHASE_NS=2.0|PASS
tb_left_reacquisition|+MOVE_BITS=92 +PHASE_NS=1.3 +LEFT_SKEW_NS=1.7 +ECP5_SEED=3 +PROCESSING_PHASE_NS=5.5|PASS
tb_left_reacquisition|+MOVE_BITS=100|PASS
tb_left_reacquisition|+MOVE_BITS=150 +PHASE_NS=1.9 +LEFT_SKEW_NS=0.4 +ECP5_SEED=4 +PROCESSING_PHASE_NS=3.0|PASS
tb_left_reacquisition|+MOVE_BITS=-2|PASS
tb_left_reacquisition|+MOVE_BITS=-48 +PHASE_NS=1.3 +LEFT_SKEW_NS=1.7 +ECP5_SEED=3 +PROCESSING_PHASE_NS=5.5|PASS
tb_left_reacquisition|+MOVE_BITS=64 +PLANT_DROP=1|FAIL|expected good with frame
tb_left_reacquisition|+MOVE_BITS=64 +PLANT_MISSING=1|FAIL|written over its good status
tb_left_reacquisition|+MOVE_BITS=64 +COPY_FAULT=1|FAIL|left copy 5 has
tb_left_reacquisition|+MOVE_BITS=64 +PLANT_COUNT=1|FAIL|link counts of index
LIST
)

# A later move of 94 or 95 bits is named by the grid bits, and left links
# kept on the old timing must not see the restart's index step as a boundary.
# Each of these failed on the RTL of commit 1377991.
cases+=$'\n'$(cat <<'LIST'
tb_left_reacquisition|+MOVE_BITS=94 +CLKDIVF_PHASE=1|PASS
tb_left_reacquisition|+MOVE_BITS=95|PASS
tb_left_reacquisition|+MOVE_BITS=-9 +PHASE_NS=1.3 +LEFT_SKEW_NS=1.7 +ECP5_SEED=3 +PROCESSING_PHASE_NS=5.5|PASS
tb_left_reacquisition|+MOVE_BITS=64 +LEFT_FOLLOW=0|PASS
tb_left_reacquisition|+MOVE_BITS=72 +LEFT_FOLLOW=0 +PHASE_NS=1.9 +LEFT_SKEW_NS=0.4 +ECP5_SEED=4 +PROCESSING_PHASE_NS=3.0|PASS
LIST
)

# Every left header exactly 16 bits after the reference through moves of
# 42, 46 and 50 bits earlier, with the left data early in the bit and the
# left edge clock just before a right edge, where the left window decision
# meets the left grid's load. Each must be good in the second event at the
# new reference.
cases+=$'\n'$(cat <<'LIST'
tb_left_reacquisition|+MOVE_BITS=150 +LEFT_HEADER_BITS=16 +LEFT_PHASE_NS=0.2 +LEFT_SKEW_NS=2.0 +ECP5_SEED=1|PASS
tb_left_reacquisition|+MOVE_BITS=146 +LEFT_HEADER_BITS=16 +LEFT_PHASE_NS=0.05 +LEFT_SKEW_NS=4.1 +ECP5_SEED=2|PASS
tb_left_reacquisition|+MOVE_BITS=142 +LEFT_HEADER_BITS=16 +LEFT_PHASE_NS=0.1 +LEFT_SKEW_NS=1.9 +ECP5_SEED=3 +LEAD_BITS=42|PASS
tb_left_reacquisition|+MOVE_BITS=-42 +LEFT_HEADER_BITS=16 +LEFT_PHASE_NS=0.3 +LEFT_SKEW_NS=4.0 +ECP5_SEED=1|PASS
LIST
)

index=0
while IFS='|' read -r bench plusargs expected message; do
  index=$((index + 1))
  log="$out/logs/$bench-$index.log"
  verdict=$(run_case "$bench" "$plusargs" "$log")
  [ "$verdict" = "$expected" ] && { [ -z "$message" ] || grep -q "$message" "$log"; }
  result $? "$bench $plusargs: $verdict, expected $expected${message:+ with \"$message\"}"
done <<< "$cases"

# PHASE SWEEP
# Twelve data phases across one bit period, each with both CLKDIVF start
# phases. For one data phase the output header's offset from the reference
# header at the pin must not depend on the start phase, and over all phases
# the offsets must lie within one bit time.
check_sweep() {
  python3 - "$1" <<'PYTHON'
import sys
rows = {}
try:
    for line in open(sys.argv[1]):
        phase, divider, verdict, tap, offset, start = line.split()
        rows.setdefault(float(phase), {})[int(divider)] = (verdict, int(tap), float(offset), float(start))
except (OSError, ValueError) as error:
    print(f"sweep: unreadable table ({error})")
    sys.exit(1)
errors = []
offsets = []
print("phase ns | tap | offset from pin, bits (start phase 0, 1) | event_start cycle (0, 1)")
for phase in sorted(rows):
    both = rows[phase]
    if set(both) != {0, 1}:
        errors.append(f"phase {phase}: start phases {sorted(both)}")
        continue
    (v0, tap0, o0, s0), (v1, tap1, o1, s1) = both[0], both[1]
    print(f"{phase:8.3f} | {tap0:3d} | {o0:6.3f} {o1:6.3f} | {s0:6.2f} {s1:6.2f}")
    if v0 != "PASS" or v1 != "PASS":
        errors.append(f"phase {phase}: verdicts {v0} {v1}")
    if abs(o0 - o1) > 0.001:
        errors.append(f"phase {phase}: offset {o0:.3f} with start phase 0, {o1:.3f} with 1")
    offsets += [o0, o1]
if len(rows) < 12:
    errors.append(f"only {len(rows)} phases")
if offsets and max(offsets) - min(offsets) >= 1.0:
    errors.append(f"offsets span {min(offsets):.3f} to {max(offsets):.3f} bits, one bit time or more")
for error in errors:
    print("sweep:", error)
sys.exit(1 if errors else 0)
PYTHON
}

sweep="$out/sweep.txt"
: > "$sweep"
pids=()
for step in $(seq 0 11); do
  phase=$(python3 -c "print(f'{0.03 + $step * 0.17:.2f}')")
  for divider in 0 1; do
    log="$out/logs/sweep-$phase-$divider.log"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    ( timeout 600 "$out/tb_event_grid/sim" +PHASE_NS="$phase" +CLKDIVF_PHASE="$divider" \
        +PROCESSING_PHASE_NS="$(python3 -c "print(0.4 + 0.45 * $step)")" >"$log" 2>&1 ) &
    pids+=($!)
  done
done
wait "${pids[@]}"
for step in $(seq 0 11); do
  phase=$(python3 -c "print(f'{0.03 + $step * 0.17:.2f}')")
  for divider in 0 1; do
    log="$out/logs/sweep-$phase-$divider.log"
    verdict=$(grep -E "^(PASS|FAIL) tb_event_grid" "$log" | tail -n 1 | cut -d' ' -f1)
    measure=$(grep "^MEASURE" "$log" | sed -E 's/.*tap ([0-9]+), offset from the pin (-?[0-9.]+) bits, event_start at cycle (-?[0-9.]+)/\1 \2 \3/')
    echo "$phase $divider ${verdict:-NONE} ${measure:-0 99 0}" >>"$sweep"
  done
done
check_sweep "$sweep"
result $? "phase sweep, 12 phases and both CLKDIVF start phases"

# The sweep check must reject a table whose offsets span more than a bit.
planted="$out/sweep-planted.txt"
sed -E '1s/^([^ ]+ [^ ]+ [^ ]+ [^ ]+) [^ ]+/\1 9.000/' "$sweep" >"$planted"
check_sweep "$planted" >"$out/logs/sweep-planted.log" 2>&1
[ $? -ne 0 ]
result $? "phase sweep check rejects a planted offset"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
