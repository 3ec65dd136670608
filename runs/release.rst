Release
=======

``make signoff`` was run on a clean clone of commit 4be92e5, with nothing in
the environment but ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``,
``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``. From the committed files
it synthesized the base, laid it out to GDS and ran ``signoff run
signoff/tdc_top.toml`` on it, then the clock report, the floorplan, scan,
four-state and latency checks, and the hand-off views with their read-back.
It then patched and synthesized the double-hit revision, laid it out in the
base outline by the same stages, with its clock report, floorplan check,
views and read-back, ran ``signoff run signoff/tdc_top_dh.toml``, and the
revision's directed cases, testbench and latency check. The run took
53 minutes on this machine and exited 0.

From the base::

   PASS  drc          3 of 3 items passed, 978 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   PASS  mutants      2 of 2 items passed
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

From the double-hit revision::

   PASS  drc          3 of 3 items passed, 1201 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   PASS  frozen       4 of 4 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 465 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)
   SIGNOFF OPEN tdc_top_dh (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Double-hit revision
   * - setup at ss_100C_1v60
     - +0.744 ns
     - +0.711 ns
   * - hold at ff_n40C_1v95
     - +0.092 ns
     - +0.102 ns
   * - clock-pin slew at tt_025C_1v80
     - 131 ps
     - 132 ps
   * - port registers round the mean arrival
     - 0.209 ns
     - 0.172 ns
   * - clk_core insertion, mean at ss, tt, ff
     - 4.475, 2.484, 1.631 ns
     - 4.677, 2.580, 1.673 ns
   * - IR drop, VDD and VSS
     - 0.53%, 0.52%
     - 0.56%, 0.53%
   * - power on the workload
     - 190.2 mW
     - 197.8 mW
   * - synthesized cells
     - 40,228
     - 45,489
   * - line and branch coverage
     - 99.2%, 98.8%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - latency, snapshot pin to FIFO write
     - 9 cycles
     - 9 and 10 cycles
   * - die area
     - 5.219 mm2
     - 5.219 mm2

The insertion means come from the clock report, the latency from the latency
checks, and the rest from the sign-off reports. The view read-back found
every abstract pin in a small top at each corner, and no net of the SPEF at
any corner without parasitics (53,645 nets in the base, 60,557 in the
revision).

Earlier runs of the same target
-------------------------------

At commit 031d973 the double-hit revision's sign-off found no bench, because
its patched model and testbench were made only after it. At commit 7813774
both revisions ended SIGNOFF OPEN with only the die-area goal open, but the
revision's mutant check left five survivors. The bench then gained the
``test_mode`` check of the ``reset`` run and the three-edge and swap cases of
``double`` and ``double_calibrate``, which catch three of them (*Mutants* in
tb/). At commit 8266b67 both revisions again ended SIGNOFF OPEN, in 53
minutes. Commit 0235747 added the kit's metal density rules to DRC, which
run here for the first time on both revisions.

Not checked
-----------

The SRAM is a black box in DRC and LVS, and its typical Liberty serves every
corner, so the timing, power and IR figures are estimates. Gate simulation
runs without cell delays, power leaves glitches out, and equivalence is
proved with ``scan_en`` low and the scan outputs left out. The scan chains
are checked by the project's own shift simulation, not by the sign-off
command.
