Macro access of the srams
=========================

The seven fakeram_256x128 macros carry every signal pin on one 84 um edge, as
24 nm squares on M4, and an M4 obstruction covers the whole macro. The plan
(smr architecture, Floorplan) turns them so that this edge faces the logic
band, and names pin access and supply hookup of the turned macros as the first
risk. The check routes the sram nets alone on the first placement
(``make macro-access``, flow/scripts/macro_access.tcl): it keeps every net that
touches an sram, cuts the clock back to its sram pins, drops all other signal
nets, and runs pin access, global route and detailed route on M2 to M7. It then
counts the grid's vias that land on each sram's M4 supply stripes and runs
check_power_grid on VDD and VSS.

Turned srams
------------

The first run used the turned floorplan at EQ_TAPS = 10 (42,779 synthesized
cells, core 339.390 x 84.510 um, so the stacked alternative of the plan with S0
to S2 in the north row in R90 and S3, D0, S4 in the south row in R270, D1 above
D0). Pin access stopped before global routing::

   [INFO FLW-0930] macro access: 1773 nets on 1869 sram signal pins of 7 srams
   [WARNING DRT-0418] Term u_sram_d1.u_ram/rd_out[0] has no pins on routing grid
   [WARNING DRT-0419] No routing tracks pass through the center of Term u_sram_d0.u_ram/rd_out[0]
   [ERROR DRT-0073] No access point for u_sram_d1.u_ram/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_sram_d0.u_ram/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_sram_s0.u_ram/rd_out[0] (fakeram_256x128).

M4 runs horizontally, so a pin on a turned macro's horizontal edge can only be
left by a wrong-way M4 wire or by a via whose M4 enclosure lands on the
obstruction, and the router takes neither. The DRT-0419 warnings came from
pins that sat off the M4 tracks, but a scratch case with one macro and four
loads, not kept in the project, gave the same DRT-0073 with the pins on both
M4 and M5 tracks, in R90, R270, MXR90 and MYR90, and with via-in-pin allowed
on M4 and M5. The same case in R0 passed pin access. The supply half of the
check was not reached.

Upright srams
-------------

The plan's fallback keeps the pin edges vertical: upright srams in facing
pairs, each pair around a 20 um logic channel (S0 and S1, S2 and S3, D0 and
D1, with S4 alone facing west), placed by flow/scripts/floorplan.tcl. The M4
supply stripes then run horizontally, so the sram grid in flow/scripts/pdn.tcl
crosses them with M5 straps and stacks those up to the M8 mesh. The second run
used this floorplan at EQ_TAPS = 10 (42,522 synthesized cells, core 339.228 x
84.510 um)::

   [INFO FLW-0930] macro access: 1497 nets on 1869 sram signal pins of 7 srams
   [INFO DRT-0078]   Complete 6853 pins.
   [INFO DRT-0166] Complete pin access.
   Total          3526386        130588            3.70%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 161.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO FLW-0931] macro access: 1497 of 1497 sram nets routed
   [INFO FLW-0932] macro access: u_sram_d0.u_ram MY, 872 VDD and 880 VSS vias on its M4 stripes
   [INFO FLW-0932] macro access: u_sram_s4.u_ram R0, 872 VDD and 880 VSS vias on its M4 stripes
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Every sram showed the same via counts. A later run at EQ_TAPS = 14, on the
present RTL, gave the same result with 1,538 nets and 6,957 pins (156
violations in the first pass, none after the fourth, no overflow).

The RTL changed between the two runs of the table below, which accounts for
the different net counts, and the first placement was also made while the
flow's constraints still left test_mode free, so the timing rows compare more
than the floorplan. The placed timing is OpenSTA on 3_place.odb with the slow
Liberty views, the func mode of flow/sdc/smr.sdc and placement parasitics
(estimate_parasitics -placement).

.. list-table::
   :header-rows: 1

   * - Item
     - Turned srams
     - Upright pairs
   * - Pin access
     - DRT-0073 on three srams, stopped
     - complete, 6,853 pins
   * - Global route overflow
     - not reached
     - 0
   * - Detailed route violations
     - not reached
     - 161 in the first pass, 0 after the fourth
   * - Supply vias on each sram's M4 stripes
     - not reached
     - 872 VDD, 880 VSS
   * - check_power_grid on VDD and VSS
     - not reached
     - all shapes connected
   * - Placed WNS and TNS at SS in func
     - -49.3 ps, -1,655 ps
     - -48.3 ps, -315 ps

The plan asks for its floorplan to be reviewed again once the fallback is
taken. The upright srams are 84 um high and the core at 4:1 and 53% is only
84.5 um high at EQ_TAPS = 10, so the outline from the synthesized area leaves
under 0.5 um, and at EQ_TAPS = 8 the srams do not fit (the record Outline from
the synthesized area gives the margin for each equalizer length).

Not checked here: the grid's vias against the DRC deck (sign-off drc), the
sram nets together with all other nets (full route), and room in the channels
for the hold buffers on the sram inputs, which come with the clock tree.
