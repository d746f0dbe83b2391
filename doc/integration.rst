=================
Integration notes
=================

``xcorr_top`` is delivered as a hard block with its GDS, abstract LEF, Liberty
views for the slow, typical and fast corners, the final netlist, the extracted
parasitics and the constraints of its three modes, which ``make handoff``
gathers in ``build/handoff``. The constraints take the mode from the timer's
``MODE`` variable (``func``, ``shift`` or ``mbist``). This page lists what the
chip around it must provide. Port timing and register behaviour are specified
in the interface document.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - chip clock, south edge, middle
     - 8.51 ns in ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``axi_clk_out``
     - generated inside the block, east edge
     - 17.02 ns

The AXI4-Lite master must be clocked by ``axi_clk_out``. The block's AXI
budgets (6.8 ns each way) are taken at that pin, so the master's own clock
insertion from the pin counts against them. A master on its own divide-by-two
of ``clk`` would be in the opposite phase after about half of all resets.

Resets
======

Both resets are active low and may be asserted and released at any time with
respect to ``clk``. Each must be held low for at least 8 ``clk`` cycles, and
both must be applied together at power-up, because every flop powers up at
random and the clock divider is cleared only while both are asserted. A reset
of one domain alone afterwards is safe in mid-traffic. ``clk`` must run during
reset: both resets take effect three ``clk`` edges after they fall.

Power
=====

Supplies enter on TopMetal2 at six taps per rail, three on the north edge and
three on the south, where the chip's TopMetal2 straps are to land. The block's
drop limit of 1.1% at the top and 0.5% in the partitions assumes those taps.
Each tap is a 10 um square on the block's supply ring, at a sixth, a half and
five sixths of the die width. The die is 4,834.56 x 2,400.30 um, and the taps
stand at these centres:

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, y
     - south edge, y
     - x of the three taps
   * - VDD
     - 2,380.82 um
     - 19.48 um
     - 806, 2,417 and 4,029 um
   * - VSS
     - 2,364.82 um
     - 35.48 um
     - 806, 2,417 and 4,029 um

``VDDARRAY!`` of the SRAMs is joined to VDD inside the block.

Test
====

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - use
   * - scan shift
     - ``test_mode`` 1, ``scan_en`` 1, eight chains ``scan_in[k]`` to
       ``scan_out[k]``
     - every flop is a scan flop; clock gates pass ``clk`` and the reset
       synchronizers are bypassed, so ``rst_n`` controls every reset
   * - scan capture
     - ``test_mode`` 1, ``scan_en`` 0
     - one capture clock on ``clk``
   * - memory test
     - ``mbist_en`` 1 while ``rst_n`` is released, ``mbist_done`` and
       ``mbist_fail``
     - March C- on all 18 SRAMs at once in about 5,140 cycles; ``MBIST_FAIL``
       tells which macro failed

Top-level chain *k* runs through the top's own segment *k* and then chain *k* of
``u_part0`` to ``u_part3``. The scan ports are not timed in ``func`` beyond 50%
of the period each way.

Known limitations
=================

The design is not signed off; the open items and their figures are in
``signoff/pending`` and the run records. Figures that rest on the SRAMs'
abstract views are estimates.
