Release 1.0 run
===============

Release 1.0 is commit 991bddb. Its release run is one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit into an empty
build folder, at 8 threads (FLOW_CORES = 8), in a bare environment (env -i
with PATH, FLOW_HOME, TERM and an empty HOME). It ended SIGNOFF PASS, and
every own check and negative test passed. runs/signoff.csv and
runs/layout.png are recorded from this run.

Stage times (elapsed, minutes)::

   1_2_yosys              3.6    3_3_place_gp           4.7    5_1_grt              23.0
   2_1_floorplan          1.2    3_4_place_resized      2.4    5_2_route           111.6
   2_2 to 2_4 floorplan   1.1    3_5_place_dp           2.3    5_3_fillcell          0.4
   3_1_place_gp_skip_io   1.1    4_1_cts                6.6    5_4_eco              37.0
   6_1_fill               0.3    6_report               5.3    signoff run          23.5
   own checks            42

The whole run took 4 h 28 min.

Detailed routing ended with no violation after its sixth pass (peak
18.5 GB). The run reproduced the earlier steps below stage by stage: 1,507
hold buffers at the tree, and the same ECO figures.

ECO stage
---------

The stage read the routed database with extracted parasitics, moved eight
cells to another Vt and then buffered the one hold miss left::

   corner check                before  count      after  count
   slow   max_slew             328.16     12     303.36      0   Vt swaps
   slow   setup                  2.94      0      30.63      0
   slow   hold                  -2.96      1      18.99      0
   fast   hold                 -13.22      2      -4.64      1
   cells added 11, resized 0, removed 0; nets with changed or moved pins 22
   non-default rules taken off 251 nets for the route
   slow   max_slew             303.36      0     266.19      0   buffering and route
   slow   setup                 30.63      0      30.70      0
   fast   hold                  -4.64      1       4.04      0
   nets rerouted 22, router violations 0, antenna violations 0
   run time 37.0 min, peak memory 18.6 GB

The Vt swaps took two slew drivers (place5021, place4918) to SLVT, two
cells of the capture counter's setup path (_54350_ AND5x1, _71189_ INVx1)
from RVT to LVT, and four launch flops of short hold paths from LVT to RVT.

Sign-off
--------

::

   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   +30.7 ps   u_capture.cap_count[2] QN to cap_count[14] D
   hold/func/FF     +4.0 ps   u_branch_metric.difference_over[16] QN to g_target[21].value[7] SI (shift the same)
   port_skew/SS     32.2 ps   of 50, 0 of 85 core_clk port registers over
   clock slew/TT    30.5 ps   of 60, 0 of 5,699 pins over
   slew/SS         266.2 ps   of 320, 0 pins over (_51621_/B)
   fanout/SS          24      of 24 (_53028_/Y)
   ir              0.95% VSS (6.63 mV), 0.84% VDD (5.89 mV)
   power           53.9 mW at TT on the workload, 40.8 mW of it in the SRAMs
   placed cells    43,999, 6,272.2 um2, 2,138 hold buffers
   endpoints       30,851 timed, 4,632 excepted by 11 exceptions

The lock check passed (2 of 2 items). The rtl check proved 6,097 of 6,129
registers, 69 of 69 outputs and 973 of 973 macro inputs, and left 32 of
18,609 compare points (u_branch_metric.square among them) to 20,000 random
cycles, with no difference in 64 runs. drc ran 258 rules on 63 of the
die's 315 windows, with 22,883 markers in 19 rules that stock blocks break
too. The mutant that survives is the constant bit of
u_equalizer.pair_carry (tb/README.rst).

Own checks
----------

make own-checks, in the same run::

   check-floorplan-final: PASS        test-check-floorplan: PASS
   scan-shift: PASS                   test-scan-shift: PASS
   reset-sim: PASS                    test-reset-sim: PASS
   loop-latency: PASS                 test-loop-latency: PASS
   stage-trace: PASS                  test-stage-trace: PASS
   vt-mix: PASS                       test-vt-mix: PASS
   fanout: PASS                       test-fanout: PASS
   handoff: PASS

