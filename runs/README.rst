Runs
====

Each row is a flow run that decided something. Up to placement, setup and
hold are the worst slack at the SS corner in func after detailed placement,
from OpenSTA with placement parasitics (flow/scripts/placed_timing.tcl).
After the clock tree they come from make cts-timing, setup at SS and hold
at FF. For the routed run they are signoff's, from extracted parasitics in
both modes, setup at SS and hold at FF. Cells are placed standard cells
without taps, fill or decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - EQ_TAPS
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (placed, no taps)
     - Std cell area (um2)
     - Record
   * - turned SRAMs
     - working tree before fcade16
     - 10
     - placement, SRAM route
     - -49.3
     - -1,655
     - not read
     - pin access failed
     - not reached
     - 42,779 synthesized
     - not read
     - macro_access.rst
   * - upright pairs
     - working tree before fcade16
     - 10
     - placement, SRAM route
     - -48.3
     - -315
     - -8.0
     - 0 (SRAM nets)
     - 0 (SRAM nets)
     - 42,207
     - 5,987
     - macro_access.rst, outline.rst
   * - long front-end stages
     - working tree before 3e51742
     - 14
     - placement
     - -103.4
     - not read
     - not read
     - not run
     - not run
     - 44,867
     - not read
     - placement.rst
   * - split front-end stages
     - 84fa1f8
     - 14
     - placement
     - +50.5
     - 0
     - -5.7
     - not run
     - not run
     - 40,097
     - 5,969
     - placement.rst
   * - clock tree, SRAMs on the nearest leaf
     - working tree before b3f38a1
     - 14
     - clock tree (stopped in hold repair)
     - -182.9 (scan enable, flow SDC)
     - not read
     - -97.2 before repair
     - not run
     - not run
     - not read
     - not read
     - clock_tree.rst
   * - clock tree, matched SRAM buffers
     - b3f38a1
     - 14
     - clock tree
     - +19.0
     - 0
     - +11.2
     - not run
     - not run
     - about 47,300 with 5,400 hold buffers
     - not read
     - clock_tree.rst
   * - scan chains grouped by clock gate
     - e519d97, 4 threads, trial folder
     - 14
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - 3,933 hold buffers
     - not read
     - clock_tree.rst
   * - first full run, clean checkout
     - e519d97 (make signoff)
     - 14
     - GDS and signoff run
     - +25.8
     - 0
     - +6.3
     - 0
     - 0 router, 263 deck (M6.W.2)
     - 46,662
     - 6,439
     - routing.rst, signoff.rst
   * - closure run, before the ECO stage
     - 858591a (stages in one build folder)
     - 14
     - GDS and signoff run
     - -13.0
     - -22.6
     - -2.7
     - 0
     - 0 router, 0 deck
     - 44,009
     - 6,264
     - closure.rst, hold.rst, clock_tree.rst
   * - leaf split without a level
     - working tree before d06b6c3, 4 threads, trial folder
     - 14
     - clock tree on the closure placement
     - +1.7 (flow's estimate after repair)
     - not read
     - +10.0 with the 10 ps margin
     - not run
     - not run
     - 1,507 hold buffers at the tree
     - not read
     - clock_tree.rst
   * - ECO by Vt swap on the closure database
     - 61d123e (eco.tcl), 8 threads
     - 14
     - ECO stage
     - +32.5
     - 0
     - +0.8
     - not run
     - no route
     - 10 cells to another Vt
     - not read
     - closure.rst
   * - router on the unchanged closure database
     - working tree before 1ec7b11, 8 threads
     - 14
     - detailed route, first pass
     - not read
     - not read
     - not read
     - 0
     - 830 router (metal spacing)
     - no change
     - not read
     - closure.rst
   * - buffering ECO, spacing rules off
     - working tree before 1ec7b11, 3 threads
     - 14
     - ECO stage with route
     - +32.6
     - 0
     - +1.3
     - 0
     - 0 router
     - 10 cells added
     - not read
     - closure.rst
   * - slew repair on the last global route
     - working tree before 1ec7b11, 4 threads, trial folder
     - 14
     - global route
     - -44.3
     - not read
     - +6.1
     - not read
     - not run
     - not read
     - not read
     - closure.rst
   * - release, step 1 (Vt swaps only)
     - 61d123e (make signoff, clean checkout, empty folder)
     - 14
     - GDS and signoff run
     - +2.9
     - 0
     - -4.6
     - 0
     - 0 router, 0 deck
     - 43,988
     - 6,271
     - release.rst
   * - release 1.0, step 2 (buffering ECO)
     - 1ec7b11 (make signoff, clean checkout, stages to routing from step 1)
     - 14
     - GDS and signoff run
     - +30.7
     - 0
     - +4.0
     - 0
     - 0 router, 0 deck
     - 43,999
     - 6,272
     - release.rst
   * - release 1.0, step 3
     - 991bddb (make signoff, clean checkout, every flow stage from steps 1 and 2)
     - 14
     - signoff run and own checks
     - cut off
     - cut off
     - cut off
     - cut off
     - cut off
     - cut off
     - cut off
     - release.rst
   * - release 1.0 run
     - 991bddb (make signoff, clean checkout, empty folder, bare environment)
     - 14
     - GDS, signoff run, own checks
     - +30.7
     - 0
     - +4.0
     - 0
     - 0 router, 0 deck
     - 43,999
     - 6,272
     - release.rst, handoff.rst
   * - 1.1 tree, first routed build
     - f6d8b6b scripts, working folder
     - 14
     - ECO stage
     - +25.4 (ECO stage's own timing, 34 clock nets without inner parasitics)
     - 0
     - +0.8
     - 0
     - 0 router
     - not read
     - not read
     - clock_tree.rst
   * - release 1.1 candidate
     - 73add11 (make signoff, clean checkout, empty folder, bare environment; lock check not applicable)
     - 14
     - GDS and signoff run
     - +31.7
     - 0
     - +4.2
     - 0
     - 0 router, 0 deck
     - 42,976
     - 6,197
     - release.rst, clock_tree.rst, hold.rst
   * - release 1.1 run
     - 08cbf7f (make signoff, clean checkout beside the locked limits, empty folder, bare environment)
     - 14
     - GDS, signoff run, own checks
     - +31.7
     - 0
     - +4.2
     - 0
     - 0 router, 0 deck
     - 42,976
     - 6,197
     - release.rst, clock_tree.rst, hold.rst
   * - release 1.1 rebuild for the power split
     - 6549146 (make finish, empty folder; signoff run --only power,ir)
     - 14
     - GDS, power and IR
     - not read
     - not read
     - not read
     - 0
     - not read
     - 42,976
     - 6,197
     - power.rst
   * - SRAM gates, first tree
     - working tree before 4f18f82
     - 14
     - clock tree (stopped at global routing)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - clock_tree.rst
   * - release 1.2 candidate
     - 4f18f82 (make signoff, empty folder)
     - 14
     - GDS, signoff run, own checks
     - +29.3
     - 0
     - +4.0
     - 0
     - 0 router, 0 deck
     - 42,845
     - 6,159
     - power.rst, clock_tree.rst
   * - leaf buffers sized
     - working tree before 25154da (placement of 4f18f82, 6 threads)
     - 14
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - power.rst
   * - tap trim on a first global route
     - working tree before 25154da (tree of the row above)
     - 14
     - global routing (stopped)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - power.rst
   * - release 1.2, first release run
     - 0610192 (make signoff --record, clean checkout, empty folder; SIGNOFF FAIL)
     - 14
     - GDS, signoff run, own checks
     - +24.5
     - 0
     - -3.3
     - 0
     - 0 router, 0 deck
     - 42,487
     - 6,050
     - release.rst, hold.rst
   * - no hold repair at global routing
     - 0610192 with a hook before global routing, from the first release run's tree step
     - 14
     - ECO stage and finish (no signoff run)
     - +28.8 (ECO stage)
     - 0
     - -6.2 (ECO stage)
     - 0
     - 0 router
     - not read
     - not read
     - hold.rst
   * - release 1.2 candidate, second ECO round
     - 2ca0400, second round on a copy of the first release run's folder
     - 14
     - ECO round 2, finish, signoff run, own checks
     - +27.8
     - 0
     - +2.6
     - 0
     - 0 router, 0 deck
     - 42,490
     - 6,050
     - release.rst
   * - sign-off of the decision alignment
     - 913f5a2 (make signoff --record, clean checkout, empty folder; SIGNOFF FAIL on one slew pin)
     - 14
     - GDS, signoff run, own checks
     - +28.5
     - 0
     - +0.9
     - 0
     - 0 router, 0 deck
     - 43,105
     - 6,125.7
     - release.rst, alignment.rst
   * - ECO slew buffer on extracted wires
     - ec2b8cd (make signoff --record, clean checkout, empty folder; SIGNOFF PASS, handoff own check failing)
     - 14
     - GDS, signoff run, own checks
     - +29.1
     - 0
     - +0.9
     - 0
     - 0 router, 0 deck
     - 43,106
     - 6,125.8
     - release.rst
   * - output port buffers at their pins
     - 02276d8 (make signoff --record, clean checkout, empty folder; SIGNOFF PASS, every own check passing)
     - 14
     - GDS, signoff run, own checks
     - +29.2
     - 0
     - +2.1
     - 0
     - 0 router, 0 deck
     - 42,892
     - 6,112.6
     - release.rst
