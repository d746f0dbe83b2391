===========
Release 1.1
===========

Release 1.1 is commit ``86d7712``. It adds the ``capture`` mode at both levels,
corner parasitics in the report, view and ECO stages and in the hand-off,
Liberty views of the top in ``capture``, and the landing table's edge contact
from the layout. In a clean checkout of it, with nothing built,
``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=7`` rebuilt both levels from
the RTL to GDS, ran the whole sign-off of each level in all four modes at the
slow, typical and fast corners, and ran the project's own checks. Then, in the
same checkout, ``signoff run --release`` ran on both levels side by side
(``-j 5`` each, own ``--out``), ``make handoff`` built the views, every own
check's fault target ran, and the two deck runs of the next section ran on
this checkout's top GDS. The figures of both whole runs are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff RECORD=1``
     - exit 0
     - 52 min
   * - layout of both levels, from the RTL to GDS
     - built
     - 3 min
   * - partition, ninth whole run
     - SIGNOFF PASS, 29 checks
     - 20 min
   * - top, ninth whole run
     - SIGNOFF PASS, 30 checks
     - 22 min
   * - own checks (``make extra-checks``)
     - PASS
     - 8 min
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks
     - 23 min
   * - ``signoff run --release``, top
     - SIGNOFF PASS, 31 checks
     - 30 min
   * - ``make handoff`` (view and constraint checks included)
     - built every view; views and constraints checks PASS
     - 8 min

From the release runs::

   SIGNOFF PASS xcorr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1805 s
           note: survivor 0 (all): rtl/xcorr_magnitude.sv:79: ... queue_count[1] inverted
           note: survivor 6 (all): rtl/xcorr_mbist.sv:87: u_control.u_mbist.bist_clear inverted
           note: survivor 17 (all): rtl/xcorr_bridge.sv:32: ... core_warn_n stuck at 1
           note: survivor 24 (all): rtl/xcorr_ingress.sv:20: u_ingress.mark is never reset
           note: black boxes, not checked inside: xcorr_part (passed in build/signoff/xcorr_part/report.json)
   SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the top's mutant score is 26 of 30 (86.7%) by the design's own
bench alone, and 19 of 20 (95%) in the control draw; the partition's is 26 of
30 and 17 of 20. The survivors are those of release 1.0, with their reasons
in ``tb/README.rst``. The release's ``record`` check compared each level's
figures with ``runs/signoff.csv``, which the whole runs had just written.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcorr_part``
     - ``xcorr_top``
   * - worst setup slack, slow corner
     - +0.934 ns
     - +1.036 ns
   * - worst hold slack, fast corner
     - +0.097 ns
     - +0.106 ns
   * - ``capture``: setup (slow) and hold (fast)
     - +15.735 ns and +0.097 ns
     - +11.872 ns and +0.106 ns
   * - static drop at the workload, VDD and VSS
     - 0.030% and 0.039% (limit 0.5%)
     - 1.081% and 0.959% (limit 1.1%)
   * - power at the workload
     - 20.9 mW
     - 111.0 mW, partitions included
   * - cell area
     - 613,075 um2
     - 722,414 um2
   * - die area (goal)
     - 1,970,380 um2 (at most 1,971,000)
     - 11,604,394 um2 (at most 11,605,000)
   * - timed endpoints, all modes
     - 49,944
     - 67,691
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants in the whole run, all and control
     - 86.7% and 85.0%
     - 90.0% and 95.0%, the fault bench included

The top's worst setup path is ``in_i[8]`` into the ingress register, and its
worst hold path the data input of a magnitude SRAM (``u_mag_store.g_sram[1]``,
``din[5]``), in ``func``, ``mbist`` and ``capture`` alike. The partition's layout
is the same, byte for byte, as in release 1.0. The top's was placed afresh,
because synthesis gave it five cells more from the constraints with the new
mode, and the ECO stage added 1,244 hold cells to it (``runs/capture_1.rst``).
Its drop moved from 1.08% to 1.081%.

Own checks and their faults
===========================