The handoff check read the abstract back in OpenROAD (177 pins), the GDS in
KLayout (177 pins labelled on their shapes) and each Liberty view in
OpenSTA, and compared its port timing with the block's at the same corner
(runs/handoff.rst gives the method)::

   liberty SS: PASS, 656 arcs within 5.0 ps of the block
   liberty FF: PASS, 656 arcs within 5.0 ps of the block

Its negative runs failed as they should: the FF view against the SS block
timing (429 of 656 arcs), the view without the block's derates (352 of
656), the abstract with fe_valid moved into the die (2 faults) and the GDS
against that abstract (1 fault).

Earlier steps
-------------

Before the release run, release 1.0 was built in steps, each a `make
signoff` from a clean checkout at 8 threads.

1. Commit 61d123e into an empty build folder: synthesis to GDS, with the
   ECO stage repairing by Vt swap alone, then `signoff run --record` and
   the own checks.
2. Commit 1ec7b11, whose ECO stage also buffers and routes, into a copy of
   that build folder. Synthesis, floorplan, placement, clock tree and
   routing were kept by flow/stage_stamps.py, because their inputs had the
   same content. The ECO stage, finish, sign-off and the own checks ran
   again. Sign-off passed, but the handoff check failed, because in the
   run's bare environment make called the GDS reader without a Python
   interpreter (PYTHON_EXE unset) and the script has no execute bit.
3. Commit 991bddb, which gives that call a default interpreter, in the
   same folder. Every flow stage was kept. The machine stopped during its
   sign-off run, so this step has no result.

Stage times of the first step (elapsed, seconds)::

   1_2_yosys            158    3_3_place_gp     226    5_1_grt     1311
   2_1_floorplan         66    3_4_place_resized 113   5_2_route   4916
   3_1_place_gp_skip_io  50    3_5_place_dp     110    6_report     275
   4_1_cts              274    5_3_fillcell      18

Detailed routing ended with no violation after its stubborn-tiles passes
(peak 18.5 GB).

First step: Vt swaps only
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage read the routed database with extracted parasitics and moved
four cells to another Vt in 1.5 minutes::

   corner check                before  count      after  count
   slow   max_slew             328.16     12     303.36      0
   slow   setup                  2.94      0       2.94      0
   slow   hold                  -2.96      1      18.99      0
   fast   hold                 -13.22      2      -4.64      1

Its setup margin of 25 ps was read as zero (find_timing_paths takes
-slack_max in ps, and the script converted it to seconds first), so setup
kept +2.9 ps. The hold miss left is u_search.mark[14] QN to
u_reverse_reader.arrival_select[2] SI, a scan path with no cell between
the flops, whose launch flop the stage had already moved to RVT.

Sign-off ended::

   SIGNOFF FAIL smr (not signed off): 24 passed; failed: slack, clocks, electrical

