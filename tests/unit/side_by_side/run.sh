#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/side_by_side
rtl=${RTL_DIR:-$root/rtl}
reference=${REFERENCE_RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/side_by_side/unit}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
  seeds=(1 2 3)
fi

rm -rf "$build"
mkdir -p "$build/gated" "$build/ungated" "$build/runs"

# cut the update section out of a top
cut_section() {
  sed -n '/^  \/\/ update register and per-lane update registers$/,/^  \/\/ lanes$/p' "$1" | sed '$d'
}

# replace one pattern and fail where it matched nothing
edit() {
  local file=$1 pattern=$2 replacement=$3
  grep -q "$pattern" "$file" || { echo "side by side: $pattern not found in $file"; exit 1; }
  sed -i "s/$pattern/$replacement/g" "$file"
}

# gated section, from the top under test
cut_section "$rtl/top/prstx.sv" > "$build/gated/update_section_body.svh"
grep -q "prstx_clock_gate u_update_clockgate" "$build/gated/update_section_body.svh" \
  || { echo "side by side: no update section in $rtl/top/prstx.sv"; exit 1; }
cp "$here/update_section.sv" "$build/gated/update_section.sv"

# ungated copy of the reference top: the same registers on clk_core_free with their own load enables
cut_section "$reference/top/prstx.sv" > "$build/ungated/update_section_ungated_body.svh"
edit "$build/ungated/update_section_ungated_body.svh" "posedge clk_update_copy" "posedge clk_core_free"
edit "$build/ungated/update_section_ungated_body.svh" "prstx_update_register u_update" \
  "prstx_update_register_ungated u_update"
sed -e 's/^module update_section (/module update_section_ungated (/' \
  -e 's/"update_section_body.svh"/"update_section_ungated_body.svh"/' \
  "$here/update_section.sv" > "$build/ungated/update_section_ungated.sv"
cp "$reference/top/prstx_update_register.sv" "$build/ungated/prstx_update_register_ungated.sv"
edit "$build/ungated/prstx_update_register_ungated.sv" "^module prstx_update_register (" \
  "module prstx_update_register_ungated ("
edit "$build/ungated/prstx_update_register_ungated.sv" "posedge clk_fields" "posedge clk"

sources=(
  "$rtl/common/prstx_clock_gate.sv"
  "$rtl/common/prstx_clock_mux.sv"
  "$rtl/top/prstx_top_clocks.sv"
  "$rtl/top/prstx_update_register.sv"
  "$build/gated/update_section.sv"
  "$build/ungated/prstx_update_register_ungated.sv"
  "$build/ungated/update_section_ungated.sv"
  "$root/tests/checks/prstx_update_gate_check.sv"
  "$here/side_by_side_tb.sv"
)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module side_by_side_tb \
  +define+UPDATE_GATE_CHECK_UNBOUND +incdir+"$build/gated" +incdir+"$build/ungated" \
  --Mdir "$build/obj" -o Vside_by_side_tb -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# random start state for every register, and the checker's errors all printed
failed=0
for seed in "${seeds[@]}"; do
  log=$build/runs/seed_$seed.log
  "$build/obj/Vside_by_side_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +verilator+error+limit+1000 > "$log" 2>&1 || true
  if [[ "$(grep -v "^- " "$log" | tail -n 1)" == BENCH\ PASS* ]] && ! grep -q "%Error\|BENCH FAIL" "$log" \
    && grep -q "^- update gate check .*, 0 errors$" "$log"; then
    echo "seed $seed: $(grep -v "^- " "$log" | tail -n 1)"
  else
    echo "seed $seed: FAIL"
    grep -m 1 "differ" "$log" || true
    grep -m 1 "%Error" "$log" || true
    echo "seed $seed: last line: $(grep -v "^- " "$log" | tail -n 1)"
    failed=1
  fi
done
exit $failed
