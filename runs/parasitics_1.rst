====================================
Hand-off parasitics at their corners
====================================

Up to release 1.0 the report and view stages extracted each corner with the
kit's rules as they stand, at nominal RC, and the hand-off SPEF, the timing
views, ``make check-views`` and the insertion-delay table of the integration
notes all used that extraction. Sign-off extracts the slow corner at maximum
RC and the fast one at minimum RC. Since ``c28c866`` the stages extract once
with the technology LEF's via resistances and write each corner's SPEF with
its capacitance scaled by sign-off's factors (``flow/README.rst``, section
Parasitics). This record compares both with sign-off's parasitics of the same
layouts, and gives what the change moved.

Against sign-off's extraction
=============================

``python3 scripts/compare_spef.py FLOW.spef SIGNOFF.spef``, the flow's file
first, on each level's final layout. Before: the release 1.0 checkout
(``9d13069``) and its whole runs 7. After: the release 1.1 checkout
(``86d7712``) and its whole runs 9. Ratios are the flow's over sign-off's,
per net; the totals are of all nets in both files.

.. list-table::
   :header-rows: 1
   :widths: 22 20 29 29

   * - level, corner
     - figure
     - release 1.0 (nominal RC)
     - release 1.1 (corner RC)
   * - top, slow
     - capacitance
     - median 0.948; 582.9 against 642.0 pF
     - median 1.065; 664.5 against 653.5 pF
   * - top, fast
     - capacitance
     - median 1.207; 582.9 against 504.5 pF
     - median 1.065; 522.1 against 513.4 pF
   * - top, both
     - resistance
     - median 0.177; 2.16 against 7.56 Mohm
     - median 0.996; 7.75 against 7.77 Mohm
   * - partition, slow
     - capacitance
     - median 0.962; 252.2 against 272.4 pF
     - median 1.077; 282.5 against 272.4 pF
   * - partition, fast
     - capacitance
     - median 1.224; 252.2 against 214.1 pF
     - median 1.077; 222.0 against 214.1 pF
   * - partition, both
     - resistance
     - median 0.162; 1.30 against 6.15 Mohm
     - median 0.996; 6.12 against 6.15 Mohm

Two faults made the old files differ. The platform's wire values, sourced in
every stage for the estimates, had left each via at a tenth of the LEF's
resistance in the database, and the extraction took it from there: about
a sixth of sign-off's resistance per net at the median. And with nominal capacitance at
both corners the fast corner's nets carried 21 to 22% more capacitance than
sign-off's and the slow corner's 4 to 5% less. Both are gone. What remains
is the extractors' own difference: the router's extraction gives each net
6.5% (top) and 7.7% (partition) more capacitance than sign-off's at the
median, 1.7% and 3.7% in total, at every corner alike. The flow's timing is
therefore slightly pessimistic for setup and optimistic for hold against
sign-off's; the ECO stage's hold margin of 0.05 ns covers the latter.

Timing views and the view check
===============================

``make check-views`` times each view against the routed netlist with the
hand-off SPEF of its corner on both sides, so the check follows the new files.
The largest difference between view and layout, over all port groups:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0, slow / fast
     - release 1.1, slow / fast
   * - ``xcorr_part``
     - 2.5 / 1.7 ps
     - 2.9 / 1.8 ps
   * - ``xcorr_top``, ``func``
     - 7.6 / 1.9 ps
     - 8.4 / 1.9 ps
   * - ``xcorr_top``, ``capture``
     - none
     - 8.4 / 1.9 ps

Insertion delays
================

The insertion-delay table of the integration notes takes the arrivals of
the rising edge of ``clk`` from the hand-off SPEF, without derates. Sign-off's
mean arrival at the top's registers is the row it is read against. To set the
parasitics apart from the layout, the release 1.0 top was timed both ways
with ``scripts/integration_figures.tcl`` (block view): once with its own
hand-off SPEF and once with the corner SPEF that the current stages extract
from the same database (``scripts/mode_paths.tcl`` wrote them).

.. list-table::
   :header-rows: 1

   * - mean arrival at the top's registers
     - slow
     - fast
   * - release 1.0 layout, nominal SPEF (as handed off)
     - 2.023 ns
     - 0.890 ns
   * - release 1.0 layout, corner SPEF
     - 2.168 ns
     - 0.947 ns
   * - release 1.0 layout, sign-off (top run 7)
     - 2.180 ns
     - 0.976 ns
   * - release 1.1 layout, corner SPEF (as handed off)
     - 2.578 ns
     - 1.108 ns
   * - release 1.1 layout, sign-off (top run 9)
     - 2.581 ns
     - 1.131 ns

The nominal files put the registers 157 ps early at the slow corner and 86 ps
at the fast one; the corner files leave 3 to 29 ps. The rest is the
extractors' difference above, and that the flow's timer and sign-off's are
different sessions.

The release 1.1 layouts are not those of release 1.0. Synthesis read the
constraints with the capture mode in them and gave the top five cells more
(31,433), so the top was placed and its tree built afresh: 1,337 clock
buffers against 1,449, with the top's registers reached about 0.4 ns later
(sign-off's mean 2.581 against 2.180 ns at the slow corner) and after the
partitions' registers (skew of all registers 0.526 ns against 0.221 in the
table; sign-off's clock skew 0.223 against 0.146 ns and port skew 0.129
against 0.040 ns). Every timing check passes on it, and the chip balances its
clock to the new table. The change of the table from release 1.0 to 1.1 in
``doc/integration_figures.rst`` is therefore mostly this new tree, and the
rows above are what the parasitics alone moved.
