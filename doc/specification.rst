smr specification
=================

The smr block recovers the part of a disk sector that lies ahead of the
secondary sync mark when the forward read channel has missed the primary
sync mark. It captures the sector's ADC samples at four per core cycle,
searches backward for the secondary sync mark, and then runs timing
recovery, equalization and Viterbi detection backward over the stored
samples at one sample per cycle. Decisions and erasure flags are stored and
then sent in forward order to the LDPC decoder.

The block is one flat ASAP7 level named ``smr``. It runs on ``core_clk``
(1.0 GHz, the 4.0 GS/s sample clock divided by four) and ``apb_clk``
(200 MHz, asynchronous to the core). Ports, registers and the outcome of
every request that can meet another are given in the interface document
(doc/interface.rst). This document gives the function, the arithmetic, the
sequencing, the memories, the floorplan and the clocking.

Top-level parameter
-------------------

``EQ_TAPS`` sets the equalizer length, from 8 to 14. It also places the main
tap and the first decision step (see Phase accumulator), so a fragment takes
one cycle more for each tap. Throughput and the register map do not depend on
it, except that coefficient registers exist for ``EQ_TAPS`` taps. The value is set from the
cell count at the first synthesis (see Floorplan).

Fragment sequence
-----------------

A fragment is one recovery of one captured sector. It runs in these phases.

#. Capture. While captures are enabled and no capture is held, a rising
   edge of the registered read gate ``fe_gate`` starts a capture. Every
   registered group with ``fe_valid`` high while the gate is high is
   stored, up to 20,480 samples. Groups beyond that are dropped. When the
   gate falls, the capture is held if ``fe_sm1_miss`` was high in a cycle
   with ``fe_gate`` high, and discarded otherwise. A held capture raises the HELD
   interrupt cause.
#. Start. Software writes START. START acts only on a held capture.
   DISCARD drops a held capture without processing it.
#. Search. The correlator scans the search window backward and reports the
   mark position and phase, or ends the fragment with the no-mark status.
#. Detection. The loops restart at the mark and run backward to sample 0,
   one step a cycle, followed by a flush of the survivor registers.
   Decisions are written to D1 and D0 from the top down.
#. Drain. The decisions are read upward and sent on the link, 16 decisions
   and 16 flags a beat. The fragment ends when the decoder accepts the last
   beat, and the DONE interrupt cause is raised.

A new read gate is refused from the end of a held capture until its
fragment ends or it is discarded. A refused gate increments the saturating
REFUSED count and does not touch the sample memories. The start command
therefore always acts on the capture that raised HELD.

Sample numbering
----------------

The captured samples are numbered 0 to N-1 in the order received, so sample
0 is the oldest. N is always a multiple of four. Sample i is in memory S(i /
4096), word (i mod 4096) / 16, bits 8(i mod 16) + 7 down to 8(i mod 16). The
capture writes a word when its 16 samples are complete, and the last,
partial word when the gate falls. Lanes of that word beyond N-1 are written
as zero.

Every read of the captured samples, by the search and by the detection path,
returns zero for a position outside 0 to N-1. This is written x[p] below.

Search
------

The mark template is MARK, a 30-bit register. Its bits are the signs of the
first 30 samples that the mark bits alone decide under the 1 + 2D + D^2
target (1 for a positive sample, 0 for a negative one). For a mark whose
first bit is a(m), bit j is the sign of the ideal sample at bit time
m + 2 + j, 16 (a(m + 2 + j) + 2 a(m + 1 + j) + a(m + j)). The mark length M
is 30 samples. The correlation at position p is

   c[p] = sum over j = 0 to 29 of (MARK[j] ? x[p + j] : -x[p + j])

which is a 13-bit signed value.

The window is clipped so that the whole mark lies inside the capture. Its
top is T = N - M, or the SM2 hint position plus 3 (the last sample of the
reported group) if the forward channel reported one and that is lower than
N - M. Its bottom is max(0, T - LEN + 1), with LEN
from SEARCH_LEN (values above 1,024 act as 1,024). The window is empty when
N < M or LEN is 0, and the fragment then ends with no mark.