Clock slew, port skew, slew and setup passed, and failed only because the
pending rows for them were still in signoff/pending ("nothing fails under
the pending row"). The one real miss was hold, -4.6 ps at FF in both modes
on that scan path.

Second step: buffering ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the margins read in ps, the Vt swaps took setup from +2.9 to +30.6 ps
with two steps toward SLVT, and left the same hold miss. The stage then
buffered it, took the non-default rules off the 251 clock nets for the
route, routed the 22 changed nets and put the rules back. It took
27.3 minutes (peak 18.7 GB), and the router ended with no violation::

   corner check                before  count      after  count
   slow   max_slew             303.36      0     266.19      0
   slow   setup                 30.63      0      30.70      0
   slow   hold                  18.99      0      19.00      0
   fast   max_slew             252.77      0     199.35      0
   fast   hold                  -4.64      1       4.04      0
   cells added 11, resized 0, removed 0; nets with changed or moved pins 22
   nets rerouted 22, router violations 0, antenna violations 0

Eight cells changed Vt in all (two slew drivers to SLVT, two cells of
setup paths one Vt faster, four launch flops of short
hold paths to RVT). Sign-off ended::

   SIGNOFF PASS smr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a checkout without the locked
limits beside it; `signoff lock` passes in the working checkout. Figures
(runs/signoff.csv was recorded from this run until the release run)::

   setup/func/SS   +30.7 ps   u_capture.cap_count[2] QN to cap_count[14] D
   hold/func/FF     +4.0 ps   u_branch_metric.difference_over[16] QN to g_target[21].value[7] SI
   port_skew/SS     32.2 ps   of 50, 85 core_clk port registers
   clock slew/TT    30.5 ps   of 60, no pin over
   slew/SS         266.2 ps   of 320, no pin over
   ir              0.95% VSS (6.63 mV), 0.84% VDD (5.89 mV)
   power           53.9 mW, 40.8 mW of it in the SRAMs
   placed cells    43,999, 6,272.2 um2, 2,138 hold buffers

The rtl check proved 6,097 of 6,129 registers and left 32 compare points
to 20,000 random cycles, with no difference in 64 runs. drc ran 258 rules
on 63 of the die's 315 windows, with 22,883 markers in 19 rules that stock
blocks break too.

In the second step every own check passed except handoff, whose LEF
read-back (177 pins) and Liberty comparison (656 arcs within 5 ps at SS
and at FF) passed, and whose GDS read-back could not run::

   /bin/bash: line 4: tools/handoff_gds.py: Permission denied

Clock tree on the routed database
---------------------------------

make clock-report-final on the release run's final database (extracted
parasitics, rising arrivals at register clock pins, ps)::

   corner  core_clk min / mean / max   spread   SRAMs from the mean
   SS      330.4 / 385.2 / 465.0       134.7    -43.6 (S4) to +23.3 (D0)
   TT      245.8 / 287.5 / 348.5       102.6    -32.8 to +15.9
   FF      197.2 / 232.0 / 282.0        84.7    -27.7 to +11.2

apb_clk spreads 3.8 ps at SS (mean 147.0 ps). Clock pin slew at TT is
43.4 ps at worst (signoff clocks: 30.5 ps at the register clock pins),
against 226.8 ps in the first run and 134.3 ps in the closure run. Port
skew at SS is 32.2 ps on the 85 core_clk port registers (signoff clocks,
limit 50 ps, closure run 71.9 ps). At SS seven single-sink SRAM clock nets
read 63.9 to 64.7 ps, which the 60 ps limit at TT does not reach. The
register spread at SS grew from 81.7 ps after the tree (placement
estimates) to 134.7 ps once routed and extracted. The tree is still the
builder's and not the plan's trunk.

make clock-report-final, run after make signoff in the same build folder,
called the flow's finish target again before its report. That target merges
the GDS on every call, since it depends on a target that is always out of
date; fill and the final report were not run again. An earlier version of
this record said that they were, from the flow's table of elapsed times,
which lists every stage log in the folder, old ones included. The figures
above are from the same database that the sign-off run read. The finish
stage is now kept without calling the flow where its inputs are unchanged
(flow/flow.mk).

Release 1.1 run
---------------

Release 1.1 is commit 08cbf7f. Its release run is one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, in a folder
where signoff finds the locked limits, into an empty build folder, at 8
threads (FLOW_CORES = 8), in a bare environment (env -i with PATH,
FLOW_HOME, TERM and an empty HOME). It started at 05:38 and its signoff run
ended at 08:22::

   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   lock            3 of 3 items passed
   setup/func/SS   +31.7 ps   u_regs.rb_addr[1] QN to u_branch_metric.rb_rdata[4] D
   hold/func/FF     +4.2 ps   scan_in[2] to u_search.window[20][1] SI (shift the same)
   port_skew/SS     14.3 ps   of 50, 0 of 85 core_clk port registers over (port_skew_ns 22.1 ps, shift at FF, of 500)
   clock slew/TT    25.4 ps   of 60, 0 of 5,699 pins over
   clock skew       40.4 ps   (clock_skew_ns)
   slew/SS         251.3 ps   of 320, 0 pins over (u_branch_metric.u_prediction_gate.u_icg/ENA)
   fanout/SS          24      of 24 (_53028_/Y)
   ir              0.80% VDD (5.62 mV), 0.70% VSS (4.88 mV)
   power           53.37 mW at TT on the workload, clock network 3.29 mW, SRAMs 40.76 mW
   placed cells    42,976, 6,196.7 um2, 797 hold buffers, wire 333,569 um
   endpoints       30,881 timed, 4,640 excepted by 11 exceptions

