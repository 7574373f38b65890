Closure run
===========

The first full run (runs/signoff.rst) ended SIGNOFF OPEN with rtl, drc,
clocks and electrical open. This record gives the cause and fix of each,
and the figures of the closure run that followed. The closure run is the
flow of this checkout, staged in one build folder: synthesis, floorplan,
placement and the clock tree from one call, then routing, the ECO stage,
finish and `make signoff`, each stage restarted only where its inputs
changed (flow/stage_stamps.py).

Outline
-------

The outline frozen at RTL freeze is now given to the flow as DIE_AREA and
CORE_AREA, and the pre-floorplan hook that could raise the core is gone.
The floorplan check holds the placed design to the core (2.052, 2.160) to
(341.172, 86.670) and the die 343.172 x 88.793 um, 313 rows and a die area
of at most 30,472 um2, and fails on a die widened to 350 um
(flow/tests/check_floorplan_negative.sh)::

   FAIL: die at the frozen outline (0.0 0.0 350.0 88.793)
   FAIL: die area 31077.6 um2

The RTL changed after freeze for the decision limit (specification, Phase
accumulator), and synthesis now keeps register names. The netlist of the
closure run has 5,699 flops and 15,049.4 um2 with the SRAMs (5,218.0 um2 of
standard cells by Liberty area), 53.2% of the frozen core.

Pins
----

The fe and ldpc pins are placed by flow/scripts/pins.tcl, on M5 every
0.768 um, centred between S3 and D0 (fe x = 154.764 to 181.644 um, ldpc
x = 155.148 to 181.260 um). The floorplan check holds them inside that gap,
off every SRAM and halo and at least 0.768 um apart, and fails on fe_valid
moved over D0::

   FAIL: pins on the north edge fe_valid
   FAIL: fe and ldpc pins off the srams and their halos fe_valid

Register names (rtl)
--------------------

The rtl check of the first run found 400 of 5,024 registers differing and
347 without a partner, with 1,119 RTL and 1,067 netlist registers unpaired.
The names in the synthesized netlist showed why: slang reads every unpacked
array as a memory, and synthesis ran memory_share and opt_mem_widen before
mapping, which folded the words of an array written at constant addresses
into one or two wide words. path_metric came out as [0..1][0..79], so RTL
path_metric[1][7] was netlist path_metric[0][17], and the registers fed from
such arrays (decision_low and decision_high among them) then showed as
differing. The cloned decision registers had never been merged.

The canonicalize hook (flow/scripts/synth_keep.tcl) now maps the arrays to
registers before synthesis proper, so each word keeps its own flops under
its RTL name. On a synthesis with this hook and the scan flops swapped in,
the rtl check passed its registers item::

   6097 of 6129 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles

Synthesis gave 40,820 standard cells and 5,417.8 um2 (LEF footprints), 1.2%
more than the old hook on the same RTL. Equal booth digit registers
(coefficient one[0] and negative[0]) are still merged by opt_merge, and the
check pairs them itself. The closure run's sign-off gives the figure on the
final netlist below.

Power grid (drc)
----------------

The first run drew 263 markers of M6.W.2 (maximum vertical width of M6,
0.64 um) at the M5 to M8 via stacks, whose M6 pads were as tall as the
0.8 um M8 straps. The deck also forbids an M6 width that is an even
multiple of 32 nm (M6.W.3), so the M8 straps are now 0.544 um (17 x 32 nm),
at the same 10.8 um pitch.

Electrical
----------

The 17 slew misses of the first run lay on nets of weak drivers that
detailed routing lengthened (routed parasitics, SS)::

   place3837/A   361.3 ps   AND2x2 driving 6 loads over 126.6 um
   frequency_gate ENA   341.9 ps   AO21x1 driving the clock gate 74.2 um away
   place4348/A   338.3 ps   BUFx2 driving 3 loads over 127.7 um

Repair now keeps a margin of 20% on slew and capacitance (SLEW_MARGIN and
CAP_MARGIN). With the margin, 10 pins still came out over the limit after
detailed routing (worst 362.8 ps on place5687/A). Each scan_out port is
driven by a BUFx2 of its own from the chain's last QN
(flow/scripts/scan_stitch.tcl), where seven had hung on the flop's net
beside the logic it feeds.

The nets did not grow in detailed routing. The flow's own report at the end
of global routing already had all 10 pins over the limit. In a replay of the stage at 4
threads, repair had seen two of the three nets at 225 and 203 ps and left
them alone. Each crosses S3 (x = 134.1 to
150.9 um, the full core height) with its driver on one side and some loads
on the other, and the incremental global routes that follow timing and
antenna repair detoured them to 2.4 to 3.6 times their half-perimeter.
Detailed routing then followed those routes within 7%, and extraction read
them within 11% of the global-route estimate::

   net       pins  HPWL    global route  routed    GRT slew  extracted
   net5718   16    50.2    177.8 um      170.2 um  339.9 ps  362.8 ps
   _18412_    3    33.0    119.7 um      111.4 um  372.0 ps  332.7 ps
   _02457_    7    36.5    116.8 um      108.4 um  323.4 ps  321.2 ps

