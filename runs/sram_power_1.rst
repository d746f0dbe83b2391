==========================================
SRAM power at one access energy an access
==========================================

Every power and drop figure of the project takes the SRAMs' internal power
from their Liberty. The clock pin's energy there depends on ``A_MEN``,
``A_WEN`` and ``A_REN``, and the timer weighs each state by the product of the
pins' probabilities as if they were independent. The record "Survey of release
1.1 for area and power", in its section "Findings and targets", put that about
3 mW a partition below one energy for each access. This run gives the supply
checks' static drop again with each SRAM at one access energy for every
access, beside the figures with the Liberty's model. The method is in "Extra
checks", section "SRAM access energy".

The inputs are the final databases of the record "Release 1.2, first full
pass", the ones that both whole sign-off runs of that record judged, and the
sign-off figures below are those of these runs. The checks read that pass's
build (``SUPPLY_BUILD``) and wrote into a build of their own::

  make supply-sram SUPPLY_BUILD=<first-pass build> CHECKS=build/checks
  make supply-sram-fault SUPPLY_BUILD=<first-pass build> CHECKS=build/checks
  make drop-levels-sram DROP_LIMIT_PCT=0.8 SUPPLY_BUILD=<first-pass build> CHECKS=build/checks
  make em SUPPLY_BUILD=<first-pass build> CHECKS=build/checks

The flat run with the Liberty's model gives 0.815% and 0.746%, the figures of
the first full pass, so the layouts and the activity are the same. A first
run of ``supply-sram`` stopped at ``drop-levels-sram``, where the shell read
the figures' label as an empty variable, and the fix in ``supply.mk`` came
before every run below.

Accesses
========

The accesses are counted in the workload's streaming window of the netlist run
(111,752.6 to 241,145.8 ns, 15,186 rising edges at every macro) from the same
dump that the power step reads. The four copies of the partition count the
same, and no macro saw a read and a write in one cycle or an enable without
either. The netlists hold four SRAMs in each partition and two at the top.

.. list-table::
   :header-rows: 1

   * - macro, each copy
     - master
     - reads
     - writes
     - accesses a us
     - Liberty model, mW
     - one energy an access, mW
   * - ``g_acc[0].u_acc.u_macro``
     - 512x64
     - 1,536
     - 2,048
     - 27.70
     - 0.442
     - 1.715
   * - ``g_acc[1].u_acc.u_macro``
     - 512x64
     - 1,536
     - 2,048
     - 27.70
     - 0.442
     - 1.715
   * - ``u_ring.u_macro``
     - 512x32
     - 12,323
     - 517
     - 99.23
     - 2.428
     - 2.919
   * - ``u_template.u_macro``
     - 512x16
     - 712
     - 0
     - 5.50
     - 0.007
     - 0.088
   * - ``u_mag_store.g_sram[N].u_sram.u_macro`` (top, two)
     - 512x32
     - 512
     - 512
     - 7.91
     - 0.024
     - 0.255

The powers are at the slow corner (1.08 V, 125 C), where the drop is judged.
The memory test was counted the same way through the BIST ports, 2,560 writes
and 2,560 reads at every macro, which is March C- on 512 words.

Energies
========

Each access takes the rise energy of ``A_CLK`` in the kit's Liberty
(``libs.ref/sg13g2_sram/lib``, the files that the flow reads) for its state,
and the macro's leakage is added. The kit's datasheet gives one "Total
Typical Power" a cycle, which equals the Liberty's state with both read and
write enabled, and the same leakage.

.. list-table::
   :header-rows: 1

   * - master
     - read, pJ
     - write, pJ
     - datasheet, pJ a cycle
     - leakage, uW
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 15.81
     - 19.43
     - 20.39
     - 0.653
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 29.17
     - 35.05
     - 37.39
     - 1.307
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 55.88
     - 66.28
     - 71.40
     - 2.613

At the fast corner, which the SRAMs' Liberty gives at -55 C, the 512x64 macro
takes 87.03 and 104.64 pJ.

Power
=====

At the workload and the slow corner, from the supply checks' own power step:

.. list-table::
   :header-rows: 1

   * - figure
     - Liberty model, mW
     - one energy an access, mW
   * - SRAMs of one partition
     - 3.319
     - 6.437
   * - partition, its worst copy
     - 16.85
     - 19.97
   * - top's own cells
     - 7.70
     - 8.16
   * - top with the four partitions
     - 74.04
     - 86.97
   * - all 18 SRAMs
     - 13.33
     - 26.26
   * - all 18 SRAMs, memory test at the fast corner
     - 123.97
     - 137.81

