===========
Release 1.3
===========

Release 1.3 is commit ``12608e2``. Against release 1.2.1 (commit ``72ff718``,
``runs/release_1_2_1.rst``) it adds islands of spare cells and explicit
decoupling cells to both layouts. The RTL, ports, register map, modes,
outlines and test structure are those of release 1.2.1, so the mutant draw
and its survivors are too. In a clean checkout of ``12608e2``, with nothing
built, ``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=5`` rebuilt both levels
from the RTL to GDS, ran the whole sign-off of each level in all four modes at
the slow, typical and fast corners, and ran the project's own checks. Then,
in the same checkout, ``signoff run --release`` ran on both levels side by
side (``-j 4`` each, own ``--out``), beside the two deck runs below, and
``make handoff``, the view and constraint checks, ``make supply-sram``, the
four-state check on the final netlists, the layout's equivalence check, the
hold-cell counts, the island tables, the floorplan checks, the pictures and
every own check's fault target ran one after another. The merged DRC ran
last. The figures of both whole runs are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 2: the top is OPEN and one own check failed
     - 98 min
   * - both levels from the RTL to GDS, the workload activity included
     - built
     - 4 min
   * - partition, whole run
     - SIGNOFF PASS, 29 checks
     - 35 min
   * - top, whole run
     - SIGNOFF OPEN, 29 checks passed, open: ``mutants``
     - 52 min
   * - own checks (``make extra-checks``)
     - FAIL: ``flat-timing``, every other check passed
     - 6 min
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks
     - 38 min
   * - ``signoff run --release``, top
     - SIGNOFF FAIL, 30 checks passed, failed: ``mutants``
     - 56 min
   * - ``make handoff`` (view and constraint checks included)
     - exit 0: every view gathered in ``build/handoff`` with the reports of
       both checks, which passed
     - 9 min
   * - ``make check-views``, ``make check-sdc``, ``make views-partition-arcs``
     - PASS, PASS, exit 0
     - 4, 3 and 4 min
   * - ``make supply-sram``
     - PASS
     - 3 min
   * - ``make fourstate`` on the final netlists of both levels
     - PASS, 0 unknown outputs
     - 1 min
   * - ``make equivalence-part`` (the placed netlist, spare cells included)
     - EQUIVALENT
     - 1 min
   * - every fault target (16)
     - each failed its planted fault as it should
     - 5 min

During ``make signoff`` the machine also ran, until 11:35, the whole run of
another checkout (``runs/release_1_2_1.rst``), a CI run and a DRC trial of
another build. During the release runs it rebuilt and timed a later flow
(``runs/flat_hold_1.rst``). All runs together of the partition's bench took
37.0 s in its whole run and 41.3 s in the release run, beside the top's
release run and the deck runs, against sign-off's 40 s (a note, not a
failure); the top's took 38.4 s.

Spare islands
=============

``flow/spares.tcl`` placed 63 islands in the partition (a grid of 7 by 11
points, 59 on rows, 4 moved from points over the macros, 14 merged) and 90
in the top's strip (30 by 3, 84 on rows, 6 moved), at tiles of 156.07 x
147.76 um and 152.38 x 163.80 um. The moved islands of the partition stand
beside the ring's and template's pin edge, and two rows of islands lie in the
rotate-and-accumulate band (``runs/release_1_3_part_islands.png``). Each
island has 16 fixed cells, 246.8 um2: 15,546 um2 a partition and 22,208 um2
at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcorr_part``
     - ``xcorr_top``
   * - islands, spare cells, spare flops
     - 63, 1,008, 126
     - 90, 1,440, 180
   * - farthest register from an island's centre, straight line
     - 112.07 um (``cfg_wdata_q[22]``, in the pin row)
     - 112.39 um (``g_magnitude[2].u_magnitude.m_value[23]``)
   * - the same, Manhattan
     - 158.28 um
     - 158.76 um
   * - registers of the level, spare flops included; scan chain lengths
     - 5,296; 662 a chain
     - 7,645; 3,580 to 3,581 a chain through the partitions
   * - clock tree latency, slow corner (sign-off; release 1.2.1 in
       parentheses)
     - 1.741 ns (1.634)
     - 3.517 ns (3.192)

Sign-off's structure check and its ``equiv`` and ``rtl`` comparisons pass
with the islands and need no entry: the open outputs and tied inputs are not
counted, and with ``scan_en`` held at 0 no spare flop reaches an output. The
equivalence checker proved the placed partition netlist equal to the RTL with
them (``make equivalence-part``). The scan shift, the four-state check on the
final netlists and the floorplan check with its new fault passed.

The trial with the first islands (14 cells, one tie cell of each kind, and
the grid centred at a fixed pitch) gave 0.048 hold cells a spare flop in the
partition and 0.056 at the top on the spare flops' own shift paths. In the
release build the hold cells beside the spare flops at the tree stage are 5
of 126 (0.040) and 6 of 180 (0.033). The hold-cell limits take 0.04 a spare
flop at both levels: 533 in the partition and 450 (the cap) at the top's
tree stage.

Decoupling
==========

