smr integration notes
=====================

The smr block is delivered as one flat ASAP7 hard macro of 343.172 x
88.793 um, with its own clock trees, power grid and scan chains. It sits in
a strip between the read-channel front end (north) and the LDPC decoder
(south). The ports and registers are specified in the interface document
(doc/interface.rst), and the floorplan in doc/floorplan.rst.

The pin table comes from the closure run (commit 858591a, runs/closure.rst),
whose pins the release run keeps. The supply drop, power, clock arrivals,
Liberty clock paths and the comparison of the Liberty views with the block
come from the release 1.1 run of commit 08cbf7f (runs/release.rst), which is
signed off. The other tables come from the first full run (commit e519d97)
and the hand-off views written from its database (runs/handoff.rst), as
each table says, so that a later run renews the tables alone.

Views
-----

`make handoff` writes the views into build/handoff from the final database
and reads each one back in the tool that chip integration uses. It fails
when a read-back or the timing comparison fails.

============================  ==============================================  ==========================================
File                          Content                                         Read back
============================  ==============================================  ==========================================
smr.gds                       layout; the seven SRAMs are empty cells         KLayout: one top cell, the LEF's extent,
                                                                              every pin labelled on its LEF shape
smr.lef                       abstract, CLASS BLOCK                           OpenROAD: the die's size, the netlist's
                                                                              ports, signals on M1 to M7, supplies on M9
smr_SS.lib, smr_FF.lib        timing model of the func mode, one corner each  OpenSTA: compared with the block's timing
smr_model.sdc                 derates of the smr cell for the parent          used in that comparison
smr.v                         final netlist                                   OpenSTA, for the block's timing
smr.spef                      extracted parasitics, equal to sign-off's       OpenSTA, for the block's timing
smr_func.sdc, smr_shift.sdc   the constraints of each mode                    written by OpenROAD
============================  ==============================================  ==========================================

The SDC of both modes is flow/sdc/smr.sdc, with the mode chosen by the
environment variable SIGNOFF_MODE. It counts the port budgets from the
register nearest the mean clock arrival, which it finds with a helper of
the sign-off tool, so it runs only where that tool is installed.
smr_func.sdc and smr_shift.sdc hold the same constraints as plain SDC, with
those registers written out, for flat timing of a parent.

Pins
----

Every signal pin is a 24 nm wide shape on the die edge, on M4 at the west
edge and on M5 at the north and south edges. The place is the pin's centre
along its edge, from the block's lower left corner (y on the west edge, x on
the others).

Source: smr.lef of the closure run (commit 858591a, routed database before
the ECO stage, runs/closure.rst). The fe and ldpc pins moved there from the
first run, which had packed them at x = 183 to 187 um.

==============  =====  =====  =====  ====================
Pins            Edge   Layer  Count  Place (um)
==============  =====  =====  =====  ====================
apb_prdata      west   M4        32  44.748 to 79.596
core_clk        west   M4         1  44.844
scan_out        west   M4         8  46.476 to 56.556
apb_paddr       west   M4        12  55.020 to 87.948
apb_pwdata      west   M4        32  56.652 to 87.756
apb_pwrite      west   M4         1  73.356
core_rst_n      west   M4         1  75.084
apb_irq         west   M4         1  81.996
test_mode       west   M4         1  82.188
apb_pready      west   M4         1  82.284
apb_rst_n       west   M4         1  82.572
apb_psel        west   M4         1  83.244
apb_pslverr     west   M4         1  84.204
apb_penable     west   M4         1  84.396
apb_clk         west   M4         1  84.588
scan_en         west   M4         1  85.932
scan_in         west   M4         8  86.892 to 87.564
fe_gate         north  M5         1  154.764
fe_sample       north  M5        32  155.532 to 179.340
fe_sm1_miss     north  M5         1  180.108
fe_sm2_found    north  M5         1  180.876
fe_valid        north  M5         1  181.644
ldpc_data       south  M5        32  155.148 to 178.956
ldpc_last       south  M5         1  179.724
ldpc_ready      south  M5         1  180.492
ldpc_valid      south  M5         1  181.260
==============  =====  =====  =====  ====================

The fe and ldpc pins stand one every 0.768 um (16 M5 tracks), in the gap
between S3 and D0 and clear of both SRAMs' halos.

The abstract carries no antenna values. Every input drives a buffer inside
the block.

Power
-----

