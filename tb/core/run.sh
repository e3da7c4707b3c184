#!/bin/bash
# Processing core against the model on every scenario the core can see.
set -u
cd "$(dirname "$0")/../.."

build=${CORE_TB_BUILD:-build/core_tb}
mkdir -p "$build/logs"
failures=0
scenarios=(typical dense_pileup overlapping_jets tied_jets saturated wrap_seeds max_occupancy empty random_params
           crc_only header_flip number_disagree masked_links outside_window)

sources=(rtl/core/salado_pkg.sv)
for file in rtl/core/*.sv; do
  [ "$file" = rtl/core/salado_pkg.sv ] || sources+=("$file")
done
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_salado_core -Mdir "$build/obj" \
    -o sim -j 8 "${sources[@]}" sim/ecp5/CCU2C.sv tb/core/tb_salado_core.sv > "$build/logs/build.log" 2>&1; then
  echo "FAIL: Verilator build, see $build/logs/build.log"
  exit 1
fi

run_case() {
  local scenario=$1 expect=$2
  shift 2
  local vectors=$build/$scenario-$expect${*:+-${*#+}}.txt log=$build/logs/$scenario-$expect${*:+-${*#+}}.log
  python3 tb/core/gen_core_vectors.py "$scenario" --events 60 --out "$vectors" > /dev/null || return 1
  "$build/obj/sim" +vectors="$vectors" "$@" > "$log" 2>&1
  grep "^tb_salado_core" "$log"
  local outcome=FAIL
  grep -qx PASS "$log" && outcome=PASS
  [ "$outcome" = "$expect" ]
}

pids=()
for scenario in "${scenarios[@]}"; do
  run_case "$scenario" PASS &
  pids+=($!)
done
run_case typical FAIL +corrupt_word=20 &
pids+=($!)
run_case typical FAIL +corrupt_spy=7 &
pids+=($!)

index=0
for scenario in "${scenarios[@]}" corrupted corrupted_spy; do
  if wait "${pids[$index]}"; then
    echo "core $scenario: as expected"
  else
    echo "FAIL: core $scenario, see $build/logs"
    failures=$((failures + 1))
  fi
  index=$((index + 1))
done
[ $failures -eq 0 ] && echo "core: every case as expected" || echo "core: $failures case(s) failed"
exit $(( failures != 0 ))
