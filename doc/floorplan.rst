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

Each output port's buffer stands at its pin. After global placement the
place stage moves the buffer of every output port to the point of the core
edge nearest its pin, and the detailed placer legalizes it there
(flow/scripts/scan_stitch.tcl); a constant output keeps its tie cell. The
port net is then a few um long. The hand-off Liberty views time an output
whose port net is long earlier than the block's own timing does.
In the sign-off run of 02276d8 every output's buffer stands within 4.2 um of
its pin (runs/release.rst, Sign-off run of the port buffers).

Power grid
----------

Standard cells get M1 and M2 rails 0.018 um wide along every row, vertical
M5 straps, and a mesh of horizontal M8 and vertical M9 straps. Every strap
layer carries VDD and VSS as a pair, and the pitch below is from one pair to
the next. The M9 straps are the block's supply pins, 16 for each net. Signals
use M1 to M7 only.

=====================  ==========  ==========  ============  ==========
Straps                 Direction   Width (um)  Spacing (um)  Pitch (um)
=====================  ==========  ==========  ============  ==========
M5                     vertical    0.12        0.072         5.4
M8                     horizontal  0.544       0.4           10.8
M9                     vertical    1.6         0.8           21.6
M5 over each SRAM      vertical    0.12        0.072         2.16
=====================  ==========  ==========  ============  ==========

The upright SRAMs carry their M4 supply stripes horizontally, so a macro
grid lays M5 straps at a 2.16 um pitch over each SRAM, across every stripe,
and joins them to the M8 mesh. The standard cell straps stay 2 um clear of
every SRAM. This replaces the M6 straps of the plan, which were drawn for
turned SRAMs. The rails reach the M5 straps through V2 to V4 stacks, and
the M5 straps reach M8 through V5 to V7 stacks.

The M8 straps are 0.544 um wide (17 x 32 nm), because every M5 to M8 stack
leaves an M6 pad as tall as the M8 strap. The DRC deck allows M6 at most
0.64 um wide (M6.W.2) and no even multiple of 32 nm (M6.W.3). The 0.8 um
straps of the first full run left 263 markers of M6.W.2.

The grid script sets the cut pitch of the M5 to M8 and M8 to M9 via arrays
itself, since the deck asks more space between V6 cuts (45 nm) than the
tech LEF does (34 nm). The grid of the release run has these arrays:

=======  ========  ==========  ==============  ==========  =================================
Via      Cut (nm)  Pitch (um)  Cuts per array  Space (nm)  Deck minimum
=======  ========  ==========  ==============  ==========  =================================
V5       24 x 32   0.078       7               46          33 nm (V5.S.1-2-3)
V6, V7   32 x 32   0.078       7               46          45 nm (V6.S.1-2-3, V7.S.1-2-3)
V8       40 x 40   0.114       5 x 14          74          57 nm (V8.S.1-2)
=======  ========  ==========  ==============  ==========  =================================

The release run of commit 991bddb (record Release 1.0 run in runs/) gives a
worst static IR drop of 0.95% (6.63 mV) on VSS and 0.84% (5.89 mV) on VDD
at 0.7 V, against the specification's limit of 3% per rail (signoff ir).
The release 1.1 run of commit 08cbf7f, on the same grid, gives 0.70%
(4.88 mV) on VSS and 0.80% (5.62 mV) on VDD. The
grid is fed from its M9 pins, and each SRAM is taken at 3 mW. The figures
are estimates, because that SRAM power is assumed and not taken from a
model of the SRAM.

Clocking
--------

core_clk enters on the west edge at mid height and apb_clk on the west
edge. Flops and clock buffers are LVT. Every register and SRAM of core_clk
is reached through the same buffers down to the tap of its channel. The
tree is built in two parts. The top tree, from the pin to the branch heads, is drawn by the
clock tree hooks (flow/scripts/clock_tree_pre.tcl and clock_tree_post.tcl)
from the positions of the SRAMs and the registers. The tree builder then
builds only the branches below the heads, and the post-tree hook balances
the branches against each other with delay buffers.

Top tree
~~~~~~~~