The positions are scanned from the top down, one a cycle. The peak is the
first position in scan order with the strictly largest c[p], so a tie goes
to the higher position. If the peak value is below SEARCH_THRESH (13-bit
signed compare), the fragment ends with no mark and nothing is sent on the
link. When a fragment ends with no mark, MARK_POS, MARK_PHASE, MARK_PEAK and
DECISIONS are set to zero. The correlator also computes c[T + 1] and c[bottom - 1] (still with
x = 0 outside the capture), which serve only as neighbours.

The phase f of the mark is found from the peak P and its neighbours:

   num = c[P + 1] - c[P - 1]
   den = 2 x (2 c[P] - c[P - 1] - c[P + 1])

If den is zero or negative, f = 0. Otherwise q = floor(32 abs(num) / den),
limited to 16, and f = q for num >= 0 or -q for num < 0, then limited to
-16 to 15. f is a 5-bit two's complement value. The quotient is formed by a
restoring division over six cycles after the scan, which gives q = 16
whenever 32 abs(num) >= 16 den.

Detection path
--------------

Detection runs in steps k = 0, 1, 2 and so on, one a cycle without stall.
Each step moves backward in time by about one sample.

Phase accumulator
~~~~~~~~~~~~~~~~~

The timing position tau is a 32-bit signed value in units of 2^-16 sample.
Its integer part I = tau >> 16 (arithmetic) selects the samples, and its
phase phi = tau[15:11] (0 to 31) selects the interpolator table row.

   tau(0)   = ((P - 1 + L) << 16) + (f << 11)
   tau(k+1) = tau(k) - 65536 - adj(k - 10)

with L = EQ_TAPS / 2 (rounded down) and adj(m) = 0 for m < 0. Since abs(adj)
is at most 32,767, I moves down by zero, one or two samples a step.

The first L steps run over the start of the mark, so that every tap of the
equalizer holds a real sample when the first decision is made. The output
z(k) belongs to the sample of step k - D, where D = EQ_TAPS - 1 - L is the
equalizer's delay (see Equalizer). Decision r of the fragment is therefore
step r + L + D, which is step r + EQ_TAPS - 1, and its output belongs to the
sample of step r + L. With P at bit time m + 2 of a mark whose first bit is
a(m), decision r stands for a(m - 1 - r), so decision 0 is the bit just
before the mark. The steps before step EQ_TAPS - 1 are not decisions. The
number of decisions K is the first k with I(k) < 0, less L, and at least
zero. K is 0 when the mark starts at sample 0.

K is limited to 20,992 decisions (328 words of D0 and D1). When
I(20,992 + L) is still zero or more, the count stops there. K is then
20,992, step 20,991 + EQ_TAPS and the steps after it are not decisions, and
bit 16 (LIMIT) of DECISIONS is set. LIMIT is loaded and cleared together with the count. The samples below
the last decision step are not detected. Even with a full capture, the limit
is reached only when I moves down by less than about 0.97 of a sample a step
on average. With LOOP_FREQ at -2^23, adj stays near -32,767 and I moves down
by about half a sample a step. Without the limit, the model gives
40,111 decisions for the workload capture (the mark at 20,444) at that
LOOP_FREQ. That is more
than the 32,768 that D0 and D1 hold, and more than the cycle budget allows
(see Throughput). A range of LOOP_FREQ cannot prevent it, because the
timing error can take the integrator and adj to the same limits from any
preset. The limit lies above the 20,546 decisions of the workload case, a
full capture at a +0.5 % offset.

Interpolator
~~~~~~~~~~~~

   s(k) = sum over j = 0 to 7 of h[phi(k)][j] x x[I(k) - 3 + j]
   y(k) = sat8((s(k) + 64) >> 7)

sat8 limits a value to -128 to 127, and >> is arithmetic. The table h is a
fixed 32 x 8 table of 9-bit signed coefficients with seven fraction bits,
given under Interpolator table.

Gain
~~~~

