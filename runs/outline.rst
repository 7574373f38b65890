Outline from the synthesized area
=================================

The outline follows from the synthesized netlist. initialize_floorplan sizes
the core so that the synthesized standard cells and the seven srams take 53%
of it, at a height of a quarter of its length, with 2 um between core and die
(CORE_UTILIZATION, CORE_ASPECT_RATIO and CORE_MARGIN in flow/config.mk). The
areas are those of the LEF views, so each sram counts 1,404.48 um2 and the
seven together 9,831.36 um2.

Each row of the first table is a synthesis and floorplan run of one and the
same RTL, with the equalizer length given on the command line (``make floorplan EQ_TAPS=N``).
The figures come from synth_stat.txt and from the IFP lines of
2_1_floorplan.log. The core height moves in whole rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Synthesized cells
     - Standard cell area (um2)
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
   * - 8
     - 40,898
     - 5,252
     - 337.338 x 83.970
     - 28,326
     - 341.401 x 88.350
     - 30,163
   * - 10
     - 42,522
     - 5,425
     - 339.228 x 84.510
     - 28,668
     - 343.331 x 88.833
     - 30,499
   * - 12
     - 43,063
     - 5,518
     - 340.308 x 84.780
     - 28,851
     - 344.362 x 89.091
     - 30,680
   * - 14
     - 44,403
     - 5,674
     - 341.982 x 85.320
     - 29,178
     - 346.081 x 89.520
     - 30,981

A row of four turned srams needs a core of at least 345 um, and no equalizer
length reaches it, so the turned floorplan would have taken the plan's
alternative with D1 above D0 (smr plan: design review, R6). The turned srams
then failed pin access (the record Macro access of the srams), and the
floorplan uses upright srams in facing pairs. An upright sram is 84 um high and
needs one M4 pitch more to put its pins on tracks, so the core must be at least
84.048 um high.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Core height (um)
     - Margin over 84.048 um
   * - 8
     - 83.970
     - none, the srams do not fit
   * - 10
     - 84.510
     - 0.46 um
   * - 12
     - 84.780
     - 0.73 um
   * - 14
     - 85.320
     - 1.27 um

The placed cell count, without tap and end cells, was 42,207 at EQ_TAPS = 10
and 44,867 at EQ_TAPS = 14 (``make place``; the run at 14 still left test_mode
free in the flow's constraints). The clock tree and the hold buffers on the
sram inputs come later and add to both.

The RTL then moved the adders of its deepest stages across the existing
stages, and EQ_TAPS became 14. One intermediate netlist of that work gave
38,857 cells and 14,974 um2, for which initialize_floorplan made 310 rows
(83.70 um), too low for the upright srams, so the outline at RTL freeze must
keep at least 312 rows. The present RTL gives enough:

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Synthesized cells
     - Standard cell area (um2)
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
     - Placed cells
   * - 14
     - 40,815
     - 5,411
     - 339.120 x 84.510
     - 28,659
     - 343.172 x 88.793
     - 30,471
     - 40,097

The outline is to be fixed at RTL freeze from the synthesized netlist of that
day, by DIE_AREA and CORE_AREA in place of CORE_UTILIZATION.
