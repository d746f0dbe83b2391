=================================
Release 1.2, first release run
=================================

This is the record of the first release run of release 1.2, on commit
``f72d1d2``. The bench then gained a check that catches the partition's last
unanalysed survivor, and release 1.2 became commit ``71b74ed``, whose release
run is in ``runs/release_1_2.rst``. The layout of both commits is the same.

Commit ``f72d1d2`` recovers area and power from release
1.1 without changing a port, register, mode, result or the test structure. In
a clean checkout of it, with nothing built, ``make signoff RECORD=1 THREADS=8
SIGNOFF_CORES=7`` rebuilt both levels from the RTL to GDS, ran the whole
sign-off of each level in all four modes at the slow, typical and fast
corners, and ran the project's own checks. Then, in the same checkout,
``signoff run --release`` ran on both levels side by side (``-j 4`` each, own
``--out``), ``make handoff`` built the views, ``make supply-sram`` solved the
drop again with one SRAM access energy an access, every own check's fault
target ran, and the two deck runs below ran on this checkout's top GDS. The
figures of both whole runs are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 2, because the top's verdict is OPEN
     - 66 min
   * - partition, whole run
     - SIGNOFF PASS, 29 checks
     - 25 min
   * - top, whole run
     - SIGNOFF OPEN, 29 checks passed, open: ``mutants``
     - 31 min
   * - own checks (``make extra-checks``)
     - PASS
     - 6 min
   * - ``signoff run --release``, partition
     - SIGNOFF FAIL, 29 checks passed, failed: ``mutants``
     - 30 min
   * - ``signoff run --release``, top
     - SIGNOFF FAIL, 30 checks passed, failed: ``mutants``
     - 51 min
   * - ``make handoff`` (view and constraint checks included)
     - built every view, then stopped at the view check, which failed on the
       top's ``capture`` view (below), so ``build/handoff`` was not gathered
     - 4 min
   * - ``make check-sdc``, run on its own after that
     - PASS
     - 3 min
   * - ``make supply-sram``
     - PASS
     - 4 min

The top's whole run is OPEN on one item of ``signoff/pending``: its mutants,
25 of 30 against 26 with the fault bench counted. The partition's whole run
counts the fault bench and passes its bars (26 of 30 and 17 of 20), but its
own bench alone catches 25 of 30, which binds at a release. ``tb/README.rst``
gives every survivor of both draws with its reason.

From the release runs::

   SIGNOFF FAIL xcorr_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1767 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
           note: survivor 0 (all): rtl/xcorr_correlator.sv:335: u_correlator.uncopied stuck at 0 in 'if (copy) begin'
           note: survivor 2 (all): rtl/xcorr_part_cfg.sv:91: u_cfg.cfg_ack is never reset
           note: survivor 6 (all): rtl/xcorr_descriptor_queue.sv:32: u_correlator.u_queue.count[2] inverted
           note: survivor 9 (all): rtl/xcorr_sram_512x64.sv:19: g_acc[1].u_acc.addr[5] inverted at pin A_ADDR
           note: survivor 13 (all): rtl/xcorr_bist_collar.sv:56: u_bist.compare stuck at 0
   SIGNOFF FAIL xcorr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 3072 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: ...]
           note: survivor 12 (all): rtl/xcorr_part_cfg.sv:62: u_part2.u_cfg.tpl_req is never reset
           note: survivor 15 (all): rtl/xcorr_bridge.sv:33: ... core_warn_n stuck at 1
           note: survivor 18 (all): rtl/xcorr_nco.sv:18: u_part2.u_correlator.u_nco.advance_delayed is never reset
           note: survivor 24 (all): rtl/xcorr_ingress.sv:21: u_ingress.mark is never reset
           note: survivor 29 (all): rtl/xcorr_relay.sv:27: u_relay.smp_valid is never reset

