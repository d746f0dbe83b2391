=========================
Floorplan and placement
=========================

The first placements of the partition and the top, on the netlists of the
first full synthesis. They fix the partition core, the height of the top's
strip of logic and the target densities. Timing is at the slow corner with the
constraints of each level (5% on-chip variation, ideal clocks, placement
parasitics). Congestion comes from a global route with the routing stage's
layer adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15 above).

Partition sizes
===============

The core is sized from the synthesized cell area with every flop counted as its
scan twin, so that the cells and the four SRAMs fill 52% of it on a 1.5:1
rectangle. The macros stack 3 x 191.34 um high against the west edge, and the
widest (512x64, 784.48 um) leaves the column to its east.

.. list-table::
   :header-rows: 1

   * - figure
     - design plan
     - first synthesis
   * - cells (registers)
     - about 18,000
     - 29,476 (5,973)
   * - cell area after the scan swap
     - 306,000 um2
     - 610,328 um2
   * - SRAM area
     - 425,000 um2
     - 425,234 um2
   * - core
     - 968 x 1,452 um
     - 1,152.00 x 1,727.46 um
   * - die (core and margin)
     - 988 x 1,472 um
     - 1,172.16 x 1,750.14 um
   * - column east of the macros
     - about 180 um
     - 357.5 um
   * - lane band, rotate-and-accumulate band
     -
     - 850.50 um, 282.60 um

The margins are 10.08 um in x and 11.34 um in y, the nearest values to 10 um
that are whole multiples of the site, the row and both track pitches, so the
macros, rows and pins stay on one grid with the top. The cell area is twice the
plan's, and the core grows by 19% in each direction. The placed netlist was
proved equivalent to the RTL.

The height left by the macros (1,133 um) is split 3 to 1 between the lane band
and the rotate-and-accumulate band. In a placed trial netlist the rotate unit
held 13% of the cell area and the correlator 41%, and a further 37% carried no
module name. At 3 to 2 the upper band was 460 um high and only partly filled.

.. list-table::
   :header-rows: 1

   * - lane band share
     - HPWL after global placement
     - overflow (gcell edges)
     - WNS
   * - 0.60
     - 1,607 mm
     - 16
     - +0.580 ns
   * - 0.75
     - 1,585 mm
     - 35
     - +0.567 ns

These two rows were taken on that trial netlist, a few minutes older than the
first synthesis.

Partition results
=================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS (clk, setup)
     - +0.882 ns, 0
   * - worst SRAM read path (A_DOUT to its flop)
     - +1.04 ns (ring), +1.21 ns (template), +1.04 ns (accumulators)
   * - worst hold
     - -0.664 ns, at A_DIN of an accumulator
   * - utilization after placement
     - 53.5% (5,043 buffers and resized cells from placement)
   * - global route overflow
     - 21 gcell edges, 17 of them on Metal2, tightest area at 103%

The worst setup path runs through the mixer's products (u_correlator.u_mixer,
7.02 ns of arrival). The hold misses are the SRAM input hold of the design
plan, section SRAMs, which the clock tree is meant to cover by clocking the
macros early. They are not repaired here.

Top sizes
=========

The top places the four partition outlines in a row with 40.32 um channels
above the strip of top logic, and a 30.24 um margin on every side. Its netlist
has 26,463 cells (7,274 registers), about twice the estimate of 12,000, so the
strip is sized from area and not fixed at 300 um. The strip holds the top cells
and both magnitude SRAMs at 30% of its area, because every partition pin also
lands in it.

.. list-table::
   :header-rows: 1

   * - strip
     - strip height
     - target density
     - overflow (gcell edges)
     - WNS (clk)
   * - 50% full
     - 332.64 um
     - 0.6
     - 31,866
     - not read
   * - 35% full
     - 472.50 um
     - 0.6
     - 326
     - +0.716 ns
   * - 30% full
     - 551.88 um
     - 0.6
     - 750
     - +0.601 ns
   * - 30% full
     - 551.88 um
     - 0.5
     - 11
     - +0.227 ns

The first two rows used a partition abstract of 1,181.28 um from an earlier
netlist. With the strip at 551.88 um the die is 4,870.08 x 2,362.50 um, against
the plan's 4,120 x 1,860 um.

Failed and unchecked
====================

* The top does not pass its global placement gate. The constraints leave three
  endpoints unconstrained (axi_clk_out and the first stage of both reset
  synchronizers), and the stage stops there. The top figures above come from a
  copy of the flow in which those endpoints were given a delay by hand. In the
  same runs the path from s_axi_aresetn to its synchronizer misses by 3.094 ns,
  because it takes both the AXI input budget and the reset's maximum delay.
* The top's early sign-off run cannot start, because its configuration names no
  views of xcorr_part.
* The magnitude SRAMs at the top join TopMetal1 through Metal5 straps over
  their own area. A version with TopMetal2 straps and stacked vias from Metal4
  left their supply pins unconnected.
* Scan chains are swapped but not stitched, and the check does not judge them.
* Strap widths are first choices. Static IR drop and electromigration were not
  run.
* Hold, slew and the SRAM read margin are taken with ideal clocks. The top uses
  the partition's views from placement, without a clock tree.
