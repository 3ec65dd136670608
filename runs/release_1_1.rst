Release 1.1
===========

``make signoff`` was run on a clean clone of commit bc6bae1, with the locked
limits beside it and nothing in the environment but ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``.
From the committed files it synthesized the base, laid it out to GDS with its
spare cells, ran its clock report, floorplan, scan, four-state and latency
checks, built and read back its views, and ran ``signoff run
signoff/tdc_top.toml``. It then mapped the metal revision's change onto the
spares of that layout, routed the changed nets, built its GDS, synthesized
the patched RTL as the reference and ran ``signoff run
signoff/tdc_top_eco.toml``, then the compare script, equivalence with the
patched RTL, the clock report, views and read-back, the testbench and the
scan, latency and four-state checks on it. Last it patched, synthesized and
laid out the double-hit revision in the base outline, with its own checks
and views, ran ``signoff run signoff/tdc_top_dh.toml``, and the revision's
directed cases, testbench and latency check. The run took 87 minutes on this machine and exited 0.

From the base::

   PASS  faults       9 of 9 items passed, 109 s
   PASS  record       19 of 19 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

From the metal revision::

   PASS  frozen       5 of 5 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 443 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
           note: nets_rerouted = 107, with no bound
   PASS  faults       1 of 1 items passed, 10 s
   SIGNOFF OPEN tdc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

and from its compare script::

   components: unchanged
   specialnets: unchanged
   nets rerouted: 107, changed by the edit: 107, held nets released: 0
   spare gates used: 39
   longest new net: eco_calibrated_n_6 1304.6 um
   electrical violations: 0 in the base, 0 added
   eco-compare: PASS

From the double-hit revision::

   PASS  frozen       4 of 4 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 537 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   PASS  faults       1 of 1 items passed, 53 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tdc_top_dh (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Metal revision
     - Double-hit revision
   * - setup at ss_100C_1v60
     - +0.753 ns
     - +0.752 ns
     - +0.216 ns
   * - hold at ff_n40C_1v95
     - +0.118 ns
     - +0.118 ns
     - +0.120 ns
   * - clock-pin slew at tt_025C_1v80
     - 138 ps
     - 138 ps
     - 140 ps
   * - port registers round the mean arrival
     - 0.116 ns
     - 0.116 ns
     - 0.230 ns
   * - clk_core insertion, mean at ss, tt, ff
     - 4.409, 2.466, 1.632 ns
     - 4.411, 2.467, 1.632 ns
     - 4.901, 2.712, 1.775 ns
   * - IR drop, VDD and VSS
     - 0.53%, 0.52%
     - 0.53%, 0.52%
     - 0.58%, 0.53%
   * - power on the workload
     - 191.1 mW
     - 191.1 mW
     - 201.8 mW
   * - cells added, removed, moved against the base
     -
     - 0, 0, 0
     -
   * - nets rerouted against the base
     -
     - 107
     -
   * - synthesized cells
     - 40,228
     - 40,141 (patched RTL, the reference)
     - 45,523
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

The insertion means come from the clock report, the latency from the latency
checks, the metal revision's change figures from the sign-off's frozen check
and the compare script, and the rest from the sign-off reports. The routed
base DEF and the metal revision's DEF of this run are byte for byte those of
the work-tree runs and of a CI run on a clean clone.

Not checked
-----------

The SRAM is a black box in DRC and LVS, and its typical Liberty serves every
corner, so the timing, power and IR figures are estimates. Gate simulation
runs without cell delays, power leaves glitches out, and equivalence is
proved with ``scan_en`` low and the scan outputs left out. The scan chains
are checked by the project's own shift simulation, not by the sign-off
command. No drawn mutant fell in the new logic of the metal revision. The
latency and four-state checks of the metal revision simulate its routed
netlist and the base's RTL.