runs/signoff.csv and runs/layout.png are recorded from this run. Every
figure of its report equals that of the candidate run below except the
RTL simulation's run time, and so do the ECO stage's figures, since the
flow's and sign-off's inputs are the same; the commits between 73add11 and
08cbf7f change documents only.

Stage times (elapsed, minutes)::

   1_2_yosys              3.0    3_3_place_gp           5.2    5_1_grt              15.0
   2_1_floorplan          1.3    3_4_place_resized      2.4    5_2_route            56.0
   2_2 to 2_4 floorplan   1.5    3_5_place_dp           2.1    5_3_fillcell          0.5
   3_1_place_gp_skip_io   1.5    4_1_cts               14.7    5_4_eco              33.7
   6_1_fill               0.5    6_report               4.8    signoff run          20

Detailed routing ended with no violation after its sixth pass (peak
9.3 GB). Hold repair inserted 610 buffers at the tree step and 184 at
global routing, and global routing dropped no rule. The ECO stage routed
with all 665 clock rules in force::

   corner check                before  count      after  count
   slow   max_slew             264.89      0     251.32      0
   slow   setup                 17.82      0      31.71      0
   fast   hold                  -5.04      3       3.92      0
   cells added 11, resized 0, removed 0; nets with changed or moved pins 21
   nets rerouted 21, router violations 0, antenna violations 0
   run time 33.7 min, peak memory 10.7 GB

The run ended with status 0 at 08:58, 3 h 20 min after it started. make
own-checks, in the same run::

   check-floorplan-final: PASS        test-check-floorplan: PASS
   scan-shift: PASS                   test-scan-shift: PASS
   reset-sim: PASS                    test-reset-sim: PASS
   loop-latency: PASS                 test-loop-latency: PASS
   stage-trace: PASS                  test-stage-trace: PASS
   vt-mix: PASS                       test-vt-mix: PASS
   fanout: PASS                       test-fanout: PASS
   handoff: PASS

check-floorplan-final found every stage kept (synth, floorplan, place,
cts, route, eco, finish) and called the flow for none. The handoff check
read the abstract back (177 pins), the GDS (177 pins labelled on their
shapes) and each Liberty view against the block's port timing (656 arcs
within 5.0 ps at SS and at FF). Its negative runs failed as they should:
the FF view against the SS block timing (426 of 656 arcs), the view
without the block's derates (352 of 656), the abstract with fe_valid moved
into the die (2 faults) and the GDS against that abstract (1 fault). The
Vt mix is 12.8% SLVT of 42,976 cells, the worst pipeline net has 24 loads
(net4241), and the scan shift check passed on eight chains of 5,699 flops.

After make signoff, in the same build folder, make clock-report-final,
make clock-power, make hold-change and make layout-png found every stage
kept ("route kept", "eco kept", "finish kept") and called the flow for
none. Their figures equal the candidate run's (runs/clock_tree.rst,
runs/hold.rst).

Release 1.1 candidate run
-------------------------

One `make signoff SIGNOFF_FLAGS=--record` of commit 73add11 from a clean
checkout into an empty build folder, at 8 threads, in a bare environment
(env -i with PATH, FLOW_HOME, TERM and an empty HOME), reached the end of
its signoff run 2 h 48 min after it started::

   SIGNOFF PASS smr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/SS          +31.7 ps
   hold/FF            +4.2 ps
   power             53.37 mW on the workload, clock network 3.29 mW, SRAMs 40.76 mW
   clock skew        40.4 ps, port skew 22.1 ps, clock slew 25.4 ps at TT
   placed cells      42,976, cell area 6,196.7 um2, wire 333,569 um

