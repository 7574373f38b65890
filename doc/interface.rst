smr interface
=============

This document gives what is seen at the ports and registers of the smr
block, fully enough to verify from. The function behind it is in the
specification (doc/specification.rst).

Ports
-----

=================  ===  =====  =========  =====  =============================================
Port               Dir  Width  Clock      Edge   Use
=================  ===  =====  =========  =====  =============================================
core_clk           in   1                 west   core clock, 1.0 GHz
core_rst_n         in   1      async      west   core reset, active low
apb_clk            in   1                 west   APB clock, 200 MHz
apb_rst_n          in   1      async      west   APB reset (PRESETn), active low
apb_psel           in   1      apb_clk    west   APB select
apb_penable        in   1      apb_clk    west   APB enable
apb_pwrite         in   1      apb_clk    west   APB write
apb_paddr          in   12     apb_clk    west   byte address
apb_pwdata         in   32     apb_clk    west   write data
apb_prdata         out  32     apb_clk    west   read data
apb_pready         out  1      apb_clk    west   transfer done
apb_pslverr        out  1      apb_clk    west   transfer failed
apb_irq            out  1      apb_clk    west   interrupt, level
fe_valid           in   1      core_clk   north  four samples are valid
fe_sample          in   32     core_clk   north  four 8-bit samples, oldest in bits 7:0
fe_gate            in   1      core_clk   north  sector read gate
fe_sm1_miss        in   1      core_clk   north  primary sync mark missed
fe_sm2_found       in   1      core_clk   north  secondary sync mark found in this group
ldpc_valid         out  1      core_clk   south  beat valid
ldpc_ready         in   1      core_clk   south  decoder accepts the beat
ldpc_data          out  32     core_clk   south  decisions in 15:0, flags in 31:16
ldpc_last          out  1      core_clk   south  last beat of a fragment
scan_en            in   1                 west   scan shift enable
test_mode          in   1                 west   test mode
scan_in            in   8                 west   scan chain inputs
scan_out           out  8                 west   scan chain outputs
=================  ===  =====  =========  =====  =============================================

Every input of the core_clk and apb_clk groups is registered in a
free-running flop at the port, and every output comes from one. The logic
behind the ports works from the registered copies. Only the output
registers ldpc_valid, ldpc_data and ldpc_last also see the ldpc_ready pin,
so that an accepted beat is replaced at once, and no clock gate enable uses
a functional pin. The test pin scan_en reaches the test enable of every
register clock gate and the enable of every SRAM clock gate, and is held
low in functional operation. In test_mode the reset synchronizers are
bypassed, so the reset pins also reach the enables of the register clock
gates (Resets). In the RTL, scan_out is tied low until the chains are stitched.

Front-end interface
-------------------

fe_* is sampled on every rising edge of core_clk. A group is four samples,
oldest in bits 7:0, and is valid when fe_valid is high. Groups may arrive in
any cycle, back to back or with gaps.

=============================================  =========================================================
Condition                                      Outcome
=============================================  =========================================================
fe_gate rises while idle and ENABLE is 1       a capture starts; N and SM2_HINT are set to 0
fe_valid high while capturing                  the group is stored as samples N to N+3; N grows by 4
fe_valid high with N = 20,480                  the group is dropped
fe_sm2_found, fe_valid, capturing, N < 20,480  first such group only: SM2_HINT = its first sample
fe_sm1_miss high in a cycle with fe_gate high  the capture will be held
fe_gate falls, miss seen                       capture held, STATE = HELD, HELD cause set
fe_gate falls, no miss seen                    capture discarded, STATE = IDLE, nothing reported
fe_gate rises while held or busy (any ENABLE)  refused: REFUSED grows by one (saturating)
fe_gate rises while idle and ENABLE is 0       ignored and not counted
fe_gate high while idle, already high          ignored: only a rising edge starts a capture
=============================================  =========================================================

The interface has no flow control. fe_* is ignored while the core is in
reset, and a gate that is high when the core leaves reset starts nothing.

Link interface
--------------

ldpc_* is a valid and ready link. A beat is transferred at a rising edge of
core_clk where ldpc_valid and ldpc_ready are both high. While ldpc_valid is
high and ldpc_ready is low, ldpc_valid, ldpc_data and ldpc_last hold their
values. ldpc_ready may change in any cycle. ldpc_valid is low from the
first clock edge at which the core reset is high at the flops. A beat on the
port in the cycle in which the reset arrives can still be accepted at that
edge.

