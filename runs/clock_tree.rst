Clock tree
==========

The clock tree step runs in three hooks around the tree builder
(flow/scripts/clock_tree_pre.tcl and clock_tree_post.tcl). Before the tree
is built, clock wires are estimated on M5 and the seven SRAM clock pins are
taken off core_clk. After it, each SRAM gets a buffer of its own, the SDC is
read again so that the port budgets follow the tree, and setup and hold are
repaired at both corners with a hold margin of 20 ps.

Builder's structure
-------------------

Most registers sit behind the 116 clock gates. The tree builder therefore
splits core_clk into a tree that reaches the 115 gates on core_clk and a
small tree for the 139 ungated registers, and builds a tree below each
gated clock (431 sinks on the survivor clock, 240 on the search window,
most others under 60)::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 115 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 139 sinks.

First runs: SRAMs on the tree as built
--------------------------------------

The first hook hung each SRAM clock pin on the nearest leaf buffer of the
ungated register tree. It stopped at once, because it took a register to be
a cell named DFF, and the scan swap leaves only SDFH cells::

   [ERROR FLW-0921] clock tree: no ungated leaf of core_clk for u_sram_d0.u_ram

With registers found by the Liberty sequential flag, it ran, but the
ungated register tree reaches only where its 139 registers are, and its
leaves are clocked late. u_sram_s4 hung on a leaf 108.7 um away, and every
SRAM was clocked after the register mean (61 to 190 ps, read from the later
of the rising and falling arrivals, which the report took at that time).
Hold repair found 4,857 endpoints short, the worst on the SRAM write data::

   0 | 0 | 0 | 0 | +0.0% | -97.199 | -27339.967 | u_sram_d1.u_ram/wd_in[69]

and crawled at 1,240 iterations with u_sram_s4's data still 140 ps short.
The run was stopped.

The next run gave each SRAM a buffer of its own, fed from the nearest
ungated tree buffer. Four SRAMs then took their clock from late leaves of
the register tree and were clocked 83 to 91 ps after the register mean, and
hold repair again started from 4,685 short endpoints. It was stopped too.

Both runs also showed setup failures of -182 ps at scan enable pins of APB
registers. In the flow's SDC, scan_en is left free with an input delay on
both clocks, so the APB-referenced delay reached core registers through the
one-period bound on apb to core crossings, and a multicycle path from the
port did not lift it. The flow now bounds scan_en by 7 ns, the shift period
less the tester's share. The shift mode still signs it off at 10 ns, and
neither signed-off mode reads this line.

Final run: an early source and matched buffers
----------------------------------------------

Each SRAM now gets a BUFx4 beside its clock pin, fed from the nearest
ungated tree buffer that is at least 60 ps ahead of the register mean, and
more buffers in series while the SRAM is clocked more than 50 ps ahead.
Clocking the SRAMs slightly ahead eases their 50 ps input hold and their
read path, which is the tighter of the two SRAM paths. Arrivals are rising
edges at SS with placement parasitics (reports/4_clock_tree.rpt)::

   core_clk registers 5565 insertion min 347.1 mean 397.6 max 444.7 ps spread 97.7 ps
   core_clk sram u_sram_d0.u_ram/clk arrival 340.2 ps (-57.5 ps from the register mean)
   core_clk sram u_sram_s0.u_ram/clk arrival 369.2 ps (-28.5 ps from the register mean)
   apb_clk registers 131 insertion min 130.4 mean 138.4 max 153.1 ps spread 22.7 ps

.. list-table::
   :header-rows: 1

   * - Final run
     - Figure
   * - SRAMs against the register mean
     - -58 to -28 ps (u_sram_d0 took three buffers)
   * - Hold endpoints short before repair (20 ps margin)
     - 4,300
   * - Hold buffers inserted
     - 5,400 (cell area +2.4%)
   * - Setup after repair, SS, func
     - +19.0 ps
   * - Hold after repair, FF, func
     - +11.2 ps

Setup and hold come from make cts-timing (flow/scripts/placed_timing.tcl on
4_cts.odb, one corner a session, propagated clocks, placement parasitics).

Closure: long leaves
--------------------

