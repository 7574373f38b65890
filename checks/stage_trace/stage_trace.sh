#!/bin/bash
set -u
name=$1
rtl_root=$2
taps=$3
work=${STAGE_TRACE_BUILD:-build/stage_trace}/$name/eq$taps
runs=${STAGE_TRACE_RUNS:-hint satbm edges}
traced=${STAGE_TRACE_CASES:-short_b clamp_upper edge_below}
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "$1"
    echo "STAGE TRACE FAIL (EQ_TAPS $taps)"
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$cell_model" ] || fail "the ASAP7 clock gate model $cell_model is missing"
committed_taps=$(python3 -c "import sys; sys.path.insert(0, 'model'); import smr_model; print(smr_model.EQ_TAPS)") \
    || fail "the model could not be read"

# copies with the equalizer length under test
rm -rf "$work"
mkdir -p "$work/tb" "$work/tests" "$work/stages"
cp -r "$rtl_root/rtl" "$work/" || fail "$rtl_root/rtl could not be copied"
cp tb/smr_tb.sv "$work/tb/"
sed -i -E "s/^(  parameter int EQ_TAPS = )[0-9]+$/\1$taps/" "$work/rtl/smr.sv"
sed -i -E "s/^(  localparam int EQ_TAPS = )[0-9]+;$/\1$taps;/" "$work/tb/smr_tb.sv"
grep -q "parameter int EQ_TAPS = $taps$" "$work/rtl/smr.sv" || fail "EQ_TAPS could not be set in smr.sv"
grep -q "localparam int EQ_TAPS = $taps;" "$work/tb/smr_tb.sv" || fail "EQ_TAPS could not be set in the testbench"

# cases and the model's stage registers
if [ "$taps" = "$committed_taps" ]; then
    cp -r tests/cases "$work/tests/"
else
    python3 model/gen_cases.py --eq-taps "$taps" --out "$work/tests/cases" > "$work/cases.log" 2>&1 \
        || fail "the cases for EQ_TAPS $taps could not be generated ($work/cases.log)"
fi
for case in $traced; do
    python3 model/trace.py "$work/tests/cases/$case.hex" --write "$work/stages/$case.stages.hex" > /dev/null \
        || fail "the model trace of $case could not be written"
done

# build
rtl=$(python3 -c "import json; print(' '.join('$work/' + f for f in json.load(open('design.json'))['files']))") \
    || fail "design.json could not be read"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
    -Mdir "$work/obj" --top-module smr_tb $rtl tb/models/fakeram_256x128.sv "$cell_model" \
    "$work/tb/smr_tb.sv" checks/stage_trace/stage_trace.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "verilator failed ($work/build.log)"; }

# runs, from the copy so that the bench reads its cases
status=0
for run in $runs; do
    (cd "$work" && timeout 120 obj/Vsmr_tb +test=$run +stage_trace=stages +period_ns=1.0) > "$work/$run.log" 2>&1
    result=$(grep -v '^- ' "$work/$run.log" | tail -1)
    grep -E '^(BENCH FAIL|stage trace)' "$work/$run.log" | grep -v 'matches the model at k' | sed "s/^/EQ_TAPS $taps $run: /"
    grep -E '^stage trace [a-z0-9_]+: .* matches the model at k' "$work/$run.log" | sed "s/^/EQ_TAPS $taps $run: /" \
        > "$work/$run.offsets"
    if [ "$result" != "BENCH PASS" ]; then
        [[ "$result" == "BENCH FAIL"* ]] || echo "EQ_TAPS $taps $run: $result"
        status=1
    fi
done
[ $status -eq 0 ] || fail "a run of the testbench failed"

# every traced case held the model's values at the table's offset, and at no other
for case in $traced; do
    grep -q "^stage trace $case: 24 points held the model's values" "$work"/*.log || fail "$case was not traced"
done
cat "$work"/*.offsets
if grep -v -E 'matches the model at k \+ [0-9]+$' "$work"/*.offsets | grep -q .; then
    fail "a point matches the model at more than one offset or at none"
fi
echo "STAGE TRACE PASS (EQ_TAPS $taps)"
