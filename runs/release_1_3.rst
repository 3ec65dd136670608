Release 1.3
===========

``make signoff`` was run on a clean clone of commit 4a2092c, with the locked
limits beside it and nothing in the environment but ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``.
From the committed files it built and signed off the base, the metal
revision and the double-hit revision as in release 1.2, each now with the
gating check, and then synthesized the 125 MHz grade from its patched copy
of the RTL against its own SDC, laid it out in the base outline to GDS with
its repair stage on the routed layout, ran its floorplan check and clock
report, built and read back its views, ran ``signoff run
signoff/tdc_top_fast.toml``, and the scan, latency, four-state and gating
checks and the equivalence of its routed netlist with its RTL. The run took
119 minutes on this machine, with a CI run on a clean clone of the same
commit sharing it for 18 of them, and exited 0.

The routed DEFs of the base, the metal revision and the double-hit revision
equal those of the release run of 1.2 byte for byte, and so do their
figures. The grade's routed DEF equals the work tree's.

From the base::

   PASS  faults       12 of 12 items passed, 115 s
   PASS  record       19 of 19 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

From the metal revision::

   PASS  frozen       5 of 5 items passed, 245 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 11 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   eco-compare: PASS

From the double-hit revision::

   PASS  frozen       4 of 4 items passed, 255 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 58 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_dh (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

From the 125 MHz grade::

   PASS  slack        45 of 45 items passed, 115 s
   PASS  frozen       4 of 4 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 390 s
   PASS  clocks       16 of 16 items passed, 778 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 92 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_fast (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

In each the one open item of ``goals`` is the die area, 5.219 mm2 against at
most 4.6 mm2. The power goals are items of ``goals`` too: 131.4, 131.4,
136.0 and 147.8 mW against at most 140, 140, 150 and 160 mW. The
gating check passed on all four builds, every pin with exactly as many
edges as selected cycles (8,734 cycles in the base and the metal revision,
8,964 in the double-hit revision, 8,833 in the grade at 8.0 ns).

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz grade
   * - power on the workload at 8.0 ns, tt_025C_1v80
     - 147.8 mW
   * - setup at ss_100C_1v60, 8.0 ns
     - +0.147 ns
   * - hold at ff_n40C_1v95
     - +0.109 ns
   * - clock-pin slew at tt_025C_1v80, gates and macros included
     - 126 ps
   * - port registers round the mean arrival
     - 0.209 ns
   * - clk_core insertion, mean of the port registers at ss, tt, ff
     - 4.372, 2.449, 1.629 ns
   * - worst macro gate enable at ss
     - 0.745 ns
   * - IR drop, VDD and VSS
     - 0.48%, 0.43%
   * - synthesized cells, hold buffers
     - 41,000, 1,352
   * - line and branch coverage
     - 99.2%, 98.8%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
   * - latency, snapshot pin to FIFO write
     - 9 cycles
   * - die area
     - 5.219 mm2

The other builds' figures are those of *Release 1.2*. The insertion means
are the sign-off clock check's, the gate enable comes from the clock report,
the latency from the latency check and the rest from the sign-off reports.

After the run
-------------

The engine check (``make engine-check``) was added after this run, for the
control mutant that survives the grade's draw (*Own checks of tdc_top* in
tests/). It was run in the work tree on the same RTL, the base's ``rtl/``
and the grade's patched copy, and passed on both; its bad input fails it,
also as a fault planted by the sign-off command in the base and the grade
configurations. This release run did not run it.

CI
--

``.ci/run`` on a clean clone of commit 4a2092c passed in 17 minutes 31
seconds beside this run: the benches of all builds, the base's flow to the
routed layout with its checks and gate, the double-hit revision's checks,
the metal revision's routing and equivalence, and the grade's flow to the
routed layout, its equivalence, its bench at 8.0 ns and its early sign-off.

Not checked
-----------

The SRAM is a black box in DRC and LVS, and its typical Liberty serves every
corner, so the timing, power and IR figures are estimates. The power figure
is the workload's average, in which no channel calibrates and the table's
ports stay closed. Gate simulation runs without cell delays, power leaves
glitches out, and equivalence is proved with ``scan_en`` low and the scan
outputs left out. The scan chains and the macro clocks in shift are checked
by the project's own shift simulation, not by the sign-off command. The
gating check runs on the RTL of each build, not on its netlists. One control
mutant survives the locked testbench in the grade's draw; its effect at the
pins was neither proved nor shown.
