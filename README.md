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

The design is not signed off. It is routed to GDS, and the full sign-off
run ends SIGNOFF OPEN: 24 checks pass, and rtl, drc, clocks and electrical
stay open, each listed in signoff/pending with its figure and cause. The RTL
is frozen.

## Targets and results

Figures come from the first full run, `make signoff` in a clean checkout of
commit e519d97 (runs/signoff.rst), unless the row says otherwise. The
sign-off command was run again with `SIGNOFF_FLAGS=--record` on the same
database after commit 6d68eed, which adds only the [[allow]] entries, the
pending list and documents. Every figure that involves the SRAMs rests on
their typical-only view and is an estimate.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact against the reference model | every bench run | 12 of 12 runs pass on the RTL, and on the synthesized and final netlists | signoff bench (16 of 16), gatesim (24 of 24) |
| Fragment cycles, full capture, 1,024 window | at most 24,000 | 22,968 | bench workload (bench_fragment_cycles) |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup +25.8 ps (func); +5.48 ns in shift at 100 MHz | signoff slack |
| Hold at FF, 8 ps uncertainty | no negative slack | +6.3 ps (func and shift) | signoff slack |
| APB clock | 200 MHz, asynchronous | met in every mode and corner | signoff slack, crossings (10 of 10) |
| I/O budgets | 400 ps fe, 450 ps link, 2.5 ns APB | met, port skew 76 ps | signoff sdc, slack, clocks |
| Timing loop latency | at most 14 cycles | 11 cycles | make loop-latency |
| Fanout in the detection pipeline | at most 24 loads after routing | 24 (worst pipeline net) | make fanout on 6_final.odb |
| SLVT share | at most 35% of cells | 11.5% of 46,662 cells | make vt-mix on 6_final.odb |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.82% (5.74 mV), fed from the M9 pins | signoff ir |
| Layers | signals on M1 to M7, M8 and M9 power | pass | signoff routing, make check-floorplan-final |
| Outline | 4:1 at 53% starting utilization | core 339.120 x 84.510 um (4.01:1, 53.2%), die 343.172 x 88.793 um | signoff placement figures |
| Pin edges, macro orientation, keep-outs | per the plan | pass | make check-floorplan-final |
| Scan | full scan, 8 chains, chain 7 on apb_clk | 8 chains (7 x 795 + 131), 5,696 flops, shift simulation exact | make scan-shift on 6_final.odb |
| Four-state reset | no control output unknown after reset | none | make reset-sim |
| Placed cells | about 50,000 | 46,662 (no taps or fill), 6,439 um2 | signoff placement |
| Power, workload at 1 GHz | reported | 54.6 mW, of which 40.8 mW in the SRAMs (their Liberty power and 3 mW each) | signoff power |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| DRC | no class beyond a stock block's | 263 M6.W.2 markers (open) | signoff drc |
| Clock slew | 60 ps at TT | 226.8 ps on 112 of 5,696 pins (open) | signoff clocks |
| Slew and port buffers | Liberty limits, a buffer at every port | 17 pins over 320 ps; 7 scan_out ports unbuffered (open) | signoff electrical |
| RTL against the final netlist | proved or matched | 400 of 5,024 registers differ (open) | signoff rtl |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 passed, rtl, drc, clocks and electrical open | make signoff at 6d68eed on the same database |

Own checks on the final database of that run: `make own-checks` runs
check-floorplan-final, scan-shift, reset-sim, loop-latency, vt-mix and
fanout, and the negative test of each, which passes only where its check
fails on a bad input.

## RTL freeze

The RTL is frozen at commit 3e51742, the last commit that changes rtl/.
Its synthesized netlist has 40,808 standard cells of 5,411.2 um2 (LEF
footprints; 5,211.4 um2 by Liberty area) and seven SRAMs of 9,831.4 um2,
15,242.6 um2 in all. At 4:1 and 53% starting utilization of the core this
gives a core of 339.120 x 84.510 um (28,659.0 um2, 313 rows) and a die of
343.172 x 88.793 um (30,471.3 um2). Later RTL changes need a reason from a
report, a review finding or a failing test.

## Open items

- Sign-off misses, each in signoff/pending: M6 width at the grid's via
  stacks (drc), clock slew at far leaf sinks (clocks), 17 slew misses after
  detailed routing and the unbuffered scan_out ports (electrical), and the
  register correspondence between the RTL and the final netlist (rtl).
  runs/signoff.rst gives each cause and the next fix.
- The clock tree is the tree builder's, rooted in the middle of the band,
  not the trunk of the plan. Hold repair adds about 4,000 buffers, most on
  scan paths between gated branches (runs/clock_tree.rst).
- Review of the upright floorplan (doc/design_review.rst, U1 to U6): the
  fe and ldpc pins are packed over D0 (U5), and hold buffers sit on the
  ldpc_ready setup path (U2).
- The outline is still derived by the flow from CORE_UTILIZATION; it is not
  yet fixed as explicit core and die areas.
- One mutant survives (a constant bit in u_equalizer.pair_carry); it changes
  no output, as tb/README.rst shows.
- With LOOP_FREQ at its negative limit and a long capture, the decision
  count could pass the 32,768 words of D0 and D1 and the 24,000-cycle
  budget. The specification does not yet say what the block does then.
- `make handoff` writes the hand-off views (GDS, abstract LEF, Liberty at SS
  and FF, netlist, SPEF, SDC). It was run by hand on the first full run's
  database only; the views are not yet compared by `signoff run` ([[rebuilt]]).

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
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the reset and loop-latency checks with their negative tests, the flow through placement, and on the placed database the floorplan and scan check, the Vt mix, fanout and scan shift checks (with negatives for the first three) and `signoff run --early` |
| `make signoff` | the flow from this checkout to GDS, the full `signoff run`, and every own check with its negative test on the final database |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF (one corner a session, ideal input drive), netlist, SPEF and SDC of the final database, in build/handoff |
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make cases`, `make tables` | regenerate tests/cases and rtl/smr_tables_pkg.sv from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages (ORFS with the project's hooks); a stage whose inputs have the recorded content is kept whatever the files' dates (flow/stage_stamps.py) |
| `make placed-timing`, `make cts-timing` | OpenSTA on the placed database (SS) and after the clock tree (SS and FF) |
| `make check-floorplan`, `check-floorplan-final` | hold the placed or final design to the floorplan and scan targets |
| `make scan-shift`, `reset-sim`, `loop-latency`, `vt-mix`, `fanout` | the own checks (checks/); each has a `test-` target that passes only where the check fails on a bad input |
| `make macro-access` | routes the SRAM nets alone on the placed design |
