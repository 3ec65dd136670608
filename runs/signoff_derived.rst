Sign-off of the derived outline
===============================

The full sign-off (``signoff run signoff/tdc_top.toml --record -j 4``, 28
minutes) was run on the routed layout of the derived outline at commit
762c624, with the clock tree of 39897bf, the port buffers of a2d58df and the
core reset through the AXI slave. It ended SIGNOFF FAIL with 27 checks
passed, the crossings check failed on one reset path that had no entry, and
the die-area goal open. The crossing was listed at 6d7a7da (a reset set that
``rst_core_n`` drives into the slave's hold on the core), and
``--only crossings`` then passed with 11 of 11 items. The figures were
recorded in runs/signoff.csv.

::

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
     - 1 (crossings, then listed), die-area goal open
   * - router violations, shorts
     - 18,199, 8,717
     - 0, 0
   * - KLayout DRC markers, LVS faults, antenna nets
     - 4,193, 1,229, 137
     - 0, 0, 0
   * - setup WNS, ss_100C_1v60 (ns)
     - -0.445 (output ``ro_data[15]``)
     - +1.000 (``ro_ready`` to the merger)
   * - hold WNS, ff_n40C_1v95 (ns)
     - -0.036
     - +0.114
   * - clock-pin slew at tt_025C_1v80
     - 756 ps, 4,645 pins over 150 ps
     - 136 ps, none over
   * - mean ``clk_core`` insertion, ss / tt / ff (ns)
     - 4.00 / 2.25 / 1.46
     - 3.64 / 2.05 / 1.35
   * - port-register spread round the mean, ss (ns)
     -
     - 0.135 (limit 0.5)
   * - slew, capacitance, port buffers
     - 54, 7, 107 ports without
     - 0, 0, every switching port buffered
   * - static IR drop VDD / VSS
     - 0.53% / 0.45%
     - 0.56% / 0.52% (10.0 mV, 9.3 mV)
   * - power on the workload, tt_025C_1v80
     - 188 mW
     - 192.6 mW (macros 126.9 mW)
   * - die area
     - 4.567 mm2
     - 5.219 mm2 (goal 4.6 mm2)

What moved the figures, in order: the floorplan from the channel budget
(*Floorplan redesign*), which let detailed routing end clean and took routing,
antenna, DRC and LVS with it; slew repair after the antenna repeaters; a
``buf_2`` on every switching port; the clock tree with placed gates, root
buffers at the clock pins and a buffer beside each SRAM clock pin (*Clock
tree*).

Not run in this pass: the final drop's sign-off (its own configuration,
``signoff/tdc_top_dh.toml``), which is recorded on its own. The SRAM has a
typical view only, so every figure that rests on its timing is an estimate.

Open
----

- Die area 5.219 mm2 against the goal of at most 4.6 mm2, and utilization
  32.1% against 52%: the outline is the smallest that the channel budget
  shows to route, since no floorplan in the 52% outline routed.
- The trial global route still reports 2,325 congested gcell edges, which
  detailed routing absorbs.
- 1,936 hold buffers remain, most of them on the ``fe_*`` inputs. The lane
  input registers are not clocked early, so each input path takes delay.