The seven SRAMs stand across the whole core, so the logic lies in eight
channels between them (W, S0-S1, S1-S2, S2-S3, S3-D0, D0-D1, D1-S4 and E,
west to east). The top tree crosses the SRAMs at mid height on M6, which
the SRAMs leave free, and has one tap in every channel.

================  ==========  ==============================================
Level             Cell        Place and loads
================  ==========  ==============================================
root              BUFx24      at the core_clk pin; drives 165 um to the centre
centre            BUFx24      S3-D0 channel, mid height; drives the three halves
halves            BUFx16f     west in S1-S2, centre in S3-D0, east in D1-S4
taps              BUFx16f     one a channel, mid height; west half feeds W to
                              S2-S3, centre half S3-D0, east half D0-D1 to E
sub-taps          BUFx12      one for every twelve branch heads of a channel,
                              at the mean height of its heads
================  ==========  ==============================================

Each half buffer stands in the channel that is nearest the middle of its
taps: the west half in S1-S2 drives four taps (W to S2-S3), the east half in
D1-S4 three (D0-D1 to E). By the channel centres of the floorplan, the west
half net spans 112 um with its farthest tap 74 um from the buffer, the east
half net 110 um with 59 um, and the centre net 176 um with 95 um. The
centre channel has a half buffer of its own with one tap, so that every tap
is the fourth buffer from the pin. A tap drives the sub-taps of its channel
and the branch heads moved up by the level step (Balancing), so no net above
the branch heads reaches across a channel with many loads. The SRAM clock
pins lie on the SRAMs' top edges, 42 um above the taps.

Branch heads
~~~~~~~~~~~~

The branch heads are the clock gates and, for the registers on no gate, one
BUFx4 in each channel that holds such registers. A clock gate stands at the
centroid of its registers in the channel that holds most of them. Where 16 or
more of a gate's registers lie in another channel, the gate is copied into
that channel with the same enable and test enable, so that large gated
branches do not cross an SRAM. Fewer registers stay on the gate and the
builder reaches them across the SRAM: a copy with a handful of registers has
a latency of about 30 ps against about 150 ps for the largest branches and
would need four or more delay buffers to meet them. Each head hangs on the
sub-tap of its channel that is nearest to it.

The tree builder builds one tree below each head, in clusters of at most 16
registers within 20 um, with BUFx12. The post-tree hook then splits leaves
that still span more than 40 um and moves leaf buffers that stand more than
10 um from their registers, without adding a level, as before.

From release 1.2 the hook then sizes the leaf buffers, those that drive
only registers. The builder takes every buffer from CTS_BUF_LIST, BUFx12,
whose internal energy per edge is about three times a BUFx4's, while a
leaf drives at most 16 registers within 20 um. Each leaf keeps the
smallest of BUFx4, BUFx6f and BUFx12 whose slew at its registers stays
within 40 ps at SS on placement estimates, well under the 60 ps limit at
TT. This comes before the balancing, so the branches are balanced on the
sized leaves. At the tree step of the release 1.2 candidate's placement,
532 leaves took BUFx4 and 113 BUFx6f, the builder's buffers drew 1.83 mW
instead of 2.65 mW on the candidate's activity, and the widest branch grew
from 17.4 to 24.5 ps (runs/power.rst).

Balancing
~~~~~~~~~

Branches are balanced in four steps on placement estimates at SS, in this
order, and trimmed once more on the routed tree.

#. Levels. A branch's own latency runs from its head's clock input to the
   middle of its registers' arrivals. It is about 30 ps for a gate with a few
   registers and 150 ps for the largest gates, whose builder trees have a
   level more. A branch whose latency is within one sub-tap delay of the
   slowest is moved from its sub-tap onto the tap of its channel, which takes
   one buffer out of its path.
#. Taps. With the moved heads on them, a tap whose loads switch more than
   5 ps before the latest tap's is given the smaller buffer that brings it
   nearest, down to BUFx4, whose slew at the tap's loads stays within the
   limit. Which taps are early follows from the placed tree, not from
   the plan: in the first build of this tree the W, S1-S2, S3-D0, D0-D1
   and E taps were early by 6 to 30 ps (runs/clock_tree.rst). The levels
   are moved first so that no head is hung on a tap after it was made
   smaller.
