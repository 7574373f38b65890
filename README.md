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

The design is not signed off. It is placed, not yet routed.

## Targets and results

FIGURES_TABLE

## Open items

OPEN_ITEMS

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | function, arithmetic, loop delays, sequencing, units, throughput, interpolator table |
| doc/interface.rst | ports, APB crossing, registers, and the outcome of requests that meet and of resets |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| doc/floorplan.rst | outline, SRAM placement, power grid and clocking, derived from the synthesized area |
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
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check with its negative test, and `signoff run --early` on the placed database |
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make cases`, `make tables` | regenerate tests/cases and rtl/smr_tables_pkg.sv from the model |
| `make synth`, `make floorplan`, `make place` | the flow stages (ORFS with the project's hooks) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make macro-access` | routes the SRAM nets alone on the placed design |
