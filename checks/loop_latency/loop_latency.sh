#!/bin/bash
set -u
name=$1
root=$2
shift 2
work=build/loop_latency
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "$1"
    echo "LOOP LATENCY FAIL"
    exit 1
}

mkdir -p $work
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$cell_model" ] || fail "the ASAP7 clock gate model $cell_model is missing"
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))") \
    || fail "design.json could not be read"
for file in $rtl; do
    [ -f "$file" ] || fail "$file is missing"
done

# compile
iverilog -g2012 -o $work/$name.vvp -s loop_latency_tb checks/loop_latency/loop_latency_tb.sv $rtl \
    tb/models/fakeram_256x128.sv "$cell_model" > $work/$name.compile.log 2>&1 \
    || { tail -20 $work/$name.compile.log; fail "iverilog failed ($work/$name.compile.log)"; }

# simulate
timeout 150 vvp -n $work/$name.vvp "$@" > $work/$name.log 2>&1
status=$?
grep -v '\$finish called' $work/$name.log
[ $status -eq 0 ] || fail "vvp ended with exit status $status ($work/$name.log)"
result=$(grep '^LOOP LATENCY ' $work/$name.log | tail -1)
[[ "$result" =~ ^LOOP\ LATENCY\ PASS\ \([0-9]+\ cycles\)$ ]] || fail "the testbench did not pass ($work/$name.log)"