The first full run failed the clock slew limit at TT: 226.8 ps against
60 ps on 112 of 5,696 register clock pins, on 13 leaf nets. The project's
clock report (flow/scripts/clock_report.tcl, make clock-report-final) on its
routed database shows why::

   TT clock pin slew worst 226.8 ps, 112 of 5703 pins over 60 ps on 13 nets
   TT   clknet_1_1__leaf_u_branch_metric.config_clk 13 sinks, worst 226.8 ps, driver 39.4 um from their centre
   TT   clknet_4_0__leaf_core_clk_regs 8 sinks, worst 75.0 ps, driver 74.5 um from their centre
   TT   clknet_3_5__leaf_u_timing_loop.loop_clk 17 sinks, worst 100.3 ps, driver 43.6 um from their centre

Two causes stood out. The builder stops splitting a clock net once a region
holds 15 sinks or fewer, whatever their spread, so a gated group of 13
configuration registers got a single leaf over 46 x 38 um. Many leaf
buffers had also been placed over an SRAM and pushed to its halo edge (x =
183.2, 131.7 and 95.0 um), up to 74 um from their sinks. Placement
estimates on the same tree read only 67.8 ps worst at TT, so the flow could
not see the miss before extraction.

A first change clustered sinks in groups of 16 within 20 um (CTS_CLUSTER_SIZE,
CTS_CLUSTER_DIAMETER; 20 um is less than an SRAM with both halos, 20.7 um).
It left the long nets as they were, 79 clock nets with driver and sinks over
40 um against 77, because the builder's stop at 15 sinks comes first. The
post-tree hook now splits every leaf whose driver and registers span over
40 um into groups within 20 x 20 um, each fed by a BUFx4 at its centre
(54 nets split in the closure run). Clock nets over 40 um then fell to 10,
all on the tree above the clock gates, and the slew at register clock pins
with placement estimates to 45.9 ps at TT (first run, same estimates:
67.8 ps).

Insertion and spread, closure run after the tree (make clock-report,
placement estimates, rising arrivals at register clock pins):

======  ==============================  ============  ==========================
Corner  core_clk min / mean / max (ps)   Spread (ps)   apb_clk mean, spread (ps)
======  ==============================  ============  ==========================
SS      358.6 / 409.4 / 468.0            109.4         153.6, 2.8
TT      268.8 / 306.3 / 348.6            79.8          112.5, 2.2
FF      217.9 / 247.3 / 279.9            62.1          89.0, 3.5
======  ==============================  ============  ==========================

SRAM offsets from the register mean at SS run from -49.4 ps (S1) to
+12.6 ps (D1), and at FF from -27.2 to +6.1 ps. The first run's routed
database gave an SS spread of 126.3 ps (336.2 / 383.9 / 462.6) and SRAMs
from -40.6 to +24.0 ps.

On the routed closure database, with extracted parasitics (signoff
clocks), 13 of 5,699 register clock pins on two leaf nets stay over 60 ps
at TT, the worst 134.3 ps, against 112 pins on 13 nets in the first run.
Neither net is over the 40 um split threshold. Port skew at SS is 71.9 ps
on 5 of 85 core_clk port registers: u_capture.sample_q[4] and [10] hang on
a split leaf, one buffer later than the other port flops, and the limit is
50 ps. Both stay open (signoff/pending).

Splitting without a level
-------------------------

Reading the routed closure database with extracted parasitics showed what
the split did to the port registers. Every split leaf had gained a BUFx4
after its leaf buffer, about 35 ps at SS, once the builder had balanced the
tree. Port registers on split leaves (u_capture.sample_q[4] and [10],
u_link.ldpc_valid, ldpc_last, ready_registered and most of u_search.mark)
were clocked at 442 to 477 ps, those on unsplit leaves at about 403 ps.

The hook now gives each group a copy of the leaf buffer, of the same
master, on the leaf buffer's own input net, so that no level is added. The
original keeps the nearest group and moves to its centre. A leaf is also
split where one register lies over 20 um from the driver, which takes the
4-register leaf of u_branch_metric.g_target[3].target_clk (one register
25.2 um from the buffer, 134.3 ps of routed slew at TT). A leaf buffer more
than 10 um from the centroid of its registers is moved there, which takes
the u_timing_loop.config_clk leaf (29.7 um). Registers on a clock gate
output, or on a tree buffer that also drives tree buffers, still get an
inserted buffer for each group.

The clock tree stage alone was run on the closure run's placement with
this hook, at 4 threads (make clock-report, placement estimates, ps)::

   corner  closure min / mean / max   spread   this hook min / mean / max   spread
   SS      358.6 / 409.4 / 468.0      109.4    370.0 / 407.9 / 451.7        81.7
   TT      268.8 / 306.3 / 348.6       79.8    277.8 / 305.1 / 338.2        60.4
   FF      217.9 / 247.3 / 279.9       62.1    225.2 / 246.3 / 273.0        47.8

