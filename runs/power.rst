Power
=====

Power is signoff's figure for the power workload, the testbench run
+test=workload on the final netlist with extracted parasitics at TT, over
the whole run (31,365.3 ns, 31,365 core_clk cycles). signoff adds the
specification's 3 mW for each SRAM ([power] macro_mw in
signoff/smr.limits.toml) to the SRAM view's own power, and takes the sum
for the IR analysis as well. make power-split splits signoff's
power/instances.tsv by part of the block (tools/power_split.py), make
clock-power splits the clock network, and make sram-access counts each
SRAM's accesses on the same workload. Every SRAM figure rests on the
SRAM's typical-only view and is an estimate.

Release 1.1
-----------

The release 1.1 database was built again for this split: commit 6549146,
whose flow and sign-off inputs equal those of release 1.1 (08cbf7f), make
finish from an empty build folder at 8 threads, then `signoff run --only
power,ir`, make clock-power, make power-split and make sram-access on it.
Its power, 53.373 mW, and its IR drop, 0.80%, equal the release run's.

signoff's figures::

   power_mw                53.373    workload_ns           31,365.306
   internal_power_mw       26.716    workload_energy_nj     1,674.07
   switching_power_mw       4.663    macro_power_mw            40.757
   leakage_power_mw         0.995    clock_power_mw             3.290
   sequential_power_mw      4.364    combinational_power_mw     4.963

The internal, switching and leakage figures cover the instances alone;
the configured 21.0 mW of the seven SRAMs comes on top of them.

SRAMs
~~~~~

Each SRAM draws 2.823 mW of its own, and 2.690 mW of that is the internal
power of its clock pin. The view charges 1.345 pJ on each edge of clk
whatever ce_in is, and each SRAM is clocked in every cycle.

============================  ======  ================================
Part                          mW      Source
============================  ======  ================================
clock pins (internal)         18.830  make clock-power, macro row
other pins                     0.025  power-split less the two rows
leakage                        0.902  make power-split
view's own power              19.757  make power-split
configured, 3 mW each         21.000  signoff/smr.limits.toml
SRAM power (macro_power_mw)   40.757  signoff power
============================  ======  ================================

The workload accesses each SRAM on 0.4 to 1.8% of its cycles (make
sram-access)::

   sram       reads     writes       idle     cycles  access %
   s0           256        256      30853      31365       1.6
   s1           256        256      30853      31365       1.6
   s2           256        256      30853      31365       1.6
   s3           256        256      30853      31365       1.6
   s4           322        256      30787      31365       1.8
   d0            66         66      31233      31365       0.4
   d1           256        256      30853      31365       1.6
   total       1668       1602     216285     219555       1.5

Clocked on its 3,270 access cycles alone at 2.69 pJ each, the seven SRAMs
would draw 0.281 mW on their clock pins, and 1.21 mW of their own with
leakage and the other pins.

Clock network
~~~~~~~~~~~~~

make clock-power, with the SRAM chains (their delay buffers and pin
buffers) apart::

   part                   group        count   internal  switching    leakage   total mW
   tree buffers           clock         1455     1.7270     0.8557     0.0071     2.5898
   clock gates            clock          126     0.0604     0.0080     0.0000     0.0684
   sram chains            clock           14     0.0285     0.0055     0.0000     0.0340
   register clock pins    clock         5699     0.0000     0.5119     0.0000     0.5119
   sram clock pins        clock            7     0.0000     0.0857     0.0000     0.0857
   clock network          clock         1595     1.8160     1.4667     0.0072     3.2899
   register clock pins    sequential    5699     2.5081     0.0000     0.0000     2.5081
   sram clock pins        macro            7    18.8298     0.0000     0.0000    18.8298

Of the tree buffers, the builder's trees below the branch heads are 832
BUFx12 at 2.449 mW, the sub-taps 0.242 mW, the taps 0.113 mW, and the
312 balancing pads 0.107 mW (make power-split's instance figures summed by
level). The gated parts of the tree are open on 65.8% of the cycles, the
share of the workload that the detection runs.

Logic by unit
~~~~~~~~~~~~~

Registers and combinational cells by unit, without the clock network. A
combinational cell counts with the unit of the first register, SRAM, clock
gate or output port that it drives, so the SRAM rows hold the address and
data logic at the SRAM pins.

