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
     - bench reset_core (reset in detection and during a stalled drain); make reset-sim (four-state, on the RTL), passed in the release run with no unknown control output after either reset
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
     - make check-floorplan-final (ports meet free-running flops only, 149 cells), passed in the release run; signoff clocks, passed in the release run with a port skew of 32.2 ps (limit 50 ps) at SS over the 85 core_clk port registers
   * - R8
     - minor
     - apb_irq crossed unsynchronized.
     - Two-stage synchronizer. The fall after a clear is bounded at three apb_clk cycles after the write's PREADY.
     - bench interrupt; signoff crossings, 10 of 10 passed in the release run, with u_control.irq_level listed as a synchronizer crossing
   * - R9
     - minor
     - SRAM read data is valid for one cycle only.
     - Every read word is registered in the cycle after the read.
     - signoff gatesim, 24 of 24 passed in the release run (the twelve bench runs on the synthesized and on the final netlist, with an SRAM model whose read data is unknown after one cycle)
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

Review of the clock tree plan
-----------------------------

The clock tree plan of doc/floorplan.rst (Clocking) was reviewed against the
requirements alone, by working cases through it: a register at the east end
against one at the west end, the smallest and the largest gated branch, an
SRAM read and write path, and the shift mode at FF. The figures in the
failing cases are the review's own estimates from the plan and the cell
library, not measurements. Each fix is in the clock tree hooks and in the
plan; the covering run is named in the last column and its figures are in
runs/clock_tree.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A BUFx2 delay buffer moves a branch by about 19 ps at SS. With a tolerance of 5 ps a branch can stay up to 14 ps off the target, which takes most of the 15 ps that the budget gives the balancing step.
     - A trim step sizes the buffer that drives each branch still more than 2 ps off among BUFx2, BUFx3, BUFx4, BUFx4f and BUFx6f, and adds one where a branch is 10 ps or more early without one (FLW-0950).
     - make cts (FLW-0950 line); make clock-report and clock-report-final (spread at SS)
   * - C2
     - serious
     - The taps were sized before the level step moved the large gates onto them. A tap made BUFx2 then drives gates with over 400 registers below them: about 11 ps later and 80 ps of slew at the gate inputs.
     - The level step comes first and the taps are sized after it, with the moved heads among their loads, and no smaller than BUFx4.
     - make cts (FLW-0947 and FLW-0946 lines); signoff clocks (clock slew at TT)
   * - C3
     - serious, if chains mix clocks
     - A scan chain that passes from core_clk flops to apb_clk flops would shift across two trees that are not balanced against each other, and miss hold at FF in shift mode.
     - None needed: the chains stay within one clock (0 to 6 on core_clk, 7 on apb_clk). The plan now says so.
     - scan stitch (FLW-0923 lines, one clock a chain); signoff hold in the shift mode
   * - C4
     - minor
     - A gate copy with a few registers in another channel has about 30 ps of own latency against about 150 ps for the largest branches, and needs four or more BUFx2 to meet them: some 400 buffers and 0.6 mW for all such copies.
     - A gate is copied into another channel only for 16 registers or more there; fewer stay on the gate. Splitting the largest gates into copies with one builder level less was not done.
     - make cts (FLW-0940 and FLW-0945 lines); clock power split
   * - C5
     - minor
     - The branches do not all have the same number of levels, and the balance is made at SS only. The plan claimed the same balance at every corner; about 9 ps of drift at FF is to be expected.
     - The claim is removed. The clock report gives the spread at SS, TT and FF.
     - make clock-report-final (FF spread)
   * - C6
     - minor
     - The SRAM lead shrinks from the slow to the fast corner (about 25 to 12 ps estimated for a 35 ps aim), where the SRAM's 50 ps input hold is hardest to meet.
     - The window is moved to 90 to 130 ps at SS, aiming at 110, which gives about 65 ps at FF; the first tree showed that a 20 ps lead at FF sends most write data inputs to hold repair, and that the SRAM paths have room for the larger lead (doc/floorplan.rst, SRAM clocks). The clock report gives each SRAM's offset at FF. Setting each SRAM's lead against its own driving registers was not done.
     - make clock-report-final (SRAM offsets at SS and FF); hold buffers at the SRAM inputs
   * - C7
     - minor
     - The plan gave the rule to the tap nets, but a tap net that drives a moved gate has a gate among its loads and lost the rule by the plan's own condition.
     - The rule now goes on every clock net that reaches only buffers and clock gates, on M4 to M7 only.
     - make cts (FLW-0948 line); clock report, ruled nets by level
   * - C8
     - minor
     - A BUFx4 driving the SRAM clock pin gave an estimated 54.5 ps of slew at TT.
     - A BUFx6f drives the pin, and the delay buffers go ahead of it.
     - signoff clocks (clock slew at TT)
   * - C9
     - text
     - The plan said that only the S3-D0 tap is early, that no half net is over 95 um, and that the west and east halves drive three and four taps.
     - Corrected: the plan says that which taps are early follows from the placed tree (in the first build W, S1-S2, S3-D0, D0-D1 and E), that the west and east halves drive four and three taps, and gives the half net lengths from the floorplan's channel centres (west 112 um).
     - doc/floorplan.rst (Clocking)