The 97 port and status registers above spread over 14.1 ps at SS (419.3 to
433.4 ps), against 42.5 ps before. The hook split 60 leaf nets (58 with
copies) and moved 37 leaf buffers, by 10.3 to 53.1 um. No leaf was left
with its buffer over 9.6 um from its registers' centroid, and the widest
leaf spans 31.3 um. Hold repair at the tree inserted 1,507 buffers
(closure run: 1,577). These are placement estimates on a tree that was not
routed. The routed figures are those of the release run
(runs/release.rst).

Release run
-----------

On the release run's routed database the tree passes signoff clocks. Clock
slew at TT is 30.5 ps at the register clock pins (no pin over 60 ps), and
port skew at SS is 32.2 ps on the 85 core_clk port registers (limit 50 ps).
make clock-report-final, extracted, ps::

   corner  core_clk min / mean / max   spread   SRAMs from the mean
   SS      330.4 / 385.2 / 465.0       134.7    -43.6 (S4) to +23.3 (D0)
   TT      245.8 / 287.5 / 348.5       102.6    -32.8 to +15.9
   FF      197.2 / 232.0 / 282.0        84.7    -27.7 to +11.2

These figures are from the release run's final database (runs/release.rst).

Release 1.0 tree, diagnosed
---------------------------

The release run's databases were read again at SS with the project's clock
report extended by a table of every register clock pin (make clock-report
and clock-report-final with CLOCK_TABLE set, flow/scripts/clock_branches.tcl):
its arrival, the clock cells above it, its clock gate and its leaf driver.
4_1_tree.odb gives placement estimates after the tree (clock wires on M5, as the
release flow estimated them),
6_final.odb with 6_final.spef the routed and extracted block.

======================  ==============================  ============
Database                core_clk min / mean / max (ps)   Spread (ps)
======================  ==============================  ============
4_1_tree, estimates     370.0 / 407.9 / 451.7            81.7
6_final, extracted      330.4 / 385.2 / 465.0            134.6
======================  ==============================  ============

Levels. A register sees 9 to 14 clock cells from the pin, the clock gate
counted (9: 717 registers, 10: 2,613, 11: 1,444, 12: 654, 14: 139). The 139
ungated registers are the deepest. The builder balanced the 115 gates by
where it hung them in its top tree rather than by levels. It also added 54
delay buffers (delaybuf) to the top tree.

Branches. The arrival at a gate's clock input and the latency below the
gate, by the size of the gate's branch, in ps:

=============  =====  ==========================  ==========================
Registers      Gates  Gate input, est / routed    Below the gate, est / routed
=============  =====  ==========================  ==========================
1 to 16        55     303-418 / 276-407           0-66 / 0-65
17 to 64       44     265-355 / 256-378           57-97 / 57-93
65 to 200      9      278-303 / 248-308           80-95 / 78-93
201 to 500     7      214-266 / 193-242           103-151 / 99-149
=============  =====  ==========================  ==========================

The largest branches hang early in the top tree to make up for their deeper
trees, as intended, but the gate inputs of small branches spread over
115 ps. The earliest routed register (u_branch_metric.bm_metric[198],
330.4 ps) is on the 258-register metric gate at the east end, the latest
(u_reverse_reader.prefetch_count[0], 465.0 ps) on a 15-register gate in the
S3-D0 channel.

Gate places. 41 of the 115 core_clk gates have registers in more than one
channel between the SRAMs, so their branches cross an SRAM. The branch of
u_branch_metric.u_difference_gate spans 112 um, u_equalizer.pipeline_gate
117 um. Gates stand within 27 um of their registers' centroid.

Leaf splits and moves. 304 registers hang on split copies of leaf buffers.
From the estimates to the routed block they moved by -4.9 to +18.1 ps
against the unsplit registers of the same gate, +1.3 ps on average, so the
splits add little to the spread.

Routing against the estimates. Per branch, the routed mean moved by -45.3
to +32.5 ps from the estimate. Almost all of it lies above the gates: the
arrival at the gate inputs moved by -41.4 to +27.9 ps, the latency below the
gates by -10.3 to +10.1 ps. The top tree has 92 nets and 3.5 mm of wire,
routed 31% on M6, 39% on M5, 26% on M4 and 3% on M7, against an estimate on
M5 alone. The branches below the gates have 885 nets and 14.6 mm, over half
on M2 and M3 at the pins of short leaves. Global routing dropped the rule of
one net (GRT-0273 on clknet_0_u_capture.hint_clk); that branch moved by
-20 ps like its neighbours. The spread grew by 53 ps because branches that
had been balanced through long top nets of different lengths moved apart,
the most in opposite directions at the two ends of the strip
(u_viterbi gates -45 ps, u_search.u_scan_gate +33 ps).