The gain g is a 20-bit unsigned register in units of 2^-16 (1.0 is 65,536).
The multiply uses its upper twelve bits gm = g[19:8] (1.0 is 256).

   u(k) = sat8((y(k) x gm(k) + 128) >> 8)
   g(0) = GAIN_INIT << 8
   g(k+1) = clamp(g(k) - ((eg(k - 6) x 16) >> KG), 0, 2^20 - 1)

with eg(m) = 0 for m < 0, and KG from LOOP_CFG.

Equalizer
~~~~~~~~~

The equalizer is a finite impulse response filter of EQ_TAPS taps with
10-bit signed coefficients C[i] (eight fraction bits). C[i] is the
coefficient that the forward equalizer would apply to the sample i places
older. Running backward, the order is reversed:

   e(k) = sum over j = 0 to EQ_TAPS - 1 of C[EQ_TAPS - 1 - j] x u(k - j)
   z(k) = sat8(round(e(k) / 256))

with u(m) = 0 for m < 0. round gives the nearest integer, with ties away
from zero: (e + 128) >> 8 for e >= 0, and -((-e + 128) >> 8) for e < 0.

The main tap is C[L], with L = EQ_TAPS / 2 rounded down. Software loads the
forward equalizer whose output for the sample at the main tap is the target
sample of that sample's bit time, so C[0] to C[L - 1] act on newer samples
and C[L + 1] to C[EQ_TAPS - 1] on older ones. The reset value, 256 in C[L]
and zero elsewhere, passes the samples through unchanged. Running backward,
the main tap multiplies u(k - D) with D = EQ_TAPS - 1 - L, so z(k) belongs
to the sample of step k - D. D is 6 at 14 taps and 3 at 8 taps. The phase
accumulator takes the delay into account, so the decisions stay aligned
with the samples for every EQ_TAPS.

Slicer, gain and timing errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer targets the partial response 1 + 2D + D^2 with a level unit of
16, so its ideal outputs are -64, -32, 0, 32 and 64.

   q(k)  = clamp((z(k) + 16) >> 5, -2, 2)
   v(k)  = 32 q(k)
   eg(k) = z(k) - v(k) for v(k) > 0, v(k) - z(k) for v(k) < 0, else 0
   te(k) = z(k) q(k-1) - z(k-1) q(k)

with z(-1) = q(-1) = 0. te is the Mueller and Muller timing error, 11 bits
signed. eg lies in -16 to 64 and is carried as 8 bits signed.

Loop filter
~~~~~~~~~~~

The loop is second order. Both gains are shifts (KP and KI from LOOP_CFG).
The integrator i is 24 bits signed in units of 2^-24 sample.

   adj(k) = clamp((te(k) << KP) + (i(k) >> 8), -32767, 32767)
   i(0)   = LOOP_FREQ
   i(k+1) = clamp(i(k) + (te(k) << KI), -2^23, 2^23 - 1)

Note that adj(m) = 0 for m < 0 also when LOOP_FREQ presets the integrator.

LOOP_FREQ presets the integrator with the frequency offset that the forward
channel's timing loop reports. For a sample period of 1 + e bit periods it is
2^24 (1 / (1 + e) - 1), rounded to the nearest integer. Without the
preset, the integrator must acquire the offset during the first 256
decisions, and it can slip there. In the model run of 100 fragments of 4,096
samples for each of phases 0 and 31 (KP = 6, KI = 7, KG = 2), 13 of 200
fragments slipped at +0.5% and 4 of 200 at -0.5%, and none slipped with the
preset.

Loop latency
~~~~~~~~~~~~

Step 0 enters the interpolator ten cycles after det_start, while det_run is
high, and step k enters k cycles later. In those ten cycles the reverse
reader reads the two words that hold x[I(0) + 4] and the samples below it,
and fills its window. The reader shifts its window by I(k) - I(k + 1) in the
cycle of the phase update that produces tau(k + 1).

