#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lane_front"
here="$root/tests/unit/lane_front"
seed=${1:-2}
cd "$root"

mkdir -p "$out"
if ! PYTHONPATH="$root/model" python3 "$here/gen_vectors.py" --out "$out/vectors" --seed "$seed"; then
  echo "FAIL vector generation"
  exit 1
fi

failures=0

# bench name, top module, rtl file, vector folder, plusargs, extra verilator options
run_bench() {
  local name=$1 top=$2 rtl=$3 vectors=$4 plusargs=$5
  shift 5
  local build="$out/obj_$name"
  rm -rf "$build"
  if ! verilator --binary --timing -j 2 --top-module "$top" --Mdir "$build" "$@" \
      "$root/rtl/lane/$rtl.sv" "$here/$top.sv" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    failures=$((failures + 1))
    return
  fi
  if ! timeout 60 "$build/V$top" "+vectors=$out/vectors/$vectors" $plusargs > "$out/$name.log" 2>&1; then
    grep -E "mismatch|FAIL" "$out/$name.log" | head -5
    echo "FAIL $name: see $out/$name.log"
    failures=$((failures + 1))
    return
  fi
  grep "^PASS" "$out/$name.log" || { echo "FAIL $name: no result line"; failures=$((failures + 1)); }
}

run_bench farrow tb_farrow prstx_lane_farrow farrow ""
for taps in 15 19 23 27 31; do
  run_bench "hb1_$taps" tb_hb1 prstx_lane_hb1 "hb1_$taps" "" "-GTAPS=$taps"
done
run_bench handoff1 tb_handoff1 prstx_lane_handoff1 handoff1 ""
run_bench handoff1_late tb_handoff1 prstx_lane_handoff1 handoff1 "+late_divided"
run_bench hb2 tb_hb2 prstx_lane_hb2 hb2 ""

if [ "$failures" -ne 0 ]; then
  echo "lane front benches: $failures failed"
  exit 1
fi
echo "lane front benches: all passed"
