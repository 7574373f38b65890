Hand-off views
==============

Release run
-----------

In the release run of commit 991bddb (runs/release.rst), `make handoff`
ran inside `make signoff` on the signed-off database and passed::

   lef: PASS, 177 pins
   gds: PASS, 177 pins labelled on their shapes
   liberty SS: PASS, 656 arcs within 5.0 ps of the block
   liberty FF: PASS, 656 arcs within 5.0 ps of the block
   handoff: PASS

Largest difference in each group, Liberty less block, in ps (SS / FF);
input setup and hold agree within 0.01 ps in every group::

   ldpc output   late   -1.57 (ldpc_data[1])    / -1.37 (ldpc_data[1])
   ldpc output   early -20.19 (ldpc_last)       / -12.56 (ldpc_data[2])
   apb output    late   -0.92 (apb_prdata[24])  / -0.86 (apb_prdata[24])
   apb output    early  -6.97 (apb_prdata[17])  / -4.73 (apb_prdata[24])
   scan output   late   -3.32 (scan_out[6])     / -2.75 (scan_out[6])
   scan output   early -15.99 (scan_out[2])     / -11.30 (scan_out[2])

An early figure may only be earlier in the Liberty than in the block (see
below). apb_pslverr, the miss of the first run, now agrees within 1 ps late,
since scan_out[7] has a buffer of its own. Each view was written in an
OpenROAD session of its own corner. The negative runs failed on their bad
inputs (runs/release.rst).

First full run
--------------

`make -o finish handoff` ran on the final database of the first full run
(commit e519d97, sign-off rerun at 6d68eed), with FLOW_RESULTS set to that
run's results, so that the flow itself was not started. Writing the views,
the SDC of both modes and the block timing at both corners took about
7 minutes at 4 threads, and each read-back and negative run a few seconds.
It ended::

   lef: PASS, 177 pins
   gds: PASS, 177 pins labelled on their shapes
   liberty SS: FAIL, 2 of 656 arcs differ by more than 5.0 ps or have no counterpart
   liberty FF: FAIL, 2 of 656 arcs differ by more than 5.0 ps or have no counterpart
   handoff: FAIL, liberty FF: FAIL, 2 of 656 arcs differ by more than 5.0 ps or have no counterpart;liberty SS: FAIL, 2 of 656 arcs differ by more than 5.0 ps or have no counterpart

The LEF was read in OpenROAD against the die of 6_final.def and the ports of
the hand-off netlist, and the GDS in KLayout against the LEF: one top cell
smr of 343.172 x 88.793 um, every pin labelled on its LEF shape, and the
seven fakeram_256x128 placements without layout, as the kit ships them. The
hand-off SPEF is the flow's 6_final.spef, which equals the sign-off
extraction (parasitics/SS.spef) apart from its date line. The SDC was that
of commit e9d2e0b. Since the first full run it has changed only in the
bounds between the clocks and in the shift mode's scan_en window, which no
path from or to a pin of the func mode passes.

How the Liberty is compared
---------------------------

Each Liberty view is read in OpenSTA around a wrapper with the block's
ports, with the block's clocks propagated, its 5 fF loads and the parent
derates of smr_model.sdc. The block is timed in its own session at the same
corner from the hand-off netlist and SPEF with the func SDC, except that its
inputs are driven ideally, since a Liberty arc starts at the pin. Both sides
reduce every path to the figure that a Liberty arc holds (setup and hold of
an input against its clock pin, the clock-to-output of an output, late and
early), with the same script (flow/scripts/port_timing.tcl). Setup, hold and
late must agree within 5 ps. The early figure comes from a derate of 0.89 on
the late arc and may only be earlier than the block's. The reset pins are
bounded by set_max_delay and are not compared.

Causes and fixes
----------------

The views of commit c5af437 were compared in the same way at SS, with the
5% derate that a parent applies to its own cells. They missed 566 of 656
arcs, optimistic by up to 48 ps on input setup and 31 ps on input hold. Three
causes were found in write_timing_model:

- It counts the SDC's driving cells into every arc, and `set_drive 0` does
  not remove them: the views written with and without it are the same file.
  The SDC is now read without its driving cells.
