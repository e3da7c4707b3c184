#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${ENGINE_TB_BUILD:-build/host_engine/tb}
jobs=${ENGINE_TB_JOBS:-3}
limit=${ENGINE_TB_TIME_LIMIT:-1800}               # seconds per run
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

rtl="rtl/host/request_engine.sv rtl/host/bus_decoder.sv rtl/host/register_bus_master.sv rtl/host/register_bus_slave.sv
  rtl/host/oscillator_registers.sv rtl/host/processing_registers.sv rtl/top/reset_synchronizer.sv"
bench="tb/host_engine/engine_bench_pkg.sv tb/host_engine/core_write_model.sv tb/host_engine/bunch_monitor_model.sv
  tb/host_engine/tb_request_engine.sv tb/host_engine/engine_tests.svh"
for file in $rtl $bench; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# BUILD
rm -rf "$out/tb_request_engine"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-assign unique --x-initial unique +incdir+tb/host_engine -y rtl/host -y rtl/link -y rtl/top \
  --top-module tb_request_engine -Mdir "$out/tb_request_engine" -o sim -j "$jobs" \
  $(echo $bench | tr ' ' '\n' | grep -v '\.svh$') $rtl >"$out/logs/build.log" 2>&1
result $? "build tb_request_engine"
[ -x "$out/tb_request_engine/sim" ] || { echo "$passed passed, $failed failed"; exit 1; }

# CASES
# name | plusargs | planted check, empty for a clean run
cases=$(cat <<'LIST'
seed1|+SEED=1|
seed2|+SEED=2|
seed3|+SEED=3|
skew_83_120|+SEED=4 +PROCESSING_MHZ=83 +ETHERNET_MHZ=120|
skew_83_120_b|+SEED=5 +PROCESSING_MHZ=83 +ETHERNET_MHZ=120|
skew_77_130|+SEED=6 +PROCESSING_MHZ=77 +ETHERNET_MHZ=130 +OSCILLATOR_MHZ=24.9|
reply_format|+SEED=7 +TEST=local_registers +PLANT=reply_format|reply_format
status|+SEED=7 +TEST=local_registers +PLANT=status|status
read_data|+SEED=7 +TEST=local_registers +PLANT=read_data|read_data
unexpected_reply|+SEED=7 +TEST=local_registers +PLANT=unexpected_reply|unexpected_reply
missing_reply|+SEED=7 +TEST=malformed +PLANT=missing_reply|missing_reply
reply_protocol|+SEED=7 +TEST=request_sizes +PLANT=reply_protocol|reply_protocol
ready|+SEED=7 +TEST=busy +PLANT=ready|ready
soft_reset_order|+SEED=7 +TEST=soft_reset +PLANT=soft_reset_order|soft_reset_order
time_out|+SEED=7 +TEST=time_out +PLANT=time_out|time_out
write_spacing|+SEED=7 +TEST=write_spacing +PLANT=write_spacing|write_spacing
pulses|+SEED=7 +TEST=clock_loss_one_shot +PLANT=pulses|pulses
bus_protocol|+SEED=7 +TEST=planted_bus +PLANT=bus_protocol|bus_protocol
bus_order|+SEED=7 +TEST=planted_bus +PLANT=bus_order|bus_order
quiet|+SEED=7 +TEST=planted_bus +PLANT=quiet|quiet
target_done|+SEED=7 +TEST=planted_bus +PLANT=target_done|target_done
target_access|+SEED=7 +TEST=planted_bus +PLANT=target_access|target_access
effect|+SEED=7 +TEST=planted_bus +PLANT=effect|effect
watchdog|+SEED=7 +TEST=busy +LIMIT_US=30|watchdog
LIST
)

run_case() {
  local name=$1 plusargs=$2
  timeout "$limit" "$out/tb_request_engine/sim" +verilator+rand+reset+2 +verilator+seed+7 $plusargs \
    >"$out/logs/$name.log" 2>&1
  echo $? >"$out/logs/$name.status"
}

running=0
while IFS='|' read -r name plusargs planted; do
  run_case "$name" "$plusargs" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
done <<< "$cases"
wait

# A clean run must say PASS and exit with zero. A planted fault must make
# the run say FAIL and fire the check it was planted for.
while IFS='|' read -r name plusargs planted; do
  log="$out/logs/$name.log"
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  verdict=$(grep -E "^(PASS|FAIL) tb_request_engine" "$log" | tail -n 1 | cut -d' ' -f1)
  if [ -z "$planted" ]; then
    [ "${verdict:-NONE}" = PASS ] && [ "$status" = 0 ]
    code=$?
    [ $code -eq 0 ] || grep -E "^ERROR" "$log" | head -n 20
    result $code "$name $plusargs: ${verdict:-no verdict}, exit $status"
    grep "^NOTE" "$log" | grep -v "^NOTE test" | sort -u | sed "s/^/  $name: /"
  else
    fired=$(grep "^CHECKS" "$log" | tail -n 1 | grep -oE " $planted [0-9]+" | awk '{print $2}')
    [ "${verdict:-NONE}" = FAIL ] && [ "${fired:-0}" -gt 0 ]
    result $? "$name $plusargs: ${verdict:-no verdict}, exit $status, check $planted fired ${fired:-0} times"
  fi
done <<< "$cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