Every stage takes one cycle and none stalls, so the latencies below are
fixed and give the delays in the recurrences above exactly. The cycles are
counted from the cycle in which step k is at the interpolator input. A stage
works on step k in the cycle given, and its register holds the result in the
next cycle. tau holds tau(k) in cycle k, and the gain register holds the
g(k) that step k multiplies in cycle k + 3, so the phase update of cycle
k + 10 produces tau(k + 11) from adj(k), and the gain update of cycle k + 9
produces g(k + 7) from eg(k). The branch metrics branch off at eq_z, which
holds z(k) in cycle k + 8 with eq_valid high and eq_tail for step k.

==========================================  ===============  ==================================  =========================
Stage                                       Cycle of step k  Result register                     Result
==========================================  ===============  ==================================  =========================
interpolator: window and phase select       k                tap_row, tap_negative               booth rows of s(k)
interpolator: products                      k + 1            pair_sum                            s(k) in four sums
interpolator: sum, round, saturate          k + 2            y                                   y(k)
gain: multiply                              k + 3            product_high, product_low           u(k) before saturation
gain: round and saturate                    k + 4            u                                   u(k)
equalizer: products                         k + 5            pair_sum, pair_carry                e(k) in carry-save pairs
equalizer: compression into two sums        k + 6            partial_sum, partial_carry          e(k) + 127
equalizer: final add, round, saturate       k + 7            eq_z                                z(k)
slicer, gain error, timing error            k + 8            te, gain_step                       te(k), (16 eg(k)) >> KG
loop filter, gain update                    k + 9            adj, integrator, gain               adj(k), i(k + 1), g(k + 7)
phase accumulator update                    k + 10           tau                                 tau(k + 11)
predictor products, erasure flag            k + 8            p1_product, p2_product              P1 z(k-1), P2 z(k-2)
whitening                                   k + 9            whitened (four copies)              w(k)
distances to the targets                    k + 10           difference, difference_over         w(k) - BM_TARGET[b]
squares                                     k + 11           square                              the distances squared
scale and saturate                          k + 12           bm_metric, bm_flag                  bm(k, b), flag of step k
add-compare-select                          k + 13           path_metric, decision_low and high  pm'(s) and dec(s)
==========================================  ===============  ==================================  =========================

The loop closes in 11 cycles from the interpolator input to the phase
update, against the bound of 14. The branch metrics of step k are ready in
cycle k + 13 and its decisions in cycle k + 14. The latencies do not depend
on EQ_TAPS, because the equalizer's carry-save tree grows in depth, not in
stages, with the number of taps. The stage trace check (checks/stage_trace,
make stage-trace) builds the RTL for each EQ_TAPS from 8 to 14 and compares
every register in the table with the reference model in every cycle of
three fragments. Each register matched at the cycle in the table, and at no
other within three cycles, for all seven lengths.

Branch metrics
~~~~~~~~~~~~~~

The branch metrics are noise predictive. A two-tap predictor whitens the
equalizer output, and each of the 32 branches compares the result with its
own target.

   w(k)  = z(k) - ((P1 x z(k-1) + P2 x z(k-2) + 16) >> 5)
   d     = w(k) - BM_TARGET[b]
   bm(k, b) = 255 if abs(d) > 127, else min(255, (d x d) >> BMS)

with z(-1) = z(-2) = 0, P1 and P2 6-bit signed (five fraction bits), and
BMS from BM_CFG. The branch index b is the 5-bit value {b(k), b(k-1),
b(k-2), b(k-3), b(k-4)} of detected bits in step order, b(k) in bit 4. The
reset targets are 16 (a0 + 2 a1 + a2), with a0, a1, a2 the bits 4, 3 and 2
of b taken as +1 for 1 and -1 for 0. Software sets the targets that match
P1 and P2.

The default BMS of 6 keeps the metric of every in-range difference (abs(d) at
most 80) at or under 100, inside the bound of 102 that the compare needs.
Larger differences saturate at 255.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The detector has 16 states. The state after step k is s = {b(k), b(k-1),
b(k-2), b(k-3)}. The predecessors of state s are {s[2:0], e} for e = 0 and
1, and the branch from predecessor e into s has index b = {s, e}.

   cand(e) = (pm(s[2:0], e) + bm(k, {s, e})) mod 1024
   dec(s)  = 1 if ((cand(0) - cand(1)) mod 1024) is in 1 to 511, else 0
   pm'(s)  = cand(dec(s))

