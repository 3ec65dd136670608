Release 1.2
===========

``make signoff`` was run on a clean clone of commit 0f24ed5, with the locked
limits beside it and nothing in the environment but ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``.
From the committed files it synthesized the base with its macro port gates,
laid it out to GDS with its spare cells, ran its clock report, floorplan,
scan, four-state and latency checks, built and read back its views, and ran
``signoff run signoff/tdc_top.toml``. It then mapped the metal revision's
change onto the spares of that layout, routed the changed nets, built its
GDS, synthesized the patched RTL as the reference and ran ``signoff run
signoff/tdc_top_eco.toml``, then the compare script, equivalence with the
patched RTL, the clock report, views and read-back, the testbench and the
scan, latency and four-state checks on it. Last it patched, synthesized and
laid out the double-hit revision in the base outline, with its own checks
and views, ran ``signoff run signoff/tdc_top_dh.toml``, and the revision's
directed cases, testbench and latency check. The run took 86 minutes
on this machine, with a CI run on a clean clone sharing it for 11 of them,
and exited 0.

From the base::

   PASS  faults       11 of 11 items passed, 113 s
   PASS  record       19 of 19 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

From the metal revision::

   PASS  frozen       5 of 5 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 469 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
           note: nets_rerouted = 107, with no bound
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

and from its compare script::

   components: unchanged
   specialnets: unchanged
   nets rerouted: 107, changed by the edit: 107, held nets released: 0
   spare gates used: 37
   longest new net: eco_calibrated_n_4 1393.8 um
   electrical violations: 0 in the base, 0 added
   eco-compare: PASS

From the double-hit revision::

   PASS  frozen       4 of 4 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 481 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   PASS  faults       1 of 1 items passed, 54 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_dh (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

The power goal is an item of ``goals`` in each: 131.4, 131.4 and 136.0 mW
against at most 140, 140 and 150 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Metal revision
     - Double-hit revision
   * - power on the workload, tt_025C_1v80
     - 131.4 mW (191.1 in 1.1)
     - 131.4 mW (191.1 in 1.1)
     - 136.0 mW (201.8 in 1.1)
   * - setup at ss_100C_1v60
     - +0.730 ns
     - +0.730 ns
     - +0.764 ns
   * - hold at ff_n40C_1v95
     - +0.099 ns
     - +0.099 ns
     - +0.122 ns
   * - clock-pin slew at tt_025C_1v80, registers
     - 136 ps
     - 136 ps
     - 130 ps
   * - clock-pin slew at tt_025C_1v80, gates and macros included
     - 137 ps
     - 137 ps
     - 137 ps
   * - port registers round the mean arrival
     - 0.248 ns
     - 0.249 ns
     - 0.276 ns
   * - clk_core insertion, mean of the port registers at ss, tt, ff
     - 4.443, 2.493, 1.661 ns
     - 4.445, 2.495, 1.662 ns
     - 4.488, 2.501, 1.653 ns
   * - worst macro gate enable at ss
     - 2.384 ns
     - 2.382 ns
     - 1.936 ns
   * - IR drop, VDD and VSS
     - 0.40%, 0.37%
     - 0.40%, 0.37%
     - 0.43%, 0.39%
   * - cells added, removed, moved against the base
     -
     - 0, 0, 0
     -
   * - nets rerouted against the base
     -
     - 107
     -
   * - synthesized cells
     - 40,212
     - 40,485 (patched RTL, the reference)
     - 45,511
   * - line and branch coverage
     - 99.2%, 98.8%
     - 99.2%, 98.8%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - latency, snapshot pin to FIFO write
     - 9 cycles
     - 9 cycles
     - 9 and 10 cycles (both words)
   * - die area
     - 5.219 mm2
     - 5.219 mm2
     - 5.219 mm2

The insertion means are the sign-off clock check's means over the port
registers, the gate and macro slews and enable slacks come from the clock
report, the latency from the latency checks, the metal revision's change
figures from the sign-off's frozen check and the compare script, and the
rest from the sign-off reports. The routed DEFs of the base, the metal
revision and the double-hit revision of this run are byte for byte those of
the work-tree runs that recorded the figures.

CI
--

``.ci/run`` on a clean clone of commit 0f24ed5, beside this run, failed at
the trial-route gate: the trial global route of release 1.2 reads -0.041 ns
of setup with ideal clocks, on a lane 10 encoder path, which the work tree's
stale stage had hidden. The row was added to the pending list with its
cause, and ``.ci/run`` on a clean clone of 872851b passed in 10 minutes 41
seconds, also beside this run.

Not checked
-----------

The SRAM is a black box in DRC and LVS, and its typical Liberty serves every
corner, so the timing, power and IR figures are estimates. The power figure
is the workload's average, in which no channel calibrates and the table's
ports stay closed. Gate simulation runs without cell delays, power leaves
glitches out, and equivalence is proved with ``scan_en`` low and the scan
outputs left out. The scan chains and the macro clocks in shift are checked
by the project's own shift simulation, not by the sign-off command. No drawn
mutant fell on a macro gate's enable alone. The latency and four-state
checks of the metal revision simulate its routed netlist and the base's RTL.
