#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${HOST_TB_BUILD:-build/host/tb}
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

# HOST_SOURCES can name other files for the unit under test. By default the
# packages of rtl/host are read, and the modules below udp_endpoint are found
# there by name.
if [ -n "${HOST_SOURCES:-}" ]; then
  read -r -a sources <<< "$HOST_SOURCES"
else
  sources=()
  for file in rtl/host/*_pkg.sv; do
    [ -f "$file" ] && sources+=("$file")
  done
  sources+=(rtl/host/udp_endpoint.sv)
fi
[ "${#sources[@]}" -gt 0 ] || { echo "FAIL no RTL in rtl/host"; exit 1; }
bench="tb/host/host_frames_pkg.sv tb/host/frame_scoreboard_pkg.sv tb/host/rgmii_host.sv tb/host/echo_engine.sv tb/host/tb_udp_endpoint.sv"
models="sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv"
for file in "${sources[@]}" $bench $models; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# BUILD
rm -rf "$out/tb_udp_endpoint"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -y rtl/host -y sim/ecp5 -y rtl/top -y rtl/link -y rtl/io \
  --top-module tb_udp_endpoint -Mdir "$out/tb_udp_endpoint" -o sim -j 8 \
  $bench "${sources[@]}" $models >"$out/logs/build.log" 2>&1
result $? "build tb_udp_endpoint"
[ -x "$out/tb_udp_endpoint/sim" ] || { echo "$passed passed, $failed failed"; exit 1; }

# CASES
# name | plusargs | planted check, empty for a clean run
cases=$(cat <<'LIST'
seed1|+SEED=1 +verilator+seed+1|
slots0_15|+SEED=2 +verilator+seed+2 +SLOT_A=0 +SLOT_B=15 +SLOT_C=1 +SKEW_NS=1.2 +PPM_A=100 +PPM_B=-100|
slots15_0|+SEED=3 +verilator+seed+3 +SLOT_A=15 +SLOT_B=0 +SLOT_C=9 +SKEW_NS=2.8 +PPM_A=-100 +PPM_B=100|
seed4|+SEED=4 +verilator+seed+4 +SLOT_A=7 +SLOT_B=8 +SLOT_C=2|
seed5|+SEED=5 +verilator+seed+5 +SKEW_NS=1.6|
seed6|+SEED=6 +verilator+seed+6 +SKEW_NS=2.4|
builder|+CORRUPT=builder|builder
request|+CORRUPT=request|delivery
reply|+CORRUPT=reply|transmit
arp|+CORRUPT=arp|transmit
unexpected|+CORRUPT=unexpected|transmit
missing|+CORRUPT=missing|missing
fields|+CORRUPT=fields|fields
counter|+CORRUPT=counter|counters
counter_low|+CORRUPT=counter_low|counters
gap|+CORRUPT=gap|gap
preamble|+CORRUPT=preamble|preamble
txc|+CORRUPT=txc|txc
tx_error|+CORRUPT=tx_error|tx_error
early|+CORRUPT=early|early
order|+CORRUPT=order|order
request_protocol|+CORRUPT=request_protocol|request_protocol
reply_protocol|+CORRUPT=reply_protocol|reply_protocol
timeout|+CORRUPT=timeout|timeout
LIST
)

run_case() {
  local name=$1 plusargs=$2
  timeout 900 "$out/tb_udp_endpoint/sim" +verilator+rand+reset+2 $plusargs \
    >"$out/logs/$name.log" 2>&1
  echo $? >"$out/logs/$name.status"
}

pids=()
while IFS='|' read -r name plusargs planted; do
  run_case "$name" "$plusargs" &
  pids+=($!)
done <<< "$cases"
wait "${pids[@]}"

# A clean run must say PASS and exit with zero. A planted fault must make
# the run say FAIL, exit non-zero, and fire the check it was planted for.
while IFS='|' read -r name plusargs planted; do
  log="$out/logs/$name.log"
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  verdict=$(grep -E "^(PASS|FAIL) tb_udp_endpoint" "$log" | tail -n 1 | cut -d' ' -f1)
  if [ -z "$planted" ]; then
    [ "${verdict:-NONE}" = PASS ] && [ "$status" = 0 ]
    code=$?
    [ $code -eq 0 ] || grep -E "^ERROR" "$log" | head -n 20
    result $code "$name $plusargs: ${verdict:-no verdict}, exit $status"
    grep "^NOTE" "$log" | sort -u | sed "s/^/  $name: /"
  else
    fired=$(grep "^CHECKS" "$log" | tail -n 1 | grep -oE " $planted [0-9]+" | awk '{print $2}')
    [ "${verdict:-NONE}" = FAIL ] && [ "$status" != 0 ] && [ "${fired:-0}" -gt 0 ]
    result $? "$name $plusargs: ${verdict:-no verdict}, exit $status, check $planted fired ${fired:-0} times"
  fi
done <<< "$cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