The lock check was not applicable, because the checkout lay in a scratch
folder where signoff finds no locked limits, so this run is not the release
run, and its runs/signoff.csv was not kept. Every own check and negative
test passed after it, and make signoff ended with status 0, 3 h 31 min
after it started.

Stage times (elapsed, minutes): CTS 14, global route 14, detailed route
50 (no violation after the sixth pass, peak 9.4 GB), ECO stage 40.5, and
the signoff run 23. Global routing dropped no rule.

The ECO stage routed with all 665 clock rules in force::

   corner check                before  count      after  count
   slow   setup                 17.82      0      31.71      0
   fast   hold                  -5.04      3       3.92      0
   cells added 11, resized 0, removed 0; nets with changed or moved pins 21
   nets rerouted 21, router violations 0, antenna violations 0

It moved three cells toward SLVT for setup and one toward RVT for hold, and
buffered the three hold misses left (3 hold buffers, 8 slew buffers).

After the signoff run, the own check check-floorplan-final, whose target
depends on the finish stage, found every stage kept and called the flow
for none::

   stage_stamps: finish kept (14 files)
   finish kept

Release 1.2 first release run (not released)
--------------------------------------------

The first release run of release 1.2 was one `make signoff
SIGNOFF_FLAGS=--record` of commit 0610192 from a clean checkout beside the
locked limits into an empty build folder, at 8 threads (FLOW_CORES = 8), in
a bare environment (env -i with PATH, FLOW_HOME, TERM and an empty HOME). It
holds the SRAM clock gates (4f18f82), the sized leaf clock buffers (25154da)
and the ECO stage's routed trim (0610192). It started at 19:21 and ended at
23:01 (3 h 40 min) with SIGNOFF FAIL on one check::

   SIGNOFF FAIL smr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail hold/func/FF: -0.003319 ns (at least 0), scan_in[1] to u_regs.access_rdata[13]$_DFF_P_/SI;
        1 of 12415 endpoints miss (hold/shift/FF the same)
   setup/func/SS   +24.5 ps
   power           34.14 mW at TT on the workload, clock network 2.54 mW, SRAMs 22.20 mW
   placed cells    42,487, 6,050.0 um2, wire 349,935 um
   clock skew      44.8 ps (clock_skew_ns), clock slew 32.0 ps, port skew 27.8 ps
   ir              0.59% (4.16 mV)

Every own check and negative test passed in the same run. runs/signoff.csv
and runs/layout.png were not taken from it, since sign-off failed.

Stage ends (wall clock)::

   synthesis 19:24   floorplan 19:27   placement 19:37   tree 19:51
   global route 20:29   detailed route 21:27   ECO stage 22:03   signoff run to 22:38

The tree step inserted 577 hold buffers and global routing 141 (718 in the
final database, read by instance name). Global routing reported GRT-0273
(a rule disabled to reduce congestion) for one gate net; the final
database holds the same clock rules as the tree step's, and two clock nets
have had none since the tree step (make clock-report-final, level delay
227 of 228, and the net behind repair_design's repeater wire5981, which
stands on the root net 90 um from the west edge).

The ECO stage's trim found clock_tap_c2 15.3, c4 13.9 and c0 13.4 ps before
the latest channel, padded each with one BUFx2, and gave channel means of
381.7 to 395.6 ps on placement estimates for the new nets. Its figures::

   corner check                before  count      after  count
   slow   setup                 33.16      0      24.51      0
   slow   hold                   5.24      0       4.46      0
   fast   hold                   0.21      0      -5.79      3
   cells added 7, resized 2, removed 0; nets with changed or moved pins 22
   nets rerouted 22, router violations 0, antenna violations 0
   run time 35.1 min, peak memory 10.8 GB

The "before" figures are taken after the trim, on estimates for the pads'
nets, and the stage repaired hold up to the 0.21 ps it found. Once the
pads were routed and the database extracted again, the trimmed channels
had moved further: a second look at the same database found clock_tap_c0
now the latest channel and clock_tap_c1 18.3 ps before it. Hold at FF fell
by 6.0 ps to -5.79 ps on three scan-input endpoints, and the stage, which
made one round, left them. sign-off read -3.3 ps on one of them.

