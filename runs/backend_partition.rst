===========================
Partition clock tree to GDS
===========================

The partition was taken from its placement through scan stitching, the clock
tree, timing repair, routing, fill and the GDS, and its timing views were
written for the top. Every stage runs in seconds on four threads, and the
whole partition flow from synthesis to GDS takes under two minutes.

Scan chains
===========

The 5,973 scan flops are cut into eight chains of 746 or 747 by count, east to
west. Each chain climbs the western half of its column and comes back down the
eastern half in bands of 15.12 um, so that it starts at ``scan_in[k]`` and ends
at the buffer of ``scan_out[k]`` on the south edge. The partition has one clock
tree and no synchronizer, so it needs no lockup latch. The stitched placement
was proved equal to the RTL with ``scan_en`` held at 0.

SRAM clock advance
==================

The tree is built with the SRAM clock pins taken off the clock net. Each SRAM
then gets a buffer of its own beside its clock pin, and the buffer's input is
hung on the tree net that brings the SRAM closest to 0.75 ns ahead of the
registers wired to its pins. The first run measured the advance against the
registers that take the read data alone and tried eight nets. The template's
read data reaches no register directly, so its figure was ``-inf``, and the
other three came to 0.63 to 0.70 ns. Counting every register on any SRAM pin
and trying 24 nets gave these figures.

.. list-table::
   :header-rows: 1

   * - SRAM
     - advance, placement estimate
     - advance, extracted, slow
     - advance, extracted, fast
   * - ``g_acc[0]``
     - 0.654 ns
     - 0.697 ns
     - 0.299 ns
   * - ``g_acc[1]``
     - 0.645 ns
     - 0.616 ns
     - 0.259 ns
   * - ``u_ring``
     - 0.689 ns
     - 0.720 ns
     - 0.296 ns
   * - ``u_template``
     - 0.669 ns
     - 0.711 ns
     - 0.304 ns

The registers' latency spreads by about 0.2 ns, so the advance over the
earliest register on an SRAM input is smaller than these means. Hold repair
covered the rest with buffers on the SRAM inputs.

Timing after routing
====================

The first routed run reported hold misses at the SRAM inputs that the router's
own repair did not see::

   g_acc[0].u_acc.u_macro/A_DIN[60]   -0.305 slack (VIOLATED)   slow
   clock network delay 0.800 (register), 0.477 (SRAM)

The report extracted the wires but never handed them to the timer, so it timed
the layout without wire parasitics and the clock latency came out at 1.0 ns
against 1.5 ns. With ``extract_parasitics -for_timing`` in the report and view
scripts the figures agree with the router's and with sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - report without parasitics
     - extracted
     - sign-off
   * - setup WNS, slow
     - +1.481 ns
     - +1.051 ns
     - +1.166 ns (all modes and corners)
   * - hold WNS, slow
     - -0.305 ns
     - +0.250 ns
     -
   * - setup WNS, fast
     - +3.004 ns
     - +2.751 ns
     -
   * - hold WNS, fast
     - -0.123 ns
     - +0.091 ns
     - +0.090 ns (all modes and corners)
   * - TNS
     - 0
     - 0
     - 0

Layout figures
==============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 44 tracks on 39 gcell edges over the adjusted capacity, all with free
       tracks
   * - router violations
     - 0
   * - antenna violations
     - 0, after 86 bridges placed by the router
   * - cell area (without SRAMs and fill)
     - 658,780 um2
   * - utilization
     - 54%
   * - clock tree
     - 1,058 buffers, latency 1.36 to 1.46 ns by estimate, skew 96 ps

The sign-off command passed slack, electrical, clocks, routing and antenna on
this layout. Its other checks (DRC, LVS, IR drop, power, timing of the
``sdc`` and ``constrained`` groups) were not run here.

Rerun at twelve lanes
=====================

The netlist with ``LANES`` at 12 (5,477 flops, eight chains of 684 or 685)
went through the same flow unchanged. Its flow figures are below. The
sign-off checks above were not repeated on it.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS (extracted, ``func``)
     - +0.863 ns
     - +2.748 ns
   * - hold WNS (extracted, ``func``)
     - +0.221 ns
     - +0.097 ns
   * - SRAM advance
     - 0.69 to 0.84 ns
     - 0.30 to 0.37 ns
   * - overflow, router violations, antennas
     - 27 tracks on 21 edges, 0, 0
     -
   * - cell area, utilization
     - 612,111 um2, 54%
     -