The block's supply pins are its vertical M9 straps, 16 for each rail. The
static drop was computed with every one of these 32 shapes as an ideal
source, so the parent's grid must reach each strap of both rails, for
example with M9 stripes on the same x and width over the block.

Source: smr.lef of the first full run.

=====  ======  =====  =========  ====================  ===============
Pin    Use     Layer  Width      Straps at x (um)      y (um)
=====  ======  =====  =========  ====================  ===============
VSS    ground  M9     1.600 um   3.252 + 21.6 k        2.151 to 86.679
VDD    power   M9     1.600 um   5.652 + 21.6 k        2.151 to 86.679
=====  ======  =====  =========  ====================  ===============

k runs from 0 to 15, and x is the strap's left edge.

Signals inside the block use M1 to M7, and the abstract obstructs those
layers wherever the block has shapes, which leaves no room for the parent.
On M8 the block's horizontal mesh is obstructed in eight bands, 2.0 um high
at a 10.8 um pitch (y from 2.76 to 80.36 um), and on M9 in 16 bands 4.0 um
wide around each pair of straps. The parent can route over the block on M8
in the 8.8 um between bands, and on M9 in the 17.6 um between pairs.

The specification allows a static drop of 3% on each rail, shared between
the block and its parent, since their drops add. The drop is at 0.7 V with
each SRAM taken at 3 mW.

Source: signoff ir of the release run.

=====  ================  =====  ====================
Rail   Block's drop      Limit  Left for the parent
=====  ================  =====  ====================
VDD    0.80% (5.62 mV)   3%     2.20% (15.4 mV)
VSS    0.70% (4.88 mV)   3%     2.30% (16.1 mV)
=====  ================  =====  ====================

The block draws 53.4 mW on the testbench workload at 1 GHz (TT) in release
1.1, by part as follows (signoff power of a rebuild of release 1.1 whose
power equals the release run's, split by make power-split and make
clock-power, runs/power.rst).

=========================================  =========
Part                                       mW
=========================================  =========
SRAMs, the specification's 3 mW each       21.00
SRAMs, their view's own power              19.76
clock network                               3.29
registers                                   4.36
combinational logic                         4.96
=========================================  =========

Of the SRAM view's 19.76 mW, 18.83 mW is the internal power of the clock
pins, which the view charges on every clock edge, and 0.90 mW is leakage.
The IR drop above takes the SRAMs at the view's power plus the 3 mW each.
Release 1.2 clocks each SRAM only in the cycles that access it, which
brought the block to 35.0 mW and the SRAM view's share to 1.20 mW in its
candidate run (runs/power.rst). Those figures are not released yet.

Clocks
------

=========  =========  ===================================================
Pin        Frequency  Requirement
=========  =========  ===================================================
core_clk   1.0 GHz    the 4.0 GS/s sample clock divided by four
apb_clk    200 MHz    asynchronous to core_clk
=========  =========  ===================================================

Both clocks have their own trees inside the block. The parent balances its
tree to the block's mean arrival at its registers, because the port budgets
are counted from that arrival. The sign-off figure is the mean of the
registers' early and late arrivals with a BUFx4_ASAP7_75t_L driving the
pin. The Liberty's clock tree path is the earliest and latest arrival at any
clock pin, SRAMs and gated branches included, at an ideal pin and without
derates.

Source: signoff clocks of the release run, and smr_SS.lib and smr_FF.lib
written by make handoff in that run (rising edge).

=========  =======================  =================  ===========================
Clock      Mean arrival (ps)        Port skew at SS    Liberty clock tree
           SS / TT / FF                                path (ps), SS / FF
=========  =======================  =================  ===========================
core_clk   372.4 / 283.0 / 231.7    14.3 ps (of 50)    252.1 to 391.9 / 162.6 to 251.7
apb_clk    135.0 / 99.8 / 79.8      1.1 ps (of 250)    119.6 to 127.5 / 70.2 to 77.5
=========  =======================  =================  ===========================

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival.
Inputs are driven by a BUFx2_ASAP7_75t_L and every output drives 5 fF. The
block is signed off with 30 ps of setup and 8 ps of hold uncertainty and a
5% derate (10% on the SRAMs). The test pins have no budget in the
specification and get 30% of the period at the tester.

Source: flow/sdc/smr.sdc and the [[timing.port]] entries of
signoff/smr.toml.