#. Delay. Every other branch gets BUFx2 delay buffers in series after its
   head, until the middle of its registers' arrivals is within half a step
   and the tolerance of the latest branch. Behind a clock gate
   these buffers toggle only while the gate is open.
#. Trim. A BUFx2 moves a branch by about 21 ps at SS, too coarse for the
   budget below. Where a clock gate drives a heavy load, the first BUFx2
   behind it can even make the branch earlier, since the gate then drives
   a single input. Each branch still more than 2 ps off gets the buffer that drives
   its branch sized among BUFx2, BUFx3, BUFx4, BUFx4f and BUFx6f, whichever
   brings it nearest; a branch 10 ps or more early without one gets one
   first.

The register spread of the whole clock is then about the width of the
widest branch plus what the trim leaves. Balancing is done at SS only. The
branches do not all have the same number of levels, and cell and wire delay
scale differently between corners, so the spread at TT and FF is not held
by construction: make clock-report gives it at each corner. The budget at SS, routed and
extracted, is 60 ps: 15 ps for the widest branch, 15 ps for the balancing
step and tolerance, and 30 ps for the change from placement estimates to
the routed tree. In release 1.0 that change was -41 to +33 ps for single
branches, almost all of it above the clock gates on the builder's long top
nets. The top tree here has few long nets, each between two buffers and on
a known layer.

With the sized leaves of release 1.2 the widest branch is 24.5 ps at the
tree step, 9.5 ps over its share, and in the release 1.2 candidate the
routed tree moved by channel more than the 30 ps allowed (runs/clock_tree.rst),
so the budget no longer holds by construction.

The routed trim. From release 1.2 the ECO stage, which reads the same
extraction as sign-off, measures each channel's register mean at SS below
its tap before it changes anything. Each tap whose registers switch more
than 8 ps before the latest channel's gets BUFx2 pads ahead of it, as many
as bring it nearest in steps of about 21 ps, under the top tree's
non-default rule. The stage then repairs and reroutes as for any other
miss. The channels move as a whole, so the width of each branch is kept,
and the trim takes back what routing moved by channel: on the release 1.2
candidate's routed database it padded six taps (the centre channel was 32.2
ps early) and left the channel means within 18.9 ps (runs/clock_tree.rst).
Its step is coarse, and a trimmed channel launches later into the others,
which cost that run 7.6 ps of setup. In the first release run of release
1.2 it padded three channels 13 to 15 ps early with one BUFx2 each; once
the pads were routed, the channel means spread over 18.3 ps against 15.3 ps
before, and hold at FF fell by 6 ps (runs/release.rst). The ECO stage
therefore runs a second round without the trim, which repairs on a fresh
extraction what the first round's route left. A trim in finer steps, or one
that pads only a channel early by more than the pads' routing error, would
serve better; neither is in the flow.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin hangs on the tap of the channel that its pins face,
through the SRAM's own clock gate, which drives the pin. The gate is
sized so that the SRAM is clocked 90 to 130 ps ahead of the register mean
at SS, aiming at 110 ps. The lead shrinks with the whole tree, to about
0.55 of itself at FF, so 110 ps at SS gives about 60 ps at FF. The lead
eases the SRAM's input hold of 50 ps at each of its 138 inputs, which the
SRAM asks at every corner, and it also shortens the SRAM read path. The
write path into the SRAM loses the same lead.

The gate is the smr_clock_gate inside smr_sram, which opens only in the
cycles whose chip enable reaches the macro (specification, SRAM clocks).
Release 1.1 drove each pin from a BUFx6f, with BUFx2 delay buffers ahead
of it, all toggling in every cycle. In release 1.2 nothing stands between
the gate and the pin, so an idle cycle toggles only the gate's clock
input. The clock tree hooks find each gate as the driver of its SRAM's
clock pin, take the pin and the gate's clock input off the tree before
the tree is built, and take no gate of an SRAM as a branch head, so these
gates are not copied, levelled, padded or trimmed. After the branches are
balanced, the post-tree hook hangs each gate on its tap, places it beside
the SRAM's clock pin, and tries the LVT gates from ICGx3 to ICGx8DC on all
seven at once. Each keeps the size that brings its lead nearest 110 ps
with a pin slew of at most 50 ps at SS. BUFx2 delay buffers ahead of the
gate, which would toggle in every cycle, are added only where a lead is
still above 130 ps.

