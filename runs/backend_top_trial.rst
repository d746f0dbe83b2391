=======================
Top clock tree to GDS
=======================

The top cannot yet pass its global placement gate in the flow, because its
constraints leave three endpoints unconstrained::

   Warning: There are 3 unconstrained endpoints.
     axi_clk_out
     u_control.u_axi_reset.stage1$_DFF_P_/D
     u_control.u_core_reset.stage1$_DFF_P_/D

To try the back end on the top, the same stage scripts were run on a copy of
the constraints with a zero input delay on both resets and a zero output delay
on ``axi_clk_out`` against ``axi_clk``. These two lines are not part of the
project, and the figures below stand only until the constraints are settled.

Scan chains
===========

The 7,269 top flops in chains are cut into eight segments of 908 or 909. The
``axi_clk`` flops come first in the eastern segment, followed by a lockup latch
and the rest of that segment on ``clk``. Every segment then passes through a
lockup latch into chain *k* of ``u_part0``, and a further latch sits between
each pair of partitions, 33 latches in all. Chain *k* of ``u_part3`` drives the
buffer of ``scan_out[k]`` directly. The first two stages of both reset
synchronizers (four flops) are kept out of the chains, and their scan inputs
take their functional inputs.

Clock tree
==========

The partitions' views carry their clock insertion delay
(``max_clock_tree_path`` of 1.49 ns at the slow corner), and the tree balances
the top's own registers against it. The trunk from ``clk`` to the four
partition clock pins is nine nets at double width and spacing. The magnitude
SRAMs were hung ahead of their registers in the same way as in the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS (extracted, ``func``)
     - +1.037 ns
     - +2.107 ns
   * - hold WNS (extracted, ``func``)
     - +0.264 ns
     - +0.097 ns
   * - magnitude SRAM advance
     - 0.771 and 0.776 ns
     - 0.332 ns
   * - clock latency, estimate
     - 0.69 to 2.24 ns, partition pins earliest
     -

Layout figures
==============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - diodes at the partition pins
     - 1,568
   * - global route overflow
     - 643 tracks on 632 gcell edges over the adjusted capacity, all with free
       tracks
   * - router violations
     - 0
   * - antenna violations
     - 0 (the router's check, and sign-off's antenna check)
   * - top cell area (without partitions, SRAMs and fill)
     - 719,511 um2

Sign-off checks
===============

Routing, antenna, clocks and electrical passed on this trial layout. Slack
passed in every mode and corner but one endpoint::

   fail output_setup/shift/slow_1p08V_125C: -1.4162 ns (at least 0), clk to axi_clk_out

In the shift mode ``axi_clk_out`` carries ``clk`` through the open divider
gate and is timed as data against a 20 ns output delay, so its falling edge,
which leaves the gate about 1.4 ns after the 20 ns edge of ``clk``, cannot
meet it. That budget has to change in the constraints, not in the layout.
Hold slack over all modes and corners was +0.049 ns.

Unchecked
=========

Flat timing across the partitions, the clock trunk's rule widths on the
routed wires (sign-off holds them to the LEF's own spacing), and the stricter
antenna deck at the partition pins were not run.
