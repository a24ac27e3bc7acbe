#!/usr/bin/env bash
# usage: judge.sh pass|fail LOG TEST [MESSAGE]
# LOG.status holds the run's exit code and seconds.
# pass: the run must end in BENCH PASS with no error.
# fail: the run must end in BENCH FAIL with MESSAGE among its errors, every case in the fault's window must fail
# and every case beside it must pass.
set -u
mode=$1
log=$2
test=$3
message=${4:-}

if [ ! -s "$log" ] || [ ! -s "$log.status" ]; then
  echo "$test: FAIL, no log or status from the run ($log)"
  exit 1
fi
read -r code seconds < "$log.status"

last=$(grep -v '^- \|^-Info\|^ *Time: ' "$log" | tail -n 1)
errors=$(grep -c '%Error\|^ERROR' "$log")
fault_pass=$(grep -c '^CASE .* fault PASS$' "$log")
fault_fail=$(grep -c '^CASE .* fault FAIL$' "$log")
bound_pass=$(grep -c '^CASE .* bound PASS$' "$log")
bound_fail=$(grep -c '^CASE .* bound FAIL$' "$log")

if [ "$code" = 124 ]; then
  echo "$test: FAIL, timed out after $seconds s, log $log"
  exit 1
fi

if [ "$mode" = pass ]; then
  if [ "$code" = 0 ] && [ "$last" = "BENCH PASS" ] && [ "$errors" = 0 ]; then
    cases="$((fault_pass + fault_fail)) fault cases and $((bound_pass + bound_fail)) beside them"
    echo "$test: PASS in $seconds s, $cases, log $log"
    exit 0
  fi
  echo "$test: FAIL in $seconds s (exit $code, $errors errors), log $log"
  grep -m 3 '%Error\|^ERROR' "$log" | sed 's/^.*\(Assertion failed in [^:]*\|prstx_control_tb.sv:[0-9]*\): /  /'
  exit 1
fi

# a failing run may end with exit 0 or 1 by the simulator's rule for errors, but never without its verdict
problem=""
if [ "$code" -gt 1 ] || [ "$last" != "BENCH FAIL" ]; then
  problem="it ended with exit $code and '$last'"
elif [ -n "$message" ] && ! grep -q -- "$message" "$log"; then
  problem="no error names '$message'"
elif [ "$fault_fail" = 0 ]; then
  problem="no fault case failed"
elif [ "$fault_pass" != 0 ]; then
  problem="$fault_pass of the fault cases passed, the first: $(grep -m 1 '^CASE .* fault PASS$' "$log")"
elif [ "$bound_fail" != 0 ]; then
  problem="$bound_fail of the cases beside the fault failed, the first: $(grep -m 1 '^CASE .* bound FAIL$' "$log")"
fi
if [ -n "$problem" ]; then
  echo "$test: did not fail as it must, $problem, log $log"
  exit 1
fi
echo "$test: fails as it must in $seconds s, all $fault_fail fault cases failed and the $bound_pass beside them passed:"
grep -m 1 -- "${message:-%Error}" "$log" | sed 's/^.*\(Assertion failed in [^:]*\|prstx_control_tb.sv:[0-9]*\): /  /'
exit 0