Each beat holds 16 decisions in bits 15:0 and their erasure flags in bits
31:16, the earliest in bit 0. The beats of a fragment come in forward time
order and end just before the mark. Lanes at the start of the first beat
that no decision fills carry decision 0 with flag 1. ldpc_last is high on
the last beat of a fragment only. A fragment with no mark, or with K = 0,
sends nothing.

APB interface
-------------

The APB port follows APB3. The setup phase has apb_psel high and
apb_penable low, and the access phase has both high until apb_pready is
high for one cycle. apb_prdata and apb_pslverr are valid with apb_pready.
apb_pslverr is low in every cycle in which apb_pready is low.
Addresses are byte addresses, and bits 1:0 are ignored. Every access takes
wait states. Outside resets, apb_pready is high in the eighth or ninth
apb_clk cycle of an access, counting the setup phase as the first.

Crossing
~~~~~~~~

The registers live in the core domain. The bridge (apb_clk) turns each
access into a four-phase request and acknowledge handshake. The request is
synchronized into core_clk by three flops, and the acknowledge and the
in-reset flag into apb_clk by two. The address, write data and direction are
held in bridge registers that load only at the start of an access, and the
read data in a core register that loads only when a read executes. These
holding registers have no reset, and their clock gates open only for those
loads.

#. In the first access cycle the bridge loads the holding registers and
   raises the request, if the synchronized acknowledge is low. Otherwise it
   waits.
#. The core executes the access once it sees the request high with its
   detector armed. A write updates the register. A read loads the read-data
   holding register. The core then raises the acknowledge.
#. The bridge sees the acknowledge, takes the read data, drops the request
   and completes the access with apb_pready.
#. The core drops the acknowledge once it sees the request low.

The core's in-reset flag is high during a core reset and falls 16 core
cycles after the synchronized reset ends (18 core cycles after the pin
rises). While the synchronized flag is high the bridge completes any access
at once with apb_pslverr, returns zero data, and drops the request. The
request detector in the core starts disarmed after a core reset, and arms
only when the in-reset flag is low and the synchronized request is low. A
request that was open across a core reset is therefore not executed after
it, and one raised while the flag was still high is never executed.

Interrupt
~~~~~~~~~

apb_irq is high while any cause is set in both IRQ_STATUS and IRQ_ENABLE.
The level is registered in the core, synchronized into apb_clk by two flops
and driven from a port register that the APB reset clears. After a write
that clears the last enabled cause or its enable bit, or a write to
IRQ_ENABLE that enables a set cause, apb_irq changes within three apb_clk
cycles of that write's apb_pready. After the core sets an enabled cause,
apb_irq rises within ten core_clk and three apb_clk cycles.

A fragment ends with exactly one outcome. A found mark, also with K = 0,
gives DONE and LAST_DONE, and no mark gives NOMARK and LAST_NOMARK. START
acts on a held capture whatever the value of ENABLE, and then clears
LAST_DONE and LAST_NOMARK. An ignored START changes nothing.
CAPTURE_COUNT and SM2_HINT keep the values of the last capture, also of a
discarded one, until the next capture starts. A write to a read-only
register is ignored, without an error.

Registers
---------

Each register is 32 bits at a word address. Bits not listed read as zero and
are ignored on write. An address not listed reads as zero and ignores
writes, without an error. A register write takes effect in the core cycle in
which it executes. Configuration registers may be written at any time,
also during a fragment, and take effect from that cycle. A register that an
fe_* input or an accepted beat changes takes its new value at the core_clk
edge after the one that samples the input or accepts the beat.

============  ===============  ======  ================================================  =====================
Offset        Name             Access  Fields                                            Reset
============  ===============  ======  ================================================  =====================
0x000         CTRL             RW      0 ENABLE, 4 START, 5 DISCARD (write 1, read 0)    0
0x004         STATUS           RO      2:0 STATE, 8 LAST_DONE, 9 LAST_NOMARK              0
0x008         IRQ_STATUS       W1C     0 HELD, 1 DONE, 2 NOMARK                           0
0x00C         IRQ_ENABLE       RW      2:0, one bit for each cause                        0
0x010         CAPTURE_COUNT    RO      14:0 N                                             0
0x014         SM2_HINT         RO      31 VALID, 14:0 position                            0
0x018         REFUSED          RO      15:0 refused captures, saturating                  0
0x020         SEARCH_LEN       RW      10:0 window length                                 1024
0x024         SEARCH_THRESH    RW      12:0 peak threshold, signed                        0
0x028         MARK             RW      29:0 mark template                                 0
0x02C         MARK_POS         RO      14:0 position P of the last peak                   0
0x030         MARK_PHASE       RO      4:0 phase f, signed                                0
0x034         MARK_PEAK        RO      12:0 peak value, signed                            0
0x038         DECISIONS        RO      15:0 decision count K, 16 LIMIT                    0
0x040         GAIN_INIT        RW      11:0 initial gain, 256 is 1.0                      256
0x044         LOOP_CFG         RW      2:0 KP, 6:4 KI, 11:8 KG                            see below
0x048         BM_CFG           RW      3:0 BMS, 15:8 ERASE_TH                             BMS 6, ERASE_TH 127
0x04C         NP_COEF          RW      5:0 P1, 13:8 P2, signed                            0
0x050         LOOP_FREQ        RW      23:0 initial integrator i(0), signed               0
0x080-0x0FC   BM_TARGET[b]     RW      7:0 target of branch b, signed                     see specification
0x100-0x134   EQ_COEF[i]       RW      9:0 coefficient C[i], signed                       256 for i = EQ_TAPS/2
============  ===============  ======  ================================================  =====================