The path metrics pm are 10 bits and wrap. All start at zero. The compare is
the sign of the 10-bit difference of the wrapped candidates in every case,
in the model and the RTL alike. It picks the smaller true sum while
(4 + 1) x the largest branch metric is at most 511.

Survivors
~~~~~~~~~

The survivors are kept by register exchange, 32 bits for each state. The
decision bits of a step are registered, and the survivor update uses them
one cycle later.

   surv'(s) = {surv({s[2:0], dec(s)})[30:0], s[3]}

After the update for step k, bit 31 of the survivor of state 0 is the
decision for step k - 31. The start value of the survivors does not matter,
since every starting bit has left through bit 31 before the first output of
step EQ_TAPS - 1 is taken. Bits 3:0 of the survivor of state s equal the
bits of s after four steps, so they need not be stored.

Erasure flags
~~~~~~~~~~~~~

The flag of step k is 1 when abs(z(k)) >= ERASE_TH (BM_CFG). ERASE_TH is
unsigned, and abs(z(k)) is 128 for z(k) = -128. The flag travels
with its step through a delay line, so it leaves the detector together with
the decision of the same step.

End of detection
~~~~~~~~~~~~~~~~

The detection path keeps running after the last decision step with x = 0
below sample 0, for 31 more steps, so that every decision leaves the
survivors. Outputs of the steps before step EQ_TAPS - 1, and of steps after
the last decision step, are not written. When K is 0 there is no decision
step, and the 31 flush steps follow step EQ_TAPS - 2. When the decision
limit stops the count, the 31 flush steps run over the captured samples
below the last decision step, with the loops running on as before.

Writeback and drain
-------------------

The decision memory is D0 (words 0 to 255) and D1 (words 256 to 511), 512
words in all. Each word holds four link beats, beat j in bits 32j + 31 down
to 32j, and each beat holds 16 decisions in bits 15:0 and their flags in
bits 31:16, the earliest decision in bit 0.

Decisions arrive latest first. Decision r of the fragment (r = 0 for step
EQ_TAPS - 1) goes to word 511 - r / 64 at lane 63 - (r mod 64), where lane l
is beat l / 16, bit l mod 16. The writeback writes a word every 64
decisions. After decision K - 1 it writes the last, partial word, with the
lanes below the last decision filled with decision 0 and flag 1. The
decision limit keeps the writes in words 184 to 511.

The drain starts at the lowest written word and reads upward. The first
beat sent is the one that holds decision K - 1, so the stream has
ceil(K / 16) beats, and (16 - K mod 16) mod 16 padded lanes at the start of
the first beat. ldpc_last marks the beat that holds decision 0, which is
beat 3 of word 511. With K = 0 nothing is sent and the fragment ends at
once.

Units
-----

============================  ===========================================================  =========
Module                        Function                                                     Place
============================  ===========================================================  =========
smr                           top: ports, reset synchronizers, SRAMs and their port muxes  
smr_capture                   fe_* port registers, capture, packing, N, hint, refusals     north
smr_search                    own reverse read, correlator, peak, phase division           centre
smr_reverse_reader            sample window, moving 0, 1 or 2 samples a step               centre
smr_interpolator              8-tap, 32-phase interpolator                                 centre
smr_gain                      gain multiply, gain register, GAIN_INIT                      centre
smr_equalizer                 reversed FIR, coefficient registers                          centre
smr_timing_loop               slicer, errors, loop filter, phase, LOOP_CFG, LOOP_FREQ      centre
smr_branch_metric             predictor, 32 branch metrics, erasure flag                   east
smr_viterbi                   add-compare-select, survivors, flag delay line               east
smr_writeback                 packing and D0/D1 writes from the top down                   south
smr_link                      D0/D1 reads upward, skid buffer, ldpc_* port registers       south
smr_control                   fragment sequence, CTRL, STATUS, IRQ registers               centre
smr_regs                      core side of the crossing, register bus, read data           west
smr_apb_bridge                APB3 bridge, apb_* port registers                            west
smr_sram                      fakeram_256x128 behind its own clock gate, idle in shift     
smr_clock_gate                ICG cell, test enable on scan_en (held low in smr_sram)      
smr_sync                      synchronizer of a given number of stages                     
smr_reset_sync                reset synchronizer with the test-mode bypass                 
============================  ===========================================================  =========