======================  =========  ======  =============  ======  ======
Unit                    registers  mW      combinational  mW      total
======================  =========  ======  =============  ======  ======
u_branch_metric          1,439     1.645   12,023         2.108   3.753
u_viterbi                  632     0.908    3,196         0.771   1.679
u_equalizer                738     0.555    5,396         0.829   1.385
u_interpolator             283     0.359    2,205         0.399   0.758
u_reverse_reader           449     0.212    2,203         0.239   0.450
u_writeback                218     0.206      785         0.102   0.308
u_timing_loop              174     0.129    1,106         0.173   0.302
u_gain                      86     0.076    1,080         0.134   0.210
u_search                   962     0.082    4,672         0.044   0.126
u_capture                  244     0.091      541         0.019   0.110
u_link                     215     0.055      953         0.012   0.066
SRAM inputs (7)              0     0.000      756         0.131   0.131
others                     259     0.046      766         0.002   0.048
======================  =========  ======  =============  ======  ======

The registers' figure holds the internal power of their clock pins,
2.508 mW in all. The detection units (interpolator, gain, equalizer,
timing loop, branch metric, Viterbi, writeback and reverse reader) draw
their power in the 65.8% of cycles that the detection runs, with every
pipeline gate open.

Leakage by Vt
~~~~~~~~~~~~~

===========  ======  ======
Vt           cells   mW
===========  ======  ======
LVT          10,196  0.026
RVT          27,260  0.003
SLVT          5,520  0.063
SRAMs             7  0.902
===========  ======  ======

SRAM clock gates: release 1.2 candidate
---------------------------------------

The first full run with the SRAM clock gates was commit 4f18f82, make
finish and make signoff from an empty build folder at 8 threads (the tree
step ran once more after the first tree had put the SRAMs only 84 to 90 ps
ahead, see doc/design_review.rst). signoff ended with 28 checks passing;
its record check failed, as it must, since runs/signoff.csv holds release
1.1's power (53.373 mW against 34.966) and wire length. Every own check and
negative test passed.

==================================  ============  ============  ==============
Figure                              Release 1.1   Candidate     Target
==================================  ============  ============  ==============
power on the workload               53.373 mW     34.966 mW     36 mW at most
SRAMs' own power                    19.757 mW     1.196 mW      2.0 mW at most
SRAM clock pins (internal)          18.830 mW     0.280 mW
clock_power_mw                      3.290 mW      3.353 mW      3.29 mW at most
setup at SS                         +31.7 ps      +29.3 ps      +20 ps at least
hold at FF                          +4.2 ps       +4.0 ps       not negative
SLVT share                          12.8%         9.2%          35% at most
register spread at SS, routed       37.4 ps       61.9 ps       60 ps at most
SRAM lead at SS, routed             104.7-116.7   102.5-113.3   90 to 130 ps
hold buffers (final database)       797           1,037         1,000 at most
placed cells                        42,976        42,845
IR drop                             0.80%         0.64%
==================================  ============  ============  ==============

The SRAMs' own power is accounted for in full. Their clock pins draw
0.2804 mW (make clock-power), against 0.2805 mW for the 3,270 access cycles
of make sram-access at 2.6906 pJ each, the leakage is 0.9023 mW as before,
and the other pins draw the remaining 0.0136 mW (1.1: 0.025 mW, most of it
the read data, which the model left unknown after every idle edge). Each
SRAM's own power, from make power-split::

   u_sram_d0.u_ram    0.1404 mW      u_sram_s2.u_ram    0.1738 mW
   u_sram_d1.u_ram    0.1736 mW      u_sram_s3.u_ram    0.1738 mW
   u_sram_s0.u_ram    0.1757 mW      u_sram_s4.u_ram    0.1840 mW
   u_sram_s1.u_ram    0.1753 mW      seven SRAMs        1.1966 mW

The clock network, by make clock-power::

   part                   group        count   internal  switching    leakage   total mW
   tree buffers           clock         1415     1.8334     0.9225     0.0069     2.7628
   clock gates            clock          129     0.0618     0.0077     0.0000     0.0696
   sram chains            clock            7     0.0070     0.0000     0.0001     0.0071
   register clock pins    clock         5699     0.0000     0.5119     0.0000     0.5119
   sram clock pins        clock            7     0.0000     0.0013     0.0000     0.0013
   clock network          clock         1551     1.9022     1.4433     0.0070     3.3526
   register clock pins    sequential    5699     2.5081     0.0000     0.0000     2.5081
   sram clock pins        macro            7     0.2804     0.0000     0.0000     0.2804

The SRAM chains fell from 0.034 to 0.007 mW and their pins' switching from
0.086 to 0.001 mW, but the tree buffers rose by 0.173 mW, most of it in the
builder's trees (832 buffers at 2.449 mW in 1.1, 841 at 2.590 mW here)
after the new netlist was placed anew. The SRAM gates alone therefore leave
clock_power_mw 0.063 mW above release 1.1.

