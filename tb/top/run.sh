#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

MODE=${1:-short}
JOBS=${JOBS:-12}
BUILD=${TOP_TB_BUILD:-build/top_tb}
KNOWN_MISSES=${KNOWN_MISSES:-tb/top/known_misses.txt}
TOP=tb_salado_jf_top

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

SOURCES=(rtl/core/salado_pkg.sv)
for file in rtl/core/*.sv rtl/link/*.sv rtl/io/*.sv rtl/top/*.sv rtl/host/*.sv; do
  [ "$file" = rtl/core/salado_pkg.sv ] || SOURCES+=("$file")
done
PRIMITIVES=(sim/ecp5/*.sv)
# The host model of the network layer's bench drives the RGMII pins
BENCH=(tb/host/host_frames_pkg.sv tb/host/frame_scoreboard_pkg.sv tb/host/rgmii_host.sv tb/top/$TOP.sv)
for file in rtl/top/salado_jf_top.sv "${PRIMITIVES[@]}" "${BENCH[@]}" tb/top/host_tests.sv; do
  [ -f "$file" ] || { echo "run.sh: $file missing"; exit 1; }
done

# ICARUS FOUR-STATE RUN
# Icarus cannot read the RTL itself, so yosys elaborates it first and writes it back as plain
# Verilog with processes and memories kept, no cell mapping. The ECP5 models stay behavioural.
# The hierarchy is kept, because Icarus takes over an hour to compile the flattened top and
# half a minute with its modules. Icarus cannot build the host sequences either, so the bench
# sends its one smoke request.
if [ "$MODE" = icarus ]; then
  for tool in iverilog vvp yosys; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
  done
  [ -f tb/top/host_smoke.sv ] || { echo "run.sh: tb/top/host_smoke.sv missing"; exit 1; }
  started=$SECONDS
  mkdir -p $BUILD/icarus
  if iverilog -g2012 -DTB_NO_HOST -DTB_HOST_SMOKE -Itb/top -o $BUILD/icarus/rtl -s $TOP tb/top/$TOP.sv "${SOURCES[@]}" \
      "${PRIMITIVES[@]}" > $BUILD/icarus/rtl.log 2>&1; then
    DESIGN=()
  else
    echo "run.sh: Icarus does not compile the RTL ($(grep -c -E 'error|sorry' $BUILD/icarus/rtl.log) messages in $BUILD/icarus/rtl.log), using the yosys elaboration"
    yosys -q -l $BUILD/icarus/yosys.log -p "
      read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes --blackboxed-module CCU2C sim/ecp5/CCU2C.sv ${SOURCES[*]} --top salado_jf_top -G STABLE_CYCLES=64 -G LOCK_CYCLES=32 -G PHY_RESET_CYCLES=16
      hierarchy -top salado_jf_top
      proc
      opt_clean
      techmap t:\$bwmux
      write_verilog -noattr $BUILD/icarus/salado_jf_top.v"
    DESIGN=(-DTB_TOP_PARAMETERS= -DTB_FLAT_DESIGN $BUILD/icarus/salado_jf_top.v)
  fi
  if [ ${#DESIGN[@]} -gt 0 ]; then
    iverilog -g2012 -DTB_NO_HOST -DTB_HOST_SMOKE -Itb/top -o $BUILD/icarus/sim -s $TOP "${DESIGN[@]}" tb/top/$TOP.sv \
      "${PRIMITIVES[@]}" > $BUILD/icarus/compile.log 2>&1 || { head -40 $BUILD/icarus/compile.log; echo "run.sh: icarus compile FAILED"; exit 1; }
  else
    cp $BUILD/icarus/rtl $BUILD/icarus/sim
  fi
  compiled=$SECONDS
  echo "run.sh: icarus build took $(( (compiled - started) / 60 )) min $(( (compiled - started) % 60 )) s"
  # ICARUS_PLUSARGS adds plusargs, for example +PLANT_UNKNOWN=rgmii_txd, with which the run must fail
  rm -f $BUILD/icarus/report.txt
  timeout 7200 vvp -n $BUILD/icarus/sim +CASE=tests/cases/typical +REPORT=$BUILD/icarus/report.txt \
    +SEED=1 +ECP5_SEED=1 +EHXPLLL_LOCK_NS=2000 +PRINT_LIMIT=10 ${ICARUS_PLUSARGS:-} > $BUILD/icarus/run.log 2>&1 || true
  echo "run.sh: icarus run took $(( (SECONDS - compiled) / 60 )) min $(( (SECONDS - compiled) % 60 )) s"
  grep "top_tb: ERROR" $BUILD/icarus/run.log | head -10 || true
  grep "top_tb:" $BUILD/icarus/run.log | grep -v -e NOTE -e ERROR | tail -14 || true
  grep -q "result=PASS" $BUILD/icarus/report.txt 2>/dev/null || { echo "run.sh: icarus four-state run FAILED"; exit 1; }
  echo "run.sh: icarus four-state run passed"
  exit 0
fi

# ONLY="name ..." keeps those runs of the mode's list, for example ONLY=stuck_link_10000
SELECT=()
[ -z "${ONLY:-}" ] || SELECT=(--only $ONLY)
case "$MODE" in
  short) RUNS=$BUILD/short; LIMIT=1200; python3 tb/top/prepare.py short --build $RUNS "${SELECT[@]}" ;;
  full)  RUNS=$BUILD/full; LIMIT=36000; python3 tb/top/prepare.py full --build $RUNS --events "${2:-2000}" "${SELECT[@]}" ;;
  sweep) RUNS=$BUILD/sweep; LIMIT=1200; python3 tb/top/prepare.py sweep --build $RUNS "${SELECT[@]}" ;;
  *) echo "run.sh: mode must be short, full [events], sweep or icarus"; exit 1 ;;
esac

# Known misses, one a line: run name, then the reason. A name written mode:name holds in that mode only.
declare -A known
[ -f "$KNOWN_MISSES" ] || { echo "run.sh: $KNOWN_MISSES missing"; exit 1; }
while read -r name reason; do
  [ -n "$name" ] || continue
  [ -n "$reason" ] || { echo "run.sh: $KNOWN_MISSES: no reason given for $name"; exit 1; }
  case "$name" in
    short:* | full:* | sweep:*) [ "${name%%:*}" = "$MODE" ] || continue; name=${name#*:} ;;
    *:*) echo "run.sh: $KNOWN_MISSES: unknown mode in $name"; exit 1 ;;
  esac
  known[$name]=$reason
done < "$KNOWN_MISSES"

# BUILD AND RUNS
# REPORT_ONLY=1 judges the logs of the last runs again, for example against another list
if [ "${REPORT_ONLY:-0}" != 1 ]; then
# The host sequences take most of the C++ build, so a list without host runs leaves them out.
HOST_DEFINES=()
grep -q -- "+HOST_TEST=" $RUNS/runs.txt || HOST_DEFINES=(-DTB_NO_HOST)
# gcc spends about 20 minutes optimizing the one huge coroutine of the bench's
# initial block that holds the host sequences, and about a minute without
# optimization, so a generated file holding an initial-block coroutine longer
# than 20,000 lines is compiled at -O0. The design's own code stays optimized.
build_bench() {
  local folder=$1 log=$2
  shift 2
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -O3 --x-assign fast --x-initial fast \
    "$@" -Itb/top --top-module $TOP -Mdir "$folder" -o sim "${BENCH[@]}" "${SOURCES[@]}" "${PRIMITIVES[@]}" > "$log" 2>&1 || return 1
  : > "$folder/unoptimized.mk"
  for file in "$folder"/*.cpp; do
    awk '/^[^ \t#\/].*\{$/ { start = NR; initial = /_eval_initial_.*Vtiming/ }
         /^}$/ { if (start && initial && NR - start > 20000) found = 1; start = 0 }
         END { exit !found }' "$file" || continue
    # The precompiled header holds the optimized build's macros, so this file reads the plain header
    echo "$(basename "${file%.cpp}").o: private OPT_FAST = -O0" >> "$folder/unoptimized.mk"
    echo "$(basename "${file%.cpp}").o: private VK_PCH_I_FAST = -include V${TOP}__pch.h" >> "$folder/unoptimized.mk"
  done
  make -C "$folder" -j "$JOBS" -f V$TOP.mk -f unoptimized.mk >> "$log" 2>&1
}

build_bench $BUILD/obj $BUILD/build.log "${HOST_DEFINES[@]}" ||
  { grep -E "%Error|error:" $BUILD/build.log | head -40; echo "run.sh: build FAILED"; exit 1; }

# Runs marked +REAL_WAITS take the top level's own recovery counters, in a second build
if grep -q -- "+REAL_WAITS" $RUNS/runs.txt; then
  build_bench $BUILD/obj_real $BUILD/build_real.log -DTB_TOP_PARAMETERS= ||
    { grep -E "%Error|error:" $BUILD/build_real.log | head -40; echo "run.sh: build with real waits FAILED"; exit 1; }
fi

# RUNS
mkdir -p $RUNS/logs
rm -f $RUNS/logs/*
run_one() {
  local name=$1 expect=$2 folder=$3
  shift 3
  local start=$SECONDS
  local sim=$BUILD/obj/sim
  case " $* " in *" +REAL_WAITS "*) sim=$BUILD/obj_real/sim ;; esac
  timeout "$LIMIT" "$sim" +CASE="$folder" +REPORT="$RUNS/logs/$name.report" "$@" \
    > "$RUNS/logs/$name.log" 2>&1
  echo "$?" > "$RUNS/logs/$name.status"
  echo $((SECONDS - start)) > "$RUNS/logs/$name.seconds"
}
export -f run_one
export BUILD RUNS LIMIT
xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' _ < $RUNS/runs.txt
fi

# RESULTS
# A checker's own test counts only when the run finished and its planted fault was caught:
# one more mismatched word than the typical case of the same seed, every frame late, the
# three frames of the first event after a re-acquisition late, mismatched words and no frame
# missing when the phase moves come a frame late, a frame off the output grid, a refused
# host write, late frames without the host's offset load, or every planted host check
# failing. A listed known miss is run and judged like any other, and passing it fails the
# runner so that the list stays true.
failed=0
misses=0
field() { sed -n "s/.*[ ^]$2=\([-0-9]*\).*/\1/p" "$1" 2>/dev/null || true; }
baseline=$RUNS/logs/typical.report
window_low=; window_high=
printf "%-26s %-6s %-6s %5s %8s %8s %7s %8s %6s %13s\n" run expect result s events frames words missing late offset_ps \
  | tee $RUNS/summary.txt
