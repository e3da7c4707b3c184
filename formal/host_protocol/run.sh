#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$out" || { echo "FAIL cannot create $out"; exit 1; }
failed=0

for tool in rumur cc timeout sed grep; do
  command -v "$tool" >/dev/null || { echo "FAIL tool $tool not found"; exit 1; }
done
for model in messages register_bus soft_reset; do
  [ -f "$here/$model.m" ] || { echo "FAIL missing $here/$model.m"; exit 1; }
done

# check NAME MODEL DEADLOCK EXPECT [SED...]
# EXPECT is "pass", or the text of the property that the edited model must break.
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source="$out/$name.m" log="$out/$name.log"
  cp "$here/$model.m" "$source"
  local edit
  for edit in "$@"; do
    sed -i "$edit" "$source"
    if cmp -s "$here/$model.m" "$source"; then
      echo "FAIL $name: edit '$edit' changed nothing"; failed=1; return
    fi
  done

  # One thread for a run that must fail, so that the shortest trace and the
  # property it breaks are the same on every run.
  local count=$threads
  [ "$expect" = pass ] || count=1
  if ! rumur --threads "$count" --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" \
      >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur, see $out/$name.rumur.log"; failed=1; return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: cc, see $out/$name.cc.log"; failed=1; return
  fi

  local rc
  timeout "$limit" "$out/$name" >"$log" 2>&1
  rc=$?
  local figures
  figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s"; failed=1; return
  fi

  if [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$figures" ] && ! grep -q 'not hit' "$log"; then
      echo "PASS $name: $figures"
    else
      echo "FAIL $name: exit $rc, see $log"; failed=1
    fi
  else
    if [ "$rc" -eq 1 ] && grep -qF "$expect" "$log" && grep -qE 'error trace|violated' "$log"; then
      echo "PASS $name: breaks \"$expect\" ($figures)"
    else
      echo "FAIL $name: did not break \"$expect\", exit $rc, see $log"; failed=1
    fi
  fi
}

# MODELS
check messages messages stuck pass
check register_bus register_bus off pass
check register_bus_table_reads register_bus off pass 's/^  read_last : 16; /  read_last : 48; /'
check soft_reset soft_reset off pass

# FINDINGS
check messages_tag_differs messages stuck "each spy-arm tag acts at most once" \
  's/^  tag_rule_newer : true;/  tag_rule_newer : false;/'
check register_bus_quiet_7 register_bus off "acknowledge without a write" \
  's/^  quiet_cycles : 16; /  quiet_cycles : 7; /'
check register_bus_no_busy register_bus off "acknowledge without a write" \
  's/^  plant_no_busy : false; /  plant_no_busy : true; /'
check soft_reset_quiet_15 soft_reset off "stale acknowledge taken as done" \
  's/^  quiet_cycles : 36; /  quiet_cycles : 15; /'
check soft_reset_no_busy_27 soft_reset off "acknowledge without a write" \
  's/^  quiet_cycles : 36; /  quiet_cycles : 27; /' 's/^  plant_no_busy : false; /  plant_no_busy : true; /'

# PLANTED BUGS
check messages_tag_not_stored messages stuck "at most once" \
  's/^  plant_tag_not_stored : false;/  plant_tag_not_stored : true;/'
check messages_refused_stores_tag messages stuck "each spy-arm tag acts at most once" \
  's/^  plant_refused_stores_tag : false;/  plant_refused_stores_tag : true;/'
check messages_reset_before_reply messages stuck "reply sent after the soft reset it came before" \
  's/^  plant_reset_before_reply : false;/  plant_reset_before_reply : true;/'
check register_bus_no_quiet register_bus off "slave takes data of another request" \
  's/^  quiet_cycles : 16; /  quiet_cycles : 0; /'
check register_bus_tag_cleared register_bus off "the spy-arm tag acts at most once" \
  's/^  plant_tag_cleared_by_reset : false;/  plant_tag_cleared_by_reset : true;/'
check register_bus_action_at_compare register_bus off "the spy-arm tag acts at most once" \
  's/^  plant_action_at_compare : false; /  plant_action_at_compare : true; /'
check soft_reset_no_quiet soft_reset off "slave takes data of another request" \
  's/^  quiet_cycles : 36; /  quiet_cycles : 0; /'
check soft_reset_no_access_cut soft_reset off "a cut soft reset waits for a later access" \
  's/^  plant_no_access_cut : false;/  plant_no_access_cut : true;/'
check soft_reset_release_at_soft_write soft_reset off "soft reset acts before the reply" \
  's/^  plant_release_at_soft_write : false;/  plant_release_at_soft_write : true;/'
check soft_reset_short_bunch_reset soft_reset off "the request always completes" \
  's/^  plant_short_bunch_reset : false; /  plant_short_bunch_reset : true; /'

if [ "$failed" -ne 0 ]; then
  echo "FAIL host protocol models"
  exit 1
fi
echo "PASS host protocol models"