Both release runs fail on the mutant bar over all modules alone, with 16 of
20 (partition) and 19 of 20 (top) in control logic, where the bar is 14. At a
release a pending row does not excuse a check, and the partition's miss could
not stand in ``signoff/pending`` at all, since its whole run passes.
``doc/integration_figures.rst``, made from these runs, therefore says that
the block is not signed off.

Figures
=======

Release 1.1 is commit ``86d7712`` (``runs/release_1_1.rst``); its figures come
from its release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, partition (each of four) and top, fill left out
     - 33,232 and 37,132 (170,060 in all)
     - 27,752 and 29,415 (140,423 in all)
   * - die area, partition and top
     - 1,970,380 and 11,604,394 um2
     - 1,850,543 and 10,678,020 um2 (goals at most 1,851,000 and
       10,679,000)
   * - power at the workload, partition and top with partitions
     - 20.92 and 111.03 mW
     - 18.89 and 84.67 mW
   * - static drop at the workload, partition and top (VDD, VSS)
     - 0.030% and 0.039%; 1.081% and 0.959%
     - 0.050% and 0.03%; 0.914% and 0.77%
   * - flat static drop (``make flat-supply``)
     - 0.884% and 0.820%
     - 0.788% and 0.699%
   * - supply current against the DC limit, partition, top and flat
     - 11.6%, 21.0%, 22.0%
     - 9.6%, 21.0%, 22.2%
   * - worst setup and hold slack, partition
     - +0.934 / +0.097 ns
     - +0.687 / +0.111 ns
   * - worst setup and hold slack, top
     - +1.036 / +0.106 ns
     - +0.863 / +0.093 ns
   * - flat setup and hold (``make flat-timing``), four modes
     - +0.727 / +0.074 ns
     - +0.389 / +0.062 ns
   * - hold cells of the ECO stage, partition and top
     - 0 and 1,244
     - 0 and 17
   * - overflowed gcell edges after the top's global route
     - not recorded
     - 53
   * - skew of all registers, flat, slow corner
     - 0.526 ns
     - 0.280 ns (target 0.25 ns, open)
   * - mutants by the own bench, partition and top (all, control)
     - 26 of 30 and 17 of 20; 26 of 30 and 19 of 20
     - 25 of 30 and 16 of 20; 25 of 30 and 19 of 20
   * - coverage (lines, branches)
     - 100% and 100% at both levels
     - 100% and 99.6% (partition), 100% and 99.9% (top)
   * - scan
     - 8 of 8 chains shift
     - 8 of 8 chains shift, 3,493 to 3,498 flops, 183 lockups at the top and
       113 in each partition
   * - MBIST on the final netlists
     - 18 macros in 5,144 cycles
     - 18 macros in 5,144 cycles

The power and drop figures rest on the SRAM Liberty's access model, which
weighs the states of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were
independent. With each SRAM at one access energy an access (``make
supply-sram`` in the same checkout) the SRAMs of one partition draw twice as
much at the workload, and the own supply checks read:

.. list-table::
   :header-rows: 1

   * - static drop, VDD and VSS
     - limit
     - Liberty model
     - one energy an access
   * - partition
     - 0.5%
     - 0.047% and 0.050%
     - 0.047% and 0.050%
   * - top
     - 1.1%
     - 0.723% and 0.635%
     - 0.859% and 0.755%
   * - flat
     - 1.6%
     - 0.788% and 0.699%
     - 0.923% and 0.816%

Every figure stays under its limit. Sign-off's own top drop, 0.914%, cannot
take another SRAM power. Scaled by the rise of the own top check (19%), it
would be about 1.09%, under 1.1% by a thin margin; this is an estimate and
was not measured.

Hand-off views
==============

