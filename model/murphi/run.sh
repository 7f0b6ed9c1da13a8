#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-3}
mode=${1:-check}
shift || true
selection=("$@")
failures=0
runs=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "error: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

# runs named after the mode, or all of them
wanted() {
  local name
  [ "${#selection[@]}" -eq 0 ] && return 0
  for name in "${selection[@]}"; do
    [ "$name" = "$1" ] && return 0
  done
  return 1
}

# copy a model with each sed expression applied, failing on one that matches nothing
variant() {
  local name=$1 model=$2
  shift 2
  wanted "$name" || return 0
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

# the first error with a trace, else the first cover that was not reached
reason() {
  local text
  text=$(grep -A 3 'error trace for' "$1" | sed '1d;/^[[:space:]]*$/d;s/^[[:space:]]*//' \
         | head -n 1 || true)
  if [ -z "$text" ]; then
    text=$(grep -m 1 'not hit' "$1" | sed 's/^[[:space:]]*//' || true)
  fi
  echo "${text:-no result}"
}

# expect is "pass" or the text that the error trace must contain
run() {
  local name=$1 capacity=$2 expect=$3
  local log=$build/$name.log status start seconds states rules verdict

  wanted "$name" || return 0
  runs=$((runs + 1))
  if ! rumur --colour off --deadlock-detection stuttering --pack-state off \
       --threads "$threads" --set-capacity "$capacity" \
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
  rules=$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)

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

  printf '%-30s %10s states %11s rules %4s s  %s\n' \
    "$name" "${states:-?}" "${rules:-?}" "$seconds" "$verdict"
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

no_liveness='/^liveness/,/finished();/d'
one_set='s/^  set_count: 2;/  set_count: 1;/'
one_key='s/^  key_count: 2;/  key_count: 1;/'
three_keys='s/^  key_count: 2;/  key_count: 3;/'
two_heads='s/^  head_ways: 1;/  head_ways: 2;/'
no_ticks='s/^  last_tick: 1;/  last_tick: 0;/'
two_ticks='s/^  last_tick: 1;/  last_tick: 2;/'
three_ticks='s/^  last_tick: 1;/  last_tick: 3;/'
two_visits='s/^  visit_limit: 1;/  visit_limit: 2;/'
with_reset='s/^  reset_limit: 0;/  reset_limit: 1;/'
with_restart='s/^  restart_limit: 0;/  restart_limit: 1;/'
evict='s/^  evict_policy: false;/  evict_policy: true;/'
unordered='s/^  ordered: true;/  ordered: false;/'
fingerprints=(
  's/^  key_id: scalarset(key_count);/  key_id: 0..key_count - 1;/'
  '/^function fingerprint_of/,/^end;/s/return 0;/return k;/'
)
two_cache_sets='s/^  cache_sets: 1;/  cache_sets: 2;/'
one_entry='s/^  entry_count: 2;/  entry_count: 1;/'
one_frame='s/^  first_port_limit: 2;/  first_port_limit: 1;/'
no_visit='s/^  visit_limit: 1;/  visit_limit: 0;/'
one_line='s/^  buffer_lines: 2;/  buffer_lines: 1;/'

# pipeline sizes: words of a record half, cycles the channel may leave a ready
# command waiting, and the retry bound that the rules give at those sizes
retries() { printf 's/^  retry_limit: 2;/  retry_limit: %s;/' "$1"; }
slow_channel=('s/^  half_words: 1;/  half_words: 2;/' 's/^  channel_limit: 1;/  channel_limit: 3;/')
buffer_sizes=('s/^  warm_start: false;/  warm_start: true;/' 's/^  half_words: 1;/  half_words: 3;/'
  's/^  channel_limit: 1;/  channel_limit: 3;/')
# a fault aimed at another property must not trip the retry bound first
loose_retries=$(retries 30)
no_retry_bound='/^invariant "a refused source is served within the retry bound"/,/^  endforall;/d'

# each cover must be reached, so a configuration drops those it cannot reach
uncover() {
  local name
  for name in "$@"; do
    printf '/cover "%s"/d\n' "$name"
  done
}

no_restart=("a writeback queued before a clear" "a head writeback queued before a clear")
pipeline_turns=("a refusal for the write buffer" "a refusal for command room" "the turn held by a replay"
  "a decision refused for what the turn holder lacked")

check() {
  # the large message runs take requests in any order, which allows every
  # order that the refusal rules allow; the ordered runs check that those
  # rules cannot deadlock
  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a visit counts an expiry" \
    "every set waits at once" "the turn held by a replay" "${no_restart[@]}")
  variant messages bank_messages "$unordered" "${skip[@]}" "$no_liveness"
  run messages 1073741824 pass

  mapfile -t skip < <(uncover "an expired verdict" "a table full verdict" "an eviction" \
    "a visit counts an expiry" "a dirty head written back" "${no_restart[@]}")
  variant messages_two_heads bank_messages "$two_heads" "$no_ticks" "${skip[@]}" "$no_liveness"
  run messages_two_heads 1073741824 pass

  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a dirty head written back" \
    "every set waits at once" "the turn held by a replay" "${no_restart[@]}")
  variant messages_one_set bank_messages "$unordered" "$one_set" "$three_ticks" "$two_visits" \
    "${skip[@]}" "$no_liveness"
  run messages_one_set 1073741824 pass

  mapfile -t skip < <(uncover "an eviction" "a dirty head written back" "every set waits at once" \
    "the turn held by a replay" "${no_restart[@]}")
  variant messages_three_keys bank_messages "$unordered" "$one_set" "$three_keys" "$two_ticks" \
    "$two_visits" "${skip[@]}" "$no_liveness"
  run messages_three_keys 1073741824 pass

  mapfile -t skip < <(uncover "a table full verdict" "a dirty head written back" \
    "every set waits at once" "the turn held by a replay" "${no_restart[@]}")
  variant messages_evict bank_messages "$unordered" "$one_set" "$three_keys" "$two_ticks" \
    "$two_visits" "$evict" "${skip[@]}" "$no_liveness"
  run messages_evict 1073741824 pass

  mapfile -t skip < <(uncover "a candidate key differs" "a table full verdict" "an eviction" \
    "a dirty head written back" "every set waits at once" "the turn held by a replay" \
    "${no_restart[@]}")
  variant messages_fingerprints bank_messages "$unordered" "$one_set" "$two_ticks" "$two_visits" \
    "${fingerprints[@]}" "${skip[@]}" "$no_liveness"
  run messages_fingerprints 1073741824 pass

  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a dirty head written back" \
    "every set waits at once" "the turn held by a replay" "${no_restart[@]}")
  variant messages_reset bank_messages "$unordered" "$one_set" "$two_ticks" "$two_visits" \
    "$with_reset" "${skip[@]}" "$no_liveness"
  run messages_reset 1073741824 pass

  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a takeover" \
    "a candidate key differs" "every set waits at once" "the turn held by a replay" \
    "${no_restart[@]}")
  variant messages_two_sets_ticks bank_messages "$unordered" "$one_key" "$two_ticks" "${skip[@]}" \
    "$no_liveness"
  run messages_two_sets_ticks 1073741824 pass

  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a takeover" \
    "a candidate key differs" "a visit counts an expiry" "every set waits at once" \
    "the turn held by a replay")
  variant messages_restart bank_messages "$unordered" "$one_key" "$with_restart" "${skip[@]}" \
    "$no_liveness"
  run messages_restart 1073741824 pass

  mapfile -t skip < <(uncover "an expired verdict" "a table full verdict" "an eviction" \
    "a visit counts an expiry" "every set waits at once")
  variant messages_restart_order bank_messages "$no_ticks" "$with_restart" "${skip[@]}" \
    "$no_liveness"
  run messages_restart_order 1073741824 pass

  mapfile -t skip < <(uncover "an expired verdict" "a table full verdict" "an eviction" \
    "a visit counts an expiry" "every set waits at once" "${no_restart[@]}")
  variant messages_liveness bank_messages "$no_ticks" "${skip[@]}"
  run messages_liveness 268435456 pass

  mapfile -t skip < <(uncover "two operations in the pipeline" "a replay refused" "${pipeline_turns[@]}")
  variant pipeline bank_pipeline "${skip[@]}" "$no_liveness"
  run pipeline 1073741824 pass

  mapfile -t skip < <(uncover "a replay refused" "a dirty head written back" \
    "a refusal for the write buffer" "the turn held by a replay" \
    "a decision refused for what the turn holder lacked")
  variant pipeline_two_cache_sets bank_pipeline "$two_cache_sets" "$one_entry" "$one_frame" \
    "${slow_channel[@]}" "$(retries 12)" "${skip[@]}" "$no_liveness"
  run pipeline_two_cache_sets 1073741824 pass

  mapfile -t skip < <(uncover "a dirty head written back" \
    "a decision refused for what the turn holder lacked")
  variant pipeline_buffer bank_pipeline "$two_cache_sets" "${buffer_sizes[@]}" "$no_visit" \
    "$(retries 3)" "${skip[@]}" "$no_liveness"
  run pipeline_buffer 1073741824 pass

  mapfile -t skip < <(uncover "a dirty head written back")
  variant pipeline_one_line bank_pipeline "$two_cache_sets" "${buffer_sizes[@]}" "$no_visit" \
    "$one_line" "$(retries 4)" "${skip[@]}" "$no_liveness"
  run pipeline_one_line 1073741824 pass

  mapfile -t skip < <(uncover "two operations in the pipeline" "a replay refused" "${pipeline_turns[@]}")
  variant pipeline_liveness bank_pipeline "$one_frame" "${skip[@]}"
  run pipeline_liveness 268435456 pass
}

# configurations that do not finish within the check's limit, run with
# MURPHI_LIMIT raised, outside make model
long() {
  # two table sets at ticks 0 to 2 with two keys, so that a candidate key
  # differs and a takeover happens where the table has more than one set
  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "every set waits at once" \
    "the turn held by a replay" "${no_restart[@]}")
  variant messages_two_sets_two_keys bank_messages "$unordered" "$two_ticks" "${skip[@]}" \
    "$no_liveness"
  run messages_two_sets_two_keys 4294967296 pass

  variant messages_two_sets_two_visits bank_messages "$unordered" "$two_ticks" "$two_visits" \
    "${skip[@]}" "$no_liveness"
  run messages_two_sets_two_visits 8589934592 pass

  # the refusal order at ticks 0 and 1, in order, with the liveness property
  mapfile -t skip < <(uncover "a table full verdict" "an eviction" "a visit counts an expiry" \
    "every set waits at once" "${no_restart[@]}")
  variant messages_liveness_ticks bank_messages "${skip[@]}"
  run messages_liveness_ticks 8589934592 pass
}

