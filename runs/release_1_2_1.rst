=============
Release 1.2.1
=============

Release 1.2.1 is commit ``72ff718``. Against release 1.2 (commit ``71b74ed``,
``runs/release_1_2.rst``) it adds the bench run ``template_len``, restates the
Doppler staging assertion, fixes the Doppler schedule that the run showed
wrong (review R16 to R18), gathers the hand-off views with the reports of
their checks, and adds sign-off's DRC of the top with the partitions merged
in. The partition's RTL and netlist are unchanged, and its DEF came out byte
for byte as in release 1.2. The top's netlist and layout changed with the
fix. In a clean checkout of ``72ff718``, with nothing built, ``make signoff
RECORD=1 THREADS=8 SIGNOFF_CORES=7`` rebuilt both levels from the RTL to GDS,
ran the whole sign-off of each level in all four modes at the slow, typical
and fast corners, and ran the project's own checks. Then, in the same
checkout, ``signoff run --release`` ran on both levels side by side (``-j 4``
each, own ``--out``), ``make handoff`` gathered the views, the view and
constraint checks, ``make views-partition-arcs``, ``make views-attempts`` and
``make supply-sram`` ran, every own check's fault target ran, and the two
deck runs below ran on this checkout's top GDS. The merged DRC ran before, on
the same layout (below). The figures of both whole runs are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 2, because the top's verdict is FAIL
     - 77 min
   * - both levels from the RTL to GDS
     - built
     - 3 min
   * - partition, whole run
     - SIGNOFF PASS, 29 checks
     - 32 min
   * - top, whole run
     - SIGNOFF FAIL, 28 checks passed, failed: ``rtl``, open: ``mutants``
     - 37 min
   * - own checks (``make extra-checks``)
     - PASS
     - 6 min
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks
     - 37 min
   * - ``signoff run --release``, top
     - SIGNOFF FAIL, 29 checks passed, failed: ``mutants``, ``rtl``
     - 63 min
   * - ``make handoff`` (view and constraint checks included)
     - exit 0: every view gathered in ``build/handoff`` with the reports of
       both checks, which passed
     - 8 min
   * - ``make check-views``, ``make check-sdc``, run again on their own
     - PASS, PASS
     - 4 and 3 min
   * - ``make views-partition-arcs``, ``make views-attempts``
     - exit 0 (tables in ``runs/views_capture_2.rst``)
     - 4 and 8 min
   * - ``make supply-sram``
     - PASS
     - 3 min

The merged DRC ran from 04:55 to 06:10 beside the start of ``make signoff``,
and the whole runs took longer than release 1.2's (23 and 32 minutes).

With one SRAM access energy an access (``make supply-sram``) the top's drop
is 0.859% and 0.755% and the flat drop 0.924% and 0.817%, as in release 1.2.

The partition passes every check, in its whole run and at the release, with
the mutant draw and survivors of release 1.2 (26 of 30 and 16 of 20 by the
own bench). ``template_len`` adds about 11 s to the bench, and all runs
together took 38.4 s at the partition and 37.6 s at the top
(``rtl_simulation_s``), within sign-off's 40 s.

The top
=======

The top's whole run failed on ``rtl``, and stays open on its mutants:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2077 s
           fail macros: 32 of 1404 macro inputs differ from the RTL: u_part3/scan_in[0], u_part3/scan_in[1], ...
           note: 1 registers of the RTL have no partner: u_time_base.fill[3]
           note: 32 registers of the final netlist have no partner: scan_lockup_10, scan_lockup_11, ...
           note: every difference comes through those registers: ...
   OPEN  mutants      1 of 2 items passed, 2193 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The 32 inputs are the partitions' ``scan_in`` pins. The RTL leaves them