``make handoff`` built every view (Liberty of each corner and mode, abstract
LEF, SPEF, plain SDC of four modes and the netlist with supplies). Its view
check passed for both abstracts, the partition's views and the top's ``func``
views at both corners, but failed on the top's ``capture`` view at the slow
corner, and make stopped there, before the constraint check and before it
gathered ``build/handoff``. The constraint check, run on its own afterwards
in the same checkout, passed. The failure: the
view asks 57.0 ps more setup (recovery) of ``rst_n`` than the layout
(4.388 ns against 4.331 ns), against a tolerance of 25 ps. Every other port
group of that view is within 11.6 ps, and the fast corner within 3.9 ps. The
view is the pessimistic side, so an integration timed on it stays safe, but
the check fails and the cause was not found in this release.

Fault targets
=============

Each own check was also run on a bad input in the same checkout, and each
failed as it should:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - what it reported
   * - ``fourstate-fault``
     - the patch of ``tests/fourstate/fault.patch``
     - the unknown outputs that it expects
   * - ``mbist-netlist-fault``
     - a bit of ``g_acc[1]`` in one partition stuck
     - ``mismatch`` at every address of that macro
   * - ``scan-shift-fault``
     - chain 3 cut after 10 flops
     - 7 of 8 chains shift, ``chain 3 does not shift``
   * - ``flat-timing-fault``
     - a slow path into a partition register
     - ``u_part3/bist_addr_q[0]`` with -19.147 ns of setup slack
   * - ``targets-fault``
     - a close TopMetal2 strap, a trunk net without its rule, a restart one
       cycle late, a tap moved
     - ``MISS`` lines for each
   * - ``em-fault``
     - ten times the memory test's power
     - 88.3% in the partition, 16 pieces over 48%
   * - ``flat-supply-fault``
     - one tap a rail
     - drop 5.28% and 4.41%
   * - ``supply-sram-fault``
     - three times each SRAM's current at one energy an access
     - top 1.417% and 1.245%, over 1.1%
   * - ``check-floorplan-fault``
     - an accumulator SRAM placed unmirrored
     - ``MISS orientation``
   * - ``check-sdc-fault``
     - a reference pin that the netlist lacks
     - ``does not read cleanly``
   * - ``integration-figures-fault``
     - a missing sign-off report
     - ``no sign-off report of xcorr_top``, no figures written
   * - ``antenna-strict-fault``
     - a gate tied to a 100 um Metal1 plate, no diode
     - 7 markers

``check-views-fault`` did not run its faults: it first runs ``check-views``,
which failed on the top's ``capture`` view (above), so make stopped there.

Deck runs on the top's GDS
==========================

Both ran in the release checkout on its own ``build/xcorr_top/final.gds``,
which holds the partitions and the kit's cells and SRAMs merged in.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - largest process
   * - stricter antenna deck (``make antenna-strict``), on the whole GDS
     - no marker
     - 24 min
     - 3.4 GB
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items), partitions as black boxes
     - 62 min
     - 4.7 GB

As in release 1.1, the extra rules ran through sign-off's ``drc`` check, which
takes the partition, passed in the same build, as a signed-off black box, so
the extra rules over the boundary between the partitions and the top are not
checked with the partitions merged. Each partition had the kit's extra rules in
its own whole run. The antenna deck started once the partition's whole run
had begun and shared the machine with the whole runs; the extra rules started
once the partition's run had passed.

Not run or not met
==================

* ``signoff run --release`` misses the mutant bar over all modules at both
  levels (25 of 30 by the own bench, bar 26); the top's whole run is OPEN on
  the same bar.
* The skew of all registers is 0.280 ns against 0.25 ns
  (``runs/closure_1_2.rst``).
* The top's ``capture`` view is 57 ps pessimistic on ``rst_n`` at the slow
  corner, over the view check's tolerance, so ``make handoff`` stopped before
  it gathered ``build/handoff`` and ``check-views-fault`` did not reach its
  faults.
* The partition's descriptor-queue survivor is not fully analysed
  (``tb/README.rst``), and two announcements a cycle apart after a
  ``TEMPLATE_LEN`` write at one moment fail the Doppler staging assertion
  (review R16).
* Glitch power is left out of every power figure, as in release 1.1.
