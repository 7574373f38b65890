Decision alignment
==================

The reversed equalizer applies a main tap C[c] to u(k - (EQ_TAPS - 1 - c)),
so its output belongs to the sample of an earlier step. Up to commit
fb7c816 the start of tau, the first decision step (step 4) and the end of
the count took the equalizer to have no delay, which holds only for a main
tap at C[EQ_TAPS - 1]. With the reset coefficients (256 in C[EQ_TAPS / 2])
the stream came out shifted by six decisions at 14 taps and by three at 8
taps: decision r was a(m + 5 - r) instead of a(m - 1 - r), and the sector's
first bits were never sent. The generated cases did not show it, because
the channel model trained its equalizer for the same assumption, with a
mark template two samples lower than the first samples that the mark bits
alone decide, and the two offsets cancelled.

Fix
---

Commit cdb826c takes C[L] as the main tap, with L = EQ_TAPS / 2 rounded
down, and its delay D = EQ_TAPS - 1 - L into account (the specification,
Equalizer and Phase accumulator):

- tau(0) starts L samples above P - 1, so every tap of the equalizer holds
  a real sample at the first decision (smr_control, four samples before).
- Decision r is step r + EQ_TAPS - 1 (smr_viterbi, step r + 4 before).
- K is the first k with I(k) < 0, less L, and the limit stops the count at
  I(20,992 + L) (smr_writeback).
- The reference model follows, and the channel model's mark is the 32-bit
  pattern, MARK holds the signs of the first 30 samples that its bits alone
  decide, and the equalizer is trained with its main tap at C[EQ_TAPS / 2].
  The fitted taps now peak at C[EQ_TAPS / 2] for every EQ_TAPS from 8 to
  14, where they peaked at C[EQ_TAPS / 2 - 2] before.

The run of ec2b8cd gave SIGNOFF PASS on the repaired RTL, but its hand-off
check failed (runs/release.rst, Sign-off runs of the decision alignment).
The run of 02276d8 signed it off, with every own check passing
(runs/release.rst, Sign-off run of the port buffers).

Commit a501869 adds the sector cases of known bits (tests/cases/README.rst,
Sector cases) to the offsets run of the testbench, and ``make
bench-sector-taps`` runs them at 8 taps.

Before and after
----------------

====================================================  ===========================  ===========================
Check                                                 RTL and model of fb7c816     a501869
====================================================  ===========================  ===========================
model test, ideal sector, reset equalizer, 8 to 14    fails (decisions shifted)    passes, every decision
bench +test=sector, 14 taps (sector_slow)             BENCH FAIL, 982 of 1,958     BENCH PASS
                                                      decisions differ
bench +test=sector, 8 taps (sector_slow_taps8)        BENCH FAIL, 960 of 1,959     BENCH PASS
                                                      decisions differ
make bench, twelve runs                               passes (CI of fb7c816)       passes
make stage-trace, EQ_TAPS 8 to 14                     passes (CI of fb7c816)       passes
workload, last beat after START                       22,968 cycles                22,977 cycles
decision_limit, last beat after START                 23,427 cycles                23,436 cycles
synthesized cells (signoff size, limit 75,000)        40,511                       40,856
====================================================  ===========================  ===========================

The failing bench lines on the RTL of fb7c816, with the cases of a501869::

   BENCH FAIL sector: 982 of 1958 decisions differ from the sector case, the lowest is decision 0: 0, expected 1 in case sector_slow (core cycle 4928, 4928.500 ns)
   EQ_TAPS 8 +test=sector: BENCH FAIL sector: 960 of 1959 decisions differ from the sector case, the lowest is decision 0: 0, expected 1 in case sector_slow_taps8 (core cycle 4631, 4631.500 ns)

The same RTL passed the sector run when the expected decision lanes held
its own model's decisions, so the alignment was the only difference. The
synthesized cell counts come from ``signoff run --only lock,size`` on the
flow's synthesis of each commit (8 and 4 threads), both under the locked
plan of 50,000 cells.

Not checked
-----------

The sector cases exist at 14 and 8 taps only. The other lengths are covered
by the model test on ideal sectors and by the stage trace, which compares
the RTL with the model at every EQ_TAPS from 8 to 14 but uses cases from the
model, not from known bits. In the sector cases the decisions below a(0)
(one or two a case) are compared with the model, and no erasure flag is
set.
