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
The sizes below come from the record Outline from the synthesized area in
runs/, for the RTL at EQ_TAPS = 10 and 14.

=======  =================  ======================  ===============  ==================
EQ_TAPS  Standard cells     Core (um)               Core area (um2)  Die (um)
=======  =================  ======================  ===============  ==================
10       5,425 um2          339.228 x 84.510        28,668           343.331 x 88.833
14       5,674 um2          341.982 x 85.320        29,178           346.081 x 89.520
=======  =================  ======================  ===============  ==================

The equalizer length was set to 14 from the placed cell count (42,207 cells
without taps at 10, 44,867 at 14, against the planned 50,000). The outline
is fixed at RTL freeze from the netlist of that day.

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
84.048 um, and the margin is 0.5 um at EQ_TAPS = 10 and 1.3 um at 14. The
pairs are S0 and S1 around 14% of the length, S2 and S3 around 36%, and D0
and D1 around 62%, each pair with its pins facing a 20 um logic channel. S4
stands alone at 84% with its pins facing west. The capture, search and
reverse reader sit among the sample pairs, the detector between S3 and D0,
and the writeback and link around the decision pair. The APB bridge and
register side sit at the west end. The rows are cut 2 um around each SRAM,
so no cell stands in its halo, and every gap between SRAMs is wide enough for
logic, so none needs a placement blockage.

Pins
----

============================  ======  ==============================================
Group                         Edge    Place
============================  ======  ==============================================
fe_*                          north   30 um span centred on the strip
ldpc_*                        south   30 um span centred on the strip
core_clk                      west    mid height
apb_*, resets, apb_clk, scan  west    along the edge
============================  ======  ==============================================

Power grid
----------

Standard cells get M1 and M2 rails, vertical M5 straps at a 5.4 um pitch,
and a mesh of horizontal M8 (10.8 um pitch) and vertical M9 (21.6 um pitch),
whose M9 straps are the block's supply pins. The upright SRAMs carry their
M4 supply stripes horizontally, so a macro grid crosses them with vertical M5
straps at a 2.16 um pitch and joins those to the M8 mesh. This replaces the
M6 straps of the plan, which were drawn for turned SRAMs. Signals use M1 to
M7 only. The static IR drop at 3 mW for each SRAM has not been analysed yet.

Clocking
--------

core_clk enters on the west edge at mid height and apb_clk on the west edge.
The clock tree is not built yet. The plan for it is a core_clk tree whose
SRAM clock pins hang on the register tree, with LVT flops and clock buffers,
and a small apb_clk tree at the west end.
