Sign-off of the derived outline
===============================

The full sign-off (``signoff run signoff/tdc_top.toml --record -j 4``, 26 to
28 minutes a run) was run three times on the routed layout of the derived
outline, with the clock tree of 39897bf, the port buffers of a2d58df and the
core reset through the AXI slave.

The first run (commit 762c624) failed crossings on one reset path that had no
entry, a set that ``rst_core_n`` drives into the slave's hold on the core,
which 6d7a7da listed. The second (commit 84bda59, with the south pins fixed at
0931642) failed DRC on one npc.2 marker, two ``conb_1`` tie cells that the
route-guide stage had legalized against an ``o21ai_0``. The padding that the
other stages give ``conb_1`` was added there (cb3b778). The third run, at
cb3b778, ended SIGNOFF OPEN with 28 checks passed and only the die-area goal
open, and its figures are recorded in runs/signoff.csv. The double-hit
revision, laid out at the same commit by ``make drop-layout``, ended SIGNOFF
OPEN with 29 checks passed (``signoff/tdc_top_dh.toml``, its frozen pins, pin
order and outline included) and the same goal open.

From the third run::

   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 5.219e+06 (at most 4.6e+06)

Against the first full sign-off (routed layout of cdb575e in the 52% outline):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Derived outline
   * - checks failed
     - 7 (routing, antenna, DRC, LVS, slack, clocks, electrical)
     - none, die-area goal open
   * - router violations, shorts
     - 18,199, 8,717
     - 0, 0
   * - KLayout DRC markers, LVS faults, antenna nets
     - 4,193, 1,229, 137
     - 0, 0, 0
   * - setup WNS, ss_100C_1v60 (ns)
     - -0.445 (output ``ro_data[15]``)
     - +0.744 (``ro_ready`` to the merger)
   * - hold WNS, ff_n40C_1v95 (ns)
     - -0.036
     - +0.092
   * - clock-pin slew at tt_025C_1v80
     - 756 ps, 4,645 pins over 150 ps
     - 131 ps, none over
   * - mean ``clk_core`` insertion, ss / tt / ff (ns)
     - 4.00 / 2.25 / 1.46
     - 4.48 / 2.49 / 1.64
   * - port-register spread round the mean, ss (ns)
     -
     - 0.209 (limit 0.5)
   * - slew, capacitance, port buffers
     - 54, 7, 107 ports without
     - 0, 0, every switching port buffered
   * - static IR drop VDD / VSS
     - 0.53% / 0.45%
     - 0.53% / 0.52% (9.5 mV, 9.3 mV)
   * - power on the workload, tt_025C_1v80
     - 188 mW
     - 190.2 mW
   * - die area
     - 4.567 mm2
     - 5.219 mm2 (goal 4.6 mm2)

What moved the figures, in order: the floorplan from the channel budget
(*Floorplan redesign*), which let detailed routing end clean and took routing,
antenna, DRC and LVS with it; slew repair after the antenna repeaters; a
``buf_2`` on every switching port; the clock tree with placed gates, root
buffers at the clock pins and a buffer beside each SRAM clock pin (*Clock
tree*).

The runs were made in a working tree. ``make signoff`` from a clean checkout
of 031d973 then gave SIGNOFF OPEN for the base with 28 checks passed and the
record check passing against runs/signoff.csv, and the clock report, floorplan,
scan, four-state, latency and view checks passed on both revisions. The
double-hit revision's sign-off in that run failed design, bench, coverage,
mutants, gate simulation, power and IR, because its patched model and
testbench did not exist yet when the command started::

   fail files: 1 named files do not exist: build/drop/model/tdc_model.sv

The drop's sign-off target now makes them first, and the run was repeated
at 4be92e5 (*Release*). The SRAM has a typical view only, so every figure that rests on its
timing is an estimate.

Open
----

- Die area 5.219 mm2 against the goal of at most 4.6 mm2, and utilization
  32.1% against 52%: the outline is the smallest that the channel budget
  shows to route, since no floorplan in the 52% outline routed.
- The trial global route still reports 644 congested gcell edges (877
  tracks) with the south pins fixed, which detailed routing absorbs.
- 1,936 hold buffers remain, most of them on the ``fe_*`` inputs. The lane
  input registers are not clocked early, so each input path takes delay.