The revised plan, with the fixes above and the SRAM window moved to 90 to
130 ps, was reviewed again in the same way by a reviewer new to it, from
the requirements, the specification and the plan alone. Its delays are
from the Liberty tables at SS and FF, with wire counted as capacitance
only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C10
     - serious by estimate
     - A chain hung on a tap gives at most 127 ps of lead at SS and 64 ps at FF by the review's estimate, below the 70 ps at FF that the plan's first SRAM figures called for, and the plan's ratio of 0.6 from SS to FF was 0.5 in its own figures.
     - The plan gives the measured result instead: 113 to 119 ps at SS, 62 to 64 ps at FF, with 58 of 896 write data inputs short of the repair target by under 1 ps on average. Feeding the chains from the half nets, which would give more lead, was not done.
     - make clock-report (SRAM offsets at FF); runs/hold.rst (Release 1.1 tree); make clock-report-final
   * - C11
     - serious by estimate
     - Two neighbouring flops of a chain under different branches have about 10 ps of shift hold slack at FF before skew, and the FF spread between branches is larger.
     - The plan states that hold repair covers the scan inputs, since the flow's SDC leaves the scan enable free. Stitching chains branch by branch was not done.
     - hold repair at the tree step (182 scan inputs short before repair, runs/hold.rst); signoff hold in the shift mode at FF
   * - C12
     - serious by estimate
     - A BUFx2 behind an ICGx1 that drives about 15 fF makes the branch about 19 ps earlier, not later, since the gate then drives one input. A trim that adds such a buffer could leave the branch 31 ps early.
     - The plan names the effect. Each delay round and the trim measure the branches on the timed tree and keep the size nearest the target, so a branch that moves the wrong way is seen; a pad once added is not taken out again.
     - make cts (FLW-0944 and FLW-0950 lines, widest branch); make clock-report-final (spread at SS)
   * - C13
     - text
     - The plan gave a BUFx2 step of 16 to 19 ps; at SS it is about 21 ps.
     - Corrected (the first SRAM delay buffer moved the lead by 21.1 ps).
     - make cts (FLW-0949 lines)
   * - C14
     - text
     - The plan said that every register and SRAM is reached through the same levels, which its own level step and SRAM chains contradict.
     - Corrected: the same buffers down to the tap of each channel.
     - doc/floorplan.rst (Clocking)
   * - C15
     - text
     - The SRAM figures rest on a model with one set of timing for every corner.
     - The plan says so.
     - doc/floorplan.rst (SRAM clocks)

The covering runs of C1 to C13 are those of the release 1.1 run of commit
08cbf7f: its placement and tree steps (the FLW lines), its signoff run (clocks, hold in
both modes) and the report targets run on its final database afterwards
(make clock-report-final, make clock-power, make hold-change). Their figures
are in runs/release.rst, runs/clock_tree.rst and runs/hold.rst.

