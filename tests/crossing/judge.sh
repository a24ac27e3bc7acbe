#!/usr/bin/env bash
# usage: judge.sh pass|fail LOG NAME [MESSAGE]
# LOG.status holds the run's exit code and seconds. A passing run ends in BENCH PASS with no error. A failing run
# ends in BENCH FAIL with MESSAGE among its errors.
set -u
mode=$1
log=$2
name=$3
message=${4:-}

if [ ! -s "$log" ] || [ ! -s "$log.status" ]; then
  echo "$name: FAIL, no log or status from the run ($log)"
  exit 1
fi
read -r code seconds < "$log.status"
verdict=$(grep '^BENCH ' "$log" | tail -n 1)
errors=$(grep -c '^ERROR\|%Error' "$log")
total=$(grep -m 1 '^[0-9]* errors$' "$log" | cut -d' ' -f1)
summary=$(grep -m 1 '^reads at a core reset\|^requests staged on' "$log")

if [ "$code" = 124 ]; then
  echo "$name: FAIL, timed out after $seconds s, log $log"
  exit 1
fi

if [ "$mode" = pass ]; then
  if [ "$code" = 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$errors" = 0 ]; then
    echo "$name: PASS in $seconds s, $(grep -m 1 ' trials, ' "$log" | cut -d, -f1,2 | sed 's/ (.*//')"
    echo "  $summary"
    exit 0
  fi
  echo "$name: FAIL in $seconds s (exit $code, ${total:-$errors} errors), log $log"
  grep -m 3 '^ERROR\|%Error' "$log" | sed 's/^/  /'
  exit 1
fi

if [ "$code" -gt 1 ] || [ "$verdict" != "BENCH FAIL" ]; then
  echo "$name: did not fail as it must, it ended with exit $code and '$verdict', log $log"
  exit 1
fi
if [ -n "$message" ] && ! grep '^ERROR' "$log" | grep -q -- "$message"; then
  echo "$name: did not fail as it must, no error names '$message', log $log"
  exit 1
fi
echo "$name: fails as it must in $seconds s, ${total:-$errors} errors, the first of them naming it:"
grep '^ERROR' "$log" | grep -m 1 -- "${message:-ERROR}" | sed 's/^/  /'
exit 0