==========================  =====  ==============  ==============  ==========
Pins                        Mode   Input delay     Output delay    Clock
==========================  =====  ==============  ==============  ==========
fe_*                        both   0 to 400 ps                     core_clk
ldpc_*                      both   0 to 450 ps     0 to 450 ps     core_clk
apb_*                       both   0 to 2.5 ns     0 to 2.5 ns     apb_clk
scan_in, scan_out 0 to 6    func   0 to 300 ps     0 to 300 ps     core_clk
scan_in, scan_out 7         func   0 to 300 ps     0 to 300 ps     apb_clk
scan_in, scan_out, scan_en  shift  0 to 3 ns       0 to 3 ns       as above
==========================  =====  ==============  ==============  ==========

In the shift mode both clocks run at 100 MHz.

Timing with the Liberty views
-----------------------------

The views model the func mode at one corner each. Their input checks carry
the block's own 5% derate. Their output arcs are the late clock-to-output at
plain delays, and a Liberty arc holds no early one. The parent therefore
times the block as follows.

- Read smr_model.sdc. It derates the smr cell's arcs late by 1.05, as the
  block's SDC does, and early by 0.89, which makes the early
  clock-to-output no later than the block's at any output.
- Leave the smr cell's checks without a derate (no -cell_check).
- Propagate the clocks. With ideal clocks OpenSTA takes the view's clock
  tree path out of the output arcs but not out of the input checks.
- Count the parent's driver and the slew at the pins on the parent's side.
  The arcs start at the pin with an ideal input.
- Treat core_rst_n and apb_rst_n as asynchronous. The views give them a
  setup arc, derived from the block's bound on the path from the pin to its
  synchronizer.

With these rules the views agree with the block's own timing at the same
corner, from the hand-off netlist and SPEF. The hand-off comparison
requires every input check and late clock-to-output of the views to be
within 5 ps of the block's, and every early clock-to-output to be no more
than 5 ps later than the block's.

Source: make handoff of the release run.

======  =============  ========================
Corner  Arcs compared  Within 5 ps of the block
======  =============  ========================
SS      656            656
FF      656            656
======  =============  ========================

Resets and test pins
--------------------

Each reset is synchronized inside the block by two flops, so either may be
asserted and released at any time. A reset of one domain alone leaves the
other working. The path from each reset pin to its synchronizer took 27 to
44 ps at SS, against a bound of one period of its clock.

===========  ===================================  =======================================
Pin          Functional mode                      Scan
===========  ===================================  =======================================
core_rst_n   asynchronous, low for at least one   acts directly, synchronizer bypassed,
             core_clk cycle                       held inactive during shift
apb_rst_n    asynchronous, low for at least one   acts directly, synchronizer bypassed,
             apb_clk cycle                        held inactive during shift
test_mode    held low                             high
scan_en      held low                             high during shift
scan_in      no function                          chain inputs
scan_out     no function                          chain outputs, inverted
===========  ===================================  =======================================

Scan shift runs at 100 MHz on both clocks. The release run's netlist has
5,699 flops on eight chains. Chains 0 to 6 hold the core_clk flops, four
chains of 795 and three of 796, and chain 7 holds the 131 apb_clk flops, so
no chain mixes clocks. Every chain inverts, because the scan flops have only
an inverted output. The last flop of a chain also feeds logic, so each
scan_out port is driven by a buffer of its own, which keeps the port's load
off that flop and, like every output port's buffer, stands at the pin. The SRAMs hold chip enable low while scan_en is high.

SRAM models
-----------

The seven fakeram_256x128 SRAMs come from the kit with an abstract, a
typical-only timing and power view and no layout. They are timed with that
view and a 10% derate at SS and FF. Their power comes from that view and
from the specification's 3 mW for each SRAM. Every figure that involves the
SRAMs is therefore an estimate, including the power, the drop and the
block's internal timing, and the GDS holds them as empty cells for the
parent to fill. No path from or to a pin passes an SRAM, so the views' port
timing does not rest on the SRAM model.

Not checked
-----------

- No parent was built. The views were read back and compared with the
  block's own timing, not used in a chip.
- The views cover the func mode at SS and FF. There is no view of the shift
  mode, whose timing at the parent rests on smr_shift.sdc and flat timing,
  and none at TT.
- The input checks assume an ideal slew at the pins. A slower edge from the
  parent adds to the first stage inside the block, which no scalar check
  shows.
- The early derate of 0.89 rests on the first full run alone. The
  comparison of each later run checks that it still holds.
- The GDS was not checked with the SRAMs' layout in place, and the abstract
  has no antenna values.
