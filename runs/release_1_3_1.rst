=============
Release 1.3.1
=============

Release 1.3.1 is commit ``bb77487``. Against release 1.3 (commit
``12608e2``, ``runs/release_1_3.rst``) it changes the layouts alone:

* ``7453107``: the top's repair sessions lower the minimum input delay of the
  inputs whose budgets count from the mean clock arrival, so that they hold
  flat as well (``runs/flat_hold_1.rst``);
* ``ab073cf``: ``make drc-merged`` copies the partition's views and merges
  the partitions in a checkout whose build holds their passed runs;
* ``cd088fc`` and ``bb77487``: the partition's tree aims its leaves at
  0.09 ns, and the partitions' clock chains at the top aim at the mean of the
  top's registers without the bias of release 1.2 (``runs/skew_1_3.rst``).

The RTL, ports, register map, modes, outlines, spare islands, decoupling
targets and test structure are those of release 1.3, so the mutant draw and
its survivors are those of release 1.2.1.

In a clean checkout of ``bb77487``, with nothing built,
``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=5`` rebuilt both levels from
the RTL to GDS, ran the whole sign-off of each level in all four modes at the
slow, typical and fast corners, and ran the project's own checks. Then, in
the same checkout, ``signoff run --release`` ran on both levels side by side
(``-j 4`` each, own ``--out``), beside the stricter antenna deck and the
kit's extra rules, and ``make handoff``, the view and constraint checks,
``make supply-sram``, the four-state check on the final netlists, the
layout's equivalence check, the hold-cell counts, the island tables, the
floorplan checks, the pictures and every own check's fault target ran one
after another. The merged DRC ran last, alone. ``make integration-figures
RELEASE=1`` then wrote ``doc/integration_figures.rst`` from the release
runs. A CI run of ``bb77487`` in a clean clone passed (14 of 14 steps)
during ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 2: the top is OPEN; own checks PASS
     - 98 min
   * - both levels from the RTL to GDS, the workload activity included
     - built
     - 5 min
   * - partition, whole run
     - SIGNOFF PASS, 29 checks
     - 39 min
   * - top, whole run
     - SIGNOFF OPEN, 29 checks passed, open: ``mutants``
     - 46 min
   * - own checks (``make extra-checks``)
     - PASS, ``flat-timing`` included
     - 9 min
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks
     - 36 min
   * - ``signoff run --release``, top
     - SIGNOFF FAIL, 30 checks passed, failed: ``mutants``
     - 56 min
   * - ``make handoff`` (view and constraint checks included)
     - exit 0: every view gathered in ``build/handoff`` with the reports of
       both checks, which passed
     - 10 min
   * - ``make check-views``, ``make check-sdc``, ``make views-partition-arcs``
     - PASS (5 of 5 views, largest difference 6.5 ps against 25 ps), PASS,
       exit 0 (largest 3.7 ps)
     - 4, 3 and 3 min
   * - ``make supply-sram``
     - PASS
     - 3 min
   * - ``make fourstate`` on the final netlists of both levels
     - PASS, 0 unknown outputs
     - under 1 min
   * - ``make equivalence-part`` (the placed netlist, spare cells included)
     - EQUIVALENT
     - under 1 min
   * - every fault target (16)
     - each failed its planted fault as it should
     - 4 min

The partition's bench took 31.6 s in its whole run and the top's 32.2 s,
against sign-off's 40 s.

