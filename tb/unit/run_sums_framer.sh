#!/usr/bin/env bash
# Usage: tb/unit/run_sums_framer.sh [SEED]
set -u
cd "$(dirname "$0")/../.."

seed=${1:-2026}
build=${SUMS_FRAMER_BUILD:-build/sums_framer}
logs=$build/logs
tables=${TABLES:-rtl/tables}
mkdir -p "$logs" "$build/sim"
source tb/unit/verdicts.sh

# TOOLS AND TABLES
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for table in cosine.mem sine.mem rank_table.mem; do
  [ -f "$tables/$table" ] || fail "missing table $tables/$table"
done
[ "$failed" -eq 0 ] || finish

sums_sources=(rtl/core/salado_pkg.sv rtl/core/energy_adder_tree.sv rtl/core/energy_coefficients.sv
              rtl/core/met_cordic.sv rtl/core/energy_sums.sv)
framer_sources=(rtl/core/salado_pkg.sv rtl/core/crc12.sv rtl/core/framer_rank_table.sv rtl/core/output_framer.sv)

# LINT
# The shared package's constants are not all used by every unit
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/salado_pkg.sv"\n' > "$build/lint.vlt"
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall "$build/lint.vlt" --top-module "$top" "$@" > "$logs/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    fail "lint $top, see $logs/lint_$top.log"
  fi
}
lint energy_sums "${sums_sources[@]}"
lint output_framer "${framer_sources[@]}"
lint crc12 rtl/core/salado_pkg.sv rtl/core/crc12.sv

# VECTORS
generate() {
  local out=$1
  shift
  python3 tb/unit/gen_sums_framer_vectors.py --out "$out" --tables "$tables" --seed "$seed" "$@" \
    > "$logs/$(basename "$out").log" 2>&1
}
generate "$build/vectors" || fail "vector generator, see $logs/vectors.log"
generate "$build/vectors_corrupt" --corrupt || fail "vector generator --corrupt, see $logs/vectors_corrupt.log"
[ "$failed" -eq 0 ] || finish

# BUILD
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "${build:?}/sim/$name"
  mkdir -p "$build/sim"
  if timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal "$build/lint.vlt" \
      --x-assign unique --x-initial unique -Itb/unit --top-module "$top" -Mdir "$build/sim/$name" -o sim -j 8 \
      "$@" "tb/unit/$top.sv" > "$logs/$name.build.log" 2>&1; then
    return 0
  fi
  fail "$name: Verilator build, see $logs/$name.build.log"
  return 1
}
sums_tables=(-GCOSINE_FILE="\"$tables/cosine.mem\"" -GSINE_FILE="\"$tables/sine.mem\"")
build tb_energy_sums tb_energy_sums "${sums_tables[@]}" "${sums_sources[@]}"
build tb_output_framer tb_output_framer -GRANK_FILE="\"$tables/rank_table.mem\"" "${framer_sources[@]}"
build tb_energy_sums_sweep tb_energy_sums_sweep "${sums_sources[@]}"

# PLANTED FAULTS
# Copies of the coefficient store that the bench must catch
declare -A faults=(
  [no_hold]="without the write hold"
  [row_group]="that checks each row against the group of the next row"
)
plant() {
  local name=$1 expression=$2
  mkdir -p "$build/$name"
  sed "$expression" rtl/core/energy_coefficients.sv > "$build/$name/energy_coefficients.sv"
  if cmp -s rtl/core/energy_coefficients.sv "$build/$name/energy_coefficients.sv"; then
    fail "the copy ${faults[$name]} could not be made"
    return
  fi
  build "tb_energy_sums_$name" tb_energy_sums "${sums_tables[@]}" \
    "${sums_sources[@]/rtl\/core\/energy_coefficients.sv/$build/$name/energy_coefficients.sv}"
}
plant no_hold "s/^  assign collision = .*/  assign collision = 1'b0;/"
plant row_group "s|table_value\[quarter\] = 4'(quarter / (COLUMNS / 4));|table_value[quarter] = 4'(quarter / (COLUMNS / 4) + 1);|"

