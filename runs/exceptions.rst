Timing exceptions
=================

flow/sdc/smr.sdc serves three modes, chosen by SIGNOFF_MODE. Sign-off reads
func and shift. The ORFS stages leave the variable unset and get the flow
mode, which times at the functional periods with scan_en free. Sign-off
counts eleven exceptions in its two modes: three case analyses, the bound
and hold cut on each reset pin, and the bound and hold cut in each direction
between core_clk and apb_clk. The flow mode adds a 7.0 ns bound from
scan_en, which sign-off does not read.

Every figure below comes from the routed database of the first full sign-off
run (runs/signoff.rst), timed with OpenSTA in openroad at 4 threads. The SS
or FF Liberty of the three Vt flavours and fakeram_256x128.lib were read as
in flow/scripts/handoff.tcl, then 6_final.odb and the run's 6_final.spef,
then the SDC with SIGNOFF_MODE set and ::clock_tree_built 1. With these
inputs the worst setup and hold slack of both modes at SS and FF agree with
the sign-off report of that run within 0.01 ps.

Counting
--------

For the count, each path exception was held back while the SDC was read and
then taken alone, with the mode's case analysis in force. Its figure is the
number of distinct endpoint pins of the paths that its -from and -to select,
max paths for a bound and min paths for a hold cut. The figure of a case
analysis is the number of endpoints in the fanout of its pin. The same
session gives the timed endpoints of each mode, 12,513 in func and 18,323 in
shift. Their sum is the 30,836 of the sign-off report. Sign-off gives 16,264
excepted endpoints by its own count, which this record does not repeat.

Exceptions
----------

The table lists the exceptions of the present SDC. Where the narrowing below
changed a figure, the figure of the first run's SDC is given first.

=========================================  =====  =======  ==============  ================================================================
Exception                                  Modes  func     shift           Reason
=========================================  =====  =======  ==============  ================================================================
set_case_analysis 1 test_mode              shift  not set  2,153           test mode bypasses the reset synchronizers
set_case_analysis 0 test_mode              func   2,153    not set         test_mode is held low outside test mode
set_case_analysis 0 scan_en                func   5,819    not set         flops capture D and clock gates follow their enables
set_max_delay core_period from core_rst_n  both   1        2,115           asynchronous pin, bounded to one core period
set_false_path -hold from core_rst_n       both   1        2,115           asynchronous pin, no hold relation
set_max_delay apb_period from apb_rst_n    both   1        40              asynchronous pin, bounded to one APB period
set_false_path -hold from apb_rst_n        both   1        40              asynchronous pin, no hold relation
set_max_delay core_period, core to APB     both   34       166 to 34       acknowledge, read data and interrupt ahead of the synchronized acknowledge
set_false_path -hold, core to APB          both   34       166 to 34       asynchronous clocks
set_max_delay core_period, APB to core     both   43       5,730 to 43     request, address and data ahead of the synchronized request
set_false_path -hold, APB to core          both   43       5,730 to 43     asynchronous clocks
all path exceptions together                      79       8,018 to 2,199
=========================================  =====  =======  ==============  ================================================================

The case analyses reach the D pins behind the reset multiplexers (2,073) and
the enables of 80 clock gates for test_mode, and for scan_en the scan
enables of 5,696 flops and 116 clock gates and the chip enables of the 7
SRAMs. In func each reset bound ends at the first flop of its synchronizer
(pin_sampled[0] of u_core_reset_sync and u_apb_reset_sync). In shift the
synchronizers are bypassed, and core_rst_n reaches 2,035 flops and 80 clock
gate enables, apb_rst_n 40 flops. The reason in shift is the tester's
condition in the crossing entry of signoff/smr.toml, both resets held
inactive through shift, which the scan shift simulation (checks/scan_shift)
keeps throughout.

The flow-mode bound from scan_en reaches the same 5,819 pins in the flow
mode, and its reach is unchanged.

Crossing bounds narrowed
------------------------

The crossing bounds ran from clock to clock. In shift, scan_en had an input
delay on each clock (-add_delay). Its APB-counted arrival reached the scan
enables of 5,680 core flops and clock gates and the 7 SRAM chip enables
through the APB-to-core bound, and its core-counted arrival reached the 132
scan enables of the APB domain through the core-to-APB bound. None of these
is part of the handshake that the bounds are written for. The worst shift
setup path of the run was one of them::

   setup/shift/SS: 5.4768 ns (at least 0), scan_en to u_reverse_reader.lower_word[27]$_DFF_P_/SE

