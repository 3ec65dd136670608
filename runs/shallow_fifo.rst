Shallow-FIFO derivative
=======================

``tdc_top_fifo64`` is the base with the metal revision's function, ``ID``
0x5444_4315 and each group's FIFO in the kit's 1 KB macro (64 words a
channel). The plan's *Shallow-FIFO derivative* section gives its size and
budgets. Every run below is at full size, with the derivative's netlist,
eight layout threads, and slack in func at ss_100C_1v60 with ideal clocks at
the trial global route.

Size
----

Synthesis gave 39,991 cells and 12,321 registers (``FLOW-040``), against
40,497 and 12,353 for the metal revision's RTL. Standard cells take
468,121 um2 after synthesis and 545,153 um2 at the start of placement,
0.7% under the 0.549 mm2 on which the goal rests, so the 52% rule gives a
core of 3.039 + 0.545 / 0.52 = 4.09 mm2, 2,950 x 1,386 um at the width that
the north pins need, and a die of 4.19 mm2 with the flow's margins.

Arrangements
------------

Each arrangement ran from the floorplan to the trial global route and on to
the routed layout with its own settings (``make fifo64-grt`` and
``make fifo64-gds`` with ``FIFO64_GRADE=fifo64_NAME`` and
``flow/settings_fifo64_NAME.tcl``, in ``build/trials``), all with the base's
four columns and each FIFO flush east at the top of its column. Overflow is
the share of the die that the router reports as asking for more than
detailed routing can fill (GRT-9012), and the congested edges are those of
the trial route's report.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Gaps, south and row channels, band (um)
     - Die (mm2)
     - Overflow
     - Congested edges
     - WNS (ns)
     - Detailed route
     - Slew and capacitance misses
   * - ``rule``: the 52% outline, 2,950.4 x 1,387.2 um of core
     - 66, 66, 66; 25; 30; 72
     - 4.186
     - 14%
     - 19,543
     - -0.546
     - not run
     -
   * - ``wide``: the base's gaps and channels, the band cut
     - 160, 140, 125; 60; 80; 100
     - 5.036
     - none reported
     - 1,525
     - +0.226
     - clean
     - 0
   * - ``tight``
     - 150, 130, 115; 50; 70; 85
     - 4.860
     - none reported
     - 2,247
     - +0.415
     - clean
     - 1
   * - ``tighter``
     - 135, 115, 100; 45; 62; 78
     - 4.680
     - none reported
     - 5,252
     - -2.840
     - clean
     - 86
   * - ``band70``
     - 110, 95, 80; 40; 50; 70
     - 4.492
     - 5%
     - 8,024
     - -3.460
     - clean
     - 66
   * - kept (``flow/settings_fifo64.tcl``)
     - 110, 95, 80; 40; 50; 85
     - 4.542
     - none reported
     - 6,700
     - -0.245
     - clean
     - 0
   * - ``narrow``
     - 90, 80, 65; 35; 42; 70
     - 4.336
     - 10%
     - 17,338
     - -0.831
     - 10,600 violations
     -

The misses are the pins that the flow's final report (``final_electrical.rpt``)
gives over the slew or capacitance limit at ss_100C_1v60 and ff_n40C_1v95.
All runs are at commit ca1ff49's flow, which ends with the repair on the
routed layout; ``narrow`` stopped in that stage after its detailed route.

.. image:: shallow_fifo_rule.png

In the 52% outline (above; red marks gcell edges over capacity, green those
near it, blue the macros) the overflow is spread over the gaps (25%), the
row channels (24%), the band (23%) and the macros' tops (20%), by
``scripts/congestion_map.py``:

.. code-block:: text

   gap              24.6%  groups[*].u_group 29%, u_regfile 11%, u_engine 9%, channels[*].u_state 9%
   row channel      24.0%  groups[*].u_group 29%, u_engine 8%, u_regfile 7%, u_increment 5%
   band             23.0%  front-end pins to lanes 52%, lanes 25%, u_merger 6%, u_drain 5%
   over a macro     20.4%  groups[*].u_group 14%, u_increment 9%, u_hist to u_increment 9%, u_engine 7%
   outer strip       4.8%  u_engine 24%, groups[*].u_group 16%, lanes 12%

Gaps of 66 um hold about a third of what the base's group logic needs
across them, and the band of 72 um under 2,132 pins carries the front-end
wiring and the lanes at once. No arrangement of these columns routes there,
since every region is over capacity. From the base's gaps and channels,
each step down took gap, channel and band width in proportion and was judged
by detailed routing, which takes about six minutes here. ``band70`` is the
last step that detailed routing finished without a violation. The next,
``narrow``, ended with 10,600 router violations.