while read -r name expect folder rest; do
  report=$RUNS/logs/$name.report
  status=$(cat "$RUNS/logs/$name.status" 2>/dev/null || echo none)
  seconds=$(cat "$RUNS/logs/$name.seconds" 2>/dev/null || echo -)
  result=$(sed -n 's/^result=\([A-Z]*\).*/\1/p' "$report" 2>/dev/null || true)
  result=${result:-NONE}
  events=$(field "$report" compared_events); frames=$(field "$report" compared)
  words=$(field "$report" mismatches); lost=$(field "$report" missing); late=$(field "$report" latency)
  low=$(field "$report" offset_min_ps); high=$(field "$report" offset_max_ps)
  offset="$low..$high"
  verdict=ok
  case "$expect:$name" in
    pass:*) { [ "$result" = PASS ] && [ "$status" = 0 ]; } || verdict=FAILED ;;
    fail:check_bad_word)
      [ "$result" = FAIL ] && [ -f "$baseline" ] && [ -n "$words" ] &&
        [ "$words" -eq $(( $(field "$baseline" mismatches) + 1 )) ] || verdict=FAILED ;;
    fail:check_bad_latency)
      [ "$result" = FAIL ] && [ -n "$late" ] && [ "$late" -gt 0 ] && [ "$late" = "$frames" ] || verdict=FAILED ;;
    fail:check_late_reacquisition)
      [ "$result" = FAIL ] && [ "$late" = 3 ] && [ "$words" = 0 ] && [ "$lost" = 0 ] || verdict=FAILED ;;
    fail:check_drift_late)
      [ "$result" = FAIL ] && [ -n "$words" ] && [ "$words" -gt 0 ] && [ "$lost" = 0 ] || verdict=FAILED ;;
    fail:check_restart_frame)
      planted=$(field "$report" off_grid_frames)
      [ "$result" = FAIL ] && [ -n "$planted" ] && [ "$planted" -gt 0 ] && [ "$words" = 0 ] && [ "$lost" = 0 ] ||
        verdict=FAILED ;;
    fail:check_cut_frame)
      planted=$(field "$report" framing)
      [ "$result" = FAIL ] && [ -n "$planted" ] && [ "$planted" -gt 0 ] && [ "$words" = 0 ] && [ "$lost" = 0 ] ||
        verdict=FAILED ;;
    fail:check_offsets_reset)
      planted=$(field "$report" off_grid_frames)
      [ "$result" = FAIL ] && [ -n "$planted" ] && [ "$planted" -gt 0 ] || verdict=FAILED ;;
    fail:check_refused_write)
      errors=$(field "$report" host_errors)
      [ "$result" = FAIL ] && [ -n "$errors" ] && [ "$errors" -gt 0 ] || verdict=FAILED ;;
    fail:check_host_offsets*)
      [ "$result" = FAIL ] && [ -n "$late" ] && [ "$late" -gt 0 ] || verdict=FAILED ;;
    fail:check_host_*)
      planted=$(field "$report" host_planted); fired=$(field "$report" host_planted_fired)
      [ "$result" = FAIL ] && [ -n "$planted" ] && [ "$planted" -gt 0 ] && [ "$fired" = "$planted" ] ||
        verdict=FAILED ;;
    *) [ "$result" = FAIL ] || verdict=FAILED ;;
  esac
  if [ -n "${known[$name]+listed}" ]; then
    if [ "$verdict" = ok ]; then verdict="UNEXPECTED PASS"; else verdict="known miss"; misses=$((misses + 1)); fi
  fi
  case "$verdict" in ok | "known miss") ;; *) failed=$((failed + 1)) ;; esac
  if [ "$expect" = pass ] && [ "$verdict" = ok ] && [ -n "$frames" ] && [ "$frames" -gt 0 ]; then
    [ -z "$window_low" ] || [ "$low" -lt "$window_low" ] && window_low=$low
    [ -z "$window_high" ] || [ "$high" -gt "$window_high" ] && window_high=$high
  fi
  printf "%-26s %-6s %-6s %5s %8s %8s %7s %8s %6s %13s %s\n" "$name" "$expect" "$result" "$seconds" "$events" \
    "$frames" "$words" "$lost" "$late" "$offset" "$verdict" | tee -a $RUNS/summary.txt
