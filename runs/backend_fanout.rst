=========================
SRAM clock buffer fanout
=========================

The whole sign-off of the partition passed every check but the electrical one,
which failed the fanout of one clock tree buffer in every mode and corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_clk/X 10 (at most 8)

The flow's own electrical report of the same layout showed the same pin. The
tree builder had given ``clknet_1_0__f_clk`` six loads, and the clock stage
then hung the buffers of all four SRAMs from that net, because it brought each
SRAM closest to its 0.75 ns advance. The tree builder keeps its own nets within
the kit's default fanout limit of 8, but the SRAM buffers are added after it
and nothing checked them against that limit.

Fix
===

The clock stage still chooses a tree net for each SRAM buffer by its advance.
Once every SRAM buffer is in place, a tree net whose loads exceed 8 gets a twin
of its driver (the same cell, placed beside it and fed from the same net), and
the SRAM buffers on that net move to the twin. The tree net keeps the loads the
tree builder gave it, and the SRAM buffers keep an arrival close to that of the
net they were chosen from. In the partition ``clkbuf_1_0__f_clk`` now drives
its six tree loads and the twin drives the four SRAM buffers. The clock net at
the root of the tree (``clknet_0_clk``) goes from two loads to three.

A first attempt offered only nets below the limit as candidates. The ring and
the template then hung from ``clknet_2_0__f_clk`` at 0.58 and 0.61 ns, and the
root net, the only earlier choice with room, gave 1.0 ns because its long wire
to the SRAM delayed the whole tree. Changing the strength of the SRAM buffer
moved the advance by less than 0.03 ns.

The advance is now measured during the choice against the registers' arrival
in the same trial, since an SRAM buffer on a trunk net also moves the
registers. The clock stage's report gives the advances with every buffer in
place.

The top's two magnitude SRAMs hang from ``clknet_leaf_7_clk``, which has seven
loads, so the top needs no twin.

Results
=======

Both levels were rebuilt by ``make final-part`` and ``make final-top``, the top
from its current RTL (AXI ready gating and reset bypass multiplexers). The
figures below come from the flow's reports of the extracted layout. Before the
fix the flow's reports were read at the slow corner only.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, before
     - partition, after
     - top, after
   * - worst fanout of a clock buffer
     - 10
     - 8 or fewer
     - 8 or fewer
   * - SRAM advance, slow
     - 0.709 to 0.807 ns
     - 0.751 to 0.872 ns
     - 0.737 and 0.765 ns
   * - SRAM advance, fast
     - not read
     - 0.303 to 0.404 ns
     - 0.295 and 0.310 ns
   * - setup WNS, slow
     - +0.902 ns
     - +0.982 ns
     - +0.259 ns
   * - setup WNS, fast
     - not read
     - +2.714 ns
     - +0.803 ns
   * - hold WNS, slow
     - +0.230 ns
     - +0.255 ns
     - +0.273 ns
   * - hold WNS, fast
     - not read
     - +0.085 ns
     - +0.085 ns
   * - electrical violations, all corners
     - 1 (fanout)
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cell area (without partitions, SRAMs and fill)
     - 612,111 um2
     - 613,543 um2
     - 714,993 um2

The template's advance rose from 0.817 ns at the clock stage to 0.872 ns on
the extracted layout, a little over the 0.85 ns that was aimed for. Its hold
slack is larger for it, and its setup slack is within the partition's WNS.

AXI ready outputs
=================

The new paths run from the second stage of the core reset synchronizer
(``u_control.u_core_reset.stage2``) through its bypass multiplexer to the
``s_axi_*ready`` ports. They have one ``clk`` period less the 6.8 ns output
delay, and they are now the top's worst setup paths at the slow corner::

   Startpoint: u_control.u_core_reset.stage2$_DFF_P_
   Endpoint: s_axi_awready (output port clocked by axi_clk_out)
      11.861   data arrival time
      12.119   data required time
       0.259   slack (MET)

``s_axi_wready`` has +0.269 ns. The paths met without a change to the flow.

Sign-off
========

The electrical, slack and clock checks of sign-off were run on both rebuilt
levels. The partition passed all three (setup slack +0.970 ns, hold slack
+0.090 ns). The top passed electrical and clocks and failed slack in the
``shift`` mode at every corner::

   fail output_setup/shift/slow_1p08V_125C: -2.3168 ns (at least 0), rst_n to s_axi_awready; 3 of 118 endpoints miss, by 6.815 ns in all

In test mode the bypass multiplexer of the core reset passes ``rst_n`` itself,
so ``rst_n`` reaches the three ready outputs through logic alone. That path is
bounded by the 20 ns ``set_max_delay`` of the resets and by the 20 ns output
budget of ``shift``, which leaves it no time at all, so no layout can meet it.
The path carries no AXI transfer while the tester holds the reset, and it needs
a decision in the constraints, for example a false path from the resets to the
AXI outputs in ``shift``. The flow's own reports time ``func`` only and did not
show it. The other checks of sign-off were not run on these layouts.
