#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/clocking2/unit}
rtl_dir=${RTL_DIR:-$root/rtl}
release=${RELEASE:-1.5}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mutants=0
if [[ ${1:-} == --mutants ]]; then
  mutants=1
  shift
fi
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
  seeds=(1 2 3)
fi

rtl=(
  common/prstx_clock_mux.sv
  common/prstx_clock_gate.sv
  common/prstx_sync2.sv
  lane/prstx_lane_clocks.sv
  top/prstx_top_clocks.sv
  top/prstx_reset_control.sv
  top/prstx_sync_control.sv
)
bench=(
  tests/unit/clocks/gate_monitor.sv
  tests/unit/clocks/lane_clock_harness.sv
  tests/unit/clocks/prstx_clocks_tb.sv
)
kit=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
)

for file in "${kit[@]}"; do
  if [[ ! -f $file ]]; then
    echo "UNIT FAIL: missing $file"
    exit 1
  fi
done

# the kit's clock gate model on its own: an edge passes when an enable was high in the
# low phase before it
run_gate() {
  local name=$1 source_dir=$2 rtl_source=$3
  local out=$build/$name/gate
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module icg_tb --build-jobs 2 --threads 1 -Mdir "$out/obj" \
      "$rtl_source/common/prstx_clock_gate.sv" "$source_dir/tests/unit/clocks/icg_tb.sv" \
      "${kit[0]}" >"$out/build.log" 2>&1; then
    echo "$name gate: build failed, see $out/build.log"
    return 1
  fi
  if ! timeout 60 "$out/obj/Vicg_tb" >"$out/gate.log" 2>&1 || ! grep -q "^UNIT PASS" "$out/gate.log"; then
    echo "$name gate: $(grep -m 3 -E 'ERROR|UNIT FAIL' "$out/gate.log" | tr '\n' ' ')"
    return 1
  fi
  echo "$name gate: pass, $(grep '^FIGURE' "$out/gate.log" | sed 's/FIGURE //')"
}

# build one copy of the sources and run every seed; returns non-zero on any failure
run_sources() {
  local name=$1 source_dir=$2 rtl_source=$3
  local out=$build/$name
  rm -rf "$out"
  mkdir -p "$out"
  local status=0
  run_gate "$name" "$source_dir" "$rtl_source" || status=1
  local files=()
  for file in "${rtl[@]}"; do
    files+=("$rtl_source/$file")
  done
  for file in "${bench[@]}"; do
    files+=("$source_dir/$file")
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module prstx_clocks_tb --build-jobs 2 --threads 1 -Mdir "$out/obj" \
      "${files[@]}" "${kit[@]}" >"$out/build.log" 2>&1; then
    echo "$name: build failed, see $out/build.log"
    return 1
  fi
  for seed in "${seeds[@]}"; do
    local log=$out/seed$seed.log
    if ! timeout 300 "$out/obj/Vprstx_clocks_tb" +seed="$seed" +release="$release" >"$log" 2>&1; then
      echo "$name seed $seed: simulator exited non-zero"
      status=1
      continue
    fi
    if ! grep -q "^UNIT PASS" "$log" || grep -q -E "^(ERROR|UNIT FAIL)" "$log"; then
      echo "$name seed $seed: $(grep -m 3 -E 'ERROR|UNIT FAIL' "$log" | tr '\n' ' ')"
      status=1
      continue
    fi
    echo "$name seed $seed: pass, $(grep '^FIGURE' "$log" | sed 's/FIGURE //' | tr '\n' ',' | sed 's/,$//')"
  done
  return $status
}

# mutants: each copy carries one fault that the bench must catch
mutate() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=$build/sources/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tests" "$copy/"
  if ! grep -qF -- "$from" "$copy/$file"; then
    echo "mutant $name: pattern not found in $file"
    return 1
  fi
  python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if run_sources "$name" "$copy" "$copy/rtl" >/dev/null 2>&1; then
    echo "mutant $name: not caught"
    return 1
  fi
  echo "mutant $name: caught"
}

cd "$root"
if [[ $mutants -eq 0 ]]; then
  echo "RTL $rtl_dir, sync fault rule of release $release"
  if run_sources design "$root" "$rtl_dir"; then
    echo "UNIT PASS"
    exit 0
  fi
  echo "UNIT FAIL"
  exit 1
fi

status=0
mutate lane_preset rtl/lane/prstx_lane_clocks.sv "SYNC_PRESET = 2'd0" "SYNC_PRESET = 2'd1" || status=1
mutate jump_outside_reset rtl/lane/prstx_lane_clocks.sv "assign jump = reset && sync_pulse;" "assign jump = sync_pulse;" || status=1
mutate gate_off_edge rtl/lane/prstx_lane_clocks.sv "assign open_next = reset || (div4_next ? gate_open : open);" "assign open_next = reset || gate_open;" || status=1
mutate div2_without_sync rtl/lane/prstx_lane_clocks.sv "assign div2_gate_enable = div2_enable && !sync_hold;" "assign div2_gate_enable = div2_enable;" || status=1
mutate div4_off_edge rtl/top/prstx_top_clocks.sv "assign div4_next = count_next == 2'd3;" "assign div4_next = count_next == 2'd2;" || status=1
mutate div2_through_hold rtl/lane/prstx_lane_clocks.sv "assign div2_next = step_next && count_next[0];" "assign div2_next = count_next[0];" || status=1
mutate open_gate rtl/common/prstx_clock_gate.sv ".ENA  (enable)," ".ENA  (1'b1)," || status=1
mutate early_late rtl/top/prstx_reset_control.sv "core_hold <= hold_request && &early_stage;" "core_hold <= hold_request;" || status=1
mutate sequence_end rtl/top/prstx_reset_control.sv "SEQUENCE_END = 5'd20" "SEQUENCE_END = 5'd22" || status=1
mutate short_top_path rtl/top/prstx_sync_control.sv "top_sync <= top_stage;" "top_sync <= apply;" || status=1
mutate fault_while_stopped rtl/top/prstx_sync_control.sv "sync_capture && !in_phase && running_q;" "sync_capture && !in_phase;" || status=1
mutate first_sync_in_phase rtl/top/prstx_sync_control.sv "(!in_phase || !aligned)" "!in_phase" || status=1
mutate hold_short rtl/top/prstx_sync_control.sv "|| apply
                     || top_stage;" "|| apply;" || status=1
mutate flush_ends_early rtl/top/prstx_sync_control.sv "(fault_flush && lanes_busy)" "(fault_flush && running)" || status=1
mutate aligned_early rtl/top/prstx_sync_control.sv "else if (top_sync)" "else if (top_stage)" || status=1
if [[ $status -eq 0 ]]; then
  echo "MUTANTS CAUGHT"
else
  echo "MUTANTS MISSED"
fi
exit $status
