#!/bin/sh
# Prove a mutant of one RTL file equal to the RTL: prove.sh JOB.sby RTL_FILE MUTANT.sed
#
# The sed script writes the mutant copy, with its module renamed, into build/formal/NAME, and sby
# runs the job there. Exit 0 when sby proves the job, 1 otherwise.
set -e
job=$1
source=$2
edit=$3
root=$(pwd)
name=$(basename "$edit" .sed)
work=$root/build/formal/$name
rm -rf "$work"
mkdir -p "$work"

sed -f "$edit" "$source" > "$work/mutant.sv"
changed=$(diff "$source" "$work/mutant.sv" | grep -c '^>' || true)
if [ "$changed" -lt 2 ]; then
  echo "prove.sh: $edit changes no more than the module name" >&2
  exit 1
fi
sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$work#g" "$job" > "$work/job.sby"

sby -f -d "$work/run" "$work/job.sby" > "$work/sby.log" 2>&1 || true
tail -n 3 "$work/sby.log"
grep -q 'DONE (PASS' "$work/sby.log"
