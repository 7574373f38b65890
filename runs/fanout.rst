Fanout of the detection pipeline
================================

The specification allows at most 24 loads on any core-clock data net of the
detection pipeline after routing. checks/fanout.tcl (make fanout) finds the
pipeline from the registers of u_interpolator, u_gain, u_equalizer,
u_timing_loop, u_branch_metric, u_viterbi and u_writeback, and counts the
input pins on every net. On the routed database of the first full sign-off
run (runs/signoff.rst) it ends::

   FANOUT PASS: worst pipeline net net5103 from u_branch_metric.g_metric_shift\[3\].value\[1\]$_DFF_P_ with 24 loads, limit 24

The limit is met in two ways. A few registers are held in several copies in
the RTL, and every other source with more than 24 loads is split into
buffered nets by the flow's repair, which set_max_fanout 24 in
flow/sdc/smr.sdc drives.

The figures below were read with openroad at 4 threads on three databases:
the placed database of the working build made before the full run
(3_place.odb), and the placed and routed databases of the full run. The
loads behind each of the 218 sources below are the same in the working build
and the full run. Loads are input pins, and the loads behind a register
follow its buffers and inverters to the first other cell, as the check does.
Slack is the worst setup slack through the register's output in func at SS,
with placement parasitics and ideal clocks when placed, and with the run's
SPEF and the built tree when routed.

Cloned registers
----------------

Three registers are held in copies, all written into the RTL with its first
version (commit ac1a6ca), before the constraints and the flow existed
(commit fcade16). No placed timing or fanout report led to them. They follow
the structure of the specification: each decision bit selects a whole
survivor row, so it is held once for each half of the row, and BMS and w are
held once for every eight branches. The ``keep`` attribute stops synthesis
from merging the copies.

=======================================  ========================  ======  ==============  ===============  ==========  ==========
Register                                 RTL                       Copies  Loads per bit   Without copies   Placed      Routed
=======================================  ========================  ======  ==============  ===============  ==========  ==========
u_viterbi.decision_low[15:0]             rtl/smr_viterbi.sv        2       28              49 to 57         +673.9 ps   +646.5 ps
u_viterbi.decision_high[15:0]            rtl/smr_viterbi.sv                21 to 29                         +641.9 ps   +655.0 ps
u_branch_metric.g_metric_shift[3:0]      rtl/smr_branch_metric.sv  4       91 to 246       386 to 960       +197.2 ps   +103.5 ps
u_branch_metric.g_whitened[3:0]          rtl/smr_branch_metric.sv  4       3 to 25         12 to 100        +263.2 ps   +161.8 ps
=======================================  ========================  ======  ==============  ===============  ==========  ==========

The copies alone do not meet the limit. Every bit of decision_low, 4 bits of
decision_high, every bit of the BMS copies and bit 7 of each w copy have
more than 24 loads behind them, and repair splits those as it splits any
other source. The routed database has 2 to 3 buffers behind each
decision_low bit and 5 to 15 behind each BMS bit, and the widest net behind
decision_low, decision_high and the BMS copies holds 24 loads. The loads of
one BMS bit lie up to 115 um apart along the strip and 33 um across it,
those of a decision bit up to 57 um apart.

Nets split by repair
--------------------

On the routed database 218 sources of pipeline nets have more than 24 loads
behind them. All were split during global placement, where the timing-driven
repair of ORFS reported::

   [INFO RSZ-0035] Found 180 fanout violations.
   [INFO RSZ-0038] Inserted 1508 buffers in 479 nets.

==================================================  =======  ================  ===============
Source                                              Sources  Loads behind one  Routed slack
==================================================  =======  ================  ===============
gates on the core reset, det_start and write data   16       26 to 738         +50.1 ps
u_control.det_start                                 1        341               +112.8 ps
u_regs.rb_addr                                      4        51 to 323         +42.4 ps
u_branch_metric.g_metric_shift (copies)             16       91 to 246         +103.5 ps
u_reverse_reader.pending_shift                      2        161 to 209        +152.1 ps
u_writeback.padding                                 1        123               +362.9 ps
u_timing_loop.tau                                   5        87 to 121         +131.6 ps
u_branch_metric.difference                          130      25 to 52          +103.1 ps
u_equalizer.eq_z                                    3        25 to 45          +250.9 ps
u_gain.gain                                         4        25 to 40          +243.3 ps
u_interpolator.y                                    8        25 to 35          +240.1 ps
u_viterbi.decision_high (copies)                    4        25 to 29          +655.0 ps
u_viterbi.decision_low (copies)                     16       28                +646.5 ps
u_timing_loop.te, q_previous and kg                 4        25 to 26          +187.1 ps
u_branch_metric.g_whitened (copies)                 4        25                +488.4 ps
==================================================  =======  ================  ===============

The largest gate is _50086_, which combines det_start with the core reset
after its test-mode multiplexer (738 loads). The multiplexer's own two
outputs (_49940_ and _49971_) carry 249 and 198 loads.

Repair buffers are allowed because the limit is on nets. The input of a
buffer is one load on its driver's net, and each buffer drives a net of its
own, so a tree in which every net holds 24 loads or fewer meets the limit.
The paths through these trees meet setup after routing, the worst at +42.4
ps (u_regs.rb_addr), so no source needs a copy of its register for timing.
Sign-off holds the same max_fanout on every net of the block, and its
electrical check of that run found none over it::

   fanout/func/SS: 0 pins over; worst _46122_/Y 24 (at most 24)

Nets at the limit
-----------------

47 pipeline nets of the routed database carry exactly 24 loads. All are
driven by buffers that the placement repair inserted (named placeN, 38 of
them BUFx2), 11 behind the BMS copies, 7 behind decision_low and
decision_high, 6 behind _50086_ and the rest behind single registers and
gates. Their loads lie within 56 um by 37 um, and the worst setup slack
through them is +57.1 ps.

They are at 24 because repair fills each buffer up to the limit, and no
later step changed them. Every data net of 16 loads or more has the same
load count in the placed and the routed database of the full run. The hold
buffers of the clock tree and routing stages (4,050 and 631) each take the
place of the load they drive, the repair after global routing added 129 slew
buffers and 2 setup buffers and removed none, and neither repair_timing run
removed a buffer. The platform has no antenna diode, and the routed database
contains none, so routing cannot add a load. None of these nets is at the
limit by luck of routing, and no placement-aware cloning step was written. A
later step that adds loads without repair_design, such as antenna diodes on
another platform, would need the check to be run again after it.

Not checked
-----------

Only setup slack in func at SS was read for these sources. Hold, the FF
corner and the shift mode were read for the whole block in
runs/exceptions.rst and runs/signoff.rst, not source by source. Slew on the
nets at 24 loads was not read on its own. None of the 17 pins over the
Liberty slew limit in runs/signoff.rst lies on one of them.