Every unit takes core_clk as ``clk``, the synchronized core reset as ``rst``
(active high, synchronous) and ``scan_en``. Register groups with an enable
sit behind an smr_clock_gate whose enable includes ``rst``. Port registers
are free-running.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked through an smr_clock_gate of its own inside
smr_sram. The gate's enable is the chip enable that reaches the macro,
``ce & ~scan_en``, and it drives the macro's chip enable as well, so the
macro gets a rising clock edge in exactly the cycles that read or write it
and in no other. The macro's view draws the same energy on every clock
edge whatever its chip enable, so an idle cycle would otherwise cost as
much as an access.

- Sample SRAM m is enabled by the OR of the capture's write, the search's
  read and the reverse reader's read for m, each from a register. The
  fragment sequence gives the sample SRAMs to one unit at a time (capture,
  search, detection). The address is the OR of the three addresses, each
  masked by its own enable.
- Decision SRAM D0 or D1 is enabled by the OR of the writeback's write and
  the link's read for it, each from the unit's registers through its own
  logic. The writeback writes during detection and the link reads only
  after the writeback is done, so each decision SRAM serves one unit at a
  time. D0 and D1 have gates of their own and are clocked independently.
- The read data is valid in the cycle after the read. In idle cycles the
  macro is not clocked, and its output holds what it gave at its last
  clock edge. No unit takes read data other than in the cycle after its
  own read.
- Every chip enable comes from registers that a core reset clears. An
  access whose enable was registered in the cycle in which the reset
  reaches the registers completes at the next edge. After it no SRAM is
  accessed or clocked until the reset ends (interface, Resets), and the
  first access after the reset opens its gate like any later one.
- The gate's test enable is held low, and its enable is low while scan_en
  is high, so the SRAMs are not clocked in scan shift. They are on no
  chain. In the capture cycles of a scan test (scan_en low) a gate opens
  wherever the functional logic drives a chip enable high, since the
  macro's chip enable is that same enable.

Register bus
~~~~~~~~~~~~

smr_regs drives the register bus in the core domain. ``rb_write`` and
``rb_read`` are one-cycle pulses, with the word address ``rb_addr[9:0]``
(paddr[11:2]) and ``rb_wdata[31:0]`` valid in that cycle. Each unit that
holds registers decodes its own addresses. It registers its read data
``rb_rdata[31:0]`` in the cycle of ``rb_read``, as zero for an address that
is not its own, and holds it until the next ``rb_read``. smr_regs ORs the
units' read data in the next cycle into the read-data holding register and
then raises the acknowledge.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

=======================  =================  ==================  ==========================================================
Signal                   From               To                  Meaning
=======================  =================  ==================  ==========================================================
cap_arm                  smr_control        smr_capture         idle and ENABLE: a rising gate may start a capture
frag_busy                smr_control        smr_capture         held, search, detect or drain: a rising gate is refused
cap_held                 smr_capture        smr_control         pulse: gate fell with the miss seen
cap_active               smr_capture        smr_control         capture in progress
cap_count[14:0]          smr_capture        search, reader      N
hint_valid, hint[14:0]   smr_capture        smr_search          SM2 hint
search_start             smr_control        smr_search          pulse
search_done              smr_search         smr_control         pulse, with found, pos[14:0] and phase[4:0] valid
det_start, tau0[31:0]    smr_control        detection path      pulse: reset the loops and histories, load tau(0)
det_run                  smr_control        detection path      level: high after det_start through wb_done; holds when low
eq_valid, eq_z[7:0]      smr_equalizer      smr_branch_metric   z(k) of a step
eq_tail                  smr_timing_loop    smr_branch_metric   the step has I(k) < 0, aligned with z(k)
wb_done                  smr_writeback      smr_control         pulse: the last word is written; K is valid
dec_count[15:0]          smr_writeback      smr_link            K
link_done                smr_link           smr_control         pulse: the last beat was accepted, or K = 0
=======================  =================  ==================  ==========================================================

