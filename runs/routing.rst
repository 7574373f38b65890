Routing
=======

The first full run from a clean checkout (make signoff at commit e519d97,
8 threads) routes on M2 to M7, with clock nets from M4 up.

Global route
------------

Global routing found no overflow, with M6 the busiest layer, as the
east-west nets cross the SRAM columns there::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              553218        135107           24.42%             0 /  0 /  0
   M3              703801        168963           24.01%             0 /  0 /  0
   M4              550261         69863           12.70%             0 /  0 /  0
   M5              610493         54797            8.98%             0 /  0 /  0
   M6              549509        163943           29.83%             0 /  0 /  0
   M7              555988          7815            1.41%             0 /  0 /  0
   Total          3523270        600488           17.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 428142 um

Repair after global routing with its parasitics found 444 hold endpoints
short and left setup at +8.9 ps and hold at +13.9 ps (flow metrics, both
corners). No antenna violation was found, since the ASAP7 technology LEF
states no antenna rules.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 13,078
     - 18
   * - 1
     - 1,618
     - 28
   * - 2
     - 1,028
     - 16

Most violations after the first pass were M2 end-of-line keep-outs (4,170
of 13,306 in an earlier run of the same design) and M2 and M3 spacing
among the hold buffers and flops. An earlier run from the working tree was
stopped in its second pass so that this run had the cores to itself.
