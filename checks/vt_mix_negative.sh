#!/bin/bash
set -u
database=$1
work=build/db_checks/negative
mkdir -p $work
rm -f $work/slvt_heavy.odb

ODB=$database OUT=$work/slvt_heavy.odb openroad -exit -no_init -threads 2 checks/swap_to_slvt.tcl > $work/swap_to_slvt.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/slvt_heavy.odb ]; then
    echo "TEST VT MIX FAIL: could not write the SLVT-heavy database ($work/swap_to_slvt.log)"
    exit 1
fi
grep "^swapped" $work/swap_to_slvt.log

checks/run_db_check.sh "VT MIX" checks/vt_mix.tcl $work/slvt_heavy.odb $work/vt_mix.log > /dev/null
status=$?
verdict=$(tail -n 1 $work/vt_mix.log)
echo "check on the SLVT-heavy database: $verdict"
if [ $status -eq 0 ] || [[ $verdict != "VT MIX FAIL: SLVT"* ]]; then
    echo "TEST VT MIX FAIL: the check did not fail on the SLVT-heavy database ($work/vt_mix.log)"
    exit 1
fi
echo "TEST VT MIX PASS: the check fails on a database with SLVT above its limit"
