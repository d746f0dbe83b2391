======================================
Release bars on the layouts of be9f5b7
======================================

``signoff run --release`` ran on both levels in a clean checkout of
``be9f5b7``, on the layouts that ``make signoff`` had built there (partition
run 5 and top run 5), with the die-area goals of the RTL freeze added to the
limits. Both runs went side by side, each with ``-j 7`` and its own ``--out``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - failed
   * - ``xcorr_part``
     - SIGNOFF PASS, 30 checks
     - 26 min
     - none; die area 1,970,380 um2 against at most 1,971,000
   * - ``xcorr_top``
     - SIGNOFF FAIL, 30 checks passed
     - 32 min
     - ``mutants``: 83.333% against at least 85%

From the top's report::

   FAIL  mutants      1 of 2 items passed, 1888 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL xcorr_top (not signed off): 30 passed; failed: mutants

At a release the fault bench (``[[extra_bench]]``) does not count, so the
memory-test clear mutant (``xcorr_mbist.sv``, ``bist_clear`` inverted), which
only that bench caught, survives. The other four survivors of the ``all`` draw
are those listed in the testbench notes: the magnitude queue-full test, one
partition's ring guard, the bridge's reset warning in the take and the
ingress mark flop's reset. The ``control`` draw's survivor is the magnitude
unit's ``guard[1]``.

The top's other figures at this run: setup slack +0.068 ns, hold slack
+0.050 ns, power 111.8 mW, die area 11,604,394 um2 against at most
11,605,000. The kit's extra DRC rules are left out at a release of over
10,000 cells, so this run did not run them either.