Two changes were made. The four bounds now start at the registers named in
the crossing entries of signoff/smr.toml, so that any other path between the
clocks is timed. These are 34 cells on the core side
(u_regs.access_acknowledge, core_in_reset and access_rdata, and
u_control.irq_level) and 42 in the bridge (access_request, access_address,
access_write and access_wdata). The same names hold in the synthesized
netlist, which the flow reads from the floorplan on.

scan_en now has one window, counted from the mean core_clk arrival, instead
of one for each clock. It is one tester pin, so one window is what the
tester can give. The core registers see their clock last (0.36 ns against
0.14 ns for the APB registers at SS), so the APB registers are checked
against the later launch for setup, and for hold against the change that the
core registers already ask of the tester. Keeping both windows with the
narrowed bounds was tried, and the APB-counted change then reaches core
flops before their clock. Hold fails on 29 endpoints at SS and 86 at FF in
shift, the worst at FF (report_checks, hold, core_clk group)::

   u_equalizer.coefficient[6].negative[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  291.81  199.42  -92.39 (VIOLATED)

The narrowing removes 5,819 endpoints from the reach of the shift-mode
bounds, and no exception was added.

Timing before and after
-----------------------

The table gives the worst setup and hold slack on the same database, with
the SDC of the first run and with the narrowed one. The last column counts
the distinct timed endpoints for setup and for hold, which are the same
with both.

=====  ======  ==============  ==============  =============  =============  ===============
Mode   Corner  Setup before    Setup after     Hold before    Hold after     Endpoints
=====  ======  ==============  ==============  =============  =============  ===============
func   SS      25.8 ps         25.8 ps         41.9 ps        41.9 ps        12,513 / 12,465
func   FF      273.1 ps        273.1 ps        6.3 ps         6.3 ps         12,513 / 12,465
shift  SS      5,476.8 ps      5,554.6 ps      41.9 ps        41.9 ps        18,323 / 18,277
shift  FF      6,191.7 ps      6,222.1 ps      6.3 ps         6.3 ps         18,323 / 18,277
flow   SS      25.8 ps         25.8 ps         41.9 ps        41.9 ps        18,325 / 18,277
flow   FF      273.1 ps        273.1 ps        6.3 ps         6.3 ps         18,325 / 18,277
=====  ======  ==============  ==============  =============  =============  ===============

Endpoint by endpoint, no worst slack fell in any mode, corner or check, and
no endpoint lost or gained a setup or hold check, so none became
unconstrained. The 130 scan enables of u_apb_bridge gained hold slack (90.9
ps to 218.4 ps at FF in shift) because their window now opens at the core
arrival. In func nothing changed, since scan_en is held there and the
handshake registers were the only paths between the clocks.

Reset pins in shift mode
------------------------

In shift the tester drives both reset pins straight to the flops, so the
reason given for their bound, an asynchronous pin, holds only in func.
Timing them instead as tester inputs, like scan_en (3.0 ns and 0 ns from the
mean arrival of their own clock), was tried on the same database. Setup
stays above 6.1 ns, but hold fails where the flow never repaired it, since
the flow mode holds test_mode low and sees only the synchronizers. At SS
(report_checks, hold)::

   u_core_reset_sync.pin_sampled[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  454.10  357.74  -96.37 (VIOLATED)
   u_apb_reset_sync.pin_sampled[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  162.16  152.26   -9.90 (VIOLATED)

At FF the first falls to -74.10 ps, and u_regs.rb_write and rb_read, reset
through the test-mode multiplexer, fail by 15.5 ps.

The reset bounds therefore stay in shift. Removing them needs hold repair on
the test-mode reset paths in the flow first, for example by timing the flow
mode with test_mode free and the reset pins as above, and a tester hold time
for the reset pins to time them against. This is a proposal only, and the
SDC keeps the bounds.

Not checked
-----------

The TT corner was not timed. The sign-off command was not run again with
the new SDC, so its crossings, constrained and exceptions checks have not
seen it. Its excepted_endpoints figure is expected to fall by about the
5,819 scan-enable and chip-enable pins, and runs/signoff.csv, which holds
16,264, must be recorded again after the next full run.
