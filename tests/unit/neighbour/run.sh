#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/neighbour/unit}
threads=${THREADS:-2}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

kit=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
sources=(
  "$root"/rtl/common/*.sv
  "$root"/rtl/lane/*.sv
  "$root"/rtl/top/*.sv
  "$root"/tb/models/fakeram_256x64.sv
  "$root/tests/unit/neighbour/neighbour_sender.sv"
  "$root/tests/unit/neighbour/neighbour_tb.sv"
)
libraries=()
for file in "${kit[@]}" "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    echo "UNIT FAIL"
    exit 1
  fi
done
for file in "${kit[@]}"; do
  libraries+=(-v "$file")
done

build_variant() {
  local name=$1 gated=$2 delayed=$3
  local out=$build/$name
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module neighbour_tb \
      -GGATED="$gated" -GDELAYED="$delayed" -j "$threads" --Mdir "$out/obj" -o Vneighbour_tb \
      "${libraries[@]}" "${sources[@]}" >"$out/build.log" 2>&1; then
    echo "$name: build failed, see $out/build.log"
    return 1
  fi
}

# 0 pass, 1 a clean fail of the bench's checks, 2 no verdict (crash, time-out, no figures)
run_binary() {
  local name=$1 variant=$2
  shift 2
  local log=$build/$name.log
  local start=$(date +%s%N)
  local code=0
  timeout 120 "$build/$variant/obj/Vneighbour_tb" "$@" >"$log" 2>&1 || code=$?
  local milliseconds=$((($(date +%s%N) - start) / 1000000))
  echo "$name: exit $code, $milliseconds ms, $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')"
  if [[ $code -ne 0 ]] || ! grep -q '^FIGURE variant' "$log" || grep -q '%Error' "$log"; then
    return 2
  fi
  if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q '^ERROR' "$log"; then
    return 0
  fi
  return 1
}

figure() {
  grep "^FIGURE $2 " "$build/$1.log" | awk '{print $3}'
}

# a run that must fail with beats lost or doubled
expect_fault() {
  local name=$1
  local code=0
  run_binary "$@" || code=$?
  if [[ $code -eq 1 ]] && (( $(figure "$name" lost_beats) + $(figure "$name" doubled_beats) > 0 )); then
    echo "$name: fails as expected, $(figure "$name" lost_beats) beats lost and $(figure "$name" doubled_beats) doubled"
    grep -m 4 -E '^(lost|doubled) beat' "$build/$name.log" || true
    return 0
  fi
  echo "$name: the bench did not report lost or doubled beats, see $build/$name.log"
  return 1
}

rm -rf "$build"
mkdir -p "$build"
status=0
build_variant gated 1 0 || status=1
build_variant flop_delayed 0 1 || status=1
build_variant flop 0 0 || status=1
if [[ $status -ne 0 ]]; then
  echo "UNIT FAIL"
  exit 1
fi

# the neighbour built as the integration notes ask: every beat taken exactly once
for name in gated flop_delayed; do
  if run_binary "$name" "$name"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $build/$name.log"
    grep -m 8 -E '^(ERROR|lost|doubled|note)' "$build/$name.log" || true
    status=1
  fi
done

# a flop-made clk_div4 without the delay reads tready after the block's edge, and the bench must see it; a
# gated sender that sends one beat twice shows the doubled count
expect_fault flop flop || status=1
expect_fault gated_repeat gated +repeat_beat=700 || status=1

if [[ $status -eq 0 ]]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
