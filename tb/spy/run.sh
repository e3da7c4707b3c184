#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SPY_TB_BUILD:-build/spy_tb}
jobs=${SPY_TB_JOBS:-2}
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log "$out"/logs/*.status
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); echo "PASS $2"
  else failed=$((failed + 1)); echo "FAIL $2"; fi
}

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL tool $tool not found"; exit 1; }
done

sources="rtl/core/salado_pkg.sv rtl/host/spy_buffer.sv tb/spy/tb_spy_buffer.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# BUILD
rm -rf "$out/tb_spy_buffer"
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-assign unique --x-initial unique --top-module tb_spy_buffer -Mdir "$out/tb_spy_buffer" -o sim -j "$jobs" \
  $sources >"$out/logs/build.log" 2>&1
result $? "build tb_spy_buffer"
[ -x "$out/tb_spy_buffer/sim" ] || { echo "$passed passed, $failed failed"; exit 1; }

# CASES
# name | plusargs | check that must fire, empty for a clean run
# The planted runs each make one expectation of the bench wrong.
cases=$(cat <<'LIST'
p80_e125_a|+SEED=1|
p80_e125_b|+SEED=2|
p80_e125_back_to_back|+SEED=3 +GAP_PERCENT=0|
p42_e125|+SEED=4 +PROCESSING_MHZ=41.7|
p190_e125|+SEED=5 +PROCESSING_MHZ=190|
p125_e125_sliding|+SEED=6 +PROCESSING_MHZ=124.99|
random_clocks_a|+SEED=7 +RANDOM_CLOCKS|
random_clocks_b|+SEED=8 +RANDOM_CLOCKS|
streams|+SEED=11 +PLANT=streams|streams
towers|+SEED=12 +PLANT=towers|towers
tower_index|+SEED=13 +PLANT=tower_index|towers
mask|+SEED=14 +PLANT=mask|mask
number|+SEED=15 +PLANT=number|number
frames|+SEED=16 +PLANT=frames|frames
refused|+SEED=17 +PLANT=refused|refused
granted|+SEED=18 +PLANT=granted|granted
state|+SEED=19 +PLANT=state|state
first_event|+SEED=20 +PLANT=first_event|first_event
after_reset_read|+SEED=21 +PLANT=after_reset_read|after_reset
after_reset_arm|+SEED=22 +PLANT=after_reset_arm|after_reset
first_capture|+SEED=23 +PLANT=first_capture|towers
rearm|+SEED=24 +PLANT=rearm|towers
freeze_hold|+SEED=25 +PLANT=freeze_hold|towers
reset_disarm|+SEED=26 +PLANT=reset_disarm|state
latency|+SEED=27 +PLANT=latency|towers
LIST
)

run_case() {
  local name=$1 plusargs=$2
  timeout 120 "$out/tb_spy_buffer/sim" +verilator+rand+reset+2 $plusargs >"$out/logs/$name.log" 2>&1
  echo $? >"$out/logs/$name.status"
}

running=0
while IFS='|' read -r name plusargs planted; do
  run_case "$name" "$plusargs" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
done <<< "$cases"
wait

# A clean run must say PASS, exit with zero and show every check run at
# least once. A planted run must say FAIL, exit non-zero and fire its check.
while IFS='|' read -r name plusargs planted; do
  log="$out/logs/$name.log"
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  verdict=$(grep -E "^(PASS|FAIL) tb_spy_buffer" "$log" | tail -n 1 | cut -d' ' -f1)
  checks=$(grep "^CHECKS" "$log" | tail -n 1)
  if [ -z "$planted" ]; then
    idle=$(echo "$checks" | grep -oE " [a-z_]+ [0-9]+/0( |$)" | awk '{print $1}' | tr '\n' ' ')
    [ "${verdict:-NONE}" = PASS ] && [ "$status" = 0 ] && [ -n "$checks" ] && [ -z "$idle" ]
    code=$?
    [ $code -eq 0 ] || grep -E "^ERROR" "$log" | head -n 20
    result $code "$name $plusargs: ${verdict:-no verdict}, exit $status${idle:+, nothing checked by $idle}"
    grep "^NOTE seed" "$log" | sed "s/^/  $name: /"
  else
    fired=$(echo "$checks" | grep -oE " $planted [0-9]+/" | grep -oE "[0-9]+")
    [ "${verdict:-NONE}" = FAIL ] && [ "$status" != 0 ] && [ "${fired:-0}" -gt 0 ]
    result $? "$name $plusargs: ${verdict:-no verdict}, exit $status, check $planted fired ${fired:-0} times"
  fi
done <<< "$cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
