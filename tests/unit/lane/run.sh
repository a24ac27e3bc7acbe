#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_back/lane}
cycles=${CYCLES:-20000}
seed=${SEED:-1}
clocks=${CLOCKS:-rtl}
taps=${TAPS:-31}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

vectors=$build/vectors_${seed}_$taps
PYTHONPATH=$root/model python3 "$root/tests/unit/lane/lane_vectors.py" "$vectors" \
  --cycles "$cycles" --seed "$seed" --taps "$taps" ${CORRUPT:+--corrupt} || exit 1
PYTHONPATH=$root/model python3 "$root/tests/unit/lane/check_depths.py" || exit 1

sources=()
for file in "$root"/rtl/lane/*.sv; do
  if [ "$clocks" = standin ] && [ "$(basename "$file")" = prstx_lane_clocks.sv ]; then
    continue
  fi
  sources+=("$file")
done
if [ "$clocks" = standin ]; then
  sources+=("$root/tests/unit/lane/prstx_lane_clocks.sv")
else
  sources+=("$root"/rtl/common/prstx_clock_gate.sv "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
fi

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -GHB1_TAPS="$taps" --top-module lane_tb --Mdir "$build/obj_${clocks}_$taps" "${sources[@]}" \
  "$root/tests/unit/lane/lane_tb.sv" > "$build/build_${clocks}_$taps.log" 2>&1 \
  || { echo "lane: build failed, see $build/build_${clocks}_$taps.log"; exit 1; }

log=$build/lane_${clocks}_$taps.log
"$build/obj_${clocks}_$taps/Vlane_tb" +vectors="$vectors" > "$log" 2>&1
grep -E "^lane (mismatch|div_count)" "$log" | head -n 5
grep -E "^lane cycles" "$log"
if grep -q "lane PASS" "$log"; then
  echo "lane ($clocks clocks, $taps taps): PASS"
  exit 0
fi
echo "lane ($clocks clocks, $taps taps): FAIL"
exit 1