Review of the SRAM clock gates
------------------------------

The SRAM clock gates of release 1.2 (specification, SRAM clocks, and
doc/floorplan.rst, SRAM clocks) were reviewed against the requirements, the
specification, the interface and the plan alone, with the ASAP7 Liberty
views for the gate's and buffers' timing. The cases worked through were a
capture write in the first cycle after a core reset, a search read and a
reverse reader read that meet on one SRAM, a link read from D0 while the
writeback writes D1 and the reverse, shift with the functional logic
driving a chip enable, the enables' setup at SS against a gate clocked
early, and their hold at FF. All of them pass on the plan. The search and
the reverse reader cannot meet, since the search's last read comes at least
seven cycles before the detection starts, and the link reads only after
the writeback is done. The findings were these.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The interface said that no clock gate enable uses a pin, but scan_en, a port, reaches the enable of every SRAM gate. In test_mode the reset pins reach the register gates' enables as well.
     - The interface names both. scan_en is held at 0 by case analysis in the functional mode, timed with the tester's window in the shift mode, and bounded to 7 ns in the flow.
     - signoff slack and sdc in both modes
   * - G2
     - serious
     - A core reset that reaches the registers in a cycle whose chip enable is already registered lets the SRAM be clocked once more, so "no SRAM is clocked during a core reset" was false.
     - The specification and the interface say that an access issued before the reset acts completes, and that no access is set up after it.
     - make sram-reset (no access later in a reset, 6 and 174 resets), make test-sram-reset; no bench run meets the in-flight case
   * - G3
     - minor
     - The plan's setup budget at the gate left out the derate, the launching register's place in the spread and the gate's cell.
     - The plan names the gate (ICGx5p33DC, 94 ps setup at SS) and gives the slack measured at the tree step.
     - make cts (168 ps at SS on D0); signoff slack
   * - G4
     - minor
     - The plan's hold bound was taken against the register mean, which is no bound.
     - The plan gives the measured hold slack of the enables.
     - make cts (160 ps or more at FF); signoff hold at FF
   * - G5
     - minor
     - With scan_en held at 1 the SRAM clocks stop, so in the shift mode the SRAM inputs are not timed and the read data has no arrival.
     - The specification says that the SRAMs are not clocked in shift. No exception is added.
     - signoff slack and clocks in the shift mode
   * - G6
     - minor
     - The branch-head and balancing steps did not say that they skip the SRAM gates, and padding one to the register mean would remove the SRAM's lead.
     - The plan says that no SRAM gate is a branch head. The hooks find the gates as the drivers of the SRAM clock pins and leave them out.
     - make cts (FLW-0940 and FLW-0949 lines)
   * - G7
     - minor
     - No step placed the gate beside the SRAM clock pin.
     - The post-tree hook places each gate beside its pin.
     - make cts (FLW-0922 lines)
   * - G8
     - serious (text)
     - The plan said that a gate beside the pin, behind the chain, would give its enable 60 ps more. It would gain only the BUFx2 delays.
     - The sentence was removed. After the first build the gate drives the pin itself, with no buffer behind it.
     - make cts (FLW-0949 lines)
   * - G9
     - minor
     - After a write and idle cycles the SRAM output holds what the macro gave at the write, not the last word read.
     - Corrected.
     - specification, SRAM clocks
   * - G10
     - text
     - The new subsection strung clauses with semicolons and referred to an earlier release.
     - Rewritten.
     - specification, SRAM clocks

The first build with the gates also left every SRAM 84 to 90 ps ahead of the
register mean, below the window, because the gate (34 ps) and the BUFx6f
(43 ps) were slower than the BUFx2 and BUFx6f of release 1.1 (runs/power.rst).
The gate now drives the pin and is sized for the lead.

The covering runs of G1 to G10 are those of the release 1.2 candidate of
commit 4f18f82: its tree step (the FLW lines), its signoff run, which
passed slack, clocks, sdc and constrained in both modes, and make
sram-reset among its own checks (runs/power.rst, runs/clock_tree.rst). The
release run of 1.2 is still to come.