# planted faults, each of which must be caught
faults() {
  variant fault_two_copies bank_messages "$unordered" "$no_liveness" \
    's/^  lines\[l\].held\[1\] := w != 0;/  lines[l].held[1] := true;/' \
    's/^      push(fill, s, check, true, check != 0);/      push(fill, s, check, true, true);/'
  run fault_two_copies 268435456 "each half of a record has at most one cached copy"

  variant fault_queue_order bank_messages "$unordered" "$no_liveness" \
    's/^  execute(0);/  execute(queued - 1);/'
  run fault_queue_order 268435456 "fill returned a stale record"

  variant fault_replay_skip bank_messages "$unordered" "$no_liveness" \
    's/^  if entries\[r.set\].phase != unused then/  if entries[r.set].phase != unused \& entries[r.set].phase != replaying then/'
  run fault_replay_skip 268435456 "frames of one port applied out of order"

  variant fault_directory_tick bank_messages "$unordered" "$no_liveness" \
    '/^        table\[s\].head.directory\[m\].created := r.stamp;/d'
  run fault_directory_tick 268435456 "the directory agrees with the records"

  variant fault_scan_lag bank_messages "$unordered" "$no_liveness" 's/^  scan_lag: 1;/  scan_lag: 0;/'
  run fault_scan_lag 268435456 "verdict depends on scanner timing"

  variant fault_visit_tick bank_messages "$unordered" "$one_set" "$three_ticks" "$two_visits" \
    "$no_liveness" 's/^  now := r.stamp - scan_lag;/  now := tick - scan_lag;/'
  run fault_visit_tick 268435456 "verdict depends on scanner timing"

  variant fault_visit_count bank_messages "$unordered" "$one_set" "$three_ticks" "$two_visits" \
    "$no_liveness" \
    '/^procedure visit/,/^end;/s/^      if v.stored = open \& v.age >= timeout then/      if v.stored = open \& v.effective = expired then/'
  run fault_visit_count 268435456 "expiry count depends on scanner timing"

  variant fault_visit_free bank_messages "$unordered" "$one_set" "$two_ticks" "$two_visits" \
    "$no_liveness" \
    '/^procedure visit/,/^end;/s/^      if v.effective = free then/      if v.effective = free | (v.stored = complete \& v.age >= timeout) then/'
  run fault_visit_free 268435456 "event depends on scanner timing"

  variant fault_exact_count bank_messages "$unordered" "$one_set" "$two_ticks" "$two_visits" \
    "$with_reset" "$no_liveness" 's/surplus + opened <= hidden/surplus + opened <= 0/'
  run fault_exact_count 268435456 "expiry count depends on scanner timing"

  variant fault_pin_kept bank_messages "$no_ticks" "$no_liveness" \
    '/^    -- the pinned line is used by this replay, or not at all/,/^    undefine entries\[s\].line;/d'
  run fault_pin_kept 268435456 "deadlock"

  variant fault_zero_order bank_messages "$unordered" "$one_key" "$with_restart" "$no_liveness" \
    's/^    restarting \& queued = 0 \& zeroing\[s\]/    restarting \& zeroing[s]/'
  run fault_zero_order 268435456 "the authoritative copy holds the last write"

  variant fault_kept_commands bank_messages "$no_ticks" "$no_liveness" \
    's/^      lack_commands := short_commands;/      lack_commands := true;/'
  run fault_kept_commands 268435456 "deadlock"

  variant fault_interlock bank_pipeline "$loose_retries" "$no_liveness" \
    's/^    pipe\[i\].valid \& cache_set_of(pipe\[i\].set) = cache_set_of(s)$/    pipe[i].valid \& cache_set_of(pipe[i].set) = cache_set_of(s) \& i < data_read_stage/'
  run fault_interlock 268435456 "at most one operation per cache set in the pipeline"

  variant fault_entry_claim bank_pipeline "$two_cache_sets" "$one_entry" "$one_frame" \
    "$loose_retries" "$no_liveness" \
    's/^    if entries\[e\].state = unused then/    if entries[e].state = unused | entries[e].state = claimed then/'
  run fault_entry_claim 268435456 "miss status entry taken by another operation"

  variant fault_fill_claim bank_pipeline "$two_cache_sets" "$one_frame" "$loose_retries" \
    "$no_liveness" 's/^  return claimed_fills = 0 \& fill_room_unclaimed();/  return fill_room_unclaimed();/'
  run fault_fill_claim 268435456 "more than one fill in flight"

  variant fault_replay_order bank_pipeline "$no_retry_bound" "$no_liveness" \
    's/^    if e >= 0 then$/    if e >= 0 \& !(entries[e].state = replaying \& op.request.pattern = head_write) then/' \
    's/^    if !op.valid \& entries\[f\].state = replaying \& !busy(entries\[f\].set) then/    if !op.valid \& entries[f].state = replaying \& !busy(entries[f].set) \& !exists c: source_id do sources[c].offered \& !in_pipe(c) \& !busy(sources[c].request.set) endexists then/'
  run fault_replay_order 268435456 "new request overtook a waiter of its set"

  variant fault_buffer_claim bank_pipeline "$two_cache_sets" "${buffer_sizes[@]}" "$no_visit" \
    "$loose_retries" "$no_liveness" \
    's/^  return !(kept_from(op) \& lack_buffer) \& free_in\[next_line()\] <= load;/  return !(kept_from(op) \& lack_buffer);/'
  run fault_buffer_claim 268435456 "write buffer line loaded before its last word left"

  variant fault_unmarked_offers bank_pipeline "$two_cache_sets" "$one_entry" "$one_frame" \
    "${slow_channel[@]}" "$(retries 12)" "$no_liveness" \
    's/^  return !any_marked() | marked\[c\];/  return true;/'
  run fault_unmarked_offers 268435456 "a refused source is served within the retry bound"

  variant fault_offers_before_replays bank_pipeline "$no_liveness" \
    's/^    if !op.valid \& entries\[f\].state = replaying \& !busy(entries\[f\].set) then/    if !op.valid \& entries[f].state = replaying \& !busy(entries[f].set) \& !exists c: source_id do offer_ready(c) endexists then/'
  run fault_offers_before_replays 268435456 "a refused source is served within the retry bound"

  variant fault_unmarked_buffer bank_pipeline "$two_cache_sets" "${buffer_sizes[@]}" "$no_visit" \
    "$(retries 3)" "$no_liveness" 's/^  return !any_marked() | marked\[c\];/  return true;/'
  run fault_unmarked_buffer 268435456 "a refused source is served within the retry bound"
}

case $mode in
  check) check ;;
  faults) faults ;;
  all) check; faults ;;
  long) long ;;
  *) echo "usage: $0 [check|faults|all|long] [run ...]" >&2; exit 2 ;;
esac

if [ "$runs" -eq 0 ]; then
  echo "error: no run matches '${selection[*]}'" >&2
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed" >&2
  exit 1
fi
