#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_LIMIT:-300}
mode=${1:-check}
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "error: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

# copy a model with each sed expression applied, failing on one that matches nothing
variant() {
  local name=$1 model=$2
  shift 2
  cp "$here/$model.m" "$build/$name.m"
  for expression in "$@"; do
    cp "$build/$name.m" "$build/$name.before"
    sed -i -e "$expression" "$build/$name.m"
    if cmp -s "$build/$name.m" "$build/$name.before"; then
      echo "error: $name: '$expression' changed nothing" >&2
      exit 1
    fi
  done
  rm -f "$build/$name.before"
}

reason() {
  grep -A 3 'error trace for' "$1" | sed '1d;/^[[:space:]]*$/d;s/^[[:space:]]*//' | head -n 1
}

# expect is "pass" or the text that the error trace must contain
run() {
  local name=$1 capacity=$2 expect=$3
  local log=$build/$name.log status start seconds states verdict

  if ! rumur --colour off --deadlock-detection stuttering --pack-state off \
       --set-capacity "$capacity" \
       "$build/$name.m" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "error: $name: rumur failed, see $build/$name.rumur.log" >&2
    exit 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "error: $name: compile failed, see $build/$name.cc.log" >&2
    exit 1
  fi

  start=$(date +%s)
  set +e
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL (over ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=pass
    else
      verdict="FAIL ($(reason "$log"))"
    fi
  else
    if [ "$status" -ne 0 ] && reason "$log" | grep -qF "$expect"; then
      verdict="caught ($expect)"
    else
      verdict="FAIL (expected: $expect)"
    fi
  fi

  printf '%-28s %12s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

two_sets=(
  's/^  set_count: 1;/  set_count: 2;/'
  's/^  way_count: 2;/  way_count: 1;/'
  's/^  slot_count: 3;/  slot_count: 2;/'
)
one_entry='s/^  entry_count: 2;/  entry_count: 1;/'
short_queue='s/^  queue_depth: 2;/  queue_depth: 1;/'

check() {
  # the liveness proof at ticks 0 to 3 takes longer than the limit
  variant messages bank_messages '/^liveness/,/finished();/d'
  run messages 1073741824 pass

  variant messages_liveness bank_messages 's/^  last_tick: 3;/  last_tick: 2;/'
  run messages_liveness 536870912 pass

  variant pipeline bank_pipeline
  run pipeline 268435456 pass

  variant pipeline_two_sets_one_entry bank_pipeline "${two_sets[@]}" "$one_entry"
  run pipeline_two_sets_one_entry 134217728 pass

  variant pipeline_two_sets_short_queue bank_pipeline "${two_sets[@]}" "$short_queue"
  run pipeline_two_sets_short_queue 134217728 pass
}

# planted faults, each of which must be caught
faults() {
  variant fault_scan_lag bank_messages 's/^  scan_lag: 1;/  scan_lag: 0;/'
  run fault_scan_lag 67108864 "verdict depends on scanner timing"

  variant fault_visit_tick bank_messages \
    's/apply_visit(line.data.context, r.stamp - scan_lag/apply_visit(line.data.context, tick - scan_lag/'
  run fault_visit_tick 67108864 "verdict depends on scanner timing"

  variant fault_replay_hit bank_messages \
    's/^      append(r);/      if line.state = replaying then commit(r); else append(r); endif;/'
  run fault_replay_hit 67108864 "frames of one port applied out of order"

  variant fault_queue_order bank_messages 's/^  execute(0);/  execute(queued - 1);/'
  run fault_queue_order 67108864 "fill returned a stale record"

  variant fault_queue_depth bank_messages "$short_queue"
  run fault_queue_depth 67108864 "deadlock"

  variant fault_exact_count bank_messages 's/surplus + opened <= hidden/surplus + opened <= 0/'
  run fault_exact_count 67108864 "expiry count depends on scanner timing"

  variant fault_replay_order bank_pipeline \
    's/^    if has_entry(op.set, way) then/    if has_entry(op.set, way) \& entries[line_entry(op.set, way)].state = filling then/' \
    's/^    if !op.valid \& entries\[e\].state = replaying \& !busy(entries\[e\].set) then/    if !op.valid \& entries[e].state = replaying \& !busy(entries[e].set) \& !exists c: source_id do sources[c].offered \& !in_pipe(c) \& !busy(set_of(sources[c].request.slot)) endexists then/'
  run fault_replay_order 67108864 "new request overtook a waiter of its line"

  variant fault_interlock bank_pipeline \
    's/^    pipe\[i\].valid \& pipe\[i\].set = set$/    pipe[i].valid \& pipe[i].set = set \& i < data_read_stage/'
  run fault_interlock 67108864 "at most one operation per set in the pipeline"

  variant fault_entry_claim bank_pipeline "${two_sets[@]}" "$one_entry" \
    's/^  return entries\[e\].state = unused;/  return entries[e].state = unused | entries[e].state = claimed;/'
  run fault_entry_claim 67108864 "miss status entry taken by another operation"

  variant fault_queue_claim bank_pipeline "${two_sets[@]}" "$short_queue" \
    's/^    claimed_commands := claimed_commands + needed;//' \
    's/^  claimed_commands := claimed_commands - 1;//' \
    's/^  return queue_depth - queued - claimed_commands;/  return queue_depth - queued;/'
  run fault_queue_claim 67108864 "controller command queue overflow"
}

case $mode in
  check) check ;;
  faults) faults ;;
  all) check; faults ;;
  *) echo "usage: $0 [check|faults|all]" >&2; exit 2 ;;
esac

if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed" >&2
  exit 1
fi
