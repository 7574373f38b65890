Design review
=============

The plan was reviewed before any design work, and a second time later by
reading the plan against the requirements. Each finding below gives the case
that fails, its severity, the fix in the specification or the reason for
none, and the testbench run or flow run that covers it. Bench runs are named
by their plusargs (+test=NAME) in design.json, and flow runs by their record
in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Near the phase wrap with a small negative correction the next sample point lies in the current window, and a reader that always advances shifts every later decision by one bit.
     - The reader advances 0, 1 or 2 samples a step from the integer part of tau, in the model and the RTL. The budget counts up to 20,583 decisions.
     - bench offsets (both offset limits, phases 0 and 31); bench workload at the slow limit
   * - R2
     - serious
     - A core reset during a stalled drain leaves the link's gate closed, so ldpc_valid and the data survive the reset.
     - Every clock gate enable of a register group with a reset includes its domain's synchronous reset. Holding registers without a reset open their gates only for their loads.
     - bench reset_core (reset in detection and during a stalled drain); four-state reset simulation (not built yet)
   * - R3
     - serious
     - Fragment edges read words that this capture never wrote, and the last decision word is partial.
     - Capture records N, reads outside 0 to N-1 return zero, the search window is clipped to whole marks, an empty window or a low peak ends with no mark, and unfilled lanes at the start of the first beat carry decision 0 with flag 1.
     - bench edges (N = 0, N = 28, N = 1,052 with the mark at both window edges, N = 20,480 at the window bottom); bench workload
   * - R4
     - serious
     - With branch metrics above 102 the wrapped path metric compare can keep the worse path.
     - The compare is the sign of the 10-bit difference of the wrapped candidates in every case. The default scale keeps in-range metrics at or under 100.
     - model tests of the compare (tests/model); bench satbm
   * - R5
     - serious
     - A short core reset during an APB write lets the core execute a request that the bridge reports as failed.
     - The request detector arms only after the in-reset flag has fallen and the request has been seen low. The flag stays high for 16 cycles after reset and ends open accesses with PSLVERR.
     - bench reset_pulses (1, 5 and 20 cycles at each handshake phase, and an APB reset alone, each followed by an access in the first cycle after)
   * - R6
     - serious
     - The outline can come out shorter than a row of four turned macros.
     - The outline is computed from the synthesized area at the first floorplan, with the plan's alternative ready.
     - flow run recorded in runs/outline.rst
   * - R7
     - serious
     - Clock gates on port paths break the clock window at the port registers.
     - Ports are registered in free-running flops, and gate enables use the registered copies.
     - floorplan check script (ungated port flops); sign-off clocks check (not run until the clock tree is built)
   * - R8
     - minor
     - apb_irq crossed unsynchronized.
     - Two-stage synchronizer. The fall after a clear is bounded at three apb_clk cycles after the write's PREADY.
     - bench interrupt; sign-off crossings (not run until layout)
   * - R9
     - minor
     - SRAM read data is valid for one cycle only.
     - Every read word is registered in the cycle after the read.
     - gate simulation (not run until layout)
   * - R10
     - minor
     - Loop filter gains as multipliers do not fit a cycle.
     - The gains are shifts.
     - placed timing at SS (runs/)
   * - R11
     - minor
     - Coefficients crossing the strip eat into multiply stages.
     - Coefficient registers sit in the unit that uses them.
     - placed timing at SS (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A core reset reloads the read-data holding register through its reset-opened gate while the bridge samples it, so a read returns mixed bits without PSLVERR.
     - The holding register has no reset, and its gate opens only when a read executes. The bridge's address and write-data registers load only at the start of an access.
     - bench reset_pulses (reset at the acknowledge phase of reads)
   * - S2
     - serious
     - After a short core reset the detector arms while the in-reset flag is still high, so a write executes and is still reported as failed.
     - The detector stays disarmed while the in-reset flag is high.
     - bench reset_pulses (1-cycle pulses followed by a write)
   * - S3
     - serious
     - A held capture can be overwritten by the next read gate before START, and START then recovers the wrong sector.
     - START acts on a held capture. New gates are refused and counted from the end of a held capture until its fragment ends or it is discarded.
     - bench refused

Review of the upright floorplan
-------------------------------

The turned SRAMs failed pin access, so the floorplan stands them upright in
facing pairs (doc/floorplan.rst). That change was reviewed against the
requirements and the plan, with the placed and clock-tree databases read
for figures. U2 and U3 figures are from OpenSTA with placement parasitics
on the database after the clock tree step.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious
     - The core height follows the synthesized area. An upright SRAM needs 312 rows, which 4:1 at 53% gives only from 5,270 um2 of synthesized cells upward, 2.6% below the present netlist. One intermediate netlist (5,143 um2) gave 310 rows.
     - The outline is frozen at RTL freeze and given to the flow as explicit core and die areas (core 339.120 x 84.510 um, 313 rows), so no netlist moves it. The pre-floorplan hook that raised the core is removed, since it has nothing left to do.
     - make check-floorplan (outline coordinates and 313 rows, with a negative test on a moved outline)
   * - U2
     - medium
     - After the clock tree the worst setup path at SS (ldpc_ready to the link's data register, +19.0 ps) carries 190.8 ps of hold buffers, five of them on the shared port net, because the port flop needs them for hold at FF.
     - The clock tree hook puts a buffer on the port flop's branch of the ldpc_ready net before hold repair, so that hold delay for the port flop lands on that branch alone.
     - signoff slack after routing (setup on the ldpc_ready path, runs/closure.rst)
   * - U3
     - low
     - The SRAM clock step stops after three buffers without a message, and leaves u_sram_d0 57.5 ps ahead at SS. At FF three sample SRAMs lead by under 20 ps, and they gain nothing against the registers that write them.
     - The floorplan document says what the step does. The lead is not needed for hold, since the SRAM inputs keep 13.3 ps or more at FF with 28 hold buffers.
     - reports/4_clock_tree.rpt; signoff hold at FF
   * - U4
     - low
     - The document placed the units among the SRAM pairs. Placement puts capture in the D0/D1 channel, the equalizer at x = 84 um, the branch metrics at 245 um and the Viterbi detector east of S4.
     - The floorplan document describes the placement as built.
     - runs/place.png
   * - U5
     - low
     - The pin placer packs 32 of the 36 fe pins and all ldpc pins into 3.3 um at x = 183 to 187 um, 10 of each group over D0 itself.
     - flow/scripts/pins.tcl places both groups on M5 every 0.768 um, centred between S3 and D0 and clear of their halos (x = 154.8 to 181.6 um).
     - make check-floorplan (pins off the SRAMs and their halos, inside the gap, at least 0.768 um apart, with a negative test on a pin moved over D0)
   * - U6
     - low
     - The document did not say whether 4:1 and 53% name the core or the die. They hold for the core (4.01, 53.2%) and not for the die (3.86, 50.0%).
     - The floorplan document names the core.
     - make floorplan
