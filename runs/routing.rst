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
     - Violations after it
     - Minutes
   * - pin access
     -
     - 3.4
   * - 0
     - 13,078
     - 18.9
   * - 1
     - 1,618
     - 27.5
   * - 2
     - 1,028
     - 15.9
   * - 3
     - 40
     - 6.8
   * - 4 and 5 (guides tiles)
     - 3
     - 0.7
   * - 6 (stubborn tiles)
     - 0
     - 1.9

Detailed routing took 71.8 minutes in all, with a peak of 18.6 GB. The
first pass left mostly M2 end-of-line keep-outs and M2 and M3 spacing and
shorts among the dense rows of flops and hold buffers. Its second pass ran
while another flow and the test command shared the cores, which explains
part of its 27.5 minutes. An earlier run of the same design from the working
tree was stopped in its second pass so that this one had the cores.

Fill, the final report and the GDS followed. The flow's final report gives
+30.0 ps setup and +5.4 ps hold (both corners, its own extraction), and
signoff's timing gives +25.8 ps at SS and +6.3 ps at FF (signoff.rst).
