#!/bin/bash
set -u
database=$1
work=build/db_checks/negative
mkdir -p $work
rm -f $work/extra_loads.odb

ODB=$database OUT=$work/extra_loads.odb openroad -exit -no_init -threads 2 checks/add_loads.tcl > $work/add_loads.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/extra_loads.odb ]; then
    echo "TEST FANOUT FAIL: could not write the database with extra loads ($work/add_loads.log)"
    exit 1
fi
grep "^net" $work/add_loads.log
net=$(sed -n 's/^net \([^ ]*\) of .* now drives 30 loads$/\1/p' $work/add_loads.log)

# the loaded net must be listed among the pipeline nets of that database, and not before
listed() {
    net=$net awk '/^pipeline nets over/ { inside = 1; next } /^$/ { inside = 0 } inside && $2 == ENVIRON["net"] { print $1 }' "$1"
}

checks/run_db_check.sh FANOUT checks/fanout.tcl "$database" $work/fanout_good.log > /dev/null
good_verdict=$(tail -n 1 $work/fanout_good.log)
checks/run_db_check.sh FANOUT checks/fanout.tcl $work/extra_loads.odb $work/fanout_bad.log > /dev/null
status=$?
verdict=$(tail -n 1 $work/fanout_bad.log)
echo "check on the given database: $good_verdict"
echo "check with 30 loads on $net: $verdict"
echo "listed loads of $net: before '$(listed $work/fanout_good.log)', after '$(listed $work/fanout_bad.log)'"

if [[ $good_verdict != "FANOUT PASS"* && $good_verdict != "FANOUT FAIL: "*" pipeline nets over"* ]]; then
    echo "TEST FANOUT FAIL: the check did not reach a verdict on the given database ($work/fanout_good.log)"
    exit 1
fi
if [ -z "$net" ] || [ $status -eq 0 ] || [[ $verdict != "FANOUT FAIL"* ]] \
        || [ -n "$(listed $work/fanout_good.log)" ] || [ "$(listed $work/fanout_bad.log)" != "30" ]; then
    echo "TEST FANOUT FAIL: the check did not report the pipeline net given 30 loads ($work/fanout_bad.log)"
    exit 1
fi
echo "TEST FANOUT PASS: the check fails on a pipeline net with 30 loads"