In the first build with the gates, an ICGx1 ahead of the BUFx6f took
34 ps and the BUFx6f 43 ps at SS, and the SRAMs came only 84 to 90 ps
ahead of the registers. An ICGx5p33DC on the pin takes about 47 ps, and
at the tree step of the release 1.2 candidate run every SRAM took that
size and came 115 to 119 ps ahead, with a pin slew of 47 to 49 ps.

The enable is latched in the gate while its clock is low and is checked
against the gate's rising clock edge, which leads the register mean by
the SRAM's lead and the gate's own delay, about 165 ps at SS. The enable
path thus has about 1,000 - 165 - 30 ps of uncertainty, less the gate's
setup time (94 ps for ICGx5p33DC at SS) and the derate on the launching
clock. The sample SRAMs' enables come from registers through an OR of
three and an AND with the inverted scan enable, and the decision SRAMs'
through the writeback's and link's logic. At the tree step of the
candidate run the worst enable, D0's from the link, had 168 ps of setup
slack at SS, and the seven enables had 160 ps or more of hold slack at
FF, where the gate's edge still leads the launching registers.

The write data inputs come straight from registers. With a lead of 40 ps at
SS (20 ps at FF), 501 of the 896 write data inputs fell short of the repair
target at FF after the tree, by 27 ps on average, and would have taken about
a thousand hold buffers. With the lead at 113 to 119 ps at SS (62 to 64 ps
at FF), 58 were short, by under 1 ps on average (runs/hold.rst).
At that tree the SRAM inputs had 338 ps or more of setup slack at SS and
the read data 160 ps of hold slack at FF (placement estimates), so the
larger lead costs no path its limit. The SRAM model has one set of timing
for every corner, so these SRAM figures hold only as far as the model does.
The window was first drawn at 20 to 50 ps, and was moved for this reason
after the first tree was built.

Layers and rules
~~~~~~~~~~~~~~~~

Clock nets are estimated on M6, the layer that the long top nets take over
the SRAMs. Every clock net that reaches only buffers and clock gates, the top
tree, the sub-tap nets and the upper levels of the builder's branches,
carries a rule of double spacing on M4 to
M7 with the default width, so that its estimate keeps the layer's resistance.
No pin is reached on M4 or above, so the router can meet the rule at every
pin. The leaf nets, which reach registers and SRAM clock pins, keep the
default rule. From release 1.2 each SRAM gate drives its pin directly, so
the SRAM chains have no ruled net of their own; the tap nets that feed the
gates keep theirs. In release 1.0 the builder's own rule doubled the spacing on
M1 to M3 as well, and the router, reading its own pin vias on those layers
back, marked 830 spacing violations on unchanged nets, so the ECO stage took
the rules off for its route. The rules now stay on in the ECO route, and
the clock report lists the ruled nets by level in the final database.

apb_clk
~~~~~~~

apb_clk has its own tree at the west end, where the APB bridge and the
register block are placed. The tree builder builds it unchanged.

Scan shift stays inside one clock: chains 0 to 6 hold core_clk flops and
chain 7 the apb_clk flops (flow/scripts/scan_stitch.tcl), so no shift path
crosses between the two trees. Shift hold at FF depends on the core_clk
arrivals of flops that neighbour each other on a chain. A scan input fed
from the previous flop has 10 to 20 ps of hold slack with ideal clocks, less
than the FF spread between two branches, so the flow's hold repair covers
the scan inputs as it covers data inputs (the flow's SDC leaves the scan
enable free), and signoff checks hold in the shift mode at FF.

Reports
~~~~~~~

The clock tree step writes the insertion delay and spread of both clocks
and each SRAM's offset from the register mean to reports/4_clock_tree.rpt.
make clock-report gives the same at SS, TT and FF after the tree, and make
clock-report-final on the routed and extracted database, each with the
clock nets by level and the number that carry the rule. make hold-change
gives each endpoint's hold slack change from the tree step to the final
database, by endpoint kind, which sets the repair margins, and make
clock-power splits signoff's clock network power into tree buffers, clock
gates and register and SRAM clock pins.
