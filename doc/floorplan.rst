smr floorplan and clocking
==========================

The block is a strip between the read-channel front end (north) and the
LDPC decoder (south). Its outline is 4:1 with the long edges north and
south, sized at 53% starting utilization from the synthesized netlist. The
seven fakeram_256x128 SRAMs stand upright across the strip in facing pairs,
with the logic in channels between them.

Outline
-------

initialize_floorplan sizes the core so that the synthesized standard cells
and the seven SRAMs (1,404.48 um2 each, 9,831.36 um2 together) take 53% of
it, at a height of a quarter of its length, with 2 um between core and die.
The 4:1 and 53% name the core; the die, 2 um larger on each side, is 3.86:1
at 50%. The first sizes below come from the record Outline from the
synthesized area in runs/, and the last row from the netlist at RTL freeze.

=========================  =================  ======================  ===============  ==================
Netlist                    Standard cells     Core (um)               Core area (um2)  Die (um)
=========================  =================  ======================  ===============  ==================
EQ_TAPS = 10, first RTL    5,425 um2          339.228 x 84.510        28,668           343.331 x 88.833
EQ_TAPS = 14, first RTL    5,674 um2          341.982 x 85.320        29,178           346.081 x 89.520
EQ_TAPS = 14, RTL freeze   5,411 um2          339.120 x 84.510        28,659           343.172 x 88.793
=========================  =================  ======================  ===============  ==================

The equalizer length was set to 14 from the placed cell count (42,207 cells
without taps at 10, 44,867 at 14, against the planned 50,000).

The outline is fixed at RTL freeze from the netlist of that day and is given
to the flow as explicit areas (DIE_AREA and CORE_AREA in flow/config.mk), so
that no later netlist moves it. The core is 339.120 x 84.510 um in 313 rows,
from (2.052, 2.160) to (341.172, 86.670), and the die 343.172 x 88.793 um
(30,471.3 um2, against the limit of 30,472 um2). An upright SRAM needs 312
rows, so the frozen core holds it with one row to spare. The floorplan check
(flow/check_floorplan.tcl) holds the placed design to these coordinates and
to the 313 rows.

SRAM placement
--------------

The plan turned the SRAMs so that their 84 um pin edge faced a logic band
between two rows. The first floorplan showed that the router finds no access
point on the M4 pins of a turned SRAM (DRT-0073), because M4 runs
horizontally and the pins then lie on a horizontal edge under the macro's M4
obstruction. A row of four turned SRAMs would also have needed a core of at
least 345 um, more than the 339 to 342 um that the synthesized area gives
(review finding R6). The floorplan therefore takes the plan's fallback, upright
SRAMs in facing pairs.

An upright SRAM is 84 um high, so each one spans the core from bottom to top,
raised until its pins sit on M4 tracks. This needs a core of at least
84.048 um, and the outline at RTL freeze (313 rows, 84.510 um) leaves
0.46 um. The pairs are S0 and S1 around 14% of the length, S2 and S3 around
36%, and D0 and D1 around 62%, each pair with its pins facing a 20 um logic
channel. S4 stands alone at 84% with its pins facing west. The rows are cut
2 um around each SRAM, so no cell stands in its halo, and every gap between
SRAMs is wide enough for logic, so none needs a placement blockage.

No region binds a unit to a channel, and the placer spreads them by
connectivity. In the placed design the APB bridge and register block sit at
the west end, the search and equalizer among the sample pairs (median
register at x = 84 um for the equalizer), capture in the D0/D1 channel
(x = 171 um), the branch metrics at 245 um and the Viterbi detector east of
S4 (311 um).

Pins
----

============================  ======  ==============================================
Group                         Edge    Place
============================  ======  ==============================================
fe_*                          north   M5, one pin every 0.768 um, between S3 and D0
ldpc_*                        south   M5, one pin every 0.768 um, between S3 and D0
core_clk                      west    mid height
apb_*, resets, apb_clk, scan  west    along the edge
============================  ======  ==============================================

The fe and ldpc pins are placed by script (flow/scripts/pins.tcl) before
the pin placer runs. Each group is centred in the logic gap between S3 and
D0, clear of both SRAMs and their 2 um halos, over the capture and link port
registers, with 16 M5 tracks between pins. The 36 fe pins then span 26.9 um
(x = 154.8 to 181.6 um) and the 35 ldpc pins 26.1 um. Left to the pin
placer inside a 30 um window, both groups had been packed on neighbouring
tracks at x = 183 to 187 um, partly over D0.

Power grid
----------

Standard cells get M1 and M2 rails, vertical M5 straps at a 5.4 um pitch,
and a mesh of horizontal M8 (10.8 um pitch) and vertical M9 (21.6 um pitch),
whose M9 straps are the block's supply pins. The upright SRAMs carry their
M4 supply stripes horizontally, so a macro grid crosses them with vertical M5
straps at a 2.16 um pitch and joins those to the M8 mesh. This replaces the
M6 straps of the plan, which were drawn for turned SRAMs. Signals use M1 to
M7 only. With each SRAM at 3 mW and the grid fed from its M9 pins, the
static drop of the first full run is 0.82% (5.74 mV), against 3% per rail.
Its M8 straps of 0.8 um leave M6 pads at the M5 to M8 via stacks that are
taller than the 0.64 um that M6 allows, so the straps are to be narrowed.

Clocking
--------

core_clk enters on the west edge at mid height and apb_clk on the west edge.
Flops and clock buffers are LVT, and the tree is built of BUFx12 with its
wires estimated on M5.

Nearly every register sits behind one of the 116 clock gates. The tree
builder roots core_clk in the middle of the band, balances a tree to the
115 gates on core_clk against a small tree for the 139 ungated registers,
and builds a tree below each gate. This is the builder's own structure, not
the trunk along the band that the plan names, and the skew between gated
branches is what the hold repair of the scan paths pays for.

The SRAM clock pins are taken off core_clk before the tree is built, so
that they do not form a tree of their own. Afterwards each SRAM gets a
buffer beside its clock pin, fed from the nearest ungated tree buffer that
is at least 60 ps ahead of the register mean, with more buffers in series
until the SRAM is clocked 20 to 50 ps ahead of that mean. The small lead
eases both the 50 ps hold at the SRAM inputs and the SRAM read path.

apb_clk has its own tree at the west end, where the APB bridge and the
register block are placed. Insertion delay and spread at both clocks, and
each SRAM's offset from the register mean, are written by the clock tree
step to reports/4_clock_tree.rpt.
