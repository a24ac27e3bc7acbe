#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/clocking2/sdc}
# another copy of constraints/ can be given, to see a broken one fail
constraints=${CONSTRAINTS_DIR:-$root/constraints}
mkdir -p "$build"
cd "$root"
status=0

for level in ${LEVELS:-prstx_lane prstx}; do
  directories=$([[ $level == prstx_lane ]] && echo lane || echo top,lane)
  netlist=$build/$level.v
  # the flow's own netlist of the top, where there is one, since the top takes long here
  if [[ $level == prstx && -f $root/build/prstx/synth/prstx.v && -z ${RESYNTHESIZE:-} ]]; then
    netlist=$root/build/prstx/synth/prstx.v
  fi
  if [[ ! -f $netlist || -n ${RESYNTHESIZE:-} ]]; then
    if ! TMPDIR=/tmp timeout 1800 yosys -c tests/unit/clocks/synth_check.tcl -- \
        "$root" "$level" "$directories" "$netlist" >"$build/$level.synth.log" 2>&1; then
      echo "$level: synthesis failed, see $build/$level.synth.log"
      status=1
      continue
    fi
  fi
  extra=""
  netlists=$netlist
  if [[ $level == prstx ]]; then
    extra=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    if [[ $netlist == $root/build/prstx/synth/prstx.v ]]; then
      extra="$(grep -v -e prstx_lane -e fakeram -e _RVT_ "$root/build/prstx/synth/libraries.txt" | tr '\n' ' ')$extra"
    fi
    # the lanes are boxes with their ports alone, as the top sees a hardened block
    { grep -m 1 '^module prstx_lane(' "$build/prstx_lane.v"
      grep -E '^  (input|output) ' "$build/prstx_lane.v"
      echo endmodule; } >"$build/prstx_lane_box.v"
    netlists="$build/prstx_lane_box.v $netlist"
  fi
  for mode in func scan_shift; do
    sdc=$constraints/${level}_$mode.sdc
    log=$build/${level}_$mode.log
    for tree in before after; do
      tree_flag=()
      if [[ $tree == after ]]; then
        tree_flag=(TREE_BUILT=1)
      fi
      if ! env "${tree_flag[@]}" NETLIST="$netlists" TOP=$level SDC="$sdc" EXTRA_LIBERTY="$extra" \
          timeout 900 sta -no_splash -exit tests/unit/clocks/check_sdc.tcl >"$log.$tree" 2>&1; then
        echo "$level $mode ($tree the tree): the timer stopped, see $log.$tree"
        status=1
        continue
      fi
      # messages from the libraries are the kit's own; everything after them is ours
      findings=$(sed -n '/^design_linked$/,$p' "$log.$tree" | grep -E '^(Warning|Error)' || true)
      findings+=$(sed -n '/^CHECK_SETUP$/,/^END_CHECK_SETUP$/p' "$log.$tree" | grep -vE '^(CHECK_SETUP|END_CHECK_SETUP)$' || true)
      if ! grep -q '^design_linked$' "$log.$tree"; then
        findings+="the constraints did not read through"
      fi
      if [[ -n $findings ]]; then
        echo "$level $mode ($tree the tree): $(echo "$findings" | head -5 | tr '\n' ' ')"
        status=1
      else
        echo "$level $mode ($tree the tree): clean, $(grep -c '(generated)' "$log.$tree") generated clocks"
      fi
    done
  done
done

if [[ $status -eq 0 ]]; then
  echo "SDC CLEAN"
else
  echo "SDC FAIL"
fi
exit $status