done < $RUNS/runs.txt

for name in "${!known[@]}"; do
  if ! awk -v name="$name" '$1 == name { found = 1 } END { exit !found }' $RUNS/runs.txt; then
    echo "run.sh: known miss $name is not in the $MODE run list" | tee -a $RUNS/summary.txt
    [ "$MODE" != short ] || [ -n "${ONLY:-}" ] || failed=$((failed + 1))
  fi
done

# Recovery at the real waits, against the specification's 50 ms
while read -r name expect folder rest; do
  case " $rest " in *" +REAL_WAITS "*) ;; *) continue ;; esac
  recovery=$(sed -n 's/.* recovery_us=\([0-9.]*\).*/\1/p' "$RUNS/logs/$name.report" 2>/dev/null)
  echo "run.sh: $name: first output frame ${recovery:-none} us after the bunch clock returned, limit 50000 us" \
    | tee -a $RUNS/summary.txt
done < $RUNS/runs.txt

window=$(cat $RUNS/logs/*.report 2>/dev/null | sed -n 's/.* window_ps=\([-0-9]*\).*/\1/p' | head -1)
echo "run.sh: header offset after the reference header plus 576 bit times, over every passing run: ${window_low:-none} to ${window_high:-none} ps, window ${window:-unknown} ps plus one bit" \
  | tee -a $RUNS/summary.txt

# POWER-UP GROUPS
# Runs of one case and +SEED see the same link timing against the edge clock, so their
# header offsets must agree whatever the PLL and CLKDIVF phases were
while read -r group; do
  spread=$(grep -F " $group " <(awk '$2 == "pass" { seed = ""; for (i = 4; i <= NF; i++) if ($i ~ /^\+SEED=/) seed = $i;
      print $1, $3 "@" seed, "" }' $RUNS/runs.txt) | while read -r name key _; do
        field "$RUNS/logs/$name.report" offset_min_ps; field "$RUNS/logs/$name.report" offset_max_ps; done |
    sort -n | sed -n '1p;$p' | tr '\n' ' ')
  set -- $spread
  if [ $# -ne 2 ] || [ $(( $2 - $1 )) -gt 20 ]; then
    echo "run.sh: power-up group $group: header offsets from ${1:-none} to ${2:-none} ps FAILED" | tee -a $RUNS/summary.txt
    failed=$((failed + 1))
  else
    echo "run.sh: power-up group $group: header offsets from $1 to $2 ps ok" | tee -a $RUNS/summary.txt
  fi
done < <(awk '$2 == "pass" { seed = ""; for (i = 4; i <= NF; i++) if ($i ~ /^\+SEED=/) seed = $i;
    count[$3 "@" seed]++ } END { for (key in count) if (count[key] > 1) print key }' $RUNS/runs.txt | sort)

if [ "$failed" -ne 0 ]; then
  echo "run.sh: $failed checks FAILED, $misses known misses, logs in $RUNS/logs"
  exit 1
fi
echo "run.sh: every run passed, apart from $misses known misses"