make clock-report-final on this run's final database::

   corner  core_clk min / mean / max   spread   SRAM lead
   SS      370.1 / 390.3 / 418.4       48.3     113.5-120.9
   TT      283.0 / 296.4 / 316.4       33.4      77.0-85.1
   FF      230.1 / 242.3 / 263.8       33.7      55.1-63.5

make clock-power::

   part                   group        count   internal  switching    leakage   total mW
   tree buffers           clock         1404     1.0842     0.8607     0.0048     1.9497
   clock gates            clock          129     0.0619     0.0078     0.0000     0.0698
   sram chains            clock            7     0.0072     0.0000     0.0001     0.0072
   register clock pins    clock         5699     0.0000     0.5119     0.0000     0.5119
   sram clock pins        clock            7     0.0000     0.0013     0.0000     0.0013
   clock network          clock         1540     1.1533     1.3817     0.0048     2.5398
   register clock pins    sequential    5699     2.5128     0.0000     0.0000     2.5128
   sram clock pins        macro            7     0.2804     0.0000     0.0000     0.2804

The builder's 841 buffers, with the leaves sized, draw 1.763 mW (make
power-split's instance figures summed by name; 2.590 mW in the candidate
of 4f18f82, all BUFx12). make power-split gives the seven SRAMs 1.1965 mW
of their own, as in that candidate.

Release 1.2 candidate: second ECO round
---------------------------------------

Commit 2ca0400 runs the ECO stage in two rounds (flow/eco.mk): the first,
with the trim, as before; the second, without it, repairs on a fresh
extraction what the first round's route left, with a hold floor of
ECO_HOLD_MARGIN (2 ps). The first round of 2ca0400 runs the same code as
0610192's single round, so its result was taken from the first release
run: a copy of that run's build folder with the ECO result renamed as the
first round's, the second round run by hand with the arguments of
flow/eco.mk at 8 threads, its stage recorded, and `make signoff` run in
that folder. The second round::

   clock trim: off; channels before the latest (clock_tap_c0): c1 18.3,
      c7 15.8, c6 13.6, c3 12.3, c5 10.0, c2 6.7, c4 4.9 ps
   corner check                before  count      after  count
   slow   setup                 24.51      0      27.76      0
   slow   hold                   4.46      0       4.46      0
   fast   hold                  -3.87      1       2.33      0
   cells added 3, resized 0, removed 0; nets with changed or moved pins 6
   nets rerouted 6, router violations 0, antenna violations 0
   run time 34.8 min, peak memory 10.7 GB

It moved one cell toward SLVT for setup. signoff passed 28 checks and
failed only its record check, whose runs/signoff.csv is release 1.1's::

   SIGNOFF FAIL smr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   setup +27.8 ps at SS, hold +2.6 ps at FF
   power 34.139 mW, clock_power_mw 2.540 mW, macro_power_mw 22.196 mW
   placed cells 42,490, 6,050.2 um2, wire 349,936 um, 721 hold buffers
   clock skew 44.8 ps, clock slew 32.0 ps, port skew 27.8 ps, IR drop 0.59%

This is a candidate, not a release run: a release run of 2ca0400 from a
clean checkout should repeat the first release run's stages up to the ECO
stage and these figures after it, since the flow repeats at a fixed thread
count, but that has not been run.

Sign-off runs of the decision alignment
---------------------------------------

The RTL of commit cdb826c aligns the decisions with the equalizer's main
tap (runs/alignment.rst). Each run below is one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout beside the locked limits into
an empty build folder, at 8 threads, in a bare environment (env -i with
PATH, FLOW_HOME, TERM and an empty HOME).

The run of 913f5a2 ended SIGNOFF FAIL with 27 checks passing. electrical
failed on one pin in both modes and at every corner: place4599/A at
365.3 ps at SS against 320, at the far end of cap_sram_wdata[92], whose
inverter stands 104.5 um away. Both ECO rounds read the miss, moved the
driver to SLVT and ran repair_design, which judges the wire by its estimate
and left it. Commit ec2b8cd makes the ECO stage put a buffer halfway to
each load still over the limit on the extracted wire. Its stages up to
routing have the inputs of 913f5a2 and gave the same databases.

