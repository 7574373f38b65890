#!/bin/bash
set -u
database=$1
work=build/scan_shift/negative

fail() {
    echo "$1"
    echo "SCAN SHIFT NEGATIVE FAIL"
    exit 1
}

rm -rf $work
mkdir -p $work/intact
[ -f "$database" ] || fail "no database $database"
cp $database $work/intact.odb

ODB=$work/intact.odb WORK=$work/intact openroad -exit -no_init -threads 4 checks/scan_shift/chains.tcl \
    > $work/intact/chains.log 2>&1
[[ "$(tail -1 $work/intact/chains.log)" == "chains PASS"* ]] ||
    fail "negative tests not run: the chains of $database do not pass ($work/intact/chains.log)"
length() {
    awk -v chain=$1 '$1 == chain {print $2}' $work/intact/chains.txt
}

expect() {
    grep -q -E -- "$2" $1 || fail "the check did not report '$2' ($1)"
}

# two scan inputs swapped and one flop passed by, in the netlist alone
CASE=netlist ODB=$work/intact.odb ORDER=$work/intact/order.txt OUTPUT=$work/netlist.odb \
    openroad -exit -no_init -threads 4 checks/scan_shift/break.tcl > $work/break_netlist.log 2>&1 ||
    fail "could not break the netlist ($work/break_netlist.log)"
mkdir -p $work/netlist_write
ODB=$work/netlist.odb WORK=$work/netlist_write openroad -exit -no_init -threads 4 checks/scan_shift/chains.tcl \
    > $work/netlist_write/chains.log 2>&1
checks/scan_shift/run.sh $work/intact.odb $work/netlist $work/netlist_write/smr.v > $work/netlist.log 2>&1
status=$?
[ $status -ne 0 ] || fail "the check passed a netlist with swapped scan inputs ($work/netlist.log)"
# scan_in[5] now feeds chain 2's flops, so it shows at scan_out[2] after chain 2's length
expect $work/netlist.log "^chain 2: FAIL.*matches scan_in\[5\] after $(length 2) cycles"
expect $work/netlist.log "^chain 5: FAIL.*matches scan_in\[2\] after $(length 5) cycles"
expect $work/netlist.log "^chain 3: FAIL.*matches scan_in\[3\] after $(($(length 3) - 1)) cycles"
expect $work/netlist.log "^SCAN SHIFT FAIL"
[ $(grep -c "^chain [0-9]: PASS" $work/netlist.log) -eq 5 ] || fail "other chains failed too ($work/netlist.log)"
echo "broken netlist: failed as expected (exit $status)"
grep -E "FAIL" $work/netlist.log

# one flop left off chain 6 in the database
CASE=database ODB=$work/intact.odb ORDER=$work/intact/order.txt OUTPUT=$work/database.odb \
    openroad -exit -no_init -threads 4 checks/scan_shift/break.tcl > $work/break_database.log 2>&1 ||
    fail "could not break the database ($work/break_database.log)"
checks/scan_shift/run.sh $work/database.odb $work/database > $work/database.log 2>&1
status=$?
[ $status -ne 0 ] || fail "the check passed a database with a flop off the chains ($work/database.log)"
expect $work/database.log "^chain 6: $(($(length 6) - 1)) flops"
expect $work/database.log "^FAIL: 1 of [0-9]+ flops are on no chain"
expect $work/database.log "^SCAN SHIFT FAIL"
echo "broken database: failed as expected (exit $status)"
grep -E "FAIL" $work/database.log

echo "SCAN SHIFT NEGATIVE PASS"