The five sample SRAMs are written by smr_capture and read by smr_search and
smr_reverse_reader, and D0 and D1 are written by smr_writeback and read by
smr_link. Each requester drives its own chip enables, write enable, address
and data, and the top ORs the chip enables and selects the address of the
requester whose enable is high. The phases never overlap, so no SRAM sees
two requesters in one cycle. Read data is valid in the cycle after the read
and is registered by the requester then.

Throughput
----------

The worst fragment has a 1,024-position window, K at the decision limit and
the link always ready.

============================================  ===================
Phase                                         Cycles
============================================  ===================
search (window, neighbours, division)         1,072
detection (K + EQ_TAPS + 30 steps, padding)   up to 21,036 + 70
drain (one beat a cycle)                      up to 1,312 + 5
============================================  ===================

The total is about 23,500 against the limit of 24,000 cycles from the start
command, at 14 taps. The testbench measures the last beat 22,977 cycles
after START in the workload run (a full capture, K = 20,546) and 23,436
cycles after START for decision_limit in the satbm run (K = 20,992).

Interpolator table
------------------

Row phi of the table interpolates at the fraction mu = phi / 32 of a sample
past x[I]. Tap j sits at t = j - 3 - mu and takes the windowed sinc value
sinc(t) x 0.5 (1 + cos(pi t / 4)). Each row is normalized to a sum of 1,
scaled by 128 and rounded to nearest, and the residue is added to the
largest tap (the lower one where two are equal), so every row sums to
exactly 128 and row 0 is the unit impulse at tap 3. The table and the reset
values of BM_TARGET are generated by model/gen_tables.py into the functions
interp_coef(phase, tap) and bm_target_reset(branch) of the package
smr_tables_pkg.

===  ==  ==  ===  ===  ===  ===  ==  ==
phi  h0  h1   h2   h3   h4   h5  h6  h7
===  ==  ==  ===  ===  ===  ===  ==  ==
  0   0   0    0  128    0    0   0   0
  1   0   1   -3  127    4   -1   0   0
  2   0   2   -6  127    7   -2   0   0
  3   0   3   -9  125   11   -3   1   0
  4  -1   3  -11  125   16   -5   1   0
  5  -1   4  -13  123   20   -6   1   0
  6  -1   4  -15  120   25   -7   2   0
  7  -1   5  -17  117   30   -8   2   0
  8  -1   5  -18  115   35  -10   2   0
  9  -1   5  -19  111   40  -11   3   0
 10  -1   6  -19  105   46  -12   3   0
 11  -1   6  -20  103   51  -14   3   0
 12  -1   6  -20   97   57  -15   4   0
 13  -1   6  -20   93   62  -16   4   0
 14  -1   5  -20   90   67  -17   4   0
 15   0   5  -19   82   73  -18   5   0
 16   0   5  -19   78   78  -19   5   0
 17   0   5  -18   73   82  -19   5   0
 18   0   4  -17   67   90  -20   5  -1
 19   0   4  -16   62   93  -20   6  -1
 20   0   4  -15   57   97  -20   6  -1
 21   0   3  -14   51  103  -20   6  -1
 22   0   3  -12   46  105  -19   6  -1
 23   0   3  -11   40  111  -19   5  -1
 24   0   2  -10   35  115  -18   5  -1
 25   0   2   -8   30  117  -17   5  -1
 26   0   2   -7   25  120  -15   4  -1
 27   0   1   -6   20  123  -13   4  -1
 28   0   1   -5   16  125  -11   3  -1
 29   0   1   -3   11  125   -9   3   0
 30   0   0   -2    7  127   -6   2   0
 31   0   0   -1    4  127   -3   1   0
===  ==  ==  ===  ===  ===  ===  ==  ==