undefined (``part_scan_in = 'x``), and the stitch drives each from a scan
lockup latch, which has no partner in the RTL. With ``scan_en`` low a
partition reads none of them: its own comparison holds ``scan_en`` at 0 with
``scan_in`` free, and passes. Release 1.2's layout had a lockup latch on each
of the same pins and passed this check; the rebuilt layout's chain order put
other latches there. Commit ``11271e6``, after the release, holds
``xcorr_part/scan_in`` at 0 in the top's functional comparison beside
``scan_en`` and ``test_mode``. Run on this release's build, that
configuration passed ``rtl`` (6 of 6 items) and ``equiv``. A whole run of
the top with it on the release build, from a checkout of ``72ff718`` with
that configuration and without the lock beside it, passed ``rtl`` (6 of 6
items, 2,836 s) and ended SIGNOFF OPEN, 29 checks passed and its mutants open,
with ``lock`` not applicable there. The next release run from a clean checkout
must confirm it.

The mutant draw of the top is that of release 1.2, site for site (its 54
drawn mutants read the same, line numbers aside), since the new logic feeds
only the assertion or replaces cells of the same kind. It catches 25 of 30
with the same five survivors, which ``tb/README.rst`` analyses. ``template_len``
caught none of them, nor the partition's survivors.

The Doppler fix
===============

``template_len`` failed with release 1.2's RTL: at ``INTEG_LEN`` 2, offset 1,
all 32 report words and all 128 checked magnitude words of the dumped
integration differed from the model, and at ``INTEG_LEN`` 3 the former
staging assertion fired. The cause was the Doppler schedule, a plain shift of
the announcements, which advanced the phases five times with the hypotheses
0, 1, 3, 3, 3 when two announcements came in consecutive cycles. Each
announcement now restarts the schedule at hypothesis 0 (``tb/README.rst``,
review R16 to R18). The restated assertion fired once on a bad input (the
table read from ``phase[95:88]``, in ``workload``) and in no run of the
release.

Synthesis gives the partition's netlist unchanged. The top's netlist changed
with the fix, and its layout was rebuilt from the same outline and flow:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - DEF, partition and top
     - ``71b74ed``
     - partition byte for byte the same; top rebuilt
   * - placed cells of the top, fill left out
     - 29,415
     - 29,610
   * - top's registers and synthesized cells
     - 7,466 and 25,291
     - 7,465 and 25,501
   * - worst setup and hold slack, top
     - +0.863 / +0.093 ns
     - +0.893 / +0.071 ns
   * - in ``capture``, top
     - +11.471 / +0.093 ns
     - +10.991 / +0.071 ns
   * - flat setup and hold (``make flat-timing``), four modes
     - +0.389 / +0.062 ns
     - +0.389 / +0.046 ns
   * - clock latency and skew of the top's own registers, slow corner
     - 2.917 and 0.218 ns
     - 3.197 and 0.341 ns
   * - skew of all registers, flat, slow corner
     - 0.280 ns
     - 0.312 ns
   * - hold cells, top: tree stage, global route, final
     - 277, 293, 310
     - 523, 607, 646
   * - hold cells, partition: tree stage, final
     - 459, 528
     - 459, 528
   * - overflowed gcell edges after the top's global route
     - 53
     - 62
   * - power at the workload, top with partitions
     - 84.67 mW
     - 84.74 mW
   * - static drop, top (VDD, VSS)
     - 0.914% and 0.773%
     - 0.915% and 0.774%
   * - flat static drop
     - 0.788% and 0.699%
     - 0.789% and 0.699%
   * - supply current against the DC limit, top and flat
     - 21.0%, 22.2%
     - 21.1%, 22.3%
   * - scan lockups at the top
     - 183
     - 182

The partition's figures are those of release 1.2, and the top's others moved
with its layout (``runs/signoff.csv``). The rebuilt tree is deeper, which cost 246 more hold cells at the tree stage, over the
target of 450 (``signoff/pending``), and 16 ps of flat hold margin. Hold is
met at every corner and mode.

Hand-off views
==============

``make handoff`` gathered every view (Liberty of each corner and mode,
abstract LEF, SPEF, plain SDC of four modes, netlists with and without
supplies) with the reports of the view and constraint checks in
``build/handoff/reports``, and exited 0 because both passed. Every view lies
within 8.6 ps of the layout at the slow corner and 4.2 ps at the fast, the
top's ``capture`` view included. The ``rst_n`` recovery arc that release 1.2's
layout gave 57 ps pessimistic is within 1.5 ps on this layout, where its worst
path ends at ``u_part3/rst_n``. ``runs/views_capture_2.rst`` gives the three
writers on both layouts and the arcs through the partitions.

Fault targets
=============

Each own check was also run on a bad input in the same checkout, and each
failed as it should: ``fourstate-fault``, ``restart-latency-fault``,
``mbist-netlist-fault``, ``scan-shift-fault``, ``flat-timing-fault``,
``targets-fault``, ``em-fault``, ``flat-supply-fault``, ``supply-sram-fault``,
``antenna-strict-fault``, ``check-views-fault``, ``check-sdc-fault``,
``integration-figures-fault`` and ``check-floorplan-fault``, with the faults of
``runs/release_1_2.rst``. ``check-views-fault`` now plants its faults in
inputs of its own and reached them: the abstract's two misses, and rpt_valid's
clock to output 105 ps late and 95 ps early. ``drc-merged-markers-fault`` ran
on the merged run's reports (below).

Merged DRC
==========

``make drc-merged`` ran sign-off's ``drc`` check on the top's GDS with the
partitions merged in (``signoff/xcorr_top_merged_drc.toml``, patience 30),
from a root of its own so that sign-off does not take the partition as a
signed-off black box. It ran in a checkout of ``39cb358`` whose Doppler RTL was that of
``72ff718``, from 04:55 to 06:10, on a copy of the layouts built from that
RTL. That GDS matches this
release's in content: the DEFs are byte for byte the same, and the GDS files
differ only in their date records: ``scripts/gds_digest.py``, which hashes a
stream with its dates zeroed, gives ``d18d7f6c5dccfbca`` for both top GDS
files and ``4646bac60420a7a8`` for both partition GDS files, and
``52e3d2ef4278678d`` for release 1.2's top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - time of the drc check
     - 4,457 s (74 min including the GDS merge)
   * - memory in use on the machine, peak
     - 39.7 GB (largest process 16.3 GB, a flat deck)
   * - beside it
     - the top's mutant run for its first ten minutes, the release run's
       whole sign-off for its last forty
   * - result
     - FAIL on one rule, ``metal1_pin_Offgrid``: 11,264 markers
   * - markers inside the kit's SRAMs (``make drc-merged-markers``)
     - 11,264: 8,192 in the 512x64, 2,048 in the 512x32 and 1,024 in the
       512x16, 2,816 in each partition
   * - markers elsewhere
     - none

Every marker is a vertex of a Metal1 pin shape of a kit SRAM inside a
partition. The kit's SRAM GDS holds such shapes on a 1 nm grid (513 in
``RM_IHPSG13_1P_512x32_c2_bm_bist``, for example at x = 235.351 um). Sign-off
takes the kit's SRAMs at the top as black boxes, as it did here for the top's
two magnitude SRAMs, but checks the same cells inside a merged partition. No
marker lies at the boundary between the partitions and the top or in a cell
of the design. The row stands in ``signoff/pending`` with a ``tool:`` reason,
and ``make drc-merged-markers`` stands in: it places every marker in the
kit's SRAM footprints and fails where one lies outside
(``drc-merged-markers-fault`` moves one into the top's logic and fails). An
earlier attempt on release 1.2's GDS was stopped after 36 minutes, when the
Doppler fix made that GDS obsolete.

Deck runs on the top's GDS
==========================

Both ran in the release checkout on its own ``build/xcorr_top/final.gds``.
They were started by hand at 07:46, beside the top's release run, so that they
would end sooner; when the release script reached them at 07:51 its own
copies collided with them (the extra rules refused a second run in the same
folder, the two antenna runs shared one folder), so both antenna runs were
stopped and the antenna deck was run again alone from 07:55.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - largest process
   * - stricter antenna deck (``make antenna-strict``), on the whole GDS
     - no marker
     - 26 min
     - 3.5 GB
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items), partitions as black boxes
     - 65 min
     - 4.7 GB