A larger slew margin would not reach them, since nothing repairs slew after
the last incremental route. A hook that repaired slew once more on the last
global route was tried on the release run's tree (4 threads, global route
stage only). It cleared 16 of the 17 pins that the stage left over the
limit, but its own reroute took setup to -63.5 ps, and timing repair with
a second reroute left -44.3 ps and three new slew pins at up to 367.6 ps.
It was not kept. Keeping connected cells on one side of S3, or more M6
capacity over the SRAMs, remains to be tried.

Setup lost at the capture counter
---------------------------------

Setup came out lower than in the first run. At global routing the flow
ended at -24.0 ps (13 endpoints, clock-gate enables fed from the register
block across the die), against +8.9 ps in the first run. On the routed
database before the ECO, with extracted parasitics, two endpoints failed at
SS, both in the capture counter::

   u_capture.cap_count[14]$_SDFF_PP0_/D   -13.01 (VIOLATED)
   u_capture.cap_count[13]$_SDFF_PP0_/D    -9.54 (VIOLATED)
   u_capture.cap_count[12]$_SDFF_PP0_/D    19.24 (MET)

The launching flop is clocked at 408.6 ps and the capturing one at
353.5 ps, but 46.4 ps of that is the common path's reconvergence
pessimism, which OpenSTA gives back, so the skew against the path is
8.7 ps. An earlier reading of this record took the 55 ps difference for
skew. The cause is the data path itself, 950 ps of it, with a BUFx2
driving nine loads (123.6 ps of slew) into an RVT NAND2x2 (118.4 ps) and an
RVT AND5x1 (101.1 ps)::

   place5078/Y   (BUFx2_ASAP7_75t_L)    123.60 slew   62.90 delay
   _51645_/Y     (NAND2x2_ASAP7_75t_R)  150.75 slew  118.44 delay
   _54350_/Y     (AND5x1_ASAP7_75t_R)   113.70 slew  101.11 delay

Why placement and routing left this path slower than in the first run was
not found. The ECO stage now repairs it by Vt swap (below).

Hold
----

The tree step repaired 939 endpoints with 1,577 hold buffers and global
routing added more at its own repair; the routed database holds 2,134 hold
buffers, against 4,681 in the first run (runs/hold.rst). Hold at FF after
routing and before the ECO was -2.7 ps on two endpoints (u_search.lower[8]
and u_search.pos[0]), which the 10 ps margin did not cover. The ldpc_ready
port flop now has a hold branch of its own (U2). On the closure run's
routed database the worst setup path from ldpc_ready, to the link's data
register u_link.ldpc_data[7], has +90.3 ps at SS with extracted parasitics,
where the first review found +19.0 ps after the tree with five hold buffers
on the shared net.

ECO stage
---------

flow/scripts/eco.tcl runs on the routed database (5_3_fillcell.odb) as the
eco stage of make. It extracts in a session of its own, because
extract_parasitics in the repair session rewrote the routed wires of the
database it read. Its first version repaired by buffering and sizing
(12 cells added, 3 resized, 30 nets changed) and then routed again. That
route did not stay incremental. Its first pass reran the whole die with
hundreds of violations, and twice the router stopped on a pin without an
access point (DRT-1231) on nets that were never touched. It was stopped
after 100 minutes.

The cause lies in the routed database as the router reads it back, not in
the repair. Read back with no cell changed, fill removed and an
incremental global route, the router's first pass found 830 metal spacing
violations (446 on M1, 382 on M2, 2 on M3) in 19.9 minutes at 8 threads,
on a database that it had finished with none and that passes signoff's drc
and routing. Every one of them, on two slices of the die routed alone
(56 and 189 violations), lay on a clock net that the tree builder had
given a non-default rule of double spacing (251 nets, 119 rules), at the
pins of its BUFx12 buffers and clock gates. The pin vias and stubs of the
first route are marked as tapers there and keep the default 18 nm
spacing, but read back they are judged against the rule's 36 nm::

   Metal Spacing  srcs: net:clknet_0_u_timing_loop.loop_clk net:VSS  bbox = (153.7920, 61.5690) - (153.8280, 61.5870) on Layer M1
   Metal Spacing  srcs: net:u_capture.g_lane\[1\].lane_clk net:VSS  bbox = (159.1150, 55.6290) - (159.1520, 55.6560) on Layer M2