With the datasheet's figure for every access the 18 SRAMs would draw 31.74 mW
at the workload. Sign-off's power of the same layouts is 19.59 mW in the
partition and 87.70 mW at the top, with the same SRAM figures as the Liberty
model here (3.319 mW a partition). Its other cells draw about 20% more than
the power step of the supply checks gives them, which is why its drop at the
top is higher. The cause was not looked into.

Drop
====

.. list-table::
   :header-rows: 1

   * - level, rail
     - limit
     - Liberty model
     - one energy an access
     - sign-off, Liberty model
   * - partition, VDD
     - 0.5%
     - 0.054%
     - 0.054%
     - 0.029%
   * - partition, VSS
     - 0.5%
     - 0.086%
     - 0.086%
     - 0.045%
   * - top, VDD
     - 1.1%
     - 0.743%
     - 0.879%
     - 0.949%
   * - top, VSS
     - 1.1%
     - 0.653%
     - 0.773%
     - 0.804%
   * - flat, VDD
     - 1.6%
     - 0.815%
     - 0.951%
     - not measured
   * - flat, VSS
     - 1.6%
     - 0.746%
     - 0.866%
     - not measured

Every figure of the supply checks passes both ways. The partition's worst
drop lies at cells away from the macros and does not move. At the
worst SRAM pin (``u_ring.u_macro``) it rises from 0.129 to 0.155 mV on VDD.
The drop rises by 18% at the top, where the worst point stays at ``u_part1``,
and by 16% to 17% flat.

Current, judged at the peak corner (fast) over the workload and the memory
test, against 48% of the DC limit:

.. list-table::
   :header-rows: 1

   * - level
     - Liberty model
     - one energy an access
   * - partition (``em``, ``em-sram``)
     - 9.3%
     - 9.3%
   * - top (``em``, ``em-sram``)
     - 21.5%
     - 23.4%
   * - flat
     - 22.7%
     - 24.7%

The memory test still binds at every level. The worst piece at the top and
flat is a 5 um VSS TopMetal1 strap below the north ring, which carries
17.0 mA in the flat grid with the Liberty model and 18.5 mA with one energy an
access, against a limit of 75 mA.

Sign-off's top figure rests on the Liberty model, and its check cannot take
other SRAM power. Raised by the 18% that the top's own run shows, its 0.949%
becomes about 1.12%, or about 1.09% in proportion to the power (87.70 to
100.63 mW). Both are estimates, and both are at or over the top's share of
1.1%, while the sum over the levels (about 1.17%) and the flat figure stay
under 1.6%.

.. code-block:: text

   FIGURE drop_xcorr_top_VDD_pct 0.743
   FIGURE drop_xcorr_top_sram_VDD_pct 0.879
   FIGURE flat_VDD_drop_pct 0.815
   FIGURE flat_sram_VDD_drop_pct 0.951
   FIGURE supply_sram_xcorr_part_mw 19.97
   FIGURE supply_sram_xcorr_top_mw 86.97

Failing on a bad input
======================

``make supply-sram-fault`` gives every SRAM three times its current an access
and runs the top's drop. It missed on both rails, as it must::

  FIGURE drop_xcorr_top_VDD_pct 1.437
  MISS VDD drops 1.437%, over 1.1%
  FIGURE drop_xcorr_top_VSS_pct 1.263
  MISS VSS drops 1.263%, over 1.1%

``make drop-levels-sram DROP_LIMIT_PCT=0.8`` tightened the bar on the command
line. The partition passed, the top printed ``MISS VDD drops 0.879%, over
0.8%`` and make stopped with an error.

Run times
=========

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - activity, RTL and netlist runs of the workload and the memory test
     - 8 minutes
   * - power of every cell at three corners
     - 2.5 minutes
   * - accesses counted in both dumps and the power files written again
     - 85 s
   * - each level's drop, both levels
     - 5 to 10 s
   * - each flat run
     - 55 to 80 s
   * - ``supply-sram`` with the activity and power made again, in all
     - 870 s
   * - ``supply-sram-fault``, ``em``, the tightened bar
     - 84 s, 24 s, 10 s

Not checked
===========

* Sign-off's own drop with the new SRAM power. Its figure above is an estimate.
* The internal energy of the SRAMs' other pins (address, data, mask), which the
  Liberty model holds and the new figure leaves out. It is 0.0003 to 0.09 pJ a
  toggle, against 16 to 66 pJ an access.
* The first edge of the window, which falls at the start of the dump and is not
  counted (15,186 of 15,187 edges).
* Glitch power, and the metal resistance at each corner, as in the other
  supply checks.