The run of ec2b8cd started at 09:38 and its signoff run ended at 11:14::

   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   lock            3 of 3 items passed
   setup/SS        +29.1 ps (func)
   hold/FF          +0.9 ps (func and shift)
   port skew       24.7 ps (port_skew_ns), clock skew 47.9 ps, clock slew 33.1 ps
   electrical      19 of 19 items, no pin over the slew limit
   ir              0.64% (4.49 mV)
   power           34.19 mW on the workload, clock network 2.49 mW, SRAMs 22.20 mW
   placed cells    43,106, 6,125.8 um2, wire 343,878 um, 0 router violations
   synth cells     40,856 (size, limit 75,000)
   mutants         96.7% of 30, 95.0% of 20 in control; coverage 99.8% lines, 99.7% branches

Hold repair inserted 638 buffers at the tree step and 132 at global
routing. The ECO stage's first round trimmed six clock taps (one or two
BUFx2 each), and its repair added 25 cells, among them the slew buffer::

   slew buffer eco_slew_0 on cap_sram_wdata[92] at 109.4 67.9 um for place4599/A
   corner check                before  count      after  count
   slow   max_slew             349.47      1     296.85      0
   slow   setup                 30.44      0      19.86      0
   fast   hold                  -3.27      4      -6.83     13
   nets rerouted 58, router violations 0, antenna violations 0

The second round, on a fresh extraction, took hold from -8.54 ps on 12
endpoints to +2.31 ps and setup to +29.11 ps with 4 cells and 8 rerouted
nets. make own-checks, in the same run::

   check-floorplan-final: PASS        test-check-floorplan: PASS
   scan-shift: PASS                   test-scan-shift: PASS
   reset-sim: PASS                    test-reset-sim: PASS
   loop-latency: PASS                 test-loop-latency: PASS
   stage-trace: PASS                  test-stage-trace: PASS
   sram-reset: PASS                   test-sram-reset: PASS
   vt-mix: PASS                       test-vt-mix: PASS
   fanout: PASS                       test-fanout: PASS
   handoff: FAIL

The handoff check read the abstract (177 pins) and the GDS (177 pins
labelled) back, and its negative runs failed as they should, but each
Liberty view times scan_out[6]'s late clock-to-output early by more than
the 5 ps bar::

   {scan_out[6]} late rise core_clk: Liberty 567.95, block 573.73
   {scan_out[6]} late fall core_clk: Liberty 560.10, block 565.98
   {scan_out[6]} late rise core_clk: Liberty 342.48, block 350.32   (FF)
   {scan_out[6]} late fall core_clk: Liberty 340.46, block 348.64   (FF)

scan_out_buffer_6 stands beside the chain's last flop, about 86 um from the
pin, and its wire adds 24.9 ps at SS. The miss is listed in signoff/pending
and stays open. A copy of the run of 913f5a2's build folder, given the ECO
stage of ec2b8cd, gave the same final netlist and the same figures.
make signoff ended with status 2, at 11:30, because of the handoff check.

Sign-off run of the port buffers
--------------------------------

Commit 02276d8 places each output port's buffer at its pin: after the scan
stitch, the place stage's hook moves the buffer of every output port that a
buffer drives to the point of the core edge nearest its pin, and the
detailed placer legalizes it there (flow/scripts/scan_stitch.tcl). Its
synthesis and floorplan have the inputs of ec2b8cd. The run is one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout beside the locked
limits into an empty build folder, at 8 threads, in a bare environment (env
-i with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and an empty HOME). It
started at 15:10 and make signoff ended with status 0 after 1 h 56 min.

