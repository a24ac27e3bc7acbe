#!/bin/sh
# usage: equivalence_job.sh FOLDER, which holds job.yaml and its inputs in in/
cd "$(realpath "$1")"
start=$(date +%s)
if eqcheck --config job.yaml > run.log 2>&1; then
  result=pass
else
  result="fail, exit $?"
fi
echo "$(basename "$1"): $result in $(( $(date +%s) - start )) s" | tee result.txt
