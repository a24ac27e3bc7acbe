#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/apb/unit}
seeds=${SEEDS:-"1 2 3 4"}
sweep_step=${SWEEP_STEP:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# the synchronizers are kit flops, so the kit's own cell models come in at run time
sources=(
  "$root/rtl/common/prstx_sync2.sv"
  "$root/rtl/top/prstx_apb_regs.sv"
  "$root/rtl/top/prstx_config_cdc.sv"
  "$root/tests/unit/apb/prstx_apb_tb.sv"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "BENCH FAIL"; exit 1; }
done

verilator --binary --timing --timescale 1ps/1ps -j 2 --threads 2 -Wno-fatal \
  --top-module prstx_apb_tb --Mdir "$build/obj" -o Vprstx_apb_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "build failed"; exit 1; }

status=0
for seed in $seeds; do
  case_dir=$build/seed$seed
  mkdir -p "$case_dir"
  PYTHONPATH=$root/model python3 "$root/tests/unit/apb/apb_cases.py" "$case_dir/script.mem" \
    --seed "$seed" --sweep-step "$sweep_step" ${CORRUPT:+--corrupt} > "$case_dir/cases.log"
  pclk_ps=$((9980 + (seed * 13) % 41))
  pclk_start_ps=$(((seed * 2719) % 10000))
  "$build/obj/Vprstx_apb_tb" +script="$case_dir/script.mem" +pclk_ps=$pclk_ps +pclk_start_ps=$pclk_start_ps \
    ${PRESETN_PS:+"+presetn_ps=$PRESETN_PS"} ${CORE_RESET_CYCLES:+"+core_reset_cycles=$CORE_RESET_CYCLES"} \
    +verilator+seed+$seed +verilator+rand+reset+2 > "$case_dir/run.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$case_dir/run.log" && ! grep -q 'BENCH FAIL\|BENCH ERROR' "$case_dir/run.log"; then
    echo "seed $seed (pclk $pclk_ps ps): $(grep -E '^(operations|write cycles|request to)' "$case_dir/run.log" | paste -sd ' ')"
  else
    grep -E 'BENCH|Error|error' "$case_dir/run.log" | head -n 25
    echo "seed $seed: FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "apb unit bench: PASS"
else
  echo "apb unit bench: FAIL"
fi
exit $status