Open
----

The tree is still the builder's, rooted in the middle of the band, not the
plan's trunk from the west entry. The register spread at SS is 81.7 ps
after the tree with placement estimates and 134.7 ps once routed and
extracted, and skew between gated branches still costs hold buffers
(runs/hold.rst). A trunk of own buffers with the gated branches balanced
to it was not tried.

Release 1.1 tree
----------------

The tree of the plan (doc/floorplan.rst, Clocking), built by the clock tree
hooks on the placed database of the release RTL and floorplan, at 8 threads.
Figures are from the tree step's log (FLW messages) and from make
clock-report on 4_cts.odb, placement estimates with clock wires on M6.

Structure. 115 core_clk gates give 125 gated branches: 10 gates have 16 or
more registers in a second channel and are copied there, and 295 registers
stay on a gate in another channel. With six free-register heads that makes
131 branch heads under 15 sub-taps and 8 taps. The builder built 831 BUFx12
below the heads. The leaf step split 49 leaf nets and moved 42 leaf buffers.

Balancing, in the order of the plan:

- Levels: branch latency from the head's input to its registers' middle
  was 28.8 to 154.6 ps, a sub-tap 38.8 ps; 24 branches were moved onto
  their taps.
- Taps: W 5.9 ps early (BUFx8, within 0.3 ps), S1-S2 10.4 (BUFx8, 0.4),
  S3-D0 29.7 (BUFx4, 9.8 ps left), D0-D1 8.9 (BUFx8, 2.8), E 10.1 (BUFx4,
  1.8).
- Delay: target 399.1 ps; 255, 55 and 1 BUFx2 in three rounds and one
  more in the trim, 312 in all; widest branch 12.3 ps.
- Trim: 103 branch pads sized (BUFx4 65, BUFx6f 25, BUFx3 9, BUFx2 3,
  BUFx4f 1).
- SRAMs: one BUFx2 ahead of each BUFx6f, leads 113.4 to 118.5 ps at SS.

Rules: 665 nets carry the clock_top rule, by driver: root 1, centre 1,
half 3, tap 8, sub-tap 15, free-register head 6, gate 126, builder 187,
delay buffer 311, SRAM chain 7. The 832 builder nets without it and the 42
SRAM chain nets without it are leaf nets.

After the tree, placement estimates (make clock-report)::

   corner  core_clk min / mean / max   spread   SRAM lead      worst clock slew
   SS      390.3 / 401.7 / 413.7       23.4     113.4-118.6    43.8
   TT      284.6 / 299.7 / 311.5       26.9      80.5-83.9     29.6
   FF      224.3 / 241.3 / 254.6       30.3      61.6-63.7     22.1

The spread is 23.4 ps against 81.7 ps after the release tree. It grows at
TT and FF, as the plan expects, since balance is made at SS. Hold repair at
the tree step inserted 610 buffers at 446 endpoints (release: 1,507); the
larger SRAM lead made most of the difference (runs/hold.rst).

A build with clusters of 24 registers (CTS_CLUSTER_SIZE = 24), same
scripts, 6 threads, gave 792 builder buffers, 289 delay buffers, a spread
of 32.4 ps at SS and 615 hold buffers. Its global route ended with no
overflow and 177 hold buffers, and it was stopped there to free the machine
for the candidate run, so its power was not compared.

First routed build
~~~~~~~~~~~~~~~~~~

The tree above was routed at 8 threads with the scripts of commit f6d8b6b.
Global routing took 14 minutes and ended with no overflow, and it dropped
no rule (no GRT-0273); its repair added 324 buffers on 158 nets for slew
and 184 hold buffers. Detailed routing took 50 minutes (peak 9.4 GB) and
ended with no violation after its sixth pass.

Two faults of the build showed there. The top tree's nets had taken their
buffers' names (clock_centre drove the net clock_centre), and the
extractor writes a net's inner nodes as NET:N, which the parasitics reader
took for pin N of the instance of that name and dropped (STA-1652 on 34
nets). The ECO stage then crashed (signal 11) in its hold step, reading a
property of the input port at the start of a hold path from fe_sample[5].
Both are fixed in commit 73add11. The nets now end in _net, the tree step
stops on a net that has an instance's name (FLW-0952), and the ECO stage's
path walks stop at a port. The same loop as FLW-0952, run on this build's
routed database, names the 34 nets.