Against release 1.3 and 1.2.1
=============================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
     - release 1.3.1
   * - partition setup and hold (sign-off)
     - +0.687 / +0.111 ns
     - +0.797 / +0.097 ns
     - +0.878 / +0.096 ns
   * - top setup and hold (sign-off)
     - +0.893 / +0.071 ns
     - +0.871 / +0.055 ns
     - +1.041 / +0.098 ns
   * - flat setup, slow; flat hold, fast, worst mode
     - +0.389 / +0.046 ns
     - +0.686 / -0.025 ns
     - +0.567 / +0.054 ns (``capture``; +0.059 ns in the others)
   * - skew of all registers, flat, slow / typical / fast
     - 0.312 ns at the slow corner
     - 0.447 / 0.307 / 0.241 ns
     - 0.279 / 0.230 / 0.247 ns
   * - clock tree latency, slow corner (sign-off), partition and top
     - 1.634 and 3.192 ns
     - 1.741 and 3.517 ns
     - 1.581 and 2.709 ns
   * - power at the workload, partition and top with partitions
     - 18.89 and 84.74 mW
     - 19.89 and 89.73 mW (+5.3% and +5.9%)
     - 20.45 and 92.03 mW (+8.3% and +8.6%)
   * - static drop, partition, top (sign-off); flat VDD and VSS
     - 0.050%, 0.915%; 0.789% and 0.699%
     - 0.080%, 0.965%; 0.840% and 0.730%
     - 0.131%, 0.991%; 0.858% and 0.760%
   * - the same with one SRAM access energy an access, top and flat
       (``make supply-sram``)
     -
     - 0.893% and 0.975%
     - 0.917% and 0.992%
   * - electromigration, partition, top, flat
     - 9.6%, 21.1%, 22.3%
     - 9.9%, 21.8%, 23.0%
     - 8.6%, 22.1%, 23.3%
   * - hold cells, top: tree stage, global route, final
     - 523, 607, 646
     - 398, 487, 507
     - 368, 399, 454
   * - hold cells, partition: tree stage, final
     - 459, 528
     - 536, 563
     - 499, 512
   * - cells added by the ECO stage, top and partition
     - 39 and 0
     - 41 and 0
     - 84 and 0
   * - overflowed gcell edges after the top's global route (the router's
       total)
     - 62
     - 46 (recorded as 45, the entries of its congestion report)
     - 52
   * - placed cells, fill and decoupling left out, partition and top
     - 27,752 and 29,610
     - 29,161 and 30,827
     - 29,027 and 30,948
   * - decoupling, partition and top
     -
     - 689.0 and 335.0 pF
     - 689.0 and 335.0 pF (20,403 and 9,921 cells)
   * - farthest register from an island's centre, partition and top
     -
     - 112.07 and 112.39 um
     - 112.07 and 111.74 um

Of the closure targets only power is missed; the skew keeps its listed miss
against 0.25 ns, and the merged DRC its ``tool:`` row (below). Power rose by 0.57 mW a
partition against release 1.3: 0.52 mW of it is the clock network of the
partition's tree with its sharper leaves, the price of the skew and the
partition's hold cells (``runs/skew_1_3.rst``); the rest of the rise over
release 1.2.1 is the spare flops on the ungated clock and the tree that
reaches them (``runs/release_1_3.rst``). The ECO stage at the top added 84
cells, within its limit of 100, against 41 in release 1.3: the hold repair of
``7453107`` pads the flat-referenced inputs there.

Deck runs on the top's GDS
==========================

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - largest process
   * - stricter antenna deck (``make antenna-strict``), on the whole GDS
     - no marker
     - 26 min
     - 3.6 GB
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items), partitions as black boxes
     - 53 min
     - 5.1 GB
   * - sign-off's DRC with the partitions merged in (``make drc-merged``)
     - 11,264 markers of ``metal1_pin_Offgrid``, 3 of 4 items passed
     - 79 min
     - 16.9 GB

The antenna deck and the extra rules ran beside the release runs; the merged
DRC ran after them, alone, from the release checkout's own ``make
drc-merged``, which merged both partitions in this time. Its markers are
those of release 1.2.1 and 1.3, count for count: ``make drc-merged-markers``
places 1,024 inside the 512x16 SRAMs, 2,048 inside the 512x32 and 8,192
inside the 512x64, and none outside a kit SRAM, and its fault target fails as
it should. The rebuilt trees and the repaired inputs break no rule, and the
row stays a ``tool:`` row.

Not run or not met
==================

* Power 8.3% (partition) and 8.6% (top) over release 1.2.1's, against at
  most 2% (``signoff/pending``).
* The top's mutant bar over all modules, 25 of 30 against 26, as in release
  1.2.1; the top is not signed off at this release.
* The skew of all registers, 0.279 ns against the target of 0.25 ns; it is
  no worse than release 1.2.1's 0.312 ns, as the closure asks.
* No metal-only fix was made, so the procedure in the integration notes is
  untried.
* No dynamic drop analysis ran; the decoupling is an estimate.