With the rules taken off before the route, both slices routed with no
violation. The ECO script now takes them off for its route and puts them
back after it. A buffering ECO with this change, on the closure database
at 3 threads, had 188 violations after its first pass, against 883 before,
and routed with none after its sixth pass, in 60.5 minutes::

   3 misses left after the Vt swaps: buffering and incremental route
   cells added 10, resized 0, removed 0; nets with changed or moved pins 20
   non-default rules taken off 251 nets for the route
   slow   max_slew             328.03      3     255.22      0
   slow   setup                 32.50      0      32.60      0
   fast   hold                   0.82      0       1.33      0
   nets rerouted 20, router violations 0, antenna violations 0

The stage now repairs by Vt swap first. A cell of one function and size
has the same outline and pins in RVT, LVT and SLVT (the LEF macros differ
only in their implant layers), so a swap needs no placement or routing
change. The driver of each net over the slew limit goes to SLVT. The cells
of each setup path under 25 ps at SS go one Vt faster, RVT cells first,
one at a time until the endpoint has its margin. The cells of each hold path under 2 ps at FF go one Vt
slower, the launch register first, wherever setup through them keeps its
margin. Buffering with an incremental route follows where misses are
left (ECO_ROUTE = 1, set in flow/eco.mk). On the closure run's routed database (eco.tcl of 61d123e,
from its record)::

   corner check                before  count      after  count
   slow   max_slew             362.81     10     328.03      3
   slow   setup                -13.01      2      32.50      0
   fast   hold                  -2.71      2       0.82      0
   cells moved to another Vt: 10
   3 misses left after the Vt swaps, not buffered (ECO_ROUTE is 0)

The three pins left are loads of one net (net5718), whose BUFx2 drives 16
loads and is already SLVT. The stage took 4 minutes.

Sign-off
--------

Because the ECO stage was still routing, the routed database before it was
finished (fill, final report, GDS) in a copy of the build folder and signed
off there with `signoff run signoff/smr.toml -j 8 --record`, final database
given by -D final; the own checks ran on the same copy. This is not the
make signoff of the issue's closing condition, which needs the ECO
database::

   SIGNOFF FAIL smr (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ===============================  ==========================================
Class                  First full run                   Closure run, before the ECO
=====================  ===============================  ==========================================
rtl                    open: 400 of 5,024 differ        pass: 6,097 of 6,129 proved, 0 differences
                                                        in 64 random runs
drc                    open: 263 M6.W.2 markers         pass: 258 rules, no marker beyond the stock
clocks                 open: 226.8 ps at TT, 112 pins   fail: 134.3 ps at TT on 13 pins; port skew
                                                        71.9 ps at SS on 5 of 85 port registers
electrical             open: 17 pins, worst 361.3 ps;   fail: 10 pins, worst 362.8 ps; every port
                       7 scan_out ports unbuffered      buffered
slack                  pass: +25.8 ps setup SS,         fail: -13.0 ps setup SS (2 endpoints),
                       +6.3 ps hold FF                  -2.7 ps hold FF (2 endpoints)
IR drop                0.82% (5.74 mV)                  0.91% (6.35 mV), M8 straps 0.544 um
power                  54.6 mW                          54.0 mW (40.8 mW SRAM)
placed cells           46,662, 6,439 um2                44,009, 6,264 um2
hold buffers           4,681                            2,134
excepted endpoints     16,264                           4,632
=====================  ===============================  ==========================================

Coverage (99.8% lines, 99.7% branches), mutants (29 of 30, 20 of 20),
gatesim (24 of 24), equiv, crossings (10 of 10), routing (0 router
violations), LVS, placement and the goals (22,968 fragment cycles, die
30,471 um2) pass.

Own checks on the same database (make own-checks with FLOW_WORK set to the
copy): check-floorplan-final, scan-shift, reset-sim, loop-latency,
stage-trace and handoff pass. vt-mix and fanout first failed because
checks/db_checks.mk read the main build folder whatever FLOW_WORK said ("no
database to read"); with that fixed they pass (SLVT 12.7% of 44,009 cells;
worst pipeline net 24 loads), and so do their negative tests. handoff
passes every arc within 5 ps, apb_pslverr included, since scan_out[7] now
has its own buffer. Of the negative tests, test-check-floorplan,
test-reset-sim, test-loop-latency, test-stage-trace, test-vt-mix and
test-fanout pass. test-scan-shift failed once: it expected a swapped scan
input to show after the other chain's length, which held only while every
core chain had 795 flops. With chains of 795 and 796 the input shows after
the length of the chain it now feeds; with that expectation it passes.

The run that followed these fixes signed off (runs/release.rst).