- It ignores set_timing_derate: views written with and without the SDC's
  derates are the same file, so the block's 5% OCV was missing from every
  check. The delays of the session are now written to an SDF, derated by
  the SDC's factors and read back before the model is written. The SDF
  holds one entry for each pin pair, with the earliest and latest of its
  conditional arcs, and no timing checks: OpenSTA did not match the
  conditions that it writes (STA-0191), and an unconditional check took
  one condition's value, which left ldpc_ready hold 4.95 ps off.
- Once delays are annotated, it builds an output's table from the driver's
  delay at no load and so adds the SDC's 5 fF a second time (12 ps at SS,
  6 ps at FF on ldpc_valid). Outputs and clock pins are therefore taken from
  a model of plain delays written in the same session, and smr_model.sdc
  has the parent derate them late by 1.05, as the block's SDC does.

The libraries of each corner are now the flow's own list. The glob of
c5af437 also read the kit's DFFHQN*X placeholder libraries and, at FF, a
second SIMPLE RVT set (250407) that the flow does not use.

A Liberty arc holds no early clock-to-output, and OpenSTA uses the late arc
for hold at the parent's receivers. No output arrived earlier than 0.906 of
its arc at either corner, so smr_model.sdc derates the cell early by 0.89.

===============================  ======================  ======================
SS, Liberty less block (ps)      views of c5af437        views now
===============================  ======================  ======================
input setup, worst               -48.2 (ldpc_ready)      +0.01 (fe_sample[3])
input hold, worst                -31.2 (fe_sample[24])   -0.01 (apb_paddr[4])
late clock-to-output, worst      +18.1 (ldpc_data[0])    -4.15 (scan_out[6])
early clock-to-output, latest    +38.1 (scan_out[6])     -4.65 (apb_prdata[5])
arcs beyond 5 ps                 566 of 656              2 of 656
===============================  ======================  ======================

The output rows leave out apb_pslverr, which is 25.7 ps and 40.5 ps
earlier in the Liberty than in the block, before and now.

Comparison at each corner
-------------------------

Liberty and block figures in ps, and the largest difference (Liberty less
block) in each group.

SS (0.63 V, 100 C):

============  =====  ====  ==================  ==================  =========  ==============
Group         Check  Arcs  Liberty             Block               Worst      At
============  =====  ====  ==================  ==================  =========  ==============
fe input      setup    72  -154.1 to -84.2     -154.1 to -84.2         +0.01  fe_sample[3]
fe input      hold     72  180.2 to 233.7      180.2 to 233.7          +0.01  fe_sample[19]
ldpc input    setup     2  65.0 to 120.4       65.0 to 120.4            0.00  ldpc_ready
ldpc input    hold      2  200.8 to 208.6      200.8 to 208.6           0.00  ldpc_ready
apb input     setup    86  -5.3 to 32.4        -5.3 to 32.4            +0.01  apb_pwdata[29]
apb input     hold     86  23.1 to 49.9        23.1 to 49.9            -0.01  apb_paddr[4]
scan input    setup    16  -120.8 to 16.8      -120.8 to 16.8           0.00  scan_in
scan input    hold     16  37.8 to 203.6       37.8 to 203.6           +0.01  scan_in[4]
ldpc output   late     68  501.7 to 551.5      502.1 to 551.8          -1.27  ldpc_data[30]
ldpc output   early    68  425.3 to 467.5      441.3 to 481.5         -18.83  ldpc_data[29]
apb output    late     68  251.0 to 275.5      251.2 to 303.6         -40.53  apb_pslverr
apb output    early    68  212.7 to 233.5      217.5 to 266.2         -43.27  apb_pslverr
scan output   late     16  234.6 to 521.3      236.8 to 525.4          -4.15  scan_out[6]
scan output   early    16  198.9 to 441.8      208.3 to 450.9         -16.22  scan_out[1]
============  =====  ====  ==================  ==================  =========  ==============

FF (0.77 V, 0 C):

