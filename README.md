# smr

smr is the sync-mark recovery and reverse-detection engine of a hard-disk
read-channel SoC. When the forward channel misses a sector's primary sync
mark, smr captures the sector's ADC samples, searches backward for the
secondary sync mark, and runs timing recovery, equalization and Viterbi
detection backward over the stored samples. The decisions and erasure flags
leave in forward order on a 32-bit link to the LDPC decoder. The block is one
flat ASAP7 level with seven 256x128 SRAMs, to be signed off at 1.0 GHz at the
SS corner.

![Placed smr: upright SRAMs in facing pairs (grey), flops (blue), clock gates (orange), other cells (green), pins (red)](runs/place.png)

The design is not signed off. It is placed, not yet routed, and the RTL is
not frozen.

## Targets and results

Figures come from commit 84fa1f8, in a clean-checkout run of `make test`,
unless the row says otherwise. The later commits change no RTL or
constraint: they judge a boundary pin by its centre in the floorplan check,
and connect the placement buffers to the supplies before detailed
placement, which moves no cell. Placed timing uses placement parasitics and
ideal clocks, so it is an estimate until the clock tree and routing exist,
and every figure that involves the SRAMs rests on their typical-only view.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact against the reference model | every bench run | 12 of 12 runs pass | signoff bench, 16 of 16 items |
| Fragment cycles, full capture, 1,024 window | at most 24,000 | 22,968 | bench workload (bench_fragment_cycles) |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS at least -50 ps when placed | WNS +50.5 ps, TNS 0 (placed) | make placed-timing, runs/placement.rst |
| Hold at FF | no negative slack | not measured (no clock tree) | |
| Timing loop latency | at most 14 cycles | 11 cycles | specification stage table; unit checks against the model's loop delays |
| Equalizer length | 8 to 14, nearest 50,000 placed cells | 14 (40,097 placed cells without taps) | runs/outline.rst, runs/placement.rst |
| Outline | 4:1 at 53% starting utilization | core 339.120 x 84.510 um, die 343.172 x 88.793 um | 2_1_floorplan.log |
| Pin edges, macro orientation, keep-outs, layers | per the plan | pass | make check-floorplan |
| Scan | 8 chains, chain 7 on apb_clk | 8 chains, 5,696 scan flops, all stitched | make check-floorplan |
| SLVT share | at most 35% of cells | 12.7% of placed cells | OpenROAD count on 3_place.odb, not yet an own check |
| Coverage | 90% of lines and branches | 98.7% lines, 97.9% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff mutants |
| Fanout in the detection pipeline | at most 24 loads after routing | not measured (not routed) | |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | not analysed | |
| Sign-off | SIGNOFF PASS | not run beyond lock, design, bench, coverage, mutants and --early | |


## Open items

- The design is placed, not routed: clock tree, routing, GDS and the full
  `signoff run` are the next stage, and every check that needs them is open.
- The turned SRAMs of the plan failed pin access, so the floorplan uses the
  plan's fallback of upright SRAMs in facing pairs (runs/macro_access.rst).
  An upright SRAM leaves under 0.5 um of core height, and the plan's
  floorplan has not yet been reviewed again for this change.
- Two mutants survive with no test that shows them at the ports
  (tb/README.rst).
- The project's own checks for the Vt mix, the fanout limit, the timing loop
  latency, the scan shift simulation and the four-state reset simulation are
  not written yet.
- The loop filter, integrator and gain clamps are not reached by any bench
  case.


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
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make cases`, `make tables` | regenerate tests/cases and rtl/smr_tables_pkg.sv from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages (ORFS with the project's hooks); a stage whose inputs have the recorded content is kept whatever the files' dates (flow/stage_stamps.py) |
| `make placed-timing`, `make cts-timing` | OpenSTA on the placed database (SS) and after the clock tree (SS and FF) |
| `make check-floorplan`, `check-floorplan-final` | hold the placed or final design to the floorplan and scan targets |
| `make scan-shift`, `reset-sim`, `loop-latency`, `vt-mix`, `fanout` | the own checks (checks/); each has a `test-` target that passes only where the check fails on a bad input |
| `make macro-access` | routes the SRAM nets alone on the placed design |
