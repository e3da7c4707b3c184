#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

BUILD=${UNIT_TB_BUILD:-build/unit_tb}
LOGS=$BUILD/logs
mkdir -p "$LOGS"
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# DIRECTED VECTORS
if python3 tb/unit/gen_sorter_overlap_vectors.py --out "$BUILD/vectors" > "$LOGS/gen_sorter_overlap_vectors.log" 2>&1; then
  for name in sorter.hex overlap.hex; do
    cmp -s "$BUILD/vectors/$name" "tests/cases/unit/$name" \
      || fail "tests/cases/unit/$name is not what tb/unit/gen_sorter_overlap_vectors.py writes"
  done
else
  fail "tb/unit/gen_sorter_overlap_vectors.py, see $LOGS/gen_sorter_overlap_vectors.log"
fi

# BUILD
build() {
  local name=$1 top=$2
  shift 2
  local options=()
  while [ $# -gt 0 ] && [ "${1#-G}" != "$1" ]; do
    options+=("$1")
    shift
  done
  for source in "$@"; do
    [ -f "$source" ] || { fail "$name: missing source $source"; return 1; }
  done
  rm -rf "${BUILD:?}/$name"
  if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
      --x-assign unique --x-initial unique -Itb/unit -y rtl/core --top-module "$top" "${options[@]}" \
      -Mdir "$BUILD/$name" -o sim -j 8 rtl/core/salado_pkg.sv "$@" "tb/unit/$top.sv" \
      > "$LOGS/$name.build.log" 2>&1; then
    fail "$name: Verilator build, see $LOGS/$name.build.log"
    return 1
  fi
}

# RUNS
simulate() {
  local name=$1 vectors=$2 log=$3
  shift 3
  timeout 600 "$BUILD/$name/sim" +vectors="$vectors" +verilator+rand+reset+2 "$@" > "$log" 2>&1
}

check_clean() {
  local name=$1 top=$2 vectors=$3 seed=$4
  shift 4
  local extra="$*"
  local log="$LOGS/$name.$(basename "$(dirname "$vectors")").seed$seed${extra:+.${extra//[^a-z0-9]/_}}.log"
  if simulate "$name" "$vectors" "$log" +verilator+seed+"$seed" "$@" && grep -q "mismatches 0 " "$log" \
      && grep -qx PASS "$log"; then
    echo "$name: $(grep "^$top " "$log" | cut -d' ' -f2-), seed $seed${1:+, $*}"
  else
    grep "^$top " "$log" || tail -n 5 "$log"
    grep "^MISMATCH" "$log" | head -n 40
    fail "$name on $vectors${1:+ with $*}, see $log"
  fi
}

check_fault() {
  local name=$1 top=$2 vectors=$3 kind=$4
  local log="$LOGS/$name.fault_$kind.log"
  if simulate "$name" "$vectors" "$log" +verilator+seed+1 +fault="$kind"; then
    fail "$name with +fault=$kind passed"
  elif grep -q "^fault injected" "$log" && grep -Eq "^$top .*[(, ]$kind [1-9]" "$log"; then
    echo "$name +fault=$kind: caught, $(grep -o "mismatches [0-9]* (.*)" "$log")"
  else
    tail -n 5 "$log"
    fail "$name with +fault=$kind did not fail in the $kind checker, see $log"
  fi
}

# Each sorter is built for its own side's ring-0 cycle, SEED_FIRST_RING = 12 for the minus
# side, with its input register, and SEED_FIRST_RING + SEED_SIDE_OFFSET = 18 for the plus
# side. Extra resets land
# just before the first ring, after the last ring, and around the cycle the results load.
# SORTER_SOURCES and OVERLAP_SOURCES can name other files for the unit under test.
read -r -a sorter_sources <<< "${SORTER_SOURCES:-rtl/core/seed_sorter.sv}"
read -r -a overlap_sources <<< "${OVERLAP_SOURCES:-rtl/core/overlap_unit.sv}"
benches=(
  "tb_seed_sorter_minus|tb_seed_sorter|sorter|-GFIRST_RING=12 -GINPUT_STAGE=1|11 12 19 22 23"
  "tb_seed_sorter_plus|tb_seed_sorter|sorter|-GFIRST_RING=18|17 24 27 28"
  "tb_overlap_unit|tb_overlap_unit|overlap||27 28 43 44"
)
for entry in "${benches[@]}"; do
  IFS='|' read -r name top unit option resets <<< "$entry"
  if [ "$unit" = sorter ]; then
    sources=("${sorter_sources[@]}")
  else
    sources=("${overlap_sources[@]}")
  fi
  build "$name" "$top" $option "${sources[@]}" || continue

  for seed in 1 2; do
    check_clean "$name" "$top" "tests/cases/unit/$unit.hex" "$seed"
  done
  for at in $resets; do
    check_clean "$name" "$top" "tests/cases/unit/$unit.hex" 1 +reset_record=10 +reset_at="$at" +reset_cycles=1
  done
  for kind in data ready hold reset; do
    check_fault "$name" "$top" "tests/cases/unit/$unit.hex" "$kind"
  done
  # Lane towers a cycle off their pulse must spoil the results
  if [ "$unit" = overlap ]; then
    for shift in -1 1; do
      log="$LOGS/$name.tower_shift$shift.log"
      if simulate "$name" "tests/cases/unit/$unit.hex" "$log" +verilator+seed+1 +tower_shift="$shift"; then
        fail "$name with lane towers $shift cycles off their pulse passed"
      elif grep -Eq "^$top .*\(data [1-9]" "$log"; then
        echo "$name +tower_shift=$shift: caught, $(grep -o "mismatches [0-9]* (.*)" "$log")"
      else
        tail -n 5 "$log"
        fail "$name with +tower_shift=$shift did not fail on the results, see $log"
      fi
    done
  fi
  for vectors in tests/cases/*/"$unit".{hex,txt}; do
    [ "$vectors" = "tests/cases/unit/$unit.hex" ] || [ ! -f "$vectors" ] || check_clean "$name" "$top" "$vectors" 1
  done
done

# PROCESSING READS
# Sources that hold, change once in two gearing cycles and change in every cycle, then one
# wrong expectation of the value and of the cycle bound, each of which must fail alone
reads=$BUILD/tb_processing_reads
rm -rf "$reads"
if timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    --top-module tb_processing_reads -Mdir "$reads" -o sim -j 4 rtl/host/processing_reads.sv \
    tb/unit/tb_processing_reads.sv > "$LOGS/tb_processing_reads.build.log" 2>&1; then
  for seed in 1 2; do
    log=$LOGS/tb_processing_reads.seed$seed.log
    if timeout 600 "$reads/sim" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" > "$log" 2>&1 \
        && grep -qx PASS "$log"; then
      echo "tb_processing_reads: $(grep "^tb_processing_reads " "$log" | cut -d' ' -f2-)"
    else
      grep "^tb_processing_reads " "$log" || tail -n 5 "$log"
      grep "^MISMATCH" "$log" | head -n 20
      fail "tb_processing_reads seed $seed, see $log"
    fi
  done
  for kind in value bound; do
    log=$LOGS/tb_processing_reads.plant_$kind.log
    timeout 600 "$reads/sim" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +plant="$kind" > "$log" 2>&1
    if grep -qx FAIL "$log" && grep -q "^fault injected: $kind" "$log" \
        && grep -Eq "^tb_processing_reads .*mismatches 1 \(.*$kind 1" "$log"; then
      echo "tb_processing_reads +plant=$kind: caught, $(grep "^MISMATCH" "$log")"
    else
      grep "^tb_processing_reads " "$log" || tail -n 5 "$log"
      fail "tb_processing_reads with +plant=$kind did not fail in the $kind check alone, see $log"
    fi
  done
else
  fail "tb_processing_reads: Verilator build, see $LOGS/tb_processing_reads.build.log"
fi

if [ "$failures" -ne 0 ]; then
  echo "unit testbenches: $failures failures"
  exit 1
fi
echo "unit testbenches: all passed"
