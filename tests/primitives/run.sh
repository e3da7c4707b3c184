#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/primitives
rm -rf "$out/verilator" "$out/icarus" "$out/logs" "$out/results"
mkdir -p "$out/verilator" "$out/icarus" "$out/logs" "$out/results"

benches="tb_pll tb_clkdivf tb_ddr_x2 tb_ddr_x1 tb_delay tb_eclk"
models=$(ls sim/ecp5/*.sv)

# TOOLS
for tool in verilator iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL tool $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
verilator --version
iverilog -V 2>&1 | head -n 1

# LINT
# The models themselves must be clean under -Wall.
for model in $models; do
    if ! verilator --lint-only -Wall --timing "$model" >"$out/logs/lint.log" 2>&1; then
        cat "$out/logs/lint.log"
        echo "FAIL lint of $model"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# BUILD
for bench in $benches; do
    (
        verilator --binary --timing -j 4 -Wno-fatal -Itests/primitives --top-module "$bench" \
            -Mdir "$out/verilator/$bench" -o "$bench" "tests/primitives/$bench.sv" $models \
            >"$out/logs/build-verilator-$bench.log" 2>&1 || echo "failed" >"$out/verilator/$bench.failed"
    ) &
    (
        iverilog -g2012 -Itests/primitives -s "$bench" -o "$out/icarus/$bench.vvp" \
            "tests/primitives/$bench.sv" $models \
            >"$out/logs/build-icarus-$bench.log" 2>&1 || echo "failed" >"$out/icarus/$bench.failed"
    ) &
done
wait

build_failed=0
for bench in $benches; do
    for sim in verilator icarus; do
        if [ -e "$out/$sim/$bench.failed" ]; then
            cat "$out/logs/build-$sim-$bench.log"
            echo "FAIL build $sim $bench"
            build_failed=1
        fi
    done
done
if [ "$build_failed" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi

# CASES
# bench | plusargs | "pass", or the checks that must fail
cases=$(cat <<'EOF'
tb_pll|+ECP5_SEED=3|pass
tb_pll|+ECP5_SEED=11 +EHXPLLL_LOCK_NS=2000|pass
tb_pll|+FAULT=jitter|lock_time
tb_pll|+FAULT=reference_frequency|output_frequencies
tb_pll|+FAULT=relation_probe|clkos_clkop_relation
tb_pll|+EHXPLLL_CLKOS_SKEW_NS=1.0|clkos_clkop_relation
tb_pll|+FAULT=no_loss|unlock_on_loss
tb_pll|+EHXPLLL_PHASE_NS=3.0|relock_new_phase
tb_pll|+FAULT=small_step|unlock_on_step
tb_pll|+FAULT=no_reset|reset
tb_pll|+FAULT=no_standby|standby
tb_pll|+FAULT=fast_drift|drift_tracking
tb_pll|+FAULT=quiet_probe|outputs_quiet
tb_pll|+FAULT=oscillator_frequency|ethernet_pll
tb_pll|+FAULT=shift_probe|phase_shift
tb_clkdivf|+ECP5_SEED=5|pass
tb_clkdivf|+CLKDIVF_PHASE=0|pass
tb_clkdivf|+CLKDIVF_PHASE=1|pass
tb_clkdivf|+FAULT=miscount|start_phase_values
tb_clkdivf|+FAULT=pinned +CLKDIVF_PHASE=0|start_phase_coverage
tb_clkdivf|+FAULT=reset_probe|reset_holds_low
tb_clkdivf|+FAULT=divide_probe|divide_by_two
tb_clkdivf|+FAULT=double_align|alignwd_slip
tb_clkdivf|+FAULT=ratio_probe|divide_by_three_and_half
tb_ddr_x2|+CLKDIVF_PHASE=0|pass
tb_ddr_x2|+CLKDIVF_PHASE=1|pass
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=tx_order|oddr_order_direct,b2b_order
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=rx_order|iddr_order_direct,b2b_order
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=same_release|b2b_phases
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=double_align|iddr_alignwd_pair
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=double_divider_align|clkdivf_alignwd_pair
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=no_reset|x2_reset
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=marker_late|iddr_latency
tb_ddr_x2|+CLKDIVF_PHASE=0 +FAULT=marker_wide|oddr_latency
tb_ddr_x1||pass
tb_ddr_x1|+FAULT=tx_order|oddrx1_order_direct,x1_b2b_order
tb_ddr_x1|+FAULT=rx_order|iddrx1_order_direct,x1_b2b_order
tb_ddr_x1|+FAULT=no_reset|x1_reset
tb_ddr_x1|+FAULT=marker_late|iddrx1_latency
tb_ddr_x1|+FAULT=marker_wide|oddrx1_latency
tb_delay||pass
tb_delay|+FAULT=wrong_value|delay_value
tb_delay|+FAULT=delayg_probe|delayg_value
tb_delay|+FAULT=wrong_direction|move_up
tb_delay|+FAULT=no_move|move_down
tb_delay|+FAULT=short_move_up|cflag_max
tb_delay|+FAULT=short_move_down|cflag_min
tb_delay|+FAULT=no_loadn|loadn
tb_delay|+FAULT=inertial_probe|transport
tb_eclk||pass
tb_eclk|+FAULT=naive_gate|eclksync_no_runt
tb_eclk|+FAULT=stop_probe|eclksync_stop_start
tb_eclk|+FAULT=naive_mux|bridge_no_runt
tb_eclk|+FAULT=select_probe|bridge_select
EOF
)

# A passing case exits 0 with the bench's PASS line and no FAIL line. A
# fault case must exit 1 through $fatal and print FAIL for every named check.
run_case() {
    local sim=$1 index=$2 bench=$3 args=$4 expect=$5
    local log="$out/logs/$sim-$index-$bench.log"
    local verdict="ok"
    local status

    if [ "$sim" = verilator ]; then
        timeout 60 "$out/verilator/$bench/$bench" $args >"$log" 2>&1
    else
        timeout 60 vvp -n "$out/icarus/$bench.vvp" $args >"$log" 2>&1
    fi
    status=$?

    if [ "$expect" = pass ]; then
        if [ "$status" -ne 0 ] || ! grep -q "^PASS $bench:" "$log" || grep -q "^FAIL" "$log"; then
            verdict="not ok (exit $status)"
        fi
    else
        if [ "$status" -ne 1 ]; then
            verdict="not ok (exit $status, expected 1)"
        fi
        for name in ${expect//,/ }; do
            if ! grep -q "^FAIL $name:" "$log"; then
                verdict="not ok ($name did not fail)"
            fi
        done
    fi
    echo "$verdict|$sim|$bench|$args|$expect|$log" >"$out/results/$sim-$index"
}

index=0
while IFS='|' read -r bench args expect; do
    index=$((index + 1))
    for sim in verilator icarus; do
        run_case "$sim" "$index" "$bench" "$args" "$expect" &
        while [ "$(jobs -r | wc -l)" -ge 12 ]; do
            wait -n
        done
    done
done <<<"$cases"
wait

# RESULTS
passed=0
failed=0
index=0
while IFS='|' read -r bench args expect; do
    index=$((index + 1))
    for sim in verilator icarus; do
        result="$out/results/$sim-$index"
        if [ ! -e "$result" ]; then
            echo "not ok $sim $bench $args: no result"
            failed=$((failed + 1))
            continue
        fi
        IFS='|' read -r verdict _ _ _ _ log <"$result"
        echo "$verdict $sim $bench [$args] expect $expect"
        if [ "$verdict" = ok ]; then
            passed=$((passed + 1))
        else
            grep -E "^(PASS|FAIL)|Fatal|Error" "$log" | head -n 20
            failed=$((failed + 1))
        fi
    done

    # Both simulators must report the same checks with the same figures.
    if [ "$expect" = pass ]; then
        if diff <(grep -E "^(PASS|FAIL)" "$out/logs/verilator-$index-$bench.log") \
                <(grep -E "^(PASS|FAIL)" "$out/logs/icarus-$index-$bench.log") >/dev/null; then
            echo "ok same report $bench [$args]"
            passed=$((passed + 1))
        else
            echo "not ok same report $bench [$args]"
            diff <(grep -E "^(PASS|FAIL)" "$out/logs/verilator-$index-$bench.log") \
                 <(grep -E "^(PASS|FAIL)" "$out/logs/icarus-$index-$bench.log") | head -n 10
            failed=$((failed + 1))
        fi
    fi
done <<<"$cases"

# Every check that a passing run reports must also be shown failing.
covered=$(cut -d'|' -f3 <<<"$cases" | tr ',' '\n' | grep -v '^pass$' | sort -u)
reported=$(cat "$out"/logs/verilator-*.log | grep -E "^PASS [a-z0-9_]+:" | grep -v "^PASS tb_" \
           | sed -E 's/^PASS ([a-z0-9_]+):.*/\1/' | sort -u)
missing=$(comm -23 <(echo "$reported") <(echo "$covered"))
if [ -n "$missing" ]; then
    echo "not ok checks never shown failing: $(echo $missing)"
    failed=$((failed + 1))
else
    echo "ok every check has a fault case ($(echo "$reported" | wc -l) checks)"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