As before, the extra rules run through sign-off's ``drc`` check with the
partition, passed in the same build, as a signed-off black box; each partition
had the kit's extra rules in its own whole run. The main rules with the
partitions merged in are in the section above.

Whole run with the configuration fix
====================================

The configuration of ``11271e6`` was run whole from a clean checkout of
``310a9b8``, whose RTL and layout scripts are those of ``72ff718``
(``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=4``, 109 minutes beside
other work on the machine). Both levels' final DEFs came out byte for byte
those of the release run above.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - ``rtl``
   * - ``xcorr_part``
     - SIGNOFF PASS, 29 checks
     - 7 of 7 items
   * - ``xcorr_top``
     - SIGNOFF OPEN, mutants alone
     - 6 of 6 items, 2,472 s, with ``xcorr_part/scan_in`` held at 0

Every own check passed. The ``signoff run --release`` runs of this checkout
were started and then stopped by hand to leave the machine to the release
1.3 run, so the top's release bars were not run again; they would still fail
on the listed mutant bar.

Not run or not met
==================

* ``signoff run --release`` fails at the top on the mutant bar over all
  modules (25 of 30 by the own bench, bar 26) and on ``rtl``; the top's whole
  run is FAIL on ``rtl`` and OPEN on its mutants. ``11271e6`` answers ``rtl``:
  the whole run of ``310a9b8`` above ended OPEN on the mutants alone.
* 523 hold cells at the top's tree stage against at most 450, and the skew of
  all registers 0.312 ns against 0.25 ns (``signoff/pending``).
* The merged DRC's markers lie in the kit's SRAMs (a ``tool:`` row).
* The partition's survivor 107, which ``template_len`` was meant to show, still
  survives; why was not analysed.
* Glitch power is left out of every power figure, as before.
