===========
Release 1.4
===========

Release 1.4 is commit ``80d4676``. It mends five faults of release 1.3.1
(``bb77487``) in the RTL and the constraints, each with a test that failed
before the mend and passes after it. Both levels were laid out again from the
RTL and the whole sign-off ran at both levels: the partition passed it and the
top failed it. No ECO or metal-only patch was made for these
repairs, so no such script stands outside the build.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - fault
     - cause and mend
     - test
     - before and after
   * - the decimator's rounding wraps at the top of the comb range
     - ``rtl/xcorr_cic.sv`` added the rounding constant to the 26-bit comb
       output in 26 bits, and kept 17 bits, so a ``C3`` from ``2**25 - 256``
       on decimated to -32,767. The sum is formed in 27 bits and the rounded
       value kept in 18 (``a76b116``). The mixer, rotation and magnitude
       roundings and saturations were read and have room for their largest
       sums.
     - bench run ``decimator_range`` (after ``longint``), nine slots steered
       to the top of the range on I, Q or both (``eb11913``)
     - 150 of 160 report words and 500 of 1,024 magnitude words wrong; passes
   * - ``TEMPLATE_LEN`` and ``INTEG_LEN`` clamp the whole written word
     - ``rtl/xcorr_regs.sv`` compared the merged 32-bit word with the limits.
       Bits 6:0 and 14:0 are compared (``697c13a``).
     - eight new checks in the ``axi`` run: upper bits set, a strobed byte,
       a field of zero
     - all eight failed (64 and 31,250 read back); passes
   * - the descriptor queue overflows after a lowering write
     - ``rtl/xcorr_descriptor_queue.sv`` held four descriptors. A write that
       lowers ``TEMPLATE_LEN`` just after a boundary adds a rejoin or a wrap
       1 to 16 slots later, and with a sample offered in every cycle five or
       more wait. The design plan (Segment descriptors) derives a bound of
       eight, and the queue is eight deep (``80d4676``).
     - bench run ``queue_depth`` (after ``mark_reset`` at the top and
       ``segment_wait`` in the partition), three lowering writes with five
       descriptors waiting (``3b56ea7``)
     - three descriptors dropped at every partition, all three dumps wrong;
       passes, at most five waited
   * - a magnitude read made during the memory test waits until ``mbist_en``
       falls
     - ``rtl/xcorr_mag_store.sv`` blocked the magnitude SRAMs on
       ``mbist_active``, which lasts until ``mbist_en`` falls. They are
       blocked on the memory-test drive alone (``88419d3``).
     - the ``mbist`` run reads a magnitude word 1,000 cycles into the test
       and needs OKAY within 32 cycles of ``mbist_done``
     - not answered, and every access behind it timed out; passes, answered
       at ``mbist_done``
   * - the fall of ``mbist_en`` is timed in no mode
     - ``constraints/xcorr_top.sdc`` held ``mbist_en`` by case analysis in
       every mode. It is held in ``shift`` and ``capture`` alone, and in
       ``func`` and ``mbist`` its budget of 4.255 ns applies (``d345bde``).
     - the hand-off's constraint check requires every port but the clocks,
       ``scan_en``, ``test_mode`` and unconnected pins to start or end a timed
       path in ``func`` and ``mbist``; ``check-sdc-held-fault`` adds the old
       case analysis
     - the fault copy reports ``mbist_en`` alone; the release layout reports
       no untimed port

The timing report of the release layout for the pin, in ``func`` at the slow
corner (``mbist`` gives the same lines)::

  Startpoint: mbist_en (input port clocked by clk)
  Endpoint: u_control.u_mbist.enable_sampled$_DFF_P_
             8.411   data arrival time
            10.744   data required time
             2.333   slack (MET)
  (hold)     0.594   slack (MET)

The documents changed with the faults: the design plan derives the queue's
bound and gives the modes in which ``mbist_en`` is held, and the integration
notes give its arcs. A separate commit (``d7d4328``) makes twelve statements
of the interface, the design plan and the integration notes exact without a
change to the design.

Release run
===========

The release run was made in a clean checkout of ``80d4676`` with
``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=5``, then
``signoff run --release`` of the partition, the strict antenna deck, the
kit's extra rules and the own checks and fault targets one by one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - whole sign-off
     - SIGNOFF PASS (29 checks)
     - SIGNOFF FAIL (parasitics), mutants OPEN
   * - ``signoff run --release``
     - SIGNOFF PASS (30 checks)
     - not run
   * - setup / hold slack, slow / fast corner
     - +1.138 / +0.095 ns
     - +0.595 / +0.090 ns
   * - power, workload
     - 21.04 mW
     - 94.54 mW with partitions
   * - placed cells (fill and decoupling left out)
     - 30,234
     - 30,640 (151,576 in all)
   * - hold cells at the tree / global route / final
     - 475 / 494 / 495
     - 256 / 281 / 354
   * - ECO cells
     - 1
     - 91
   * - supply EM, worst use of the limit
     - 10.7%
     - 22.3%

Flat timing gave setup +0.561 ns and hold +0.064 ns. The skew of all
registers, flat, was 0.365 ns at the slow corner (0.286 typical, 0.256 fast),
against 0.25 ns, worse than release 1.3.1's 0.279 ns. The partition's
utilization was 0.5473, above the 0.52 of the frozen outline. Every own check
passed once the utilization miss was listed (``969758c``). The strict antenna
deck found no marker in 37 minutes, and the kit's extra rules passed in 8,132 s
on the top with the partitions as black boxes. The view check passed 5 of 5
(8.6 ps slow, 2.8 ps fast), and ``mbist_en`` now has arcs in the views.

The top failed on parasitics alone among its checks. Sign-off's extraction
split net1505 (rebuffer1505 to nine scan-enable pins in ``u_report``) in two
parts, while the DEF routes it whole, the GDS holds the Via2 at 3,980.16,
66.36 um that the extraction dropped, and sign-off's LVS and routing checks
passed. The flow's parasitics join all nine pins, and ``make spef-connected``
found no open net among 30,052 of the partition and 28,828 of the top at each
corner. The top's mutants gave 25 of 30 with the same five survivors as
release 1.2.1.

Not run on this release: the top's ``signoff run --release``, ``make handoff``
as one target and the merged DRC run. After this run, a probe of the ring
guard found a fault that a lowering write past ``T + 16`` opens, so the
layout was made again after its mend (``runs/release_1_5.rst``).