``flow/decap.tcl`` placed, after the tree's repair and before global
routing, with the workload activity of the synthesized netlists:

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcorr_part``
     - ``xcorr_top``
   * - ``sg13g2_decap_8`` cells, area
     - 20,403, 259,134 um2
     - 9,921, 126,005 um2
   * - capacitance, slow corner at 1.08 V, against the target
     - 689.0 pF of 689.0 pF
     - 335.0 pF of 335.0 pF
   * - leakage added, slow / typical / fast
     - 4.0 / 16.1 / 59.9 uW
     - 2.0 / 7.9 / 29.1 uW
   * - bins of 50 um, bins at the cap of 80%
     - 579, 357 with 96.5% of the power (2 full before the stage)
     - 875, 61 with 31.5% (4 full before)
   * - row density before and after
     - 0.430 and 0.627
     - 0.343 and 0.406

In the partition nearly every bin with power reached the cap, so there the
spread follows the free rows more than the power. The plan's 20,410 cells
came from the unrounded 689.2 pF at 33.767 fF; the stage places 689.0 pF at
33.77 fF. Both whole runs' ``drc`` passed with the decoupling cells in
place. No dynamic drop analysis ran, so the sizing rests on the plan's
estimate.

Against release 1.2.1
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - partition setup and hold (sign-off)
     - +0.687 / +0.111 ns
     - +0.797 / +0.097 ns
   * - top setup and hold (sign-off)
     - +0.893 / +0.071 ns
     - +0.871 / +0.055 ns
   * - flat setup, slow; flat hold, fast, worst mode
     - +0.389 / +0.046 ns
     - +0.686 / -0.025 ns (``shift`` and ``capture``; +0.001 ns in ``func``)
   * - power at the workload, partition and top with partitions
     - 18.89 and 84.74 mW
     - 19.89 and 89.73 mW (+5.3% and +5.9%)
   * - static drop, partition, top (sign-off); flat VDD and VSS
     - 0.050%, 0.915%; 0.789% and 0.699%
     - 0.080%, 0.965%; 0.840% and 0.730%
   * - electromigration, partition, top, flat
     - 9.6%, 21.1%, 22.3%
     - 9.9%, 21.8%, 23.0%
   * - hold cells, top: tree stage, global route, final
     - 523, 607, 646
     - 398, 487, 507
   * - hold cells, partition: tree stage, final
     - 459, 528
     - 536, 563
   * - cells added by the ECO stage, top and partition
     - 39 and 0
     - 41 and 0
   * - overflowed gcell edges after the top's global route
     - 62
     - 45
   * - placed cells, fill and decoupling left out, partition and top
     - 27,752 and 29,610
     - 29,161 and 30,827
   * - skew of all registers, flat, slow corner
     - 0.312 ns
     - 0.447 ns

The power rose by more than the plan's 2%. In the partition the spare cells
draw 0.51 mW, nearly all of it in the 126 spare flops, which sit on the
ungated clock (4.0 uW each, against 1.7 uW for the design's registers, most
of which are gated), and the tree draws 0.47 mW more with 59 more buffers to
reach them. The decoupling cells draw 4 uW. The plan's 2% did not count the
spare flops' clock power; the row stands in ``signoff/pending``.

The partition's hold cells rose at the tree stage, mostly on
``u_correlator.pass_phasor`` (86), which the rebuilt tree clocks about 22 ps
after ``dop_phasor_q`` at the fast corner where release 1.2.1 clocked them
together. The spare flops account for 5.

Flat hold
=========

Flat timing failed hold in ``shift`` and ``capture`` at the fast corner
(-0.025 ns at ``u_control.u_axi_slave.req_wdata[28]`` from ``s_axi_wdata[28]``)
and left +0.001 ns at ``u_ingress.mark`` from ``time_mark`` in ``func`` and
``mbist``. ``runs/flat_hold_1.rst`` gives the cause and the fix in the flow
(``7453107``), which is not part of this release.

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
     - 29 min
     - 3.5 GB
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items), partitions as black boxes
     - 56 min
     - 4.7 GB
   * - sign-off's DRC with the partitions merged in (``make drc-merged``)
     - 11,264 markers of ``metal1_pin_Offgrid``, 3 of 4 items passed
     - 61 min
     - 16.9 GB

The antenna deck and the extra rules ran beside the release runs. The
merged DRC ran after them, beside a CI run. Its first attempt, from the
release checkout's own ``make drc-merged``, found the partition's passed
release run beside the build, took the partition as a signed-off black box
and so merged nothing (10 minutes, no marker). ``ab073cf`` gives the target
a copy of the partition's views and an output folder of its own, and makes
it fail when nothing is merged; the second attempt ran that target from a
checkout of ``ab073cf`` on this release's build (``make -o`` on both GDS
files, so nothing was rebuilt) and did merge the partitions.

Its markers are those of release 1.2.1, count for count:
``make drc-merged-markers`` places 1,024 inside the 512x16 SRAMs, 2,048
inside the 512x32 and 8,192 inside the 512x64, and none outside a kit SRAM,
and its fault target fails as it should. So the spare islands and the
decoupling cells of the merged partitions break no rule, and the row stays a
``tool:`` row.

Not run or not met
==================

* ``make flat-timing`` failed (above); fixed after the release, not yet
  signed off whole.
* Power 5.3% and 5.9% over release 1.2.1's, against at most 2%.
* 563 hold cells in the partition against at most 540.
* The top's mutant bar over all modules, 25 of 30 against 26, as in release
  1.2.1; the top is not signed off at this release.
* The skew of all registers, 0.447 ns against 0.25 ns and against release
  1.2.1's 0.312 ns; its cause was not analysed.
* No metal-only fix was made, so the procedure in the integration notes is
  untried.
* No dynamic drop analysis ran; the decoupling is an estimate.