The register spread and the hold buffers are missed for one cause. The
long nets from the centre buffer to the west and east half buffers came out
of routing slower than their estimates, by 24 and 16 ps at the half
buffers' inputs (release 1.1: 15 and 9 ps), while the centre channel, fed
over a short net, moved by 2 ps. The centre net's wire capacitance grew
from 24.3 fF to 29.9 fF, and M6, which carries the top tree over the SRAMs,
rose from 28.7% to 32.0% of its global-routing capacity. The centre
channel's registers then switch some 20 ps before the others (u_capture,
u_reverse_reader and u_timing_loop branches at 22 to 26 ps before the
mean, against 8 to 10 ps at the tree step), and the SRAM write data from
those registers lost the hold slack that the tree had given it: hold repair
at global routing found 454 endpoints short, the worst S3's wd_in[9] at
-31.2 ps, and added 546 buffers, where RSZ-0032 reports only the last
pass's 23.

Logic by unit in the candidate, as in release 1.1 (make power-split)::

   u_branch_metric   3.816 mW     u_writeback       0.328 mW
   u_viterbi         1.663 mW     u_timing_loop     0.284 mW
   u_equalizer       1.377 mW     u_gain            0.205 mW
   u_interpolator    0.803 mW     u_search          0.120 mW
   u_reverse_reader  0.460 mW     u_capture         0.108 mW

Leakage by Vt: LVT 0.025 mW (9,851 cells), RVT 0.003 mW (29,048), SLVT
0.045 mW (3,946), SRAMs 0.902 mW.

The next cause
--------------

After the SRAMs, the candidate's power is 21.0 mW of configured SRAM power,
1.2 mW of the SRAMs' own, 3.35 mW of clock network and 9.4 mW of registers
and logic. The detection units draw most of the logic's share, and only
while the detection runs: every pipeline gate of the interpolator, gain,
equalizer, timing loop, branch metric, Viterbi, writeback and reverse
reader is open on 65.7 to 65.8% of the cycles and closed otherwise (the
gate outputs' duty in signoff's activity), so their power is the function's
own. The shares that the function does not need were measured as follows.

=================================================  ========  =================================
Share                                              mW        Recoverable
=================================================  ========  =================================
builder's clock buffers, all BUFx12                2.590     about 0.8 (leaf buffers sized)
writeback lane register, 128 flops clocked each    0.15      about 0.14 (a gate per lane group)
detection cycle while 2 bits change
SLVT leakage, 3,946 cells                          0.045     under 0.045
logic and pins at the SRAM inputs, shared buses    0.13      little: their nets switch only
                                                             on accesses
=================================================  ========  =================================

The builder builds every level below the branch heads from BUFx12, the
only buffer of CTS_BUF_LIST, and 645 of its 841 buffers are leaves that
drive at most 16 registers within 20 um. At TT a BUFx12 draws about
1.15 fJ of internal energy for each rising edge at these loads, a BUFx6f
0.53 fJ and a BUFx4 0.39 fJ (Liberty), so the leaves spend some two thirds
of their internal power on drive that their loads do not need.

The fix sizes each leaf after the builder and before the balancing, so
that the branches are balanced on the sized leaves: the post-tree hook
tries BUFx4, BUFx6f and BUFx12 on all leaves at once and keeps for each the
smallest whose slew at its registers stays within 40 ps at SS (FLW-0953).
At the tree step of the candidate's placement (make cts at 6 threads on
the kept placement):

==========================================  ==============  ==============
Figure at the tree step                     Leaves BUFx12   Leaves sized
==========================================  ==============  ==============
leaf sizes                                  645 BUFx12      532 BUFx4,
                                                            113 BUFx6f
builder buffers' power (estimate)           2.650 mW        1.828 mW
register spread at SS / FF                  28.6 / 31.6 ps  34.5 / 32.2 ps
widest branch at SS                         17.4 ps         24.5 ps
hold buffers at the tree step               491             577
==========================================  ==============  ==============

The power estimate takes the candidate's activity (signoff's activity file)
and placement parasitics for both trees. The routed figure of this fix comes
from the release run.

Tried and not kept: a trim of the taps on a first global route. On the
same placement with the sized leaves, a hook before the flow's global
routing routed the design once, measured each channel's register mean on
global-route parasitics at SS (FLW-0960), and put BUFx2 pads ahead of each
tap more than 8 ps early. It found the centre channel's tap (clock_tap_c4)
40.2 ps before the latest channel (E, clock_tap_c6), but also S1-S2 27.6,
W 17.4, E's neighbour D1-S4 16.8 and S2-S3 13.8 ps before it, a pattern
that the routed candidate does not show (its west channels were late). The
global-route parasitics put the register mean at about 510 ps, against
396 ps once routed and extracted, so they do not measure the tree closely
enough to balance it, and after six pads the channel means still spread
over 20.1 ps (FLW-0961). The run was stopped after that step, and the hook
is not in the flow. The trim belongs where the parasitics are the
sign-off's, on the routed database.
