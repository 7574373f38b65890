#!/bin/bash
set -u
label=$1
script=$2
database=$3
log=$4

mkdir -p "$(dirname "$log")"
ODB=$database openroad -exit -no_init -threads 2 "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$log")
if [ "$status" -eq 0 ] && [[ $verdict == "$label PASS"* ]]; then
    exit 0
fi
if [[ $verdict != "$label FAIL"* ]]; then
    echo "$label FAIL: openroad stopped without a verdict (exit $status, $log)"
fi
exit 1
