#!/usr/bin/env bash
# Usage: tb/unit/run_store_lanes.sh [VECTOR_SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${STORE_LANES_BUILD:-$root/build/store_lanes}
seed=${1:-2026}
mkdir -p "$out"
cd "$root"

package=rtl/core/salado_pkg.sv
store=(rtl/core/tower_store.sv)
lanes=(rtl/core/carry_compare.sv sim/ecp5/CCU2C.sv rtl/core/seed_lane.sv rtl/core/seed_lanes.sv)

# LINT
cat > "$out/lint.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/salado_pkg.sv"
EOF
verilator --lint-only -Wall "$out/lint.vlt" "$package" "${store[@]}" --top-module tower_store
verilator --lint-only -Wall "$out/lint.vlt" "$package" "${lanes[@]}" --top-module seed_lanes

# VECTORS
python3 tb/unit/gen_store_lanes_vectors.py --out "$out/vectors" --seed "$seed" --plant

# TESTBENCHES
cat > "$out/tb.vlt" <<'EOF'
`verilator_config
lint_off -rule WIDTHEXPAND -file "*/vector_file.svh"
EOF

build() {
  local bench=$1 folder=$2
  shift 2
  verilator --binary --timing -j 0 -O2 -Itb/unit --top-module "$bench" -Mdir "$folder" \
    "$out/tb.vlt" "$package" "$@" "tb/unit/$bench.sv" > "$folder.log" 2>&1 \
    || { cat "$folder.log"; echo "run_store_lanes: $bench does not build" >&2; exit 1; }
}

must_fail() {
  local what=$1
  shift
  if "$@" > "$out/must_fail.log" 2>&1; then
    echo "run_store_lanes: $what was not caught" >&2
    exit 1
  fi
  grep -q "FAILED" "$out/must_fail.log" || { cat "$out/must_fail.log"; echo "run_store_lanes: $what: no verdict" >&2; exit 1; }
  echo "$what: caught"
}

mutate() {
  local source=$1 target=$2 from=$3 to=$4
  sed "s/$from/$to/" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "run_store_lanes: mutation '$from' no longer applies to $source" >&2
    exit 1
  fi
}

# The builds are independent, so they run side by side
wait_all() {
  local pid
  for pid in "$@"; do wait "$pid" || exit 1; done
}

build tb_tower_store "$out/tb_tower_store" "${store[@]}" &
store_build=$!
build tb_seed_lanes "$out/tb_seed_lanes" "${lanes[@]}" &
wait_all $store_build $!
"$out/tb_tower_store/Vtb_tower_store" +vectors="$out/vectors/store.vec"
"$out/tb_seed_lanes/Vtb_seed_lanes" +vectors="$out/vectors/lanes.vec"

# CHECKS SEEN TO FAIL
# One wrong expected value in each vector file, and a planted fault in each
# design, must each make its testbench fail.
must_fail "planted tower store vector" "$out/tb_tower_store/Vtb_tower_store" +vectors="$out/vectors/store_planted.vec"
must_fail "planted raw tower on the streams" \
  "$out/tb_tower_store/Vtb_tower_store" +vectors="$out/vectors/store_planted_stream.vec"
if ! grep -Eq "^MISMATCH record [0-9]+ s = 23: tower_stream\\[35\\]" "$out/must_fail.log" \
    || grep "^MISMATCH" "$out/must_fail.log" | grep -vq "tower_stream\[35\]"; then
  grep "^MISMATCH" "$out/must_fail.log" | head -n 20
  echo "run_store_lanes: the planted raw tower was not caught on stream 35 of group 11 alone" >&2
  exit 1
fi
must_fail "planted seed lane vector" "$out/tb_seed_lanes/Vtb_seed_lanes" +vectors="$out/vectors/lanes_planted.vec"

# The side boundary records expected as a lane that joins the two sides' rings in one
# loop of twelve would see them. Every mismatch must lie in rings 0, 1, 4 or 5.
must_fail "seed lane expectations with a leak across the side boundary" \
  "$out/tb_seed_lanes/Vtb_seed_lanes" +vectors="$out/vectors/lanes_leak.vec" +max_messages=100000
boundary='^MISMATCH record [0-9]+ s = [0-9]+ side [01] ring [0145] column'
if ! grep -Eq "$boundary" "$out/must_fail.log" || grep "^MISMATCH" "$out/must_fail.log" | grep -Evq "$boundary"; then
  grep "^MISMATCH" "$out/must_fail.log" | head -n 20
  echo "run_store_lanes: the leak was not caught at the side boundary alone" >&2
  exit 1
fi
echo "side boundary: $(grep -Ec "$boundary" "$out/must_fail.log") mismatches, all in rings 0, 1, 4 and 5"

# Lane tower expectations moved by a cycle, and tower_first held low through the first
# event after each reset, must each fail in that check alone.
for entry in "first|^MISMATCH record .*: tower_first" "tower|^MISMATCH record .*: lane_tower" \
    "reset|^MISMATCH after reset s = [0-9]+: tower_first"; do
  fault=${entry%%|*}
  pattern=${entry#*|}
  must_fail "seed lane bench with +fault=$fault" \
    "$out/tb_seed_lanes/Vtb_seed_lanes" +vectors="$out/vectors/lanes.vec" +fault="$fault" +max_messages=100000
  if ! grep -Eq "$pattern" "$out/must_fail.log" || grep "^MISMATCH" "$out/must_fail.log" | grep -Evq "$pattern"; then
    grep "^MISMATCH" "$out/must_fail.log" | head -n 20
    echo "run_store_lanes: +fault=$fault did not fail in its own check" >&2
    exit 1
  fi
  echo "+fault=$fault: $(grep -c "^MISMATCH" "$out/must_fail.log") mismatches"
done

mkdir -p "$out/mutant"
mutate rtl/core/tower_store.sv "$out/mutant/tower_store.sv" \
  "bias <= 7'(63)" "bias <= 7'(64)"
mutate rtl/core/tower_store.sv "$out/mutant/tower_store_limit.sv" \
  "{|product\\[k\\]\\[31:28\\], no_majority || |product\\[k\\]\\[27:26\\]}" "{1'b0, no_majority}"
mutate rtl/core/tower_store.sv "$out/mutant/tower_store_vote.sv" "no_majority || |product" "|product"
mutate rtl/core/seed_lane.sv "$out/mutant/seed_lane.sv" "if (offset < 2) begin" "if (offset < 3) begin"
pids=()
build tb_tower_store "$out/mutant/tb_tower_store" "$out/mutant/tower_store.sv" &
pids+=($!)
build tb_tower_store "$out/mutant/tb_tower_store_limit" "$out/mutant/tower_store_limit.sv" &
pids+=($!)
build tb_tower_store "$out/mutant/tb_tower_store_vote" "$out/mutant/tower_store_vote.sv" &
pids+=($!)
build tb_seed_lanes "$out/mutant/tb_seed_lanes" rtl/core/carry_compare.sv sim/ecp5/CCU2C.sv "$out/mutant/seed_lane.sv" rtl/core/seed_lanes.sv &
pids+=($!)
wait_all "${pids[@]}"
must_fail "tower store with a tie counted as a majority" \
  "$out/mutant/tb_tower_store/Vtb_tower_store" +vectors="$out/vectors/store.vec"
must_fail "tower store with estimates above 1023 wrapped" \
  "$out/mutant/tb_tower_store_limit/Vtb_tower_store" +vectors="$out/vectors/store.vec"
must_fail "tower store with corrected towers kept without a majority" \
  "$out/mutant/tb_tower_store_vote/Vtb_tower_store" +vectors="$out/vectors/store.vec"
must_fail "seed lane with the dc = 0 tie reversed" \
  "$out/mutant/tb_seed_lanes/Vtb_seed_lanes" +vectors="$out/vectors/lanes.vec"

echo "run_store_lanes: PASSED"