============  =====  ====  ==================  ==================  =========  ==============
Group         Check  Arcs  Liberty             Block               Worst      At
============  =====  ====  ==================  ==================  =========  ==============
fe input      setup    72  -118.0 to -92.4     -118.0 to -92.4          0.00  fe_sample
fe input      hold     72  139.3 to 170.4      139.3 to 170.4          -0.01  fe_sample[23]
ldpc input    setup     2  -5.3 to 17.0        -5.3 to 17.0             0.00  ldpc_ready
ldpc input    hold      2  147.7 to 154.9      147.7 to 154.9           0.00  ldpc_ready
apb input     setup    86  -15.4 to -0.4       -15.4 to -0.4           -0.01  apb_pwdata[28]
apb input     hold     86  25.7 to 46.2        25.7 to 46.2            -0.01  apb_paddr[5]
scan input    setup    16  -98.9 to -6.7       -98.9 to -6.7            0.00  scan_in
scan input    hold     16  33.0 to 149.2       33.0 to 149.2           +0.01  scan_in[1]
ldpc output   late     68  298.6 to 322.1      298.9 to 322.4          -1.12  ldpc_data[15]
ldpc output   early    68  253.1 to 273.0      263.5 to 282.5         -12.12  ldpc_data[29]
apb output    late     68  141.2 to 151.8      141.5 to 163.5         -17.08  apb_pslverr
apb output    early    68  119.7 to 128.7      123.4 to 144.1         -19.96  apb_pslverr
scan output   late     16  132.9 to 313.4      135.0 to 318.0          -4.62  scan_out[6]
scan output   early    16  112.7 to 265.7      119.1 to 275.2         -11.14  scan_out[0]
============  =====  ====  ==================  ==================  =========  ==============

Without apb_pslverr the apb outputs agree within 1.33 ps late (SS) and
1.22 ps (FF). The largest late difference elsewhere is at the unbuffered
scan_out ports, 4.15 ps at SS and 4.62 ps at FF, where the output table
rebuilds the flop's delay into a long net from its Liberty table. The 5 ps
tolerance is set just above that. The reset pins' paths to their
synchronizers take 27.4 to 44.0 ps at SS and 14.7 to 24.5 ps at FF,
against the SDC's bound of one period.

The miss
--------

apb_pslverr is 35.25 to 40.53 ps later in the block than in the view at SS,
and 17.08 ps at FF::

   apb_pslverr late rise apb_clk: Liberty 264.82, block 300.07
   apb_pslverr late fall apb_clk: Liberty 263.02, block 303.55

Its flop, u_apb_bridge.apb_pslverr, is the last of scan chain 7, and
scan_out[7] hangs on the same net without a buffer (signoff/pending,
electrical:port_buffers). In the block the 5 fF on scan_out[7] slows the
flop's output (7.52 fF on a 104 ps edge). write_timing_model times every
output with the other outputs unloaded, so the view misses that load, and no
Liberty arc could carry it, since it is one output's delay depending on
another output's load. The parent would time apb_pslverr 40 ps optimistic
at SS. The fix is the buffer on each scan_out port that signoff/pending
already names. Every other output agrees within 1.33 ps late, apart from the
scan_out ports themselves.

Negative runs
-------------

`make test-handoff` passed: each check failed on its bad input.

==========================================  ===================================================================
Bad input                                   Verdict
==========================================  ===================================================================
FF view against the SS block timing         liberty FF_against_SS: FAIL, 442 of 656 arcs (-230 ps on ldpc_valid)
view without the block's derates (SS)       liberty plain_SS: FAIL, 354 of 656 arcs (-38 ps on ldpc_ready setup)
abstract with fe_valid moved into the die   lef: FAIL, 2 faults (off the edge, port without pin)
GDS against that abstract                   gds: FAIL, 1 fault (no label on fe_valid's shape)
==========================================  ===================================================================

Not checked
-----------

- The views are of the func mode only. The shift mode's timing at the
  parent rests on the shift SDC (smr_shift.sdc) and flat timing.
- TT has no view.
- The input checks are at ideal input slew. A parent's slew at the pins adds
  to the first stage inside the block, which no scalar arc shows.
- The SRAMs' read arcs keep their Liberty delay in the derated session,
  since OpenSTA finds no bus pin in its own SDF. No port path passes an
  SRAM.
- The abstract carries no antenna values, and the GDS holds the SRAMs as
  empty cells.
- No parent was built: the views were read back and compared, not used.
