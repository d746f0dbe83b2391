=================
Trial synthesis
=================

Both levels were synthesized from the RTL as first complete, at the slow corner
(1.08 V, 125 C) with the SRAM macros' slow views, wires estimated from the
technology LEF and the ``func`` constraints. Registers were kept as written,
with their own polarity, and no clock gates were inferred. The partition was
run at four values of ``LANES``. The top was run with ``xcorr_part`` as a black
box. Cell counts include the SRAM macros. Logic counts leave out the macros,
buffers and tie cells. The slack is the synthesis estimate with wires, clock
tree and port buffers, at 8.51 ns.

Lag lanes
=========

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - logic
     - registers
     - buffers
     - cell area (um2)
     - cycles per decimated sample
     - slack (ns)
   * - 12
     - 27,810
     - 26,973
     - 5,477
     - 831
     - 486,469
     - 24.8
     - 0.17
   * - 16
     - 29,476
     - 28,594
     - 5,973
     - 876
     - 523,509
     - 18.5
     - 0.16
   * - 20
     - 31,309
     - 30,433
     - 6,470
     - 870
     - 561,480
     - 15.4
     - 0.11
   * - 24
     - 33,001
     - 32,003
     - 6,966
     - 992
     - 599,200
     - 13.4
     - 0.21

The cycles per decimated sample are ``ceil(256 / LANES) * (LANES + 132) / 128``,
with the pass length of the design plan, against 29.375 available.

Each lane costs about 420 cells, of which 124 are flops. The rest of the
partition is about 22,800 cells whatever the lane count, so no value of
``LANES`` comes near the estimate of 18,000 cells. ``LANES`` = 12 comes
nearest and is chosen. It leaves 24.8 of 29.375 cycles per decimated sample
in use, and one segment of 128 decimated samples takes about 3,170 cycles
against 3,760 available. It also leaves the most room under the partition's
ceiling of 36,000 cells, which layout eats into by 15 to 20% (repair buffers,
clock tree, hold buffers on the SRAM inputs). The RTL default and the plan
were changed from 16 to 12 after these runs.

Where the partition's cells are
-------------------------------

At ``LANES`` = 16, with the hierarchy kept for the count (29,549 cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - rotate and accumulate
     - 11,825
   * - of which the complex multiplier
     - 7,028
   * - lag lanes (16)
     - 6,229
   * - mixer with its sine table
     - 5,292
   * - CIC decimator
     - 1,979
   * - correlator control
     - 1,678
   * - descriptor queue
     - 1,176
   * - BIST compare, configuration, NCO, ports
     - 1,370

The cell area of 486,000 um2 at 12 lanes is well above the plan's 306,000 um2,
so the partition core at 52% is about 1,750,000 um2 rather than 1,410,000 um2.

Top
===

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, with the two magnitude SRAMs
     - 26,353
   * - logic
     - 25,025
   * - registers
     - 7,273
   * - buffers
     - 1,324
   * - cell area (um2)
     - 527,356
   * - slack (ns)
     - 0.05

With its function complete, the top is about twice its estimate of 12,000
cells and over its locked ceiling of 24,000 cells before layout adds anything.
With the hierarchy kept for the count (26,093 cells), the cells lie in the four
magnitude units (8,323), the peak search (4,400), the Doppler phase generator
with four sine tables (3,462), the registers, AXI slave, bridge and memory test
controller (3,403), the report stream with its four peak lists of eight entries
(2,873, of them 1,448 flops), the partition port registers (1,472), the
magnitude store (1,169) and the time base (675). The size check will fail on
the top until its logic is reduced.

Partition port budgets
======================

The top drives every partition input from a flop beside the partition and
captures every output in a flop beside it, and the partition registers every
input at its pins and drives every output from a flop. A path across the
boundary is therefore a flop, a wire to the pin, a wire to a flop, within one
8.51 ns cycle less 0.256 ns of uncertainty. Each side gets half of the period:
4.255 ns of input and output delay at the partition's ports in ``func`` and
``mbist``, and 20 ns in ``shift``. The partition's ``rst_n`` comes from the
top's reset flop and is budgeted like any other input. Both halves are far
longer than such a path needs, so the split costs neither level.

Timing
======

The estimates above meet 8.51 ns at both levels. Timed with ideal clocks and
wires by fan-out, before any repair, the worst partition path at 12 lanes is
-0.89 ns (the mixer's product sums) and the worst top path -0.73 ns (a
magnitude unit). The unbuffered reset nets (880 loads in the partition, 920 at
the top) show recovery and setup misses of up to 7.9 ns, which the layout's
buffer tree removes. Both SDCs pass the early sign-off checks (sdc,
constrained, exceptions) in all three modes, the top with the partition's
timing views. In ``shift`` the AXI clock divider's gate is open and
``axi_clk_out`` carries ``clk`` itself, so it is a forwarded clock in that mode
too. Timed as data, its falling edge could never meet the 20 ns output budget.

Equivalence
===========

At 12 lanes the partition's synthesis netlist, its placed netlist with scan
flops and its routed netlist were proved equal to the RTL with ``scan_en`` held
low. The proof accepts any value where the RTL yields x. The RTL reads the lane
sums at a lane index that only states never reached from reset can hold (12 to
15), past the end of the vector, and with x taken strictly the check finds no
answer. Keeping that index in range in the RTL would let the strict check
stand. The top's check ends without an answer. ``fresh`` in the time base is
reset to 1 asynchronously, the kit has no usable flop with an asynchronous set,
and so the flop stores its complement, which the check cannot pair with the
RTL's register under its rule against new pulses on clears. With that rule off
the top is proved equal, so only the rule is open. Resetting the flag to 0,
with its sense inverted in the RTL, removes the cause.

Not checked
===========

The lane trials were not simulated, so the RTL at 12 lanes still has to pass
the testbench, the throughput run among it. The early checks judge the
constraints and not slack, so no slack was taken beyond the synthesis
estimate, none across the partition boundary and none at the fast corner.
