# smr

smr is the sync-mark recovery and reverse-detection engine of a hard-disk
read-channel SoC. When the forward channel misses a sector's primary sync
mark, smr captures the sector's ADC samples, searches backward for the
secondary sync mark, and runs timing recovery, equalization and Viterbi
detection backward over the stored samples. The decisions and erasure flags
leave in forward order on a 32-bit link to the LDPC decoder. The block is one
flat ASAP7 level with seven 256x128 SRAMs, to be signed off at 1.0 GHz at the
SS corner.

![Routed smr: upright SRAMs in facing pairs (grey), flops (blue), clock gates and clock buffers (orange), hold buffers (purple), other cells (green), pins (red)](runs/layout.png)

The present RTL, with the SRAM clock gates of release 1.2 and the
decisions aligned with the equalizer's main tap, is signed off by one `make
signoff SIGNOFF_FLAGS=--record` of commit 02276d8 from a clean checkout
into an empty build folder: SIGNOFF PASS with 28 checks passing and six not
applicable (frozen, antenna, rebuilt, levels, faults, record), and every
own check and negative test passing, the hand-off check among them
(runs/release.rst, Sign-off run of the port buffers). A second such run,
of commit ab28248, whose flow differs only in one comment of the place
stage's hook, gave the same final database, netlist and figures, and every
own check passed again. The commits after ab28248 change records only. runs/signoff.csv and
runs/layout.png come from that run. The open items are listed below. The
last release is 1.1 (commit 08cbf7f); release 1.0 (991bddb) and 1.1 stay
buildable at their commits.

## Release 1.0

Release 1.0 is commit 991bddb. Its release run, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout into an empty build folder at
8 threads in a bare environment, took 4 h 28 min: synthesis to routing, the
ECO stage, finish and GDS, the full `signoff run` and the own checks with
their negative tests, the hand-off views among them. It contains the RTL,
the flow with its hooks and ECO stage, the sign-off configuration and the
documents. The hand-off views (GDS, abstract LEF, Liberty at SS and FF,
netlist, SPEF and SDC) are built by make handoff and are not committed.
runs/signoff.csv and runs/layout.png at that commit come from its release
run. Commits after 1.0 change the clock tree hooks and the ECO stage for
release 1.1; release 1.0 stays buildable at its commit.

## Release 1.1

Release 1.1 replaces the tree builder's clock tree with the tree of the
plan (doc/floorplan.rst, Clocking). The clock tree hooks draw a top tree
from the west pin with a tap in each channel between the SRAMs, stand the
clock gates beside their registers, balance the gated branches by levels,
tap sizes, delay buffers and a trim, and clock each SRAM about 110 ps ahead
of the registers at SS, which removes most SRAM input hold buffers. Every
clock net that reaches only buffers and gates keeps a double-spacing rule
on M4 to M7 through global routing and the ECO stage's route. The RTL,
outline, SRAM places, pins and power grid are those of 1.0.

Release 1.1 is commit 08cbf7f. Its release run, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout beside the locked limits into
an empty build folder at 8 threads in a bare environment, ended SIGNOFF
PASS with 28 checks passing, the lock check among them, and every own check
and negative test passed, in 3 h 20 min (runs/release.rst, Release 1.1
run).
runs/signoff.csv and runs/layout.png come from this run. A candidate run of
commit 73add11, whose flow and sign-off inputs equal those of 08cbf7f
(the commits between them change documents only), gave the same figures stage
by stage. Figures of the release run against release 1.0
(runs/release.rst, runs/clock_tree.rst, runs/hold.rst):

| Figure | Release 1.0 (991bddb) | Release 1.1 (08cbf7f) | Source |
| --- | --- | --- | --- |
| core_clk register spread at SS, routed and extracted | 134.7 ps | 37.4 ps (limit of this release 60 ps) | make clock-report-final |
| Spread at TT and FF | 102.6 ps, 84.7 ps | 41.7 ps, 44.3 ps | make clock-report-final |
| signoff clock_skew_ns | 127.8 ps | 40.4 ps | signoff report |
| SRAM clock lead at SS (at FF) | not designed | 104.7 to 116.7 ps (56.7 to 67.1 ps), window 90 to 130 ps at SS | make clock-report-final |
| Hold buffers, tree step / final | 1,507 / 2,138 | 610 / 797 | RSZ-0032, final database |
| Clock power (clock_power_mw) | 3.75 mW | 3.29 mW | signoff power |
| Tree buffers / gates / register pins / SRAM pins | 3.089 / 0.060 / 0.512 / 0.086 mW | 2.624 / 0.068 / 0.512 / 0.086 mW | make clock-power |
| Power on the workload | 53.9 mW | 53.4 mW | signoff power |
| Setup at SS / hold at FF | +30.7 ps / +4.0 ps | +31.7 ps / +4.2 ps | signoff slack |
| Port skew at SS (85 core_clk port registers), clock slew at TT | 32.2 ps, 30.5 ps | 14.3 ps, 25.4 ps | signoff clocks |
| Placed cells | 43,999 | 42,976 | signoff placement |
| Clock nets with a spacing rule in the final database | 251 (taken off for the ECO route) | 665, kept in every route | make clock-report-final |

signoff's port_skew_ns figure, the worst over modes and corners, is
22.1 ps in release 1.1 (the shift mode at FF, limit 500 ps there).

After make signoff, the own check check-floorplan-final, whose target
depends on the finish stage, found every stage kept and called the flow for
none, and so did the report targets run after it in the same build folder
(runs/release.rst).


## Release 1.2, not released

Release 1.2 recovers power. Each SRAM is clocked through a clock gate of
its own, open only in the cycles whose chip enable reaches the macro
(doc/specification.rst, SRAM clocks, and doc/floorplan.rst, SRAM clocks),
since the SRAM view charges 2.69 pJ a cycle whatever its chip enable and
the workload accesses each SRAM on 0.4 to 1.8% of its cycles (make
sram-access). This is an RTL change after freeze, at commit 4f18f82, for
that reason. runs/power.rst splits release 1.1's power by part. The next
cause that it names, the builder's clock buffers, all BUFx12, is recovered
by sizing the leaf buffers after the builder (25154da). The ECO stage trims
the clock taps on the routed database (0610192) and, since the trim's
route moves hold again, repairs in a second round on a fresh extraction
(2ca0400).

The first release run, of commit 0610192 from a clean checkout into an
empty build folder, ended SIGNOFF FAIL: hold at FF was -3.3 ps on one
scan-input endpoint after the ECO stage's single round (runs/release.rst).
Its other figures met every target of the release. The second round of
2ca0400 was then run on a copy of that run's build folder: it read -3.9 ps
on the same endpoint, buffered it, and signoff passed 28 checks there, all
but its record check, whose runs/signoff.csv was then release 1.1's. That
candidate is not a release run. The sign-off run of 02276d8, which holds
these changes, the decision alignment and the output port buffers at their
pins, passed signoff and every own check from a clean checkout (last
column below); no release has been named from it.

| Figure | Release 1.1 | First release run (0610192) | Candidate (2ca0400) | Sign-off run (02276d8) | Target of release 1.2 |
| --- | --- | --- | --- | --- | --- |
| Power on the workload | 53.37 mW | 34.14 mW | 34.14 mW | 34.17 mW | at most 36 mW |
| SRAMs' own power (signoff's SRAM power less 3 mW each) | 19.76 mW | 1.20 mW | 1.20 mW | 1.20 mW | at most 2.0 mW |
| clock_power_mw | 3.29 mW | 2.54 mW | 2.54 mW | 2.48 mW | not above 3.29 mW |
| Builder's clock buffers (make power-split) | 2.45 mW | 1.76 mW | | not run | next cause |
| Setup at SS / hold at FF | +31.7 ps / +4.2 ps | +24.5 ps / -3.3 ps | +27.8 ps / +2.6 ps | +29.2 ps / +2.1 ps | at least +20 ps / not negative |
| core_clk register spread at SS, routed | 37.4 ps | 48.3 ps | | 58.5 ps | at most 60 ps |
| SRAM lead at SS, routed | 104.7 to 116.7 ps | 113.5 to 120.9 ps | | 98.1 to 125.2 ps | 90 to 130 ps |
| Hold buffers, tree step / global routing | 610 / 184 | 577 / 141 | 577 / 141 | 629 / 231 | at most 1,000 in all |
| SLVT share | 12.8% | 9.3% | | 11.5% | at most 35% |
| Placed cells | 42,976 | 42,487 | 42,490 | 42,892 | |
| IR drop | 0.80% | 0.59% | 0.59% | 0.57% | 3% |

Figures of the first release run come from its signoff report, make
clock-report-final, make clock-power and make power-split on its build
folder; those of the sign-off run of 02276d8 from its signoff report, its
flow logs (RSZ-0032), make vt-mix and make clock-report-final (spread
49.3 ps at TT and 50.0 ps at FF); those of the candidate from its signoff report, and its clock tree
is the first run's, since the second round touched six data nets. Every
own check and negative test passed in the first release run, in the
candidate and in the sign-off run of 02276d8. The SRAMs' own power is
accounted for: 0.280 mW on their clock pins for 3,270 access cycles at
2.69 pJ, 0.902 mW leakage and 0.014 mW on the other pins.

## Targets and results

Figures come from the sign-off run of commit 02276d8 (runs/release.rst,
Sign-off run of the port buffers) unless another run is named. Every figure that involves the SRAMs rests on
their typical-only view and is an estimate.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact against the reference model | every bench run | 12 of 12 runs pass on the RTL, and on the synthesized and final netlists; every decision of the sector cases that stands for a sector bit equals it | signoff bench (16 of 16), gatesim (24 of 24) |
| Fragment cycles, full capture, 1,024 window | at most 24,000 | 22,977 | signoff goals (bench workload) |
| Decision capacity | D0 and D1 never overrun | detection stops at 20,992 decisions with LIMIT set; 23,436 cycles at LOOP_FREQ -2^23 | bench satbm (decision_limit) |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +29.2 ps at SS in func (u_core_reset_sync.pin_sampled[1] to the enable of u_search.u_result_gate); release 1.1 +31.7 ps | signoff slack |
| Hold at FF, 8 ps uncertainty | no negative slack | +2.1 ps at FF in func and shift (u_branch_metric.difference[22][2] to u_branch_metric.g_whitened[3].value[8] SI); release 1.1 +4.2 ps | signoff slack |
| APB clock | 200 MHz, asynchronous | met in every mode and corner | signoff slack, crossings (10 of 10) |
| I/O budgets and port skew | 400 ps fe, 450 ps link, 2.5 ns APB, 50 ps port skew | budgets met; port skew 19.1 ps at SS on 85 core_clk port registers (release 1.1 14.3 ps) | signoff sdc, slack, clocks |
| Timing loop and stage latencies | at most 14 cycles, each stage as the model | 11 cycles; every stage register equal to the model's trace for EQ_TAPS 8 to 14 | make loop-latency, make stage-trace |
| Fanout in the detection pipeline | at most 24 loads after routing | 24 (worst pipeline net, net5374 from u_branch_metric.g_metric_shift[2].value[2]) | make fanout |
| SLVT share | at most 35% of cells | 11.5% of 42,892 cells | make vt-mix |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.57% (3.97 mV) on VDD, 0.53% (3.68 mV) on VSS, fed from the M9 pins | signoff ir |
| Layers | signals on M1 to M7, M8 and M9 power | pass | signoff routing, make check-floorplan-final |
| Outline | frozen at RTL freeze, die area at most 30,472 um2 | core 339.120 x 84.510 um (313 rows), die 343.172 x 88.793 um (30,471.3 um2) | signoff goals, make check-floorplan-final |
| Pins, macro orientation, keep-outs | per the plan, fe and ldpc pins off the SRAMs | pass; fe and ldpc on M5 every 0.768 um between S3 and D0 | make check-floorplan-final |
| Scan | full scan, 8 chains, chain 7 on apb_clk | 8 chains (4 x 795 + 3 x 796 on core_clk, 131 on apb_clk), 5,699 flops, shift simulation exact | make scan-shift |
| Four-state reset | no control output unknown after reset | none | make reset-sim |
| Placed cells | about 50,000 | 42,892 (no taps or fill), 6,112.6 um2; hold repair added 629 buffers at the tree step and 231 at global routing | signoff placement |
| Power, workload at 1 GHz | reported | 34.2 mW, of which 22.2 mW in the SRAMs (21 mW of it the specification's allowance) and 2.48 mW in the clock network | signoff power |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors in tb/README.rst) | signoff mutants |
| DRC | no class beyond a stock block's | pass (258 rules, no marker beyond a stock block's) | signoff drc |
| Clock slew | 60 ps at TT | 35.4 ps at the register clock pins; release 1.1 25.4 ps | signoff clocks |
| Slew and port buffers | Liberty limits, a buffer at every port | no pin over, worst 253.3 ps at SS; every port buffered, each output's buffer within 4.2 um of its pin | signoff electrical |
| RTL against the final netlist | proved or matched | pass: 6,104 of 6,136 registers proved, 32 compare points on random cycles only, 0 differences in 64 random runs | signoff rtl |
| Hand-off views | read back, Liberty within 5 ps of the block | pass: LEF 177 pins, GDS 177 pins labelled; Liberty 656 of 656 arcs within 5 ps at SS and at FF, late outputs at most 0.57 ps early | make handoff |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, 28 passed; every own check and negative test passed | signoff run and own checks in make signoff |

## RTL

The RTL was frozen at commit 3e51742. It has changed three times since:

| Commit | Change | Signed off by |
| --- | --- | --- |
| 0f95a43 | With LOOP_FREQ at its negative limit and a long capture the decision write address wrapped and overwrote the decisions nearest the mark, so detection stops at 20,992 decisions and sets DECISIONS bit 16 (LIMIT) | release 1.0 (991bddb) and release 1.1 (08cbf7f) |
| 4f18f82 | Each SRAM is clocked through a clock gate of its own, for power (runs/power.rst) | the sign-off run of 02276d8; no release yet |
| cdb826c | The decisions are aligned with the equalizer's main tap C[EQ_TAPS/2] (runs/alignment.rst) | the sign-off run of 02276d8; no release yet |

The outline did not move. It is given to the flow as explicit areas: core
339.120 x 84.510 um (28,659.0 um2, 313 rows), die 343.172 x 88.793 um
(30,471.3 um2, limit 30,472 um2). The netlist of the sign-off run of
02276d8 has 5,699 flops and 40,856 synthesized cells (signoff size, limit
75,000). Its 42,892 placed cells (6,112.6 um2) and the SRAMs (9,831.4 um2)
take 15,944.0 um2, 55.6% of the core.

## Open items

- Hold at FF is +2.1 ps in the sign-off run of 02276d8 (a shift path into
  u_branch_metric.g_whitened[3].value[8] SI); the ECO stage's own timing
  read +2.10 ps as well.
- The core_clk register spread is 58.5 ps at SS in the sign-off run of
  02276d8, within the 60 ps of release 1.2's targets by 1.5 ps.
- Release 1.2 is not released. Its first release run (0610192) failed
  sign-off on one hold endpoint (-3.3 ps at FF); the sign-off run of
  02276d8, which holds its changes, meets its targets, but no release has
  been named from it.
- A control mutant survives the sign-off mutant check of 02276d8: the core
  reset taken out of the clear of u_timing_loop.tau. By reading the RTL it
  changes no output, since det_start loads tau before any step; it was not
  proved equivalent (tb/README.rst).
- The sector cases of known bits exist at 14 and 8 taps only; the other
  equalizer lengths are covered by the model test on ideal sectors and by
  the stage trace against the model.
- doc/integration.rst says the early derate makes every early
  clock-to-output of the views no later than the block's, but the hand-off
  comparison lets an early arc be up to 5 ps later.
- The ECO stage's trim steps by one BUFx2, about 21 ps. In the first
  release run it padded three channels that were 13 to 15 ps early; once
  routed, the channel means spread over 18.3 ps against 15.3 ps before the
  trim, the register spread went from 43.0 to 48.3 ps at SS (from 44.2 to
  33.7 ps at FF), and setup read +33.2 ps with the pads' nets estimated and
  +24.5 ps once they were routed (runs/clock_tree.rst, runs/release.rst).
  The spread meets its limit either way; a trim that pads only channels
  more than about 16 ps early has not been run.
- Two clock nets had no spacing rule after the tree step in the first
  release 1.2 run: one net of a delay chain (clock_delay_986079) and the
  root net's part behind repair_design's repeater wire5981. In the
  sign-off run of 02276d8 one delay net of 189 has none (make
  clock-report-final); the net was not named there.
- make sram-reset finds no access late in a reset, but no bench run lines a
  reset up with an access already issued, so the one access that the
  specification lets complete is never seen.

- Findings of the clock tree plan's review that were answered by
  measurement and not by a change (doc/design_review.rst): the SRAM chains
  hang on the taps and not on the half nets (C10), the scan chains are
  stitched by place and not branch by branch (C11), the largest gates are
  not split (C4), the SRAM lead is set against the register mean and not
  against each SRAM's own registers (C6), and a delay pad once added is not
  taken out (C12).
- The tree is balanced at SS only. In the sign-off run of 02276d8 the
  routed spread is 58.5 ps at SS, 49.3 ps at TT and 50.0 ps at FF; in
  release 1.1 it was 37.4, 41.7 and 44.3 ps.
- From the tree step to the routed block, data inputs lost 23.6 ps of hold
  slack at the 1% point (runs/hold.rst), more than the 10 ps repair margin;
  global routing's repair and the ECO stage cover the tail.
- A build with clusters of 24 registers was stopped after global routing,
  so its power was not compared with the 16-register build.
- In release 1.0, global routing left 17 pins over the slew limit (12 once extracted),
  on nets that the incremental reroutes after repair detour around S3. The
  ECO stage repairs them on the routed database. A slew repair on the last
  global route was tried and not kept, since its own reroute left setup at
  -44.3 ps even after timing repair (runs/closure.rst). In release 1.1 the
  routed database reached the ECO stage with no pin over (worst 264.9 ps of
  320 at SS), and the stage's slew margin of 20% buffered seven nets.
- The ECO stage's route runs over the whole die (37 minutes at 8 threads
  in the release 1.0 run, 33.7 minutes in the release 1.1 run).
- The reset exceptions of the shift mode stay, because the flow does not
  repair hold on the test-mode reset paths (runs/exceptions.rst).
- One more mutant survives (a constant bit in u_equalizer.pair_carry); it
  changes no output, as tb/README.rst shows.
- The rtl check proves 6,104 of 6,136 registers; 32 compare points
  (u_branch_metric.square among them) rest on random simulation only.
- No view is compared by `signoff run` ([[rebuilt]] lists none); the
  hand-off views are built by make handoff and never committed.
- Placed cells are 42,892, below the plan's 50,000, mostly because hold
  repair adds far fewer buffers than the 4,681 of the first run.
- Some tables of doc/integration.rst come from earlier runs, as each
  table says.

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | function, arithmetic, loop delays, sequencing, units, throughput, interpolator table |
| doc/interface.rst | ports, APB crossing, registers, and the outcome of requests that meet and of resets |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| doc/floorplan.rst | outline, SRAM placement, power grid and clocking, derived from the synthesized area |
| doc/integration.rst | what the chip integration provides and can rely on |
| tb/README.rst | the testbench's runs and what they cover |
| tests/cases/README.rst | the generated test cases |
| runs/README.rst | the table of flow runs and the record of each decisive run |

## Building and testing

The project needs the tools installed on the build machine: `signoff`
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout and Python 3 with venv. Python packages (numpy, pytest)
are installed into build/venv by make.

`build/` holds every generated file. It may be a link to a folder outside
the checkout (for example under /var/cache), so that long runs survive a new
checkout; `make` rebuilds every result from committed files.

| Command | What it does |
| --- | --- |
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the reset, loop-latency, stage-trace and SRAM reset checks with their negative tests, the SRAM access counts, the sector cases at 8 taps (make bench-sector-taps), the flow through placement, and on the placed database the floorplan and scan check, the Vt mix, fanout and scan shift checks (with negatives for the first three) and `signoff run --early` |
| `make signoff` | the flow from this checkout to GDS, the full `signoff run`, and every own check with its negative test on the final database |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF (one corner a session), netlist, SPEF and the SDC of each mode, in build/handoff, each read back and the Liberty's port timing compared with the block's; it runs among the own checks of make signoff |
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make cases`, `make tables` | regenerate tests/cases and rtl/smr_tables_pkg.sv from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages (ORFS with the project's hooks, and the ECO stage on the routed database); a stage whose inputs have the recorded content is kept whatever the files' dates (flow/stage_stamps.py) |
| `make clock-report`, `clock-report-final` | insertion, spread, SRAM offsets and clock slew at SS, TT and FF after the tree and on the final database, and the clock nets by level with their rules |
| `make hold-change` | each endpoint's hold slack at FF from the tree step to the final database, by endpoint kind, the measure behind the repair margins (runs/hold.rst) |
| `make clock-power` | the clock network's share of signoff's power analysis, split into tree buffers, clock gates, SRAM chains and register and SRAM clock pins (after make signoff) |
| `make power-split` | signoff's power by part: each SRAM with the configured 3 mW apart, the clock network, registers and combinational logic by unit, and leakage by Vt (after make signoff) |
| `make placed-timing`, `make cts-timing` | OpenSTA on the placed database (SS) and after the clock tree (SS and FF) |
| `make check-floorplan`, `check-floorplan-final` | hold the placed or final design to the floorplan and scan targets |
| `make scan-shift`, `reset-sim`, `loop-latency`, `stage-trace`, `sram-reset`, `vt-mix`, `fanout` | the own checks (checks/); each has a `test-` target that passes only where the check fails on a bad input |
| `make sram-access` | each SRAM's reads, writes and idle cycles on the power workload, the run whose activity signoff's power analysis takes |
| `make macro-access` | routes the SRAM nets alone on the placed design |
