smr integration notes
=====================

The smr block is delivered as one flat ASAP7 hard macro with its own clock
trees, power grid and scan chains. This note lists what the chip integration
must provide and what it can rely on. The ports and registers are specified
in the interface document (doc/interface.rst).

Clocks and resets
-----------------

===========  =========  ====================================================
Pin          Frequency  Requirement
===========  =========  ====================================================
core_clk     1.0 GHz    the 4.0 GS/s sample clock divided by four
apb_clk      200 MHz    asynchronous to core_clk
core_rst_n   async      low for at least one core_clk cycle
apb_rst_n    async      low for at least one apb_clk cycle
===========  =========  ====================================================

Each reset is synchronized inside the block, so either may be asserted and
released at any time. A reset of one domain alone leaves the other working.
In test mode (test_mode high) both synchronizers are bypassed and the reset
pins act directly, which lets scan control them.

Timing budgets
--------------

The block is timed with the following budgets at its pins, counted from the
mean clock arrival at its port registers. Inputs are driven by a
BUFx2_ASAP7_75t_L (clocks by a BUFx4_ASAP7_75t_L), and every output drives
5 fF.

============  ==============  ==============  ==========
Group         Input delay     Output delay    Clock
============  ==============  ==============  ==========
fe_*          0 to 400 ps                     core_clk
ldpc_*        0 to 450 ps     0 to 450 ps     core_clk
apb_*         0 to 2.5 ns     0 to 2.5 ns     apb_clk
============  ==============  ==============  ==========

The front end and the LDPC decoder must register the block's outputs and
drive its inputs from flops on the same core_clk tree, with a skew to the
block's port registers inside those budgets. apb_irq is a level on apb_clk.

Placement and pins
------------------

The block is a strip with the front-end pins (fe_*) on the north edge and
the decoder pins (ldpc_*) on the south edge, both in a 30 um span at the
centre. Clocks, resets, APB and scan pins are on the west edge, with
core_clk at mid height. Signals use M1 to M7, and M8 and M9 carry the
supplies, with the M9 straps as the block's VDD and VSS pins. The chip's
routing may cross the block on M8 and M9 only where it leaves the block's
straps alone.

Test
----

Scan shift runs at 100 MHz on both clocks, with scan_en and test_mode high.
Chains 0 to 6 hold core_clk flops and chain 7 holds apb_clk flops, so no
chain mixes clocks. Every chain inverts, because the scan flops have only an
inverted output. The SRAMs hold chip enable low while scan_en is high.

Views
-----

The hand-off views are GDS, LEF, Liberty at SS and FF, the netlist, SPEF and
the SDC of both modes. They come from the routed database, which does not
exist yet. Figures that rest on the SRAMs use their typical-only timing view
with a 10% derate, and are estimates.
