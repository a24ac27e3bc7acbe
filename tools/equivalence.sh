#!/bin/sh
# usage: equivalence.sh NETLIST FOLDER THREADS SECONDS, with LEVEL and BUILD_DIR set
set -e
netlist=$(realpath "$1")
synth=$(realpath "$BUILD_DIR/synth")
folder=$(realpath -m "$2")
tools=$(dirname "$(realpath "$0")")

# the checker takes its inputs one folder below a real working folder
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$synth/reference.v.boxes" "$folder/in/"
python3 "$tools/remove_ports.py" scan_out < "$synth/reference.v" > "$folder/in/reference.v"
cp -r "$synth/stages" "$folder/in/stages"
python3 "$tools/remove_ports.py" scan_out < "$netlist" > "$folder/in/netlist.v"

libraries=$(sed "s/.*/'&'/" "$synth/libraries.txt" | paste -sd, -)
clocks=$(echo "$EQUIVALENCE_CLOCKS" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
sed -e "s|@TOP@|$LEVEL|" -e "s|@LIBRARIES@|$libraries|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@THREADS@|$3|" -e "s|@WALL@|$4|" "$tools/equivalence.yaml.in" > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
tail -5 run.log
