===============================
Third whole sign-off of the top
===============================

``make signoff RECORD=1`` in a clean checkout of commit ``8d6d4dd`` rebuilt both
levels and, after the partition's passing fourth run, ran the whole
``signoff run signoff/xcorr_top.toml -j 8 --record`` in all three modes. It took
21 minutes. This was the first whole run of the top with its DRC, testbench,
coverage, mutants and netlist simulation, and the first in which each partition
drew the power of its own run.

Verdict: SIGNOFF FAIL, 29 checks passed and ``ir`` failed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 904 s
           fail drop/VDD: 2.5344 % (at most 1.1), 27.4 mV at u_part1 (1808.8, 1451.52)
           fail drop/VSS: 3.8956 % (at most 1.1), 42.1 mV at u_part0 (580.32, 1451.37)
           note: each xcorr_part counts with the 20.92 mW of its own run

The earlier runs passed ``ir`` only because they counted no power inside the
partitions (28 mW in all, against 111 mW here). The drop map showed the whole
partition area within 1 mV of the worst point, so the loss sat in one place.
The VSS ring lay 2 um outside the core, inside the partitions' 10 um halos, and
the grid cut its TopMetal1 sides above the strip. The TopMetal2 straps over the
partitions then ended at the outermost partition pins, and only one 6 um
TopMetal1 strap (VSS, x = 3570 um) reached the north ring. It carried 35 mA. No
other channel strap reached the north ring, and the north VSS tap at x = 796 um
and the north VDD tap at x = 2387 um delivered no current.

The fix (commit ``5af1eb5``) moves the ring 20 um out from the core, which grows
the die margin to 60.48 um, and sets the TopMetal1 pitch to a fifteenth of the
partition pitch, so that a VDD and VSS pair runs up the middle of every channel
from ring to ring. The straps are 5 um wide, because the grid stops wider ones
short of the north ring next to the halos. The TopMetal2 straps are 16 um wide
(were 8). The fourth run passes.
