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
