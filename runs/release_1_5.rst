Release 1.5
===========

``make signoff`` was run on a clean clone of commit 7cde8d8, with the locked
limits beside it and nothing in the environment but ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``.
From the committed files it built and signed off the base, the metal
revision, the double-hit revision, the 125 MHz grade and the paired-lane
derivative as in release 1.4, with the testbench of release 1.5, and after
the metal revision it made the dead-time revision on the metal revision's
routed layout by its change stages (units, change and routing, repair on
extracted wires), ran its final stage to GDS, its clock report, floorplan
check and views with their read-back, ``signoff run
signoff/tdc_top_deadtime.toml``, its own report of the change, the
equivalence of its routed netlist with its patched RTL, its testbench on the
synthesized and the routed netlist, and the scan, latency, four-state,
engine, engine-at-the-ports and gating checks. The run took 197 minutes
on this machine, with a CI run on a clean clone of the same commit sharing
it for 27 of them, and exited with status 2 on the one own check below.

The routed DEFs of the five builds of release 1.4 equal that release's byte
for byte. The dead-time revision's routed DEF equals the work tree's and
the CI run's.

.. list-table::
   :header-rows: 1

   * - Build
     - Routed DEF (md5, first 12)
     - Release 1.4
   * - base
     - e328e3bc7d69
     - e328e3bc7d69
   * - metal revision
     - dfd18133a8f7
     - dfd18133a8f7
   * - dead-time revision
     - acf76599e98b
     -
   * - double-hit revision
     - 8731800d6712
     - 8731800d6712
   * - 125 MHz grade
     - 67043777c68f
     - 67043777c68f
   * - paired-lane derivative
     - ddb0fe590c63
     - ddb0fe590c63

From the base::

   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 140 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

From the metal revision::

   PASS  frozen       5 of 5 items passed, 280 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the dead-time revision::

   PASS  frozen       7 of 7 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 629 s
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 72 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_deadtime (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the double-hit revision::

   PASS  frozen       4 of 4 items passed, 280 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 79 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_dh (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the 125 MHz grade::

   PASS  frozen       4 of 4 items passed, 302 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 104 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_fast (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the paired-lane derivative::

   PASS  frozen       2 of 2 items passed, 288 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 91 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_pair (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

In each the one open item of ``goals`` is the die area, 5.219 mm2 against at
most 4.6 mm2 in the five builds of the base outline and 5.041 mm2 against
at most 4.43 mm2 in the derivative. The power goals are met: 131.4, 131.4,
134.6, 136.0, 147.8 and 126.2 mW against at most 140, 140, 140, 150, 160 and
140 mW.

One own check failed: the dead-time revision's clock report reads 152 ps at
the clock pin of ``groups[1]``'s table write gate against 150 ps at
tt_025C_1v80 (listed in tb/pending), where sign-off's clock check passes with
every clock pin at or under 140 ps. ``make signoff`` therefore exited with status 2.
Every other own check passed on every build::

   FAIL clock report: func typ clk_core: 1 clock pins over 0.150 ns
   eco change: PASS
   Verdict: EQUIVALENT (exit 0)
   deadtime-bench: PASS        (synthesized netlist)
   deadtime-bench: PASS        (routed netlist)
   gate-check: PASS, 24 pins at or under their selected cycles in 9104 clk_core cycles

Figures of the dead-time revision
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision
     - Dead-time revision
   * - power on the workload, tt_025C_1v80
     - 131.4 mW
     - 134.6 mW (macros 69.9, clock 22.6, registers 29.4, logic 12.7)
   * - setup at ss_100C_1v60
     - +0.730 ns
     - +0.335 ns
   * - hold at ff_n40C_1v95
     - +0.099 ns
     - +0.107 ns
   * - clock-pin slew at tt_025C_1v80
     - 136 ps
     - 140 ps (own clock report: 152 ps at one gate)
   * - port registers round the mean arrival
     - 0.249 ns
     - 0.245 ns
   * - clk_core insertion at ss, tt, ff
     - 4.45, 2.50, 1.66 ns
     - 4.51, 2.53, 1.68 ns
   * - IR drop, VDD and VSS, workload
     - 0.40%, 0.37%
     - 0.41%, 0.38%
   * - cells added, removed, moved (sign-off)
     - 0, 0, 0
     - 2,287 (and 18 diodes), 0, 0
   * - nets rerouted (sign-off)
     - 107
     - 5,801 (3,549 start nets and 2,286 new ones by the own report)
   * - synthesized cells of the patched RTL, registers
     - 40,485, 12,353
     - 42,614, 12,777
   * - line and branch coverage
     - 99.2%, 98.8%
     - 99.2%, 98.5%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20 (28 of 30 with the bench of 1208314)
   * - latency, snapshot pin to FIFO write
     - 9 cycles
     - 9 cycles
   * - readout and group words per cycle at d = 0
     - 2.000, 1.000
     - 2.000, 1.000
   * - afterpulse bias, d = 2, one hit in five at 2.5 periods
     -
     - -0.047 T
   * - die area, utilization
     - 5.219 mm2, 33.9%
     - 5.219 mm2, 33.9%

The release run's draw left three mutants of the dead-time revision alive:
the base's two and ``NO_EDGE_COUNT``'s bit 10 stuck at 0. The bench's new
clears of a channel's other counters, which catch the clear of
``DEAD_COUNT`` taken by other writes, had come before the counters were read,
so counts of 1,024 and more went unchecked. Commit 1208314 reads them first,
and ``signoff run signoff/tdc_top_deadtime.toml --only
lock,design,bench,coverage,mutants`` then catches 28 of 30 and all 20
control mutants, the two survivors being the base's.

Mutants of the other builds (all, control) against release 1.4: the base,
metal and double-hit revisions 28 of 30 and 20 of 20 as before, the grade
28 of 30 and 20 of 20 (28 of 30, 19 of 20 before) and the derivative 28 of 30 and 20 of 20 (28 of 30, 18
of 20 before). The engine mutants of release 1.4 are now caught by
``+test=calibrate``.

CI
--

``.ci/run`` on a clean clone of commit 7cde8d8 passed in 26 minutes 30
seconds beside this run, within the 30-minute aim, now with the dead-time
revision's bench, unit synthesis, change and repair stages, change report,
equivalence, sign-off bench and early sign-off of the changed layout. Its
routed DEF of the revision equals the work tree's and this run's. At commit
41b8a73, with the mended bench, it passed in 30 minutes 46 seconds beside
the last hour of this run, 46 seconds over the aim while the two shared the
machine.
