#!/bin/bash
set -u
name=$1
root=$2
work=build/sram_reset/$name
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=("+test=reset_core" "+test=reset_pulses")

fail() {
    echo "SRAM RESET FAIL: $1"
    exit 1
}

mkdir -p $work
command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$cell_model" ] || fail "the ASAP7 clock gate model $cell_model is missing"

# files and period from design.json
read -r -d '' query << 'END'
import json
import sys
design = json.load(open('design.json'))
bench = design['bench']
print(design['clocks'][0]['period_ns'])
print(' '.join(sys.argv[1] + '/' + file for file in design['files']))
print(' '.join(bench['files']))
print(bench.get('timescale') or '1ns/1ps')
END
{ read -r period; read -r rtl; read -r bench; read -r timescale; } < <(python3 -c "$query" "$root") \
    || fail "design.json could not be read"
for file in $rtl; do
    [ -f "$file" ] || fail "$file is missing"
done

# build
verilator --binary --timing -j 4 -Wno-fatal --timescale $timescale \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" -Mdir $work/obj --top-module smr_tb \
    $rtl tb/models/fakeram_256x128.sv "$cell_model" $bench checks/sram_access/sram_reset.sv \
    > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; fail "verilator failed ($work/build.log)"; }

# simulate and count
reasons=()
for run in "${runs[@]}"; do
    log=$work/${run#+test=}.log
    timeout 300 $work/obj/Vsmr_tb $run +period_ns=$period > $log 2>&1
    status=$?
    result=$(grep -v -e '^- ' -e '^sram reset ' $log | tail -1)
    if [ $status -ne 0 ]; then
        reasons+=("$run: the testbench ended with exit status $status ($log)")
        echo "$run: $result"
        continue
    fi
    if [ "$result" != "BENCH PASS" ]; then
        reasons+=("$run: the testbench did not pass ($log)")
        echo "$run: $result"
        continue
    fi

    counts=$(awk '
        function number(text) { return text ~ /^[0-9]+$/ }
        $1 == "sram" && $2 == "reset" {
            if (NF == 4 && ($3 == "entries" || $3 == "first" || $3 == "late") && number($4)) count[$3] = $4
            else { print "unreadable line: " $0; bad = 1 }
        }
        END {
            if (!("entries" in count)) { print "the count of reset entries is missing"; bad = 1 }
            if (!("first" in count)) { print "the count of first-cycle accesses is missing"; bad = 1 }
            if (!("late" in count)) { print "the count of later accesses is missing"; bad = 1 }
            if (bad) exit 1
            print count["entries"], count["first"], count["late"]
        }
    ' $log)
    if [ $? -ne 0 ]; then
        reasons+=("$run: $(echo "$counts" | head -1) ($log)")
        echo "$run: $result, counts not read"
        continue
    fi
    read -r entries first late <<< "$counts"
    echo "$run: $result, $entries reset entries, $first accesses in the first cycle, $late later in a reset"

    [ "$entries" -gt 0 ] || reasons+=("$run: no core reset after power-up")
    if [ "$late" -eq 1 ]; then
        reasons+=("$run: 1 SRAM access later in a core reset")
    elif [ "$late" -gt 1 ]; then
        reasons+=("$run: $late SRAM accesses later in a core reset")
    fi
done

if [ ${#reasons[@]} -gt 0 ]; then
    reason=$(printf '%s, ' "${reasons[@]}")
    fail "${reason%, }"
fi
echo "SRAM RESET PASS"
