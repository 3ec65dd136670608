Floorplan redesign
==================

The first floorplan overflowed at the trial global route (19% of the die) and
detailed routing ended with 13,776 violations. Three floorplans were tried at
52% utilization and none reached global route without overflow. The outline
was then derived from the router's demand across each gap and channel, in
two rounds, and that outline routes with no router violation.

Every run here starts from the synthesized netlist in which each cell carries
the name of its unit (see tools/), so the cause tables can charge each
overflowing gcell edge to the units whose nets cross it. The tables come from
``scripts/congestion_map.py`` and the cross-sections from
``scripts/channel_budget.py``, both run on the trial route's DEF and
congestion report. A run from synthesis to the trial global route takes
about 35 seconds with four threads, so each idea was judged there.

Cause in the first floorplan
----------------------------

The twelve macros take 76% of the core and block met1 to met4 over their
whole area. Every wire between units therefore runs in the three gaps
(83 um), the two row channels (45 um), the south channel (20 um) and the band.
At the start of placement the gaps held 0.24 mm2 of cells at about 70%
density, the row channels 0.13 mm2 and the band 0.17 mm2 at 43%.

.. list-table::
   :header-rows: 1

   * - Place
     - Share of overflow
     - Nets
   * - row channels
     - 45%
     - group-internal 28%, merger 16%, engine 5%
   * - over the histogram macros
     - 19%
     - the histogram write-back, routed straight over the macro from its read
       data on the top edge to its write pins on the bottom edge
   * - gaps
     - 16%
     - group-internal 32%, channel counters 11%
   * - south channel
     - 16%
     - group-internal 26%, channel counters 18%, register file 13%

Attempts at 52%
---------------

*Columns mirrored in pairs* (picture ``floorplan_pairs.png``). Columns 0 and
2 were mirrored, so that the write sides of groups 0 and 1, and of groups 2
and 3, face one shared gap of 96 um, and the read sides, which carry only the
port 1 address, face a 40 um middle gap and 10 um outer strips. The overflow
stayed in the row channels, which the mirroring does not touch, and the
narrow middle gap added its own. Rejected.

*Channel caps* (``floorplan_channel_caps.png``). The row channels were capped
at 40% density, so that only logic that must sit at a macro edge stays there,
and the band cap was raised from 48% to 65%, since the band had overflowed
least. The lanes moved up into the band (91%), the rest of the group logic
into the gaps, and the overflow at the histograms fell from 19% to 7% of the
total. The gaps then held 0.25 mm2 at 74% and took 38% of the overflow.

*South channel* (``floorplan_south_channel.png``). The channel caps, with the
south channel widened from 20 to 35 um out of the band, because the south
channel held 20% of the remaining overflow and the band little. The placer
filled the wider channel with group logic, its share rose to 30%, and the
total did not change.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die over capacity
     - Congested gcell edges
     - WNS (ns)
     - TNS (ns)
   * - first (R0 columns, 45 um channels, band cap 48%)
     - 17%, peak 231%
     - over 20,000
     - -0.40
     - -1.9
   * - columns mirrored in pairs
     - 19%, peak 242%
     - over 20,000
     - -2.67
     - -36.5
   * - channel caps
     - 11%, peak 200%
     - 14,405
     - -0.66
     - -5.1
   * - channel caps, 35 um south channel
     - 11%, peak 215%
     - 16,104
     - -1.06
     - -2.6

The first floorplan was run again on the netlist with unit names, which gave
17% instead of the 19% recorded before.

Derived outline
---------------

For each gap and channel, ``channel_budget.py`` sums the router's demand and
capacity across it (a gcell edge that the report leaves out counts as full)
at every point along it, and the size that the channel needs is its size
times the 90th percentile of demand over capacity. From the channel-caps run:

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Demand over capacity, 90th percentile
     - Needed (um)
   * - gap 0, 1, 2
     - 84.2
     - 1.64, 1.56, 1.31
     - 138, 131, 111
   * - south channel (from the die edge)
     - 32.8
     - 2.13
     - 70
   * - row channels
     - 45.8
     - 1.66, 1.58
     - 76, 73
   * - band (from the die edge)
     - 143.9
     - 1.01
     - 145

The first derived outline (gaps 140, 135 and 115 um, south channel 60 um,
row channels 75 um, band unchanged) left 6,132 congested edges, 31% of them
in the south channel, which the placer had filled again, and 8% on the east
edge, where column 3 stood flush. A second round gave the gaps 160, 140 and
125 um and the row channels 80 um, capped the south channel at 40% like the
row channels, since it holds the histograms' write pins, and left a 20 um
strip east of column 3 for the wires that wrap round it.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Utilization
     - Congested gcell edges
     - WNS (ns)
   * - first derivation
     - 3,122.5 x 1,596.6
     - 34.8%
     - 6,132
     - -1.26
   * - second derivation (kept)
     - 3,177.7 x 1,610.2
     - 32.1%
     - 2,325
     - +0.50
   * - second derivation, lanes fenced in the band
     - 3,177.7 x 1,610.2
     - 32.1%
     - 16,229 (8% of the die)
     - -1.21

Last, the south pins were given fixed places in name order instead of the
pin placer's, so that both revisions have the same pins. The pin placer had
spread the AXI pins by the logic behind them, and with the fixed order the
trial route fell to 644 congested edges (877 tracks), with setup +0.39 ns.

A region that held the lanes to the band also kept all other logic out of it,
so the merger and the group logic moved down into the gaps, and it was
dropped.

The kept outline (``floorplan_derived.png``, with the fixed south pins) no
longer gets the router's warning that the route is unlikely to close. Of the
644 edges that remain, 58% lie in the row channels round the merger and the
engines, 26% in the gaps and 10% on the east strip, where column 3's
histogram write-back wraps.
Detailed routing of this outline ended with no violation (see the runs
table), so the outline is taken for closure. The die is 5.2 mm2 against the
goal of 4.6 mm2 and utilization is 32.1% against 52%, both listed in
signoff/pending.

Not tried
---------

Macros turned by 90 degrees were not run. Two rows of six such macros are
1,366 um tall, which leaves about 95 um for the band in the 52% outline,
where the lanes alone need 0.21 mm2 (0.23 mm2 after the final drop), so the
band's budget rules that arrangement out.
