#!/usr/bin/env bash
# Model-check the protocol and mark pipeline models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }

failures=0
summary=()

# Generate, compile and run one configuration. A design switch named in
# the fourth argument is cleared in a copy of the model, and that run must
# fail with the given message. Runs that fail to finish count as failures.
check() {
  local name=$1 model=$2 threads=$3 switch=${4:-} message=${5:-}
  local source=$out/$name.m
  local log=$out/$name.log

  cp "$root/model/$model.m" "$source"
  if [ -n "$switch" ]; then
    if ! grep -q "^  $switch : true;" "$source"; then
      echo "$name: switch $switch not found in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $switch : true;/  $switch : false;/" "$source"
  fi

  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --colour off --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start end status
  start=$(date +%s.%N)
  set +e
  timeout 300 "$out/$name" > "$log" 2>&1
  status=$?
  set -e
  end=$(date +%s.%N)

  local states seconds result
  states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
  seconds=$(echo "$start $end" | awk '{ printf "%.1f", $2 - $1 }')

  # The verifier's exit status is zero after a failed liveness property,
  # so the result is taken from its status lines.
  if [ "$status" -eq 124 ]; then
    result="TIMEOUT"
  elif [ -z "$states" ]; then
    result="NO RESULT"
  elif grep -q "No error found" "$log" && [ -z "$switch" ] && [ "$status" -eq 0 ]; then
    result="pass"
  elif grep -q "error(s) found" "$log" && [ -n "$switch" ] && grep -qF "$message" "$log"; then
    result="fails as expected"
  else
    result="UNEXPECTED"
  fi

  case $result in
    pass | "fails as expected") ;;
    *) failures=$((failures + 1)) ;;
  esac
  summary+=("$(printf '%-34s %10s states %8s s   %s' "$name" "${states:-?}" "$seconds" "$result")")
  echo "${summary[-1]}"
}

# correct design
check protocol protocol 4
check mark_pipeline mark_pipeline 4

# each design error must be caught; one thread gives the shortest trace
check protocol_no_round_barrier protocol 1 ROUND_BARRIER \
  "stale copy landed after a fresher one"
check protocol_no_start_settle protocol 1 START_SETTLE \
  "destination line stale at the remap"
check protocol_release_before_remap protocol 1 RELEASE_AFTER_REMAP \
  "accepted write still in flight at the remap"
check mark_pipeline_scan_before_settle mark_pipeline 1 SCAN_AFTER_SETTLE \
  "row read before its first mark of the round was written"
check mark_pipeline_fresh_at_write mark_pipeline 1 FRESH_AT_ENCODE \
  "accepted write lost: its line is not in the rows read"
check mark_pipeline_ready_after_hold mark_pipeline 1 READY_AT_HOLD_EDGE \
  "write to the held page accepted"

echo
printf '%s\n' "${summary[@]}" > "$out/summary.txt"
if [ "$failures" -ne 0 ]; then
  echo "model check FAILED ($failures runs), logs in $out"
  exit 1
fi
echo "model check passed, logs in $out"