The figures below are from a copy of the routed database (5_3_fillcell.odb)
with the 34 nets renamed, extracted once, by make clock-report's script::

   corner  core_clk min / mean / max   spread   SRAM lead      worst clock slew
   SS      383.4 / 399.8 / 420.3       36.9     105.0-116.5    44.3
   TT      282.4 / 303.3 / 323.6       41.2      74.7-85.1     30.2
   FF      224.5 / 247.9 / 268.4       43.9      57.0-66.9     22.7

The spread grew by 13.5 ps at SS from the placement estimates, against
53 ps for the release tree. All 665 ruled nets kept their rule.

The ECO stage was then run again on the same routed database with the fix
of its crash (its timing read the 34 nets without their inner parasitics).
It routed with all 665 rules in force: the router found 62 violations after
its first pass and none after its fourth, where the release's builder rule
had given 830 on unchanged nets. From its record::

   slow   setup                 13.79      0      25.44      0
   fast   hold                  -3.50     11       0.77      0
   cells added 11, resized 0, removed 0; nets with changed or moved pins 21
   nets rerouted 21, router violations 0, antenna violations 0
   run time 41.0 min, peak memory 10.3 GB

Its hold step took 22 input buffers from LVT to RVT (the first of them on
the hold path from fe_sample[5]) and its setup step two cells to LVT; the
three hold misses left were buffered.

Release 1.1 candidate run
~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate run of commit 73add11 (runs/release.rst) built the same tree
to the same figures after the tree step, with the nets now named apart from
their buffers. On its final database, extracted (make clock-report-final's
script)::

   corner  core_clk min / mean / max   spread   SRAM lead      worst clock slew
   SS      383.5 / 400.1 / 420.8       37.4     104.7-116.7    44.3
   TT      282.5 / 303.5 / 324.1       41.7      74.4-85.3     30.2
   FF      224.6 / 248.1 / 268.9       44.3      56.7-67.1     22.7

signoff's clock_skew_ns is 40.4 ps (127.8 ps in release 1.0). Ruled nets in
the final database, by the driver of the net: root 1, centre 1, half 3,
tap 8, sub-tap 15, free-register head 6, gate 126, builder 187, delay
buffer 311, SRAM chain 7, 665 in all. None lost its rule in global routing
or in the ECO stage's route.

Clock power, from signoff's power analysis of the workload at TT, split by
make clock-power::

   part                   group        count   internal  switching    leakage   total mW
   tree buffers           clock         1469     1.7556     0.8611     0.0071     2.6239
   clock gates            clock          126     0.0604     0.0080     0.0000     0.0684
   register clock pins    clock         5699     0.0000     0.5119     0.0000     0.5119
   sram clock pins        clock            7     0.0000     0.0857     0.0000     0.0857
   clock network          clock         1595     1.8160     1.4667     0.0072     3.2899

In release 1.0 the tree buffers were 1,177 cells and 3.089 mW, the gates
0.060 mW, and the clock network 3.747 mW. The tree buffers counted here
are 1,469 cells: the builder's 832 BUFx12 and its dummy loads, the 346 cells
of the top tree, the branch pads and the trim, and the 14 of the SRAM
chains. They draw 0.47 mW less than the release's 1,177.

Release 1.1 run
~~~~~~~~~~~~~~~

The release run of commit 08cbf7f (runs/release.rst), whose flow inputs
equal those of 73add11, gave the same figures. make clock-report-final on
its final database, extracted::

   corner  core_clk min / mean / max   spread   SRAM lead      worst clock slew
   SS      383.5 / 400.1 / 420.8       37.4     104.7-116.7    44.3
   TT      282.5 / 303.5 / 324.1       41.7      74.4-85.3     30.2
   FF      224.6 / 248.1 / 268.9       44.3      56.7-67.1     22.7

Each SRAM's lead at SS lies inside the plan's window of 90 to 130 ps:
D0 and D1 112.0, S0 110.1, S1 110.2, S2 104.7, S3 105.1, S4 116.7 ps.
signoff's clock_skew_ns is 40.4 ps. The final database carries 665 ruled
nets, by driver: root 1, centre 1, half 3, tap 8, sub-tap 15,
free-register head 6, gate 126, builder 187, delay buffer 311, SRAM chain
7. make clock-power split the clock network's 3.2899 mW as in the
candidate run: tree buffers 2.6239, gates 0.0684, register clock pins
0.5119, SRAM clock pins 0.0857 mW.

