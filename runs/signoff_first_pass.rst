Sign-off, first pass
====================

``signoff run signoff/tdc_top.toml --record`` was run from the project's root
on the routed layout of commit cdb575e (RTL frozen at 22252bb), with the SRAM
macro given its run-time LEF and its address and mask pins listed under
``[[timing.macro_pin]]``. It took 19 minutes and judged func and shift at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95::

   SIGNOFF FAIL tdc_top (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check of function, logic and constraints passed: the bench, coverage,
mutants (28 of 30 and 20 of 20), gate-level simulation of the synthesized and
the final netlist, size, equivalence with the synthesized netlist and with
the RTL, structure, crossings, placement, macros, grid, power, IR drop,
corners, parasitics, sdc, constrained and exceptions. The goals hold
(readout 2.000 and group 1.000 words per cycle).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - -0.445 ns (output ``ro_data[15]``, func, ss_100C_1v60)
   * - hold slack, worst
     - -0.036 ns (3 scan paths, ff_n40C_1v95)
   * - power on the workload
     - 188 mW
   * - static IR drop, fed over every met5 pin shape
     - 0.066% VDD, 0.064% VSS
   * - static IR drop, fed at the strap ends of the plan
     - 0.53% VDD, 0.45% VSS (limit 3%)
   * - wire length
     - 3.81 m
   * - cell area in the final layout
     - 0.639 mm2
   * - core area
     - 4.471 mm2

Slack by mode and corner, worst over internal paths and ports (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Output setup
     - Hold
     - Recovery
   * - func, ss_100C_1v60
     - 0.068
     - -0.445 (1 endpoint)
     - 0.152
     - 1.959
   * - func, tt_025C_1v80
     - 2.024
     - 1.969
     - -0.034 (2 endpoints, -0.058 in all)
     - 5.395
   * - func, ff_n40C_1v95
     - 2.855
     - 3.051
     - -0.036 (3 endpoints, -0.065 in all)
     - 6.876
   * - shift, ss_100C_1v60
     - 4.658
     - 27.29
     - 0.152
     - 3.337
   * - shift, tt_025C_1v80
     - 6.958
     - 28.40
     - -0.034
     - 6.231
   * - shift, ff_n40C_1v95
     - 7.998
     - 28.89
     - -0.036
     - 7.506

The failures, with the sign-off lines::

   slack:output_setup/func/ss_100C_1v60 -0.44519 ns, u_merger.ro_data[15] to ro_data[15]; 1 of 124 endpoints miss
   slack:hold/func/ff_n40C_1v95 -0.03577 ns, groups[0].u_group.buffers[1].u_buffer.slots[2].entry[1] to ...slots[3].entry[6]/SCD; 3 of 25364 endpoints miss
   clocks:slew/func/tt_025C_1v80 755.81 ps (at most 150); 4645 of 12349 pins over
   electrical:slew/func/ss_100C_1v60 54 pins over; worst hold16995/A 4.039 ns (at most 1.5)
   electrical:port_buffers 107 ports meet logic with no buffer or pad between: fe_strobe[0], ...
   routing:shorts 8717 shorts
   antenna:nets 137 nets break an antenna rule: fe_strobe[7] on met4 (ratio 3466.29, at most 400.00), ...
   drc: m3.2 1574, m4.2 1251, m2.2 731, m1.2 550 and 87 more markers
   lvs:macro/sky130_sram_2kbyte_1rw1r_32x512_8 927 faults at the macro's edge: a wire touches its inner met3
   lvs:shorts 302 shorts

The routing, antenna, DRC and LVS failures all come from the route that the
outline cannot hold: the trial route overflows by 19% and the detailed router
was stopped after twelve iterations a call (*Back end, first pass*). The
output miss is a link pin whose net detours round the FIFO of column 3. The
clock slew follows from a tree aimed at 0.25 ns at the slow corner, and the
107 unbuffered ports from a flow without port buffers. Each failure is listed
in signoff/pending with its figure. The figures of this run are recorded in
runs/signoff.csv, which the sign-off command writes with ``--record``.

The full run fed the grid over every met5 pin shape. The plan feeds it at
the met5 strap ends on the west and east edges and the met4 strap ends on the
south edge, where the chip's grid abuts, so those points (112 on VDD and 114
on VSS, from ``scripts/feed_points.py`` on the final DEF) now stand in the
configuration as ``power.sources``. A run of power and ir alone on the same
layout gives a worst static drop of 9.46 mV (0.53%) on VDD at a clock buffer
in the middle of the block, and 8.17 mV (0.45%) on VSS.
