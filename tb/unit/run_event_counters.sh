#!/usr/bin/env bash
# Usage: tb/unit/run_event_counters.sh [all|clean|fast|expect]
set -u
cd "$(dirname "$0")/../.."

mode=${1:-all}
build=${EVENT_COUNTERS_BUILD:-build/event_counters}
source=${EVENT_COUNTERS_SOURCE:-rtl/host/event_counters.sv}
logs=$build/logs
mkdir -p "$logs"
source tb/unit/verdicts.sh

case $mode in
  all | clean | fast | expect) ;;
  *) echo "run_event_counters: unknown mode $mode" >&2; exit 2 ;;
esac

# TOOLS AND SOURCES
for tool in verilator yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$source" ] || fail "missing $source"
[ "$failed" -eq 0 ] || finish

# LINT
if verilator --lint-only -Wall flow/lint.vlt --top-module event_counters "$source" > "$logs/lint.log" 2>&1; then
  pass "lint event_counters"
else
  fail "lint event_counters, see $logs/lint.log"
fi

# SYNTHESIS
# The counts must sit in exactly one DP16KD. Each toggle must drive one
# flip-flop and nothing else, and two flip-flops per toggle must carry async_reg.
if yosys -q -l "$logs/synth.log" -p "read_slang $source --top event_counters; synth_ecp5 -top event_counters;
    tee -q -o $build/utilisation.txt stat;
    select -assert-count 1 t:DP16KD;
    select -assert-count 36 w:event_toggle %co1 t:* %i;
    select -assert-count 36 w:event_toggle %co1:+TRELLIS_FF[DI] t:TRELLIS_FF %i;
    select -assert-count 72 a:async_reg %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i" > /dev/null 2>&1; then
  luts=$(awk '$2 == "LUT4" { print $1 }' "$build/utilisation.txt")
  flops=$(awk '$2 == "TRELLIS_FF" { print $1 }' "$build/utilisation.txt")
  pass "synthesis, 1 DP16KD, ${luts:-0} LUT4, ${flops:-0} flip-flops, 72 of them async_reg"
else
  fail "synthesis, $(grep -m 1 "^ERROR" "$logs/synth.log" || echo "see $logs/synth.log")"
fi

# BUILD
sim=$build/sim/tb_event_counters
rm -rf "$sim"
mkdir -p "$sim"
if timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal flow/lint.vlt -O2 \
    --x-assign unique --x-initial unique --top-module tb_event_counters -Mdir "$sim" -o sim -j 8 \
    "$source" tb/unit/tb_event_counters.sv > "$logs/build.log" 2>&1; then
  # The bench connects the six ports of the interface and no others
  if grep -q "PINMISSING" "$logs/build.log"; then
    fail "event_counters has ports that the bench leaves open, see $logs/build.log"
  else
    pass "build tb_event_counters"
  fi
else
  fail "build tb_event_counters, see $logs/build.log"
  finish
fi

# RUNS
simulate() {
  local log=$1
  shift
  timeout 900 "$sim/sim" +verilator+rand+reset+2 "$@" > "$log" 2>&1
}

summary() {
  grep "^tb_event_counters " "$1" | sed 's/^tb_event_counters //'
}

# Source clocks near the gearing and processing periods, each long enough for
# the fastest sources to wrap
if [ "$mode" = all ] || [ "$mode" = clean ]; then
  for entry in "1 8.33" "2 12.5" "3 7.91"; do
    read -r seed period <<< "$entry"
    log=$logs/clean.seed$seed.log
    if simulate "$log" +verilator+seed+"$seed" +seed="$seed" +source_ns="$period" && grep -qx PASS "$log"; then
      pass "$(summary "$log")"
    else
      grep "^MISMATCH" "$log" | head -n 20
      tail -n 3 "$log"
      fail "seed $seed, source clock $period ns, see $log"
    fi
  done
fi

# PLANTED FAULTS
# Two changes of one toggle three cycles apart must lose counts, and one
# expectation raised by one must fail that read alone.
mismatch_counts() {
  sed -nE 's/.*mismatches ([0-9]+) \(count ([0-9]+), done ([0-9]+), power-up ([0-9]+), final ([0-9]+), .*/\1 \2 \3 \4 \5/p' "$1"
}

plant() {
  local kind=$1
  local log=$logs/fault_$kind.log
  local total count done power final
  if simulate "$log" +verilator+seed+1 +seed=1 +fault="$kind" +cycles=400000 +require_wrap=0; then
    fail "+fault=$kind passed, see $log"
    return
  fi
  read -r total count done power final <<< "$(mismatch_counts "$log")"
  if ! grep -q "^fault injected" "$log" || [ -z "${total:-}" ]; then
    tail -n 5 "$log"
    fail "+fault=$kind did not reach its summary, see $log"
  elif [ "$kind" = fast ] && [ $((count + final)) -gt 0 ] && [ "$done" -eq 0 ] && [ "$power" -eq 0 ]; then
    pass "+fault=fast: caught, $((count + final)) wrong counts, $(grep -o "changed twice.*times" "$log")"
  elif [ "$kind" = expect ] && [ "$total" -eq 1 ] && [ "$count" -eq 1 ]; then
    pass "+fault=expect: caught, $(grep "^MISMATCH" "$log")"
  else
    grep "^MISMATCH" "$log" | head -n 20
    fail "+fault=$kind failed in the wrong checks ($(summary "$log")), see $log"
  fi
}
for kind in fast expect; do
  if [ "$mode" = all ] || [ "$mode" = "$kind" ]; then plant "$kind"; fi
done

finish
