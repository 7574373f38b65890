#!/bin/bash
set -u
work=build/sram_access
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "$1"
    echo "SRAM ACCESS FAIL"
    exit 1
}

mkdir -p $work
command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$cell_model" ] || fail "the ASAP7 clock gate model $cell_model is missing"

# signoff takes the power activity from the bench run named *workload* over the whole run, unless
# signoff/smr.toml sets [power] workload, from_ns or to_ns, which this count does not follow
if grep -Eq '^[[:space:]]*(workload|from_ns|to_ns)[[:space:]]*=' signoff/smr.toml signoff/smr.limits.toml; then
    fail "signoff/smr.toml or signoff/smr.limits.toml sets its own power workload or window"
fi

# run and files from design.json
read -r -d '' query << 'END'
import json
design = json.load(open('design.json'))
bench = design['bench']
runs = bench['plusargs']
print(next((run for run in runs if 'workload' in run), runs[0]))
print(design['clocks'][0]['period_ns'])
print(' '.join(design['files']))
print(' '.join(bench['files']))
print(bench.get('timescale') or '1ns/1ps')
END
{ read -r run; read -r period; read -r rtl; read -r bench; read -r timescale; } < <(python3 -c "$query") \
    || fail "design.json could not be read"
label="power workload"
if [ $# -gt 0 ]; then
    run="$*"
    label="run"
fi
plusargs="$run +period_ns=$period"

# build
verilator --binary --timing -j 4 -Wno-fatal --timescale $timescale \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" -Mdir $work/obj --top-module smr_tb \
    $rtl tb/models/fakeram_256x128.sv "$cell_model" $bench checks/sram_access/sram_access.sv \
    > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; fail "verilator failed ($work/build.log)"; }

# simulate
timeout 300 $work/obj/Vsmr_tb $plusargs > $work/run.log 2>&1
status=$?
result=$(grep -v -e '^- ' -e '^sram access ' $work/run.log | tail -1)
[ $status -eq 0 ] || fail "the testbench ended with exit status $status: $result ($work/run.log)"
[ "$result" = "BENCH PASS" ] || fail "the testbench did not pass: $result ($work/run.log)"

# table
awk -v label="$label" -v plusargs="$plusargs" -v period="$period" '
    function number(text) { return text ~ /^[0-9]+(\.[0-9]+)?$/ }
    function share(part, whole) { return whole > 0 ? 100 * part / whole : 0 }
    $1 == "sram" && $2 == "access" {
        if ($3 == "window" && number($4)) window = $4
        else if ($3 == "cycles" && number($4)) cycles = $4
        else if ($3 == "shared" && number($4)) shared = $4
        else if (NF == 6 && number($4) && number($5) && number($6)) { reads[$3] = $4; writes[$3] = $5; idle[$3] = $6 }
        else { print "unreadable line: " $0; bad = 1 }
    }
    END {
        split("s0 s1 s2 s3 s4 d0 d1", names, " ")
        if (window == "") { print "the window end is missing"; bad = 1 }
        if (cycles == "") { print "the cycle count is missing"; bad = 1 }
        if (shared == "") { print "the count of shared cycles is missing"; bad = 1 }
        for (i = 1; i <= 7; i++) if (!(names[i] in reads)) { print "the counts of " names[i] " are missing"; bad = 1 }
        if (bad) exit 1

        # rising edges of core_clk from 0 ns to the end of the run, the first at half a period
        edges = window >= period / 2 ? int(window / period - 0.5 + 1e-6) + 1 : 0
        if (cycles != edges) { printf "%d cycles counted, but the window holds %d rising edges\n", cycles, edges; bad = 1 }
        if (shared > cycles) { printf "%d shared cycles, more than the %d of the window\n", shared, cycles; bad = 1 }

        printf "%s %s, window 0 to %.3f ns (the whole run, as signoff counts workload_ns)\n\n", label, plusargs, window
        printf "%-5s %10s %10s %10s %10s %9s\n", "sram", "reads", "writes", "idle", "cycles", "access %"
        for (i = 1; i <= 7; i++) {
            name = names[i]
            sum = reads[name] + writes[name] + idle[name]
            if (sum != cycles) { printf "%s: reads, writes and idle add up to %d, not %d\n", name, sum, cycles; bad = 1 }
            printf "%-5s %10d %10d %10d %10d %9.1f\n", name, reads[name], writes[name], idle[name], sum, share(reads[name] + writes[name], sum)
            total_reads += reads[name]; total_writes += writes[name]; total_idle += idle[name]
        }
        total = total_reads + total_writes + total_idle
        printf "%-5s %10d %10d %10d %10d %9.1f\n\n", "total", total_reads, total_writes, total_idle, total, share(total_reads + total_writes, total)
        printf "cycles with two or more SRAMs accessed: %d of %d (%.1f%%)\n", shared, cycles, share(shared, cycles)
        if (bad) exit 1
    }
' $work/run.log || fail "the counts are missing or do not add up ($work/run.log)"
echo "SRAM ACCESS PASS"
