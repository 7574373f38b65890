Runs
====

Each row is a flow run that decided something. Setup and hold are the worst
slack at the SS corner in func after detailed placement, from OpenSTA with
placement parasitics (flow/scripts/placed_timing.tcl, or the same commands
run by hand where the script did not exist yet). No run has reached the
clock tree, so hold is before repair, and overflow and DRC counts do not
exist yet except where the SRAM nets were routed alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - EQ_TAPS
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (placed, no taps)
     - Std cell area (um2)
     - Record
   * - turned SRAMs
     - working tree before fcade16
     - 10
     - placement, SRAM route
     - -49.3
     - -1,655
     - not read
     - pin access failed
     - not reached
     - 42,779 synthesized
     - not read
     - macro_access.rst
   * - upright pairs
     - working tree before fcade16
     - 10
     - placement, SRAM route
     - -48.3
     - -315
     - -8.0
     - 0 (SRAM nets)
     - 0 (SRAM nets)
     - 42,207
     - 5,987
     - macro_access.rst, outline.rst
   * - long front-end stages
     - working tree before 3e51742
     - 14
     - placement
     - -103.4
     - not read
     - not read
     - not run
     - not run
     - 44,867
     - not read
     - placement.rst
   * - split front-end stages
     - 84fa1f8
     - 14
     - placement
     - +50.5
     - 0
     - -5.7
     - not run
     - not run
     - 40,097
     - 5,969
     - placement.rst
