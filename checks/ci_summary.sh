#!/usr/bin/env bash
# Runs CI steps (make targets) in lanes and prints one line per step and a total
set -uo pipefail

make_command=${MAKE:-make}
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

# One lane: its steps in turn, each with its own log and result file
run_lane() {
  local step start result
  for step in $1; do
    start=$SECONDS
    echo "start $step"
    if $make_command --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
      result=pass
    else
      result=fail
    fi
    echo "$result $((SECONDS - start))" > "$logs/$step.result"
    echo "$result $step ($((SECONDS - start)) s)"
  done
}

steps=()
lanes=()
for lane in "$@"; do
  steps+=($lane)
  run_lane "$lane" &
  lanes+=($!)
done
wait "${lanes[@]}"

# Output of each step, then the table
for step in "${steps[@]}"; do
  echo
  echo "==== $step"
  if (($(wc -l < "$logs/$step.log") > 60)); then
    echo "(last 60 lines; the whole log is $logs/$step.log)"
  fi
  tail -n 60 "$logs/$step.log"
done

echo
passed=0
failed=0
for step in "${steps[@]}"; do
  if [[ -f $logs/$step.result ]]; then
    read -r result seconds < "$logs/$step.result"
  else
    result=fail
    seconds=0
  fi
  if [[ $result == pass ]]; then
    passed=$((passed + 1))
  else
    result=fail
    failed=$((failed + 1))
  fi
  # Items on the pending list pass, but are shown
  open=$(grep -c '^OPEN ' "$logs/$step.log" 2>/dev/null)
  if ((${open:-0})); then
    result="$result, $open open"
  fi
  printf '%-18s %6d s  %s\n' "$step" "$seconds" "$result"
done
echo "ci: $passed passed, $failed failed"
((failed == 0))