The place stage moved 76 output buffers, the scan_out buffers by 21.4 to
83.2 um; the constant output apb_prdata[30] keeps its tie cell. The
detailed placer displaced no cell by more than 10.6 um. On the final
database every output port's buffer stands within 4.2 um of its pin::

   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   lock            3 of 3 items passed
   setup/SS        +29.2 ps (func; u_core_reset_sync.pin_sampled[1] to u_search.u_result_gate ENA)
   hold/FF          +2.1 ps (func and shift; u_branch_metric.difference[22][2] to
                   u_branch_metric.g_whitened[3].value[8] SI)
   port skew       19.1 ps at SS on 85 core_clk port registers; 30.2 ps worst (shift, SS, limit 500)
   clock           skew 56.6 ps, slew 35.4 ps at TT
   electrical      19 of 19 items, no pin over the slew limit, worst 253.3 ps at SS
   ir              0.57% (3.97 mV) on VDD, 0.53% (3.68 mV) on VSS
   power           34.17 mW on the workload, clock network 2.48 mW, SRAMs 22.20 mW
   placed cells    42,892, 6,112.6 um2, wire 337,694 um, 0 router violations
   synth cells     40,856 (size, limit 75,000)
   mutants         96.7% of 30, 95.0% of 20 in control; coverage 99.8% lines, 99.7% branches

Hold repair inserted 629 buffers at the tree step and 231 at global
routing. Global routing ended with no overflow and setup at +4.3 ps on its
estimates. The ECO stage's first round padded four clock taps with one
BUFx2 each (c2, c4, c6 and c7, 12.3 to 17.9 ps early), moved 13 cells to
another Vt and added 18 cells::

   corner check                before  count      after  count
   slow   setup                 25.63      0      29.18      0
   slow   hold                   2.70      0       8.13      0
   fast   hold                 -10.62      6      -0.65      2
   nets rerouted 70, router violations 0, antenna violations 0

The second round, on a fresh extraction, read hold at +1.73 ps, moved two
flops to RVT for +2.10 ps and kept placement and wires. make
clock-report-final on the final database: core_clk register spread 58.5 ps
at SS, 49.3 ps at TT and 50.0 ps at FF; the SRAMs are clocked 98.1 to
125.2 ps ahead of the register mean at SS; clock pin slew 35.4 ps at TT.
make own-checks, in the same run::

   check-floorplan-final: PASS        test-check-floorplan: PASS
   scan-shift: PASS                   test-scan-shift: PASS
   reset-sim: PASS                    test-reset-sim: PASS
   loop-latency: PASS                 test-loop-latency: PASS
   stage-trace: PASS                  test-stage-trace: PASS
   sram-reset: PASS                   test-sram-reset: PASS
   vt-mix: PASS                       test-vt-mix: PASS
   fanout: PASS                       test-fanout: PASS
   handoff: PASS

All 656 Liberty arcs of each view are within 5 ps of the block's own
timing. The worst late output arcs read 0.57 ps early at SS
(ldpc_data[24]) and 0.56 ps early at FF; scan_out[6]'s late arcs read 0.27
and 0.24 ps early at SS, against 5.8 ps in the run of ec2b8cd::

   group        check   arcs  Liberty (ps)        block (ps)          worst (ps)  at
   apb output   late      68     250.9 to    286.8     251.2 to    287.2      -0.48  apb_prdata[18]
   ldpc output  late      68     509.8 to    550.5     510.1 to    550.8      -0.57  ldpc_data[24]
   scan output  late      16     279.3 to    601.0     279.6 to    601.4      -0.33  scan_out[1]
   liberty SS: PASS, 656 arcs within 5.0 ps of the block
   liberty FF: PASS, 656 arcs within 5.0 ps of the block

runs/signoff.csv and runs/layout.png come from this run; make layout-png
and make clock-report-final ran afterwards on its build folder and called
the flow for no stage.

Commit ab28248 rewords the comment of the place stage's hook and changes
documents and records only. One more `make signoff SIGNOFF_FLAGS=--record`
of it, from a clean checkout into an empty build folder at 8 threads in the
same bare environment, started at 17:41. Its 4_cts.odb, 6_final.odb and
6_final.v have the same SHA-1 as those of the run of 02276d8, signoff
printed the same SIGNOFF PASS line and the same figures, its runs/signoff.csv
is the same, and every own check and negative test passed; make signoff
ended with status 0 after 2 h 18 min.