BM_TARGET[b] is at 0x080 + 4b, and EQ_COEF[i] at 0x100 + 4i for i below
EQ_TAPS. Addresses of taps at or above EQ_TAPS read as zero. The reset
values of LOOP_CFG are KP = 6, KI = 7 and KG = 2. A write of CTRL always
sets ENABLE from bit 0, also when it carries START or DISCARD.

STATE is 0 idle, 1 capture, 2 held, 3 search, 4 detect and 5 drain.
MARK_POS, MARK_PHASE and MARK_PEAK are loaded when the search ends.
DECISIONS is loaded when the last decision word is written, or with zero
when K is 0. It is set to zero when a fragment ends without a mark. LIMIT is
set when the detection stopped at 20,992 decisions before reaching sample 0
(specification, Phase accumulator), and is loaded and cleared with the
count.
LAST_DONE and LAST_NOMARK give the outcome of the last fragment, and both are
cleared by START.

Requests that meet
------------------

=================================================================  =======================================================
Requests                                                           Outcome
=================================================================  =======================================================
IRQ_STATUS write of 1 and the core setting that cause              the cause stays set
START while not held                                               ignored
DISCARD while not held                                             ignored
START and DISCARD in one write                                     START is ignored and the capture is discarded
ENABLE cleared during a capture                                    the capture goes on to the end of the gate
configuration write during the search, the detection or the drain  used from the cycle it executes; no outcome is promised
read of a status register that changes in the same cycle           returns the value before the change
fe_gate first sampled high at the edge that accepts the last beat  refused
fe_gate rises in the cycle DISCARD executes                        refused
=================================================================  =======================================================

Resets
------

Both resets are asynchronous at the pins and act synchronously in their
domain, two clock cycles after the pin falls. A reset must be low for at
least one full cycle of its own clock. In test_mode the synchronizers are
bypassed and the pins act directly: a reset acts at the first edge of its
clock at which the pin is low and ends when the pin rises, and the in-reset
flag then falls 16 core cycles after the pin rises.

A core reset alone returns every core register to its reset value, except
the read-data holding register, drops a capture, a held capture or a
fragment in any phase, drops ldpc_valid, and leaves the sample and decision
memories unchanged, except that an SRAM access already issued when the reset
acts still completes. ldpc_valid is low from the third core_clk edge after the
pin is first sampled low. The APB side goes on working. An access whose
apb_pready comes more than two apb_clk cycles after the pin falls can end
with apb_pslverr, and one whose apb_pready would come more than four
core_clk and four apb_clk cycles after it does. An access open at the fall
that completes without apb_pslverr was executed before the reset. One that
ends with apb_pslverr may also have been executed, and the reset then
clears whatever it changed. An access set up after the pin falls and more
than two apb_clk cycles before the flag falls ends with apb_pslverr, and
one set up more than 20 core_clk and two apb_clk cycles after the pin rises
completes normally.

An APB reset alone returns the bridge to idle, drops the request and
apb_pready, and clears apb_irq until the synchronizers refill. The core goes
on working. An access that is open at the APB reset may or may not have been
executed, and the core closes its side of the handshake by itself. An access
may be set up in the first apb_clk cycle after apb_rst_n rises, before the
bridge's synchronized reset has acted. It waits, if needed, until the
acknowledge of the old handshake has fallen, and then completes normally
with its own result. apb_pready can be high for one apb_clk cycle from the
first edge after apb_rst_n falls, for the access that was open then. It is
high outside an access phase at no other time.
