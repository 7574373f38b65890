First full sign-off run
=======================

make signoff ran from a clean checkout of commit e519d97 into an empty
build folder: synthesis, floorplan, placement, clock tree, routing, fill and
GDS in the flow at 8 threads, then signoff run on both modes at SS, TT and
FF, then the own checks. The routing stages are recorded in routing.rst.
The sign-off run was repeated with --record on the same database to write
runs/signoff.csv, and once more after commit 6d68eed, which adds the
[[allow]] entries and signoff/pending; the figures below are the same in
all three.

Verdict
-------

In the first sign-off run 23 checks passed, and rtl, structure, drc, clocks
and electrical failed::

   SIGNOFF FAIL smr (not signed off): 23 passed; failed: rtl, structure, drc, clocks, electrical

With the [[allow]] entries and the pending list of commit 6d68eed, make
signoff on the same database ended::

   SIGNOFF OPEN smr (not signed off): 24 passed; open: rtl, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold pass in both modes at every corner: +25.8 ps setup at SS in
func and +6.3 ps hold at FF. The bench passes on the synthesized and the
final netlist (gatesim 24 of 24), the final netlist is proved equal to the
synthesized one, the crossings have their listed structure in both modes,
routing has no router violation, no open and no short, LVS passes, and the
static drop is 0.82% (5.74 mV) with the grid fed from its 16 M9 pin shapes
on each rail.

Misses and their causes
-----------------------

structure
   apb_prdata[30] is constant and apb_paddr[1:0] and apb_pwdata[31:30] are
   unread. This is the register map: no field sits in bit 30, no writable
   field reaches bit 30 or 31, and registers are word-aligned. The
   [[allow]] entries now list them, and structure passes 7 of 7 on the same
   database (signoff run --only structure).

electrical
   17 pins exceed the 320 ps Liberty transition at SS, the worst
   361.3 ps on place3837/A and 341.9 ps on a clock gate enable. The flow's
   last repair used global-route parasitics, and these nets came out longer
   after detailed routing. Seven scan_out ports are driven straight by the
   net of the chain's last flop, which also feeds logic, because the RTL
   ties scan_out low and the port got no output buffer. Next: repair_design
   as an ECO stage on the routed database, and a buffer on each scan_out in
   the stitch hook.

clocks
   112 of 5,696 clock pins on 13 leaf nets exceed the 60 ps clock slew at
   TT, the worst 226.8 ps::

      fail slew/func/TT: 226.79 ps (at most 60), u_branch_metric.g_metric_shift[1].value[0]$_DFF_P_/CLK; 112 of 5696 pins over

   The leaf buffers switch in 11 ps, but their sinks lie far apart: the
   four copies of the BMS register are spread by their own fanout over the
   branch metric units, and a leaf net of 13 such sinks carries 24.6 fF of
   wire. Next: a smaller cluster diameter in the tree, or buffers at the
   far sinks by ECO.

drc
   263 markers of M6.W.2 (maximum vertical width of M6, 0.64 um) in the 63
   windows that the deck drew. The M5 to M8 via stacks of the grid leave M6
   pads as tall as the 0.8 um M8 straps. Next: M8 straps of 0.64 um or
   less, which the drop (0.82%) leaves room for.

rtl
   400 of 5,024 registers' next states differ from the RTL, and 347 RTL
   registers have no partner. All lie in unpacked arrays that synthesis
   maps as memories (pair_sum, survivor, quad, tap_row, path_metric) or in
   the cloned decision registers. The final netlist is proved equal to the
   synthesized one, and the bench passes on both netlists, so the register
   correspondence is suspected before the logic. Next: keep flop names
   through synthesis, and list the merged clones.

Own checks
----------

make signoff at 6d68eed then ran the own checks on the final database of
this run, and each negative test after them, and ended with exit status 0:

============================  ======  ============================================================
Check                         Result  Figure
============================  ======  ============================================================
check-floorplan-final         pass    outline, pins, SRAM orientation and keep-outs, layers, chains
scan-shift                    pass    8 chains of 7 x 795 and 131 flops, 5,696 on chains, exact
reset-sim                     pass    no unknown control output after either reset
loop-latency                  pass    11 cycles
vt-mix                        pass    SLVT 11.5% of 46,662 cells
fanout                        pass    worst detection-pipeline net 24 loads
test-* (one for each check)   pass    each check failed on its bad input
============================  ======  ============================================================