Every own check ran at the end of ``make signoff`` and passed. Each fault
target then ran in the same checkout and made its check fail as intended.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, four modes
     - setup +0.727 ns (slow, ``func`` and ``mbist``), hold +0.074 ns (fast,
       every mode); ``capture`` +11.803 ns and +0.074 ns
   * - scan shift through every chain
     - 8 of 8 chains, 3,644 to 3,649 flops
   * - MBIST on the final netlists
     - 18 of 18 macros pass in 5,144 cycles
   * - four-state reset
     - 0 control outputs unknown
   * - targets
     - partition utilization 51.4% (53.2% placed, 54.4% routed); channels
       40.32 um; taps 3+3 a rail; no TopMetal2 pair under 5 um; trunk rule on
       8 of 8 top nets and 1 of 1 partition net; restart latency 4 cycles,
       equal everywhere
   * - supply electromigration at peak current (48% allowed)
     - partition 11.6%, top 21.0%
   * - flat supply run
     - drop 0.884% (VDD) and 0.820% (VSS) against 1.6%; current 22.0%
   * - hand-off views against the layout (25 ps allowed), corner parasitics
       on both sides
     - partition 2.9 ps (slow) and 1.8 ps (fast); top 8.4 ps and 1.9 ps in
       ``func`` and in ``capture``; the abstracts' supply pins, taps and
       blockages as in the layout
   * - plain constraints, read in a fresh timer session
     - 16 of 16 (two levels, four modes, two corners) without a warning

.. list-table::
   :header-rows: 1

   * - fault target
     - planted fault
     - what the check printed
   * - ``fourstate-fault``
     - ``in_ready`` flop without reset
     - ``unknown output in_ready``
   * - ``mbist-netlist-fault``
     - read data bit 5 of an accumulator SRAM stuck at 0
     - ``mismatch`` at ``u_part1/g_acc[1]``, the check failed
   * - ``scan-shift-fault``
     - a partition chain cut, a top flop taken off chain 5
     - ``MISS 1 scan flops on no chain and not kept off by name``
   * - ``flat-timing-fault``
     - 40 delay cells ahead of a partition flop
     - setup -18.63 ns
   * - ``targets-fault``
     - a close TopMetal2 strap, a trunk net without its rule, a restart one
       cycle late, a tap moved
     - TopMetal2 spacing 1 place, trunks 7 of 8, restart latency 5, taps
       3 and 2
   * - ``em-fault``
     - ten times the memory test's power
     - 116.3%, 15 pieces over
   * - ``flat-supply-fault``
     - one tap a rail
     - drop 3.32% and 3.03%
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
     - 21 min
     - 3.9 GB
   * - the kit's extra DRC rules (``make drc-extra-rules``)
     - no marker (3 of 3 items, 862 rules), partitions as black boxes
     - 71 min
     - 5.4 GB

The strict antenna deck reads the GDS as it is, partitions included. The
extra rules run through sign-off's ``drc`` check, and with the partition's
whole run passed in the same build, that check takes the partition as a
signed-off black box: the GDS it checked holds the top's own cells and
wiring, 61 cells and no partition or SRAM inside. The partition had the kit's
extra rules in its own whole run (862 rules, against 590 in the top's run
without them). A run
with the partitions merged in was started in a copy of the checkout without
the partition's report, so that sign-off would not black-box it; it then also
takes in the kit's SRAM cells inside each partition, and its three main decks
had reached 12, 12 and 11 GB after four minutes. It was stopped, because it
endangered the release's own deck run beside it, and was not run again: in
the top's eighth run, which took the partition in the same way, the main
decks alone had not finished after an hour (``runs/capture_1.rst``).
The extra rules over the boundary between the partitions and the top are
therefore not checked with the partitions merged. Release 1.0's extra-rules run was the
same: the GDS it checked in its other checkout holds 60 cells and no
partition, so its record's "with the partitions merged in" held for the
antenna deck only.

The antenna deck started once the GDS was written and shared the machine
with the whole runs; the extra rules ran beside the release runs.

``runs/xcorr_top_routed.png`` is the routed top of this checkout, drawn by
``make build/xcorr_top/routed.png`` (``flow/image_routed.tcl``). The
partition's picture is unchanged, since its layout is.

Not checked
===========

Metal density and fill are left to the chip. The inside of the SRAMs is a
black box at both levels. Capture is timed at the scan clock only, not at
speed. The supply checks leave out glitch power, and the scan shift
simulation has no delays. The hand-off parasitics come from the router's
extraction, whose capacitance per net is 6.5 to 7.7% above sign-off's at
the median (``runs/parasitics_1.rst``).
