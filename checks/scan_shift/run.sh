#!/bin/bash
set -u
if [ $# -lt 2 ]; then
    echo "SCAN SHIFT FAIL: run.sh needs a database and a work folder"
    exit 1
fi
database=$1
work=$2
# a netlist given here is simulated against the chains of the database
netlist=${3:-$work/smr.v}

fail() {
    echo "SCAN SHIFT FAIL: $1 ($database)"
    exit 1
}

rm -rf $work
mkdir -p $work
[ -f "$database" ] || fail "no database"

# the flow may rewrite the database while the check runs
cp $database $work/smr.odb

# netlist and chains
ODB=$work/smr.odb WORK=$work timeout 600 openroad -exit -no_init -threads 4 checks/scan_shift/chains.tcl \
    > $work/chains.log 2>&1
chains_status=$?
grep -E "^(chain |flops|netlist|FAIL)" $work/chains.log
chains_result=$(tail -1 $work/chains.log)
[ $chains_status -eq 0 ] && [[ "$chains_result" == "chains PASS"* ]] || fail "chain structure, see $work/chains.log"
[ -f "$netlist" ] || fail "no netlist $netlist"

# cell models, one copy per threshold voltage
# A 100 ps clock-to-QN delay is added to every flop model, because the clock reaches the flops through
# zero-delay buffers and clock gates in different numbers of steps, and without it a flop can take the
# value that its predecessor on the chain has just captured.
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
mkdir -p $work/models
for flavour in R L SL; do
    cat $models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.1 (QN, int_fwire_IQN);/' > $work/models/cells_$flavour.v
done
grep -q "buf #0.1 (QN" $work/models/cells_L.v || fail "the flop models did not take the clock-to-QN delay"

# compile and shift
iverilog -g2012 -o $work/shift.vvp -s scan_shift_tb $work/models/cells_{R,L,SL}.v \
    tb/models/fakeram_256x128.sv $netlist checks/scan_shift/scan_shift_tb.sv > $work/compile.log 2>&1 ||
    fail "compile, see $work/compile.log"
timeout 1800 vvp -n $work/shift.vvp +chains=$work/chains.txt > $work/shift.log 2>&1
shift_status=$?
grep -E "^chain [0-9]+: " $work/shift.log
shift_result=$(grep -E "^SIMULATION (PASS|FAIL)" $work/shift.log | tail -1)
[ $shift_status -eq 0 ] && [[ "$shift_result" == "SIMULATION PASS"* ]] ||
    fail "simulation (${shift_result:-no result, exit $shift_status}), see $work/shift.log"

lengths=$(awk '{print $2}' $work/chains.txt | paste -sd ' ')
flops=$(sed -n 's/^chains PASS: .*), \([0-9]*\) flops$/\1/p' $work/chains.log)
cycles=$(sed -n 's/^SIMULATION PASS: .*, \([0-9]*\) shift cycles$/\1/p' $work/shift.log)
echo "SCAN SHIFT PASS: 8 chains of $lengths flops, $flops flops on chains, $cycles shift cycles ($database)"
