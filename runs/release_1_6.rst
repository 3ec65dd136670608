Release 1.6
===========

``make signoff`` was run on a clean clone of commit ca1ff49, with the locked
limits beside it and nothing in the environment but ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``.
From the committed files it built and signed off the base, the metal
revision, the double-hit revision, the 125 MHz grade and the paired-lane
derivative as in release 1.5, made the dead-time revision on the metal
revision's routed layout by its mended change stages, and after the six
built the shallow-FIFO derivative from synthesis with both macros to GDS in
its own outline, with its clock report, floorplan check and views with
their read-back, ``signoff run signoff/tdc_top_fifo64.toml``, the scan,
latency, four-state, engine and engine-at-the-ports checks on its routed
layout and RTL, the gating check, the equivalence of its routed netlist
with its patched RTL, its testbench and the base's left-out runs on the
RTL and both netlists, and the power and drop at the full hit rate.
The run took 282 minutes on this machine, with a CI run of the same commit
sharing it for 34 of them, and exited with status 0.

The routed DEFs of the five builds of release 1.5 other than the dead-time
revision equal that release's byte for byte. The dead-time revision's
routed DEF, changed by its mended stage, equals the work tree's, and the
shallow-FIFO derivative's equals the work tree's layout that was signed off
before the run.

.. list-table::
   :header-rows: 1

   * - Build
     - Routed DEF (md5, first 12)
     - Release 1.5
   * - base
     - e328e3bc7d69
     - e328e3bc7d69
   * - metal revision
     - dfd18133a8f7
     - dfd18133a8f7
   * - dead-time revision
     - 7d4326ec2fa3
     - acf76599e98b
   * - double-hit revision
     - 8731800d6712
     - 8731800d6712
   * - 125 MHz grade
     - 67043777c68f
     - 67043777c68f
   * - paired-lane derivative
     - ddb0fe590c63
     - ddb0fe590c63
   * - shallow-FIFO derivative
     - 34aad020c499
     -

From the base::

   PASS  clocks       16 of 16 items passed, 1024 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 159 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

From the metal revision::

   PASS  frozen       5 of 5 items passed, 358 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the dead-time revision::

   PASS  frozen       7 of 7 items passed, 403 s
   PASS  clocks       16 of 16 items passed, 1205 s
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 69 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_deadtime (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the double-hit revision::

   PASS  frozen       4 of 4 items passed, 352 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 66 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_dh (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the 125 MHz grade::

   PASS  frozen       4 of 4 items passed, 310 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 144 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_fast (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the paired-lane derivative::

   PASS  frozen       2 of 2 items passed, 322 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 108 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_pair (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the shallow-FIFO derivative::

   PASS  frozen       2 of 2 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 975 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 145 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_fifo64 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

In each the one open item of ``goals`` is the die area: 5.219 mm2 against
at most 4.57 mm2 in the five builds of the base outline, 5.041 mm2 against
at most 4.41 mm2 in the paired-lane derivative and 4.542 mm2 against at
most 4.19 mm2 in the shallow-FIFO derivative. The power goals are met:
131.4, 131.4, 134.7, 136.0, 147.8, 126.2 and 133.2 mW against at most
140, 140, 140, 150, 160, 140 and 140 mW.

The dead-time revision's own clock report reads at most 142 ps at
tt_025C_1v80 and passes at every corner, where release 1.5 read 152 ps at
``groups[1]``'s table write gate; its change report, equivalence, testbench
on both netlists and the base's left-out runs (``deadtime-extra-bench``) on
the RTL and both netlists passed. Every own check passed on every build.
From the shallow-FIFO derivative's::

   scan-check: PASS, 16 chains over 1072 shift cycles, 24 macro clock pins clocked at all 1072 edges
   latency-check: PASS on RTL and build/fifo64/layout/final.def
   xprop-check: PASS
   engine-ports-check: PASS
   gate-check: PASS, 24 pins at or under their selected cycles in 8084 clk_core cycles
   Verdict: EQUIVALENT (exit 0)
   fifo64-bench: PASS          (RTL, synthesized and routed netlists)
   fifo64-extra-bench: PASS    (RTL, synthesized and routed netlists)
   full-rate-power: PASS on build/fifo64/layout/final.def

Its figures are those of the work-tree run in *Shallow-FIFO derivative*,
from the same routed DEF: 133.2 mW, setup +0.506 ns, hold +0.075 ns,
clock-pin slew 121 ps at tt_025C_1v80, port registers within 0.198 ns of
the mean arrival at ss_100C_1v60, IR drop 0.56% and 0.50%, coverage 98.9%
and 98.1%, 27 of 30 and 20 of 20 mutants, and at the full hit rate
214.0 mW with 1.09% and 0.98% of drop.

