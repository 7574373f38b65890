Placed timing at SS
===================

The trial netlist must reach placed timing within about 5% of the period
at SS in func (WNS no worse than -50 ps), with scan flops, clock gates, 5%
OCV and 30 ps uncertainty in. The figures are OpenSTA on 3_place.odb with
the slow Liberty views, the func mode of flow/sdc/smr.sdc and placement
parasitics.

Before
------

At EQ_TAPS = 14 the worst paths ran through single-cycle multiply and adder
stages of the front end::

   Startpoint: u_interpolator.y[2]$_SDFF_PP0_
   Endpoint: u_gain.product[18]$_SDFF_PP0_
                               -103.4   slack (VIOLATED)

The gain multiply formed the whole 8 x 12 product in one cycle, and the
synthesized adder came out as a chain of MAJ cells. The other deep stages
were the equalizer compression (-98 ps), the phase update (-67 ps), the
equalizer products (-60 ps), the window shift (-34 ps), the loop filter
(-16 ps) and the interpolator sum (-14 ps). At EQ_TAPS = 10 the worst path
was the interpolator sum at -43 ps.

Fix
---

The stages were rebalanced in the RTL without changing any loop delay of
the specification's stage table. The interpolator and the equalizer form
radix-4 Booth rows in the cycle before their products and carry-save pairs
of taps, the gain multiply registers two partial products and adds them
with the rounding in the next cycle, the loop filter stores its shifts one
hot, the phase update forms I, I - 1 and I - 2 in parallel, and the reader
registers its pending shift. The testbench and the unit checks against the
model still pass bit for bit.

After
-----

Run on commit 84fa1f8, ``make place`` and ``make placed-timing``::

   tns max 0.00
   wns max 0.00
   worst slack max 50.53
   worst slack min -5.66

The worst setup path is now the search unit's register read multiplexer
(u_search.rb_rdata[8], +50.5 ps), and every front-end stage has more margin.
The placed netlist has 40,097 cells without taps and 5,969 um2 of standard
cells. Hold is not repaired before the clock tree.

Not checked here: timing after the clock tree and routing, the FF corner,
and the shift mode.
