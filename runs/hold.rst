Hold repair cost
================

The first full run added 4,681 hold buffers (4,050 at the tree step and 631
at global routing), with a repair margin of 20 ps on top of the 8 ps hold uncertainty.
This record splits that cost into skew, margin and the scan input's own
hold, and gives the changes that followed.

Where the cost came from
------------------------

The figures are endpoints short of the repair target at FF, func mode, on
the first run's database after the clock tree and before repair
(4_1_tree.odb), with placement parasitics. "Ideal" takes the clock
latencies away and so removes the skew between branches.

==============  ============  ==========  ==========  =========
Clocks          Margin (ps)   Scan input  Data input  Other
==============  ============  ==========  ==========  =========
propagated      0             82          97          9
propagated      10            259         151         37
propagated      20            3,045       452         207
ideal           0             3           0           33
ideal           20            2,103       80          373
==============  ============  ==========  ==========  =========

Only 188 endpoints fail hold outright. The margin makes the rest. A scan
input fed straight from the previous flop's QN has 10 to 20 ps of hold slack
even with ideal clocks, so a 20 ps margin sends about 2,100 of them to
repair whatever the skew, and skew between gated branches adds about 900
more. The scan input's own hold is thus the largest share, and it costs
buffers only because of the margin.

What the margin must cover
--------------------------

The margin stands for the change of hold slack from the tree to the routed
block. On the first run, endpoint by endpoint, from 4_cts.odb (after
repair, placement parasitics) to 6_final.odb with its SPEF, at FF:

================  =========  =======  ========  ========  =======
Endpoint          Endpoints  Median   1% point  0.1%      Worst
================  =========  =======  ========  ========  =======
scan input        5,640      -0.2     -5.5      -14.3     -27.5
data input        2,811      0.0      -17.6     -25.3     -26.9
SRAM input        532        -1.2     -31.5     -38.3     -38.3
================  =========  =======  ========  ========  =======

The SRAM inputs lose most, because the SRAM clock pins are reached about
35 ps later, relative to the register mean, once routed than the tree step
estimates (runs/clock_tree.rst).

Changes
-------

- HOLD_SLACK_MARGIN is 10 ps, which covers the 1% point of scan inputs
  with room to spare. The tail of data inputs is left to the ECO stage on
  extracted parasitics (flow/scripts/eco.tcl).
- The SRAM clock pins get 30 ps more hold uncertainty in the flow
  (flow/scripts/clock_tree_post.tcl), which covers their measured change.
  Sign-off does not read it.
- Leaf clock nets that spanned up to 117 um are split (runs/clock_tree.rst).
- ldpc_ready's port flop gets a buffer of its own before hold repair, so
  its hold delay no longer sits on the shared net ahead of the link's
  output-enable logic (review finding U2).

Result at the tree
------------------

==========================  ================  ================  ================
Figure                      First full run    Closure run       Release run
==========================  ================  ================  ================
Hold buffers (tree step)    4,050             1,577             1,507
Hold buffers (final)        4,681             2,134             2,138
Hold at FF, signoff         +6.3 ps           -2.7 ps           +4.0 ps
==========================  ================  ================  ================

The tree step's figures are from its reports and logs (RSZ-0032). The
first run's tree step repaired 3,707 short endpoints and the closure
run's 939. The closure run's hold miss is the routed database before the
ECO stage (runs/closure.rst). The release run's final figure includes the
one hold buffer that its ECO stage added (2,137 in the first step,
runs/release.rst).

Release 1.1 tree
----------------

Endpoints short of the repair target at FF, func mode, on the database
after the tree and before repair (4_1_tree.odb), placement estimates. The
target is the hold margin of 10 ps, and 24 ps more at the SRAM inputs (the
release's SRAM 1% point, below). The first build of the tree had the SRAMs
40 ps ahead of the register mean at SS and 20 ps at FF; the second, 110 ps
and 62 ps (doc/floorplan.rst, SRAM clocks). Nothing else differs.

=================  =========  =====================  =====================
Endpoint           Endpoints  Short, lead 20 ps FF   Short, lead 62 ps FF
=================  =========  =====================  =====================
data input         5,816      205 (10.7 ps mean)     205 (10.7 ps mean)
scan input         5,699      182 (7.1)              182 (7.1)
SRAM write data    896        501 (27.1)             58 (0.8)
SRAM address       56         32 (11.9)              0
SRAM write enable  7          1 (4.7)                0
=================  =========  =====================  =====================

Repair at the tree inserted 1,283 hold buffers in the first build and 610
(at 446 endpoints) in the second (RSZ-0032), against 1,507 in release 1.0.

The margins of this tree come from release 1.0's measured change, from
4_cts.odb (placement estimates, clock wires on M6) to 6_final.odb with its
SPEF, at FF, by flow/scripts/hold_slack.tcl and tools/hold_change.py (make
hold-change): 1% points of -8.2 ps at scan inputs,
-37.8 ps at data inputs (worst -101.7 ps) and -23.6 ps at SRAM inputs. The
release tree's long builder nets moved by up to 45 ps once routed
(runs/clock_tree.rst), which a drawn top tree should not repeat, so the
data margin stays at 10 ps and the ECO stage repairs the tail on extracted
parasitics. The change for the 1.1 tree is measured on its own routed build
and sets the margins of the release.

The change measured on the 1.1 candidate run (runs/release.rst), from
4_cts.odb (placement estimates, clock wires on M6) to 6_final.odb with its
SPEF, at FF, by the scripts of make hold-change::

   endpoint       count   median       1%     0.1%    worst
   scan input      5699     -0.2     -5.8    -19.3    -25.9
   data input      5816     -0.1    -23.6    -48.0    -63.9
   SRAM input       966     -1.6    -23.3    -33.8    -33.8

The SRAM inputs' 1% point (-23.3 ps) matches the 24 ps kept for them, and
the scan inputs' (-5.8 ps) lies within the 10 ps margin. The data inputs'
tail is wider than the margin. Global routing's repair added 184 hold
buffers and the ECO stage 3, so the final database holds 797 (610 at the
tree), against 2,138 in release 1.0.

make hold-change on the release 1.1 run of commit 08cbf7f
(runs/release.rst) gave the same table as the candidate run, and that
run's final database holds the same 797 hold buffers (610 at the tree,
184 at global routing, 3 in the ECO stage).

Release 1.2
-----------

In the release 1.2 candidate of 4f18f82 (SRAM clock gates, leaves all
BUFx12) the tree step inserted 491 hold buffers and global routing 546
(runs/power.rst). With the sized leaves, in the first release run of
0610192 (runs/release.rst), the tree step inserted 577 and global routing
141, and the ECO stage's two rounds (2ca0400, runs/release.rst) 3 more, so
that database holds 721.

Tried and not kept: no hold repair at global routing. On a copy of the
first release run's tree-step database, a hook before global routing
limited the flow's repair there to setup, and the run went on to the ECO
stage of 0610192 (one round) at 6 threads. The ECO stage then found 37 hold
misses at FF (worst -7.8 ps on extracted parasitics), inserted 43 cells, and
its route left 4 misses at -6.2 ps; the final database held 614 hold
buffers (577 at the tree, 37 in the ECO stage). It saves about 100 buffers,
but moves the repair to the ECO stage, whose route moves hold by a few ps
again, and the release run meets the 1,000 buffers without it. The hook is
not in the flow.