# A copy whose product tags do not clear in a reset, which lets a one-cycle
# reset carry a group into the next event's sums. The sweep must catch it.
mkdir -p "$build/tag_reset"
sed "s/^    product_tag <= reset ? 2'b00 : tower_tag;/    product_tag <= tower_tag;/" rtl/core/energy_sums.sv \
  > "$build/tag_reset/energy_sums.sv"
if cmp -s rtl/core/energy_sums.sv "$build/tag_reset/energy_sums.sv"; then
  fail "the copy without the product tag reset could not be made"
else
  build tb_energy_sums_sweep_tag_reset tb_energy_sums_sweep \
    "${sums_sources[@]/rtl\/core\/energy_sums.sv/$build/tag_reset/energy_sums.sv}"
fi
[ "$failed" -eq 0 ] || finish

# RUNS
# Every run must end on its own count line. The corrupted vectors must fail.
simulate() {
  local top=$1 vectors=$2 log=$3
  timeout 600 "$build/sim/$top/sim" +vectors="$vectors" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
}
for top in tb_energy_sums tb_output_framer; do
  case $top in
    tb_energy_sums) vectors=sums_vectors.txt ;;
    *) vectors=framer_vectors.txt ;;
  esac

  log=$logs/$top.log
  if simulate "$top" "$build/vectors/$vectors" "$log" && grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
    pass "$top, $(grep -E '^[0-9]+ passed' "$log")"
  else
    tail -n 20 "$log"
    fail "$top, see $log"
  fi

  log=$logs/$top.corrupt.log
  if simulate "$top" "$build/vectors_corrupt/$vectors" "$log"; then
    fail "$top passed on corrupted vectors, see $log"
  elif grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
    pass "$top rejects corrupted vectors, $(grep -E '^[0-9]+ passed' "$log")"
  else
    tail -n 20 "$log"
    fail "$top did not reach its count line on corrupted vectors, see $log"
  fi
done

# SWEEP
# Writes, reads and resets in every cycle of an event, on the unit and on the
# copy without the product tag reset
log=$logs/tb_energy_sums_sweep.log
if timeout 600 "$build/sim/tb_energy_sums_sweep/sim" > "$log" 2>&1 && grep -qx PASS "$log"; then
  pass "tb_energy_sums_sweep, $(grep '^CHECKS' "$log")"
else
  tail -n 20 "$log"
  fail "tb_energy_sums_sweep, see $log"
fi
log=$logs/tb_energy_sums_sweep_tag_reset.log
if timeout 600 "$build/sim/tb_energy_sums_sweep_tag_reset/sim" > "$log" 2>&1; grep -qx FAIL "$log"; then
  pass "tb_energy_sums_sweep catches the copy without the product tag reset, $(grep '^CHECKS' "$log")"
else
  tail -n 20 "$log"
  fail "tb_energy_sums_sweep did not catch the copy without the product tag reset, see $log"
fi

# Each planted copy must fail, and report the write hazard
for name in no_hold row_group; do
  log=$logs/tb_energy_sums_$name.log
  if simulate "tb_energy_sums_$name" "$build/vectors/sums_vectors.txt" "$log"; then
    fail "tb_energy_sums passed on the copy ${faults[$name]}, see $log"
  elif grep -q "in the cycle its group" "$log" && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
    hazards=$(grep -Eo '[0-9]+ write hazards' "$log")
    pass "tb_energy_sums catches the copy ${faults[$name]}, $hazards, $(grep -E '^[0-9]+ passed' "$log")"
  else
    tail -n 20 "$log"
    fail "tb_energy_sums did not report the write hazard of the copy ${faults[$name]}, see $log"
  fi
done

finish
