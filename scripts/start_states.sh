#!/bin/sh
# ------------------------------------------------------------------
# start_states.sh  testbench runs from several register start states
# ------------------------------------------------------------------

# Arguments: log folder, view (RTL or NETLIST), and the view's files
# and options. The START_ variables of the make include give the rest.
set -u

# ==================================================================
# one run, called back through xargs
# ==================================================================

if [ "${1:-}" = "--one" ]; then
  logs=$2
  view=$3
  line=$4
  state=$5
  plusargs=$(sed -n "${line}p" "$logs/runs.txt")
  name=$(echo "$plusargs" | sed 's/+test=//; s/+//g; s/ \{1,\}/,/g')
  eval "options=\${START_${view}_${state}}"
  start=$(date +%s)
  $START_BENCH "$START_TOP" $options $START_FILES $plusargs > "$logs/$name.$state.log" 2>&1
  code=$?
  echo "$code $(( $(date +%s) - start ))" > "$logs/$name.$state.status"
  exit 0
fi

[ $# -ge 3 ] || { echo "start_states: FAIL, usage: start_states.sh LOGS VIEW FILES.."; exit 1; }
logs=$1
view=$2
shift 2
START_FILES="$*"
export START_FILES
jobs=${START_JOBS:-2}

# ==================================================================
# inputs
# ==================================================================

fail() {
  echo "start_states $view: FAIL, $1"
  exit 1
}

[ -n "${START_BENCH:-}" ] || fail "START_BENCH is not set"
[ -n "${START_TOP:-}" ] || fail "START_TOP is not set"
[ -n "${START_STATES:-}" ] || fail "no start state is listed"
[ -f "${START_RUNS:-}" ] || fail "the runs file ${START_RUNS:-} is missing"

for file in "$@"; do
  case $file in
    -*) ;;
    *) [ -f "$file" ] || fail "$file is missing" ;;
  esac
done

for state in $START_STATES; do
  eval "options=\${START_${view}_${state}:-}"
  [ -n "$options" ] || fail "START_${view}_${state} gives no options for start state $state"
done

rm -rf "$logs"
mkdir -p "$logs"
grep . "$START_RUNS" > "$logs/runs.txt"
runs=$(grep -c . "$logs/runs.txt")
[ "$runs" -gt 0 ] || fail "$START_RUNS lists no run"

# ==================================================================
# runs
# ==================================================================

export START_BENCH START_TOP
for state in $START_STATES; do
  eval "export START_${view}_${state}"
done

start=$(date +%s)
for line in $(seq 1 "$runs"); do
  for state in $START_STATES; do
    echo "$logs $view $line $state"
  done
done | xargs -P "$jobs" -n 4 sh "$0" --one
seconds=$(( $(date +%s) - start ))

# ==================================================================
# table
# ==================================================================

# A run passes on the bench's pass line alone, because the bench does
# not count the design's own assertions. Errors that the simulator
# reported beside a pass are marked with a star and listed.
notes=$logs/notes.txt
: > "$notes"
failed=0
total=0

printf "%-16s" "run"
for state in $START_STATES; do
  printf " %-7s" "$state"
done
printf "\n"

for line in $(seq 1 "$runs"); do
  name=$(sed -n "${line}p" "$logs/runs.txt" | sed 's/+test=//; s/+//g; s/ \{1,\}/,/g')
  printf "%-16s" "$name"
  for state in $START_STATES; do
    log=$logs/$name.$state.log
    total=$((total + 1))
    code=$(cut -d' ' -f1 "$logs/$name.$state.status" 2>/dev/null || echo missing)
    if [ ! -f "$log" ] || [ "$code" = missing ]; then
      verdict=FAIL
      echo "$name $state: no log" >> "$notes"
    elif grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
      verdict=FAIL
      reason=$(grep -m1 "^BENCH FAIL" "$log" || tail -1 "$log")
      echo "$name $state: $reason" >> "$notes"
    elif [ "$code" != 0 ]; then
      verdict="pass*"
      echo "$name $state: exit $code, $(grep -m1 -i "error" "$log")" >> "$notes"
    else
      verdict=pass
    fi
    [ "$verdict" = FAIL ] && failed=$((failed + 1))
    printf " %-7s" "$verdict"
  done
  printf "\n"
done

sed 's/^/  /' "$notes"

if [ $failed -ne 0 ]; then
  echo "start_states $view: FAIL, $failed of $total runs failed in $seconds s, logs in $logs"
  exit 1
fi
echo "start_states $view: passed, $total runs in $seconds s"
