Trial global route at 52%
=========================

The block was taken from the synthesized netlist to a trial global route
(func at ss_100C_1v60, ideal clocks) in the outline of the 52% rule: a core of
2,982.64 x 1,496.00 um, twelve macros at R0 in four columns with flush outer
sides and 83 um gaps, a 20 um south channel and the encoder band capped at 48%.
The router reports overflow, and detailed routing was not tried.

Cause
-----

The macros block met1 to met4 over their whole area, so every wire between
units runs in the channels, the three gaps and the band. The 48% band cap and
the 5 um halos leave the channels and gaps at 70 to 80% placed density, and
that is where the overflow lies. Of the overflow in the 20,000 worst gcells
of the first run, the row channels hold 47% (lower 26%, upper 21%), the gaps
21%, the gcells on the macro edges 16%, the south channel 14%, the strips
outside the outer columns 2% and the band under 1%.

.. list-table::
   :header-rows: 1

   * - Place
     - Nets in the overflowing gcells
   * - lower row channel
     - group-internal nets 80% (increment, engine, histogram write-back),
       register bus 5%, lanes to groups 3%
   * - upper row channel
     - group-internal 26%, merger-internal 24%, drains to merger 9%, lanes to
       groups 6%
   * - gaps
     - group-internal 37%, north pins to lanes 19%, lane-internal 16%,
       register bus 7%
   * - south channel
     - group-internal 57% (write-back under the histogram, channel counters),
       register bus 24%
   * - east edge outside column 3
     - ``ro_data`` from the merger to the north pins (the peak)

Most of it comes from where the placer put the logic, not from through-traffic
alone. In the first run a quarter of the lanes' first two stages
(``captured_taps``, ``corrected_taps``) sat in the gaps below the band, and
their front-end pins were routed down to them. The merger was spread over the
upper channels (57%) and the gaps (43%) rather than the north-east corner, and
its link outputs climbed the 10 um strip east of the FIFO of column 3. The
channel counters of the groups (``channels[c].u_state``, 0.103 mm2, the
largest single piece of group logic) filled the gaps and the south channel.
Pin access to the macros' met4 data edges accounts for the macro-edge share,
and it grew to 24% once the channels were narrowed.

Fix
---

Two changes are kept. The row channels are 45 um instead of 60 um, which
gives the band 133 um instead of 105 um, so the lanes' first two stages
now fit under their pins (93 to 95% of them in the band) and the band stays
at 46.5%. Global placement swells cells in crowded gcells until demand is 0.8
of capacity, up to four times their area. The scan swap also carries a flop's
region group to its scan twin, which it used to drop.

Fences were tried and not kept. A fence closes its area to every other cell,
so the band could not be fenced for the lanes without pushing the rest below
it (40% overflow), and group slabs over the whole area below the band left no
room for repair buffers and unnamed logic, and the placer stopped. The register file and
AXI slave fenced at the foot of the middle gap gained no overflow and cost
4 ns of slack on the register bus. Equal side strips and gaps, and a halo of
2 um, were worse.

Results
-------

Die over capacity and peak are from the router's congestion summary, short edges are gcell edges
short of free tracks, and slack is at global route with ideal clocks. A
second placement seed at 45 um moved the overflow by one point.

.. list-table::
   :header-rows: 1

   * - Run
     - Over capacity
     - Peak
     - Short edges
     - WNS (ns)
     - TNS (ns)
   * - 0.52, 60 um channels (before)
     - 23%
     - 267% at (2967, 1021)
     - 28,068
     - -1.25
     - -14.3
   * - 0.40, diagnostic
     - 8%
     - 207% at (2415, 897)
     -
     - -0.76
     -
   * - 0.30, diagnostic
     - 3%
     - 204% at (856, 414)
     -
     - -0.07
     -
   * - 50 um channels
     - 21%
     - 254% at (2967, 1007)
     - 25,254
     - -2.40
     - -6.8
   * - 45 um channels
     - 18%
     - 236% at (2967, 994)
     - 22,840
     - -1.90
     - -30.2
   * - 45 um, second seed
     - 19%
     - 251% at (2967, 994)
     - 27,074
     - -2.49
     - -137.6
   * - 40 um channels
     - 20%
     - 251% at (2967, 980)
     - 29,350
     - -2.71
     - -74.0
   * - 35 um channels (the 6.9 um grid gives 30 um the same rows)
     - 20%
     - 218% at (1435, 483)
     - 30,390
     - -1.63
     - -45.5
   * - 60 um channels, equal 50 um sides and gaps
     - 27%
     - 332% at (718, 511)
     - 33,862
     - -3.86
     - -362.0
   * - 45 um, halo 2 um
     - 21%
     - 250% at (2967, 994)
     - 32,114
     - -1.92
     - -113.1
   * - 45 um, register file and AXI fenced in the middle gap
     - 19%
     - 268% at (2967, 994)
     - 24,955
     - -5.88
     - -371.3
   * - 45 um, lanes' first two stages fenced in the band
     - 40%
     - 2122% at (1546, 1339)
     - 70,099
     - -4.59
     - -331.9
   * - 45 um, routability target 0.9, inflation 4
     - 16%
     - 252% at (2967, 994)
     - 24,474
     - -1.29
     - -11.5
   * - 45 um, routability target 0.8, inflation 4 (after)
     - 15%
     - 219% at (2967, 994)
     - 25,279
     - -1.90
     - -13.1
   * - 45 um, band without cap, diagnostic
     - 10%
     - 219% at (1435, 414)
     - 15,511
     - -1.33
     - -5.9

The router's congestion summaries before and after are kept with the tool
log excerpts (tools/logs/trial_global_route.txt). The floorplan check gives::

   floorplan: column pitch 766.36 um, side 0.46 um, rows at y 32.76 495.06 957.36 um, band 132.98 um
   density: encoder band 46.5%
   density: gap west of column 3 81.3%
   density: south channel 79.5%

The floorplan check passes on the new layout and still fails on a bad input
(a 9 um halo gives 9,544 cells within the keep-out). The picture shows the
overflow of each 6.9 um gcell from ``9_congestion.rpt`` (dark green to red at
10 tracks and more), with the macros outlined.

Open
----

The block still overflows by 15%, which will not route. The band cap alone
is worth about 8 points, so the 48% cap of the base, which leaves room for
the final drop, binds the rest of the core near 80%. Further gains need less
logic below the band or a different share of the outline, not placement
settings. The peak stays on the east edge, where the link leaves the merger
round the FIFO of column 3. No fence of the merger at the north-east corner
fits in this band, and one that holds only part of the unit was not tried.
Fences here take only registers by name, since the netlist is flat, so each
needs the logic cone of its registers claimed with it. Setup slack at global
route moves by up to 1 ns between runs, and timing was not repaired after
the route. Detailed routing, the clock tree and the drop's layout were not
run.
