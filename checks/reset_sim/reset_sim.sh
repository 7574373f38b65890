#!/bin/bash
set -u
name=$1
shift
work=build/reset_sim
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "$1"
    echo "RESET SIM FAIL"
    exit 1
}

mkdir -p $work
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$cell_model" ] || fail "the ASAP7 clock gate model $cell_model is missing"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json could not be read"

# compile
iverilog -g2012 -o $work/$name.vvp -s reset_sim_tb checks/reset_sim/reset_sim_tb.sv $rtl \
    tb/models/fakeram_256x128.sv "$cell_model" > $work/$name.compile.log 2>&1 \
    || { tail -20 $work/$name.compile.log; fail "iverilog failed ($work/$name.compile.log)"; }

# simulate
timeout 120 vvp -n $work/$name.vvp "$@" > $work/$name.log 2>&1
status=$?
grep -v '\$finish called' $work/$name.log
[ $status -eq 0 ] || fail "vvp ended with exit status $status ($work/$name.log)"
result=$(grep '^RESET SIM ' $work/$name.log | tail -1)
[ "$result" = "RESET SIM PASS" ] || fail "the testbench did not pass ($work/$name.log)"
