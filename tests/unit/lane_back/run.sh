#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_back/unit}
cycles=${CYCLES:-20000}
seed=${SEED:-1}
mkdir -p "$build"

PYTHONPATH=$root/model python3 "$root/tests/unit/lane_back/vectors.py" "$build/vectors" \
  --cycles "$cycles" --seed "$seed" ${CORRUPT:+--corrupt "$CORRUPT"}
PYTHONPATH=$root/model python3 "$root/tests/unit/lane_back/check_model.py"

status=0
for unit in nco cordic gain handoff2; do
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module "${unit}_tb" --Mdir "$build/obj_$unit" \
    "$root/rtl/lane/prstx_lane_$unit.sv" "$root/tests/unit/lane_back/${unit}_tb.sv" \
    > "$build/$unit.build.log" 2>&1 || { echo "$unit: build failed, see $build/$unit.build.log"; status=1; continue; }
  if "$build/obj_$unit/V${unit}_tb" +vectors="$build/vectors" > "$build/$unit.log" 2>&1 \
    && grep -q "$unit PASS" "$build/$unit.log"; then
    grep -E "mismatches|PASS" "$build/$unit.log"
  else
    tail -n 12 "$build/$unit.log"
    echo "$unit: FAIL"
    status=1
  fi
done
exit $status
