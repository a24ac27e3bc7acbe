#!/bin/sh
# usage: equivalence.sh NETLIST FOLDER THREADS SECONDS, with LEVEL, BUILD_DIR, RTL_FILES,
# EQUIVALENCE_CLOCKS, EQUIVALENCE_UNITS, EQUIVALENCE_CUTS, EQUIVALENCE_PARAMETERS and EQUIVALENCE_BOXES set
set -e -f
netlist=$(realpath "$1")
synth=$(realpath "$BUILD_DIR/synth")
folder=$(realpath -m "$2")
threads=$3
wall=$4
tools=$(dirname "$(realpath "$0")")
scripts=$(realpath "$tools/../scripts")
hierarchical="$synth/${LEVEL}_hierarchical.v"
libraries=$(xargs realpath < "$synth/libraries.txt" | sed "s/.*/'&'/" | paste -sd, -)
library_options=$(xargs realpath < "$synth/libraries.txt" | sed 's/^/--lib /')
rm -rf "$folder"

# job folder $1 for top $2, clocks $3, golden kind $4 (words or cells); inputs go to $1/in
new_job() {
  mkdir -p "$folder/$1/in"
  quoted=$(echo "$3" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
  sed -e "s|@TOP@|$2|" -e "s|@LIBRARIES@|$libraries|" -e "s|@CLOCKS@|$quoted|" \
    -e "s|@THREADS@|${5:-2}|" -e "s|@WALL@|$wall|" "$tools/equivalence.yaml.in" > "$folder/$1/job.yaml"
  if [ "$4" = words ]; then
    printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" \
      "  - ['in/netlist.v', 'in/reference.v.boxes']" "coarse_cells: true" >> "$folder/$1/job.yaml"
  else
    echo "input_paths: ['in/reference.v', 'in/netlist.v']" >> "$folder/$1/job.yaml"
  fi
}

# the stitched netlist against the synthesized one, scan held off and the chains' outputs taken away
mkdir -p "$folder"
if [ "$netlist" != "$hierarchical" ]; then
  echo layout > "$folder/order"
  new_job layout "$LEVEL" "$EQUIVALENCE_CLOCKS" cells "$threads"
  echo "constants: {scan_en: 0, scan_mode: 0}" >> "$folder/layout/job.yaml"
  python3 "$scripts/remove_ports.py" "$LEVEL" scan_out < "$hierarchical" > "$folder/layout/in/reference.v"
  python3 "$scripts/remove_ports.py" "$LEVEL" scan_out < "$netlist" > "$folder/layout/in/netlist.v"
fi

# with EQUIVALENCE_FLAT set, the stitched netlist against the flat synthesized one, and that against the whole
# source, guided by the synthesis stages as hints; the units then need no jobs of their own
if [ -n "$EQUIVALENCE_FLAT" ]; then
  flat="$synth/${LEVEL}.v"
  if [ "$netlist" != "$hierarchical" ]; then
    python3 "$scripts/remove_ports.py" "$LEVEL" scan_out < "$flat" > "$folder/layout/in/reference.v"
  fi
  new_job source "$LEVEL" "$EQUIVALENCE_CLOCKS" words "$threads"
  echo "hints: ['in/stages']" >> "$folder/source/job.yaml"
  cp -r "$synth/stages" "$folder/source/in/stages"
  gatesyn ref --top "$LEVEL" $library_options --remove-port scan_out \
    -o "$folder/source/in/reference.v" $RTL_FILES > "$folder/source/reference.log" 2>&1
  python3 "$scripts/remove_ports.py" "$LEVEL" scan_out < "$flat" > "$folder/source/in/netlist.v"
  echo source >> "$folder/order"
  for job in $(cat "$folder/order"); do
    "$tools/equivalence_job.sh" "$folder/$job"
  done
  failed=0
  for job in $(cat "$folder/order"); do
    if ! grep -q ': pass in' "$folder/$job/result.txt" 2> /dev/null; then
      echo "$job: $(grep -h Verdict "$folder/$job/run.log" 2> /dev/null | tail -1 | sed 's/.*Verdict: //')"
      failed=1
    fi
  done
  exit $failed
fi

# the level's own logic against its source, with the units as black boxes
new_job glue "$LEVEL" "$EQUIVALENCE_CLOCKS" words "$threads"
echo "constants: {scan_en: 0, scan_mode: 0}" >> "$folder/glue/job.yaml"
boxes=$(for unit in $EQUIVALENCE_UNITS $EQUIVALENCE_BOXES; do printf -- '--blackbox %s ' "$unit"; done)
gatesyn ref --top "$LEVEL" $library_options $boxes --remove-port scan_out \
  -o "$folder/glue/in/reference.v" $RTL_FILES > "$folder/glue/reference.log" 2>&1
python3 "$scripts/drop_modules.py" $EQUIVALENCE_UNITS $EQUIVALENCE_BOXES < "$hierarchical" \
  | python3 "$scripts/remove_ports.py" "$LEVEL" scan_out > "$folder/glue/in/netlist.v"

# each unit against its own source module
for unit in $EQUIVALENCE_UNITS; do
  new_job "$unit" "$unit" clk words
  parameters=$(for parameter in $EQUIVALENCE_PARAMETERS; do case $parameter in "$unit":*) echo "-G ${parameter#*:}" ;; esac; done)
  gatesyn ref --top "$unit" $parameters $library_options -o "$folder/$unit/reference.v" $RTL_FILES \
    > "$folder/$unit/reference.log" 2>&1
  cuts=$(for cut in $EQUIVALENCE_CUTS; do case $cut in "$unit":*) echo "${cut#*:}" ;; esac; done)
  python3 "$scripts/cut_nets.py" "$unit" $cuts < "$folder/$unit/reference.v" > "$folder/$unit/in/reference.v"
  mv "$folder/$unit/reference.v.boxes" "$folder/$unit/in/"
  python3 "$scripts/cut_nets.py" "$unit" $cuts < "$hierarchical" > "$folder/$unit/in/netlist.v"
done

# the checker refuses inputs in its working folder and paths through links, so each job runs in its real folder
echo glue >> "$folder/order"
for job in $(cat "$folder/order"); do
  "$tools/equivalence_job.sh" "$folder/$job"
done
printf '%s\n' $EQUIVALENCE_UNITS >> "$folder/order"
printf '%s\n' $EQUIVALENCE_UNITS | sed "s|^|$folder/|" | xargs -r -P $(( threads / 2 > 0 ? threads / 2 : 1 )) -n 1 "$tools/equivalence_job.sh"

# only a pass of every job counts, and a job that did not run fails
failed=0
for job in $(cat "$folder/order"); do
  if ! grep -q ': pass in' "$folder/$job/result.txt" 2> /dev/null; then
    echo "$job: $(grep -h Verdict "$folder/$job/run.log" 2> /dev/null | tail -1 | sed 's/.*Verdict: //')"
    failed=1
  fi
done
exit $failed