``band70`` failed elsewhere. Sign-off's electrical check found 53 pins over
the slew limit and 14 over the capacitance limit at ss_100C_1v60, up to
3.1 ns on the hold buffer and 388 fF on the input buffer of
``fe_snapshot_0[114]``: detailed routing had taken that net from the band
down the gap beside column 0 to the FIFO row and back along it, 500 um
below the band. Repairing slew and capacitance on the extracted wires in the last
stage inserted 68 buffers, whose nets went round the band again, and left
setup at -0.803 ns, so that repair was dropped. The kept outline has the
same gaps and channels and a band of 85 um. Its detailed routes have no
slew or capacitance miss in the flow's report or at sign-off. The misses
begin where the band drops under 85 um (``tighter`` at 78 um, ``band70``).
``tight``'s one miss is of another kind: a histogram address pin at
0.150 ns against the macro pins' 0.15 ns limit, by under 1 ps.

.. image:: shallow_fifo_kept.png

The kept outline's trial route (above) has most of its overflow in the
gaps, with hot spots in the band over the pockets and in the upper row
channel under the FIFOs, where the drain's and the hit word's wiring meets
the lanes' later stages:

.. code-block:: text

   gap              55.1%  groups[*].u_group 36%, channels[*].u_state 10%, u_regfile 8%, u_engine 5%
   row channel      20.5%  groups[*].u_group 24%, u_engine 8%, u_regfile 6%, u_merger 6%
   band             18.4%  front-end pins to lanes 49%, lanes 28%, u_fifo to u_drain 7%, u_merger 5%

``scripts/channel_budget.py`` reads these regions at the 90th percentile of
demand over capacity:

.. code-block:: text

   region             size um   mean    p90  worst  needed size at p90
   gap 0                110.0   1.07   1.25   1.77      137.6
   gap 1                 95.0   1.07   1.28   1.81      121.6
   gap 2                 80.0   1.06   1.26   1.66      100.7
   east strip            30.6   1.02   1.00   1.85       30.6
   south channel         53.5   1.00   1.00   1.21       53.5
   row channel 0         52.7   1.05   1.16   1.97       61.2
   row channel 1         51.0   1.02   1.05   1.70       53.4
   band                  97.4   1.03   1.09   1.73      105.7

The budget reads over 1.0 at the 90th percentile in the gaps, the row
channels and the band, yet detailed routing of this outline ended clean, so
the outline was taken from the detailed routes and not from the budget.

Closure
-------

The kept layout, from ``make fifo64-layout`` and ``signoff run
signoff/tdc_top_fifo64.toml --record`` in the work tree at commit 12278ff
(flow figures extracted by the flow, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold):

.. list-table::
   :header-rows: 1

   * - Item
     - Base (work tree, sign-off figures of release 1.5)
     - Derivative
   * - die
     - 5.219 mm2
     - 4.542 mm2 (3,058.1 x 1,485.1 um)
   * - setup, flow and sign-off
     - +0.730 ns at sign-off
     - +0.750 ns, +0.506 ns
   * - hold, flow and sign-off
     - +0.099 ns at sign-off
     - +0.067 ns, +0.075 ns
   * - router and antenna violations, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - clk_core mean insertion, ss, tt, ff (own clock report)
     - 4.41, 2.47, 1.63 ns
     - 4.56, 2.55, 1.68 ns
   * - worst clock pin at tt_025C_1v80 (own clock report)
     - 138 ps
     - 135 ps
   * - static IR drop on the workload, VDD and VSS
     - 0.40%, 0.37%
     - 0.56%, 0.50%
   * - power on the workload, tt_025C_1v80
     - 131.4 mW
     - 133.2 mW
   * - power and IR drop at the full hit rate
     - 214.1 mW, 0.96%, 0.88%
     - 214.0 mW, 1.09%, 0.98%

Power
-----

The sign-off's power run gives 133.2 mW on the workload against the goal
of 140 mW, 1.8 mW over the base's 131.4 mW, where the plan expected a
little under it. ``make power-report`` on that run divides it as 9.1 mW of
macro clock energy (Liberty, 24 ports, against the base's 10.3 mW), 27.2 mW
in the registers, 21.3 mW in the clock tree's buffers, 11.2 mW in repair
buffers, 1.9 mW in hold buffers and 60 mW for the twelve macros' flat
figure of the limits. The rise was not broken down further against the
base.

The IR drop is higher than the base's on a smaller die with fewer feed
points: 110 for VDD and 111 for VSS against the base's 115 and 118.

Sign-off
--------

``signoff run signoff/tdc_top_fifo64.toml`` in the work tree gave SIGNOFF
OPEN with 30 checks passed and one open, the die-area goal (4.542 mm2
against at most 4.19 mm2). Its mutants check caught all but three of its
draw, with one survivor of its own beside the base's two (the answer data
of a register write, and ``SKIP_COUNT`` bit 14 forced only where it is
already 1): bit 5 of the 6-bit shift amount of the drain's read-address
select inverted (``tdc_fifo_drain.v`` line 58), which takes the select
beyond the 28-bit pointer vector. The same change made in the RTL
(``fifo_read_ptr[(7*pick) ^ 32 +: 6]``) fails all twelve runs in the
four-state simulator, every drained word reading 0, so the sign-off's
netlist mutant must leave the address as it was in its two-state run. Why
was not found, and the survivor is listed.