Release 1.2 candidate: SRAM gates
---------------------------------

The first tree with the SRAM clock gates hung an ICGx1 ahead of each
SRAM's BUFx6f. The gate took 34 ps and the buffer 43 ps at SS, and the
SRAMs came 83.8 to 90.4 ps ahead of the register mean (FLW-0951 on five of
them), below the window. An LVT ICGx1 ahead of the buffer gave about 98 ps,
an ICGx5p33DC on the pin without the buffer 116.7 ps with a pin slew of
48.8 ps (placement estimates on the same tree). The post-tree hook now sizes
each gate on its pin (doc/floorplan.rst, SRAM clocks), and the tree step
gave 115.1 to 119.3 ps with ICGx5p33DC on all seven.

make clock-report-final on the candidate's final database (commit
4f18f82), extracted::

   corner  core_clk min / mean / max   spread   SRAM lead
   SS      366.5 / 395.9 / 428.4       61.9     102.5-113.3
   TT      274.2 / 303.6 / 333.7       59.5      70.6-81.8
   FF      220.3 / 250.5 / 279.6       59.4      51.3-63.3

The spread exceeds the 60 ps budget at SS. Against the tree step (28.6 ps
at SS) the routed tree moved by channel: the half buffers' inputs came 24
(west), 16 (east) and 7 ps (centre) later than their estimates, against 15,
9 and 9 ps in release 1.1, while the centre channel's tap moved by 2 ps. The
centre channel's branches therefore switch up to 25 ps before the mean, and
the branches of the west channels up to 28 ps after it. runs/power.rst
gives the wire and congestion figures and the hold buffers that the same
shift cost at global routing. The release 1.1 plan's 30 ps allowance for
the change from estimates to the routed tree does not hold on this
placement.

Release 1.2 candidate: routed trim
----------------------------------

The ECO stage's trim (doc/floorplan.rst, Balancing) was first run on a copy
of the candidate's routed database (commit 4f18f82 with the trim added to
flow/scripts/eco.tcl, make finish from the copied build folder). Before it
changed anything, the channels' register means at SS on the extracted
parasitics stood this far before the latest channel's::

   tap           early (ps)   pads
   clock_tap_c4  32.2         2
   clock_tap_c7  19.4         1
   clock_tap_c0  12.4         1
   clock_tap_c6  10.6         1
   clock_tap_c2  10.5         1
   clock_tap_c5   9.6         0
   clock_tap_c1   3.1         0

With the six pads the channel means lay between 398.0 and 416.9 ps, still
18.9 ps apart, since the step is about 21 ps. The stage's repair and
incremental route then rerouted 157 nets with no router or antenna
violation, in 32 minutes. The stage's own figures at SS went from +28.9 to
+21.3 ps of setup slack and at FF from +0.9 to +0.6 ps of hold slack. The
routed spread of that database was not measured: the session that ran it
ended before make clock-report-final had run. The release run gives the
spread with the trim and the sized leaves together.

Release 1.2 first release run: the trim measured
------------------------------------------------

make clock-report-final's script run on the first release run's routed
database before the ECO stage (5_3_fillcell.odb, with the ECO stage's
extraction of it) and on its final database (runs/release.rst, commit
0610192)::

   database                  corner  core_clk min / mean / max   spread
   routed, before the trim   SS      364.8 / 384.4 / 407.8       43.0
   routed, before the trim   FF      219.6 / 239.1 / 263.9       44.2
   final, three pads         SS      370.1 / 390.3 / 418.4       48.3
   final, three pads         FF      230.1 / 242.3 / 263.8       33.7

In this run the trim widened the spread at SS, where it is judged, by
5.3 ps and narrowed it at FF by 10.5 ps. It padded three channels 13 to 15
ps early with one BUFx2 each (about 21 ps at SS), so each overshot by 6 to
8 ps before the pads' nets were routed, and the routed pads moved the
channels further (the second ECO round found clock_tap_c0, one of the
padded, now the latest channel, 18.3 ps after clock_tap_c1). Both
spreads meet the 60 ps limit. A trim that pads only channels early by more
than about 16 ps, half a step plus the pads' routing error, would have left
this database untrimmed; it is not in the flow, since no run has tried it.
