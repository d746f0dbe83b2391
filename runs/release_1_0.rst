===========
Release 1.0
===========

Release 1.0 is commit ``9d13069``. In a clean checkout of it, with nothing
built, ``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=7`` rebuilt both levels
from the RTL to GDS, ran the whole sign-off of each level in all three modes at
the slow, typical and fast corners, and ran the project's own checks. Then, in
the same checkout, ``signoff run --release`` ran on both levels side by side
(``-j 5`` each, own ``--out``), ``make handoff`` built the views, and every own
check's fault target ran. The figures of both whole runs are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 0
     - 58 min
   * - partition, seventh whole run
     - SIGNOFF PASS, 29 checks
     - 25 min
   * - top, seventh whole run
     - SIGNOFF PASS, 30 checks
     - 25 min
   * - own checks (``make extra-checks``)
     - PASS
     - 7 min
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks
     - 24 min
   * - ``signoff run --release``, top
     - SIGNOFF PASS, 31 checks
     - 31 min
   * - ``make handoff`` (view and constraint checks included)
     - built every view; views and constraints checks PASS
     - 4 min

From the release runs::

   SIGNOFF PASS xcorr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1831 s
           note: survivor 0 (all): rtl/xcorr_magnitude.sv:79: ... queue_count[1] inverted
           note: survivor 6 (all): rtl/xcorr_mbist.sv:87: u_control.u_mbist.bist_clear inverted
           note: survivor 17 (all): rtl/xcorr_bridge.sv:32: ... core_warn_n stuck at 1
           note: survivor 24 (all): rtl/xcorr_ingress.sv:20: u_ingress.mark is never reset
   PASS  drc          3 of 3 items passed, 1191 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the top's mutant score is 26 of 30 (86.7%) by the design's own
bench alone, and 19 of 20 (95%) in the control draw; the partition's is 26 of
30 and 17 of 20. The survivors and their reasons are in ``tb/README.rst``. The
release's ``record`` check compared each level's figures with
``runs/signoff.csv``, which the whole runs had just written.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcorr_part``
     - ``xcorr_top``
   * - worst setup slack, slow corner
     - +0.934 ns
     - +0.675 ns
   * - worst hold slack, fast corner
     - +0.097 ns
     - +0.083 ns
   * - static drop at the workload, VDD and VSS
     - 0.030% and 0.039% (limit 0.5%)
     - 1.08% and 0.96% (limit 1.1%)
   * - power at the workload
     - 20.9 mW
     - 111.2 mW, partitions included
   * - cell area
     - 613,075 um2
     - 705,647 um2
   * - die area (goal)
     - 1,970,380 um2 (at most 1,971,000)
     - 11,604,394 um2 (at most 11,605,000)
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants in the whole run, all and control
     - 86.7% and 85.0%
     - 90.0% and 95.0%, the fault bench included

The top's worst setup path is the register read multiplexer of ``u_regs``
(``carrier[1]`` to ``cmd_rdata[0]``), and its worst hold path a test address of
a magnitude SRAM in ``func``. The partition's layout is the same, byte for
byte, as in its fifth run.

Own checks and their faults
===========================

Every own check ran at the end of ``make signoff`` and passed. Each fault
target then ran in the same checkout and made its check fail as intended.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, three modes
     - setup +0.884 ns (slow, ``func`` and ``mbist``), hold +0.078 ns (fast)
   * - scan shift through every chain
     - 8 of 8 chains, 3,644 to 3,649 flops, 33 lockup latches; 29,179 of
       29,183 scan flops on the chains and the four synchronizer stages kept
       off by name, each with its scan input tied to its data input
   * - MBIST on the final netlists
     - 18 of 18 macros pass in 5,144 cycles
   * - four-state reset
     - 0 control outputs unknown
   * - targets
     - partition utilization 51.4% (53.2% placed, 54.4% routed), aspect
       1.501; channels 40.32 um; taps 3+3 a rail; no TopMetal2 pair under
       5 um; trunk rule on 8 of 8 top nets and 1 of 1 partition net; restart
       latency 4 cycles, equal everywhere
   * - supply electromigration at peak current (48% allowed)
     - partition 12.4%, top 21.1%
   * - flat supply run
     - drop 0.870% (VDD) and 0.805% (VSS) against 1.6%; current 22.1%
   * - hand-off views against the layout (25 ps allowed)
     - partition 2.5 ps (slow) and 1.7 ps (fast); top 7.6 ps and 1.9 ps; the
       abstracts' supply pins, taps and blockages as in the layout
   * - plain constraints, read in a fresh timer session
     - 12 of 12 (two levels, three modes, two corners) without a warning

.. list-table::
   :header-rows: 1

   * - fault target
     - planted fault
     - what the check printed
   * - ``fourstate-fault``
     - ``in_ready`` flop without reset
     - ``unknown output in_ready``, 1 unknown output
   * - ``mbist-netlist-fault``
     - read data bit 5 of an accumulator SRAM stuck at 0
     - 17 of 18 macros pass
   * - ``scan-shift-fault``
     - a partition chain cut, a top flop taken off chain 5
     - ``MISS 1 scan flops on no chain and not kept off by name``
   * - ``flat-timing-fault``
     - 40 delay cells ahead of a partition flop
     - setup -18.30 ns
   * - ``targets-fault``
     - a close TopMetal2 strap, a trunk net without its rule, a restart one
       cycle late
     - TopMetal2 spacing 1 place, trunks 7 of 8, restart latency 5
   * - ``em-fault``
     - ten times the memory test's power
     - 124.4%, 15 pieces over
   * - ``flat-supply-fault``
     - one tap a rail
     - drop 3.26% and 2.98%
   * - ``check-floorplan-fault``
     - an accumulator SRAM placed unmirrored
     - ``MISS orientation``
   * - ``check-views-fault``
     - VDD as a signal pin and no TopMetal2 blockage in the LEF;
       ``rpt_valid`` 0.1 ns late in the slow Liberty
     - two ``MISS`` lines on the abstract, the report group 0.1 ns off
   * - ``check-sdc-fault``
     - a reference pin that the netlist lacks
     - ``does not read cleanly``
   * - ``integration-figures-fault``
     - a missing sign-off report
     - ``no sign-off report of xcorr_top``, no figures written
   * - ``antenna-strict-fault``
     - a gate tied to a 100 um Metal1 plate, no diode
     - 7 markers

Deck runs on the top's GDS
==========================

The kit's extra DRC rules and the stricter antenna deck ran apart from the
whole run, on the top's GDS with the partitions merged in, built from the same
commit in another checkout whose routed DEF is identical to the release run's
(same checksum). (Correction at release 1.1: the extra rules ran
through sign-off's ``drc`` check, which took the signed-off partition as a
black box, so they saw the top's own cells only; the antenna deck read the
GDS with the partitions merged in. See ``runs/release_1_1.rst``.)

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - largest process
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items)
     - 59 min
     - 5.4 GB
   * - stricter antenna deck (``make antenna-strict``)
     - no marker
     - 30 min
     - 3.8 GB

The extra rules had run once before, on the top's GDS of ``be9f5b7``, and
found no marker there either (56 min). Both runs shared the machine with the
release run's own builds and checks; memory stayed under half of the
machine's 47 GB.

Not checked
===========

Metal density and fill are left to the chip. The inside of the SRAMs is a
black box at both levels. The scan capture cycle is not timed by any mode. The
supply checks leave out glitch power, and the scan shift simulation has no
delays. The hand-off parasitics are the flow's nominal extraction at every
corner.
