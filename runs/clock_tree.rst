Clock tree
==========

The first tree was the builder's own, with a skew bound of 0.15 ns and a slew
aim of 0.25 ns (*Back end, first pass*). It had 15 levels, a mean ``clk_core``
insertion of 4.00 ns at ss_100C_1v60 after routing, and sign-off found clock
pins at up to 756 ps at tt_025C_1v80, with 4,645 of 12,349 over the 150 ps
limit. The clock gates stood where global placement had left them, up to
660 um from the middle of their registers, at the ``sdlclkp_1`` size.

Cause
-----

The slew misses came from the aim. At 0.25 ns on the slow corner the leaves
reached about 0.16 ns at the typical one, and the SRAMs' clock pins, at the
end of the wire into the macro, reached 215 ps on the placement estimate
already. The depth came from the gated branches, which the builder reached
1.3 ns before their last register, and from the size of the die.

Fix
---

The clock stage (``flow/clock_tree.tcl``) now finds the gates by cell, places
each at the middle of its registers, moved clear of a macro, at the
``sdlclkp_4`` size, and keeps it from repair. A root buffer stands at each
clock pin, found from the pin's shape, and the builder balances the tree below
it with a slew aim of 0.20 ns. The SRAMs' clock pins take ``clkbuf_16``
leaves. The plan's *Clock tree* section gives the levels and delays.

Hand-built trees were tried first: leaf buffers over groups of 20 registers,
branch buffers, and halving to one top buffer, with the gates as branch
buffers. Balancing by the count of cells failed. The loads differ too much
between the crowded channels and the band, and the registers spread from 3.1
to 4.8 ns at the slow corner. The builder balances by delay and was kept.

Results
-------

Figures are from the placement estimate after the tree and its repair, with
one Liberty corner a session, the flow's wire values and the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - This tree
   * - levels of ``clk_core``
     - 15
     - 14
   * - mean insertion, ss / tt / ff (ns)
     - 3.37 / 1.94 / 1.36
     - 3.22 / 1.87 / 1.31
   * - spread of insertion, ss / tt / ff (ns)
     - 0.13 / 0.10 / 0.10
     - 0.28 / 0.14 / 0.11
   * - worst clock-pin slew, ss / tt / ff (ps)
     - 319 / 215 / 169
     - 201 / 132 / 104
   * - clock pins over 150 ps at tt
     - 4,167
     - 0
   * - worst slew in the tree, tt (ps)
     -
     - 291
   * - hold buffers (on ``fe_*`` inputs)
     - 2,343 (2,048)
     - 2,222 (2,048)
   * - setup WNS, ss / tt / ff (ns)
     - 1.17 / 2.86 / 3.45
     - 1.28 / 3.08 / 3.46
   * - hold WNS, ss / tt / ff (ns)
     - 0.51 / 0.25 / 0.15
     - 0.50 / 0.19 / 0.09
   * - ``clk_axi`` mean insertion, ss / tt / ff (ns)
     - 0.78 / 0.44 / 0.30
     - 0.83 / 0.48 / 0.34

The clock report on the placed DEF (``CLOCK_ESTIMATE=1``) reads::

   clock report: func typ clk_core: 12265 registers, insertion mean 2.059 min 1.932 max 2.155 ns, skew 0.223 ns
   clock report: func typ clk_core: slew at most 0.132 ns at clock pins, 0.291 ns in the tree, 0 clock pins over 0.150 ns
   clock report: func slow clk_core: 12265 registers, insertion mean 3.541 min 3.336 max 3.761 ns, skew 0.425 ns
   clock report: func fast clk_core: 12265 registers, insertion mean 1.445 min 1.343 max 1.522 ns, skew 0.179 ns

Its estimate is OpenROAD's, which reads 0.1 to 0.3 ns later than the layout
tool's. The spread widened because the SRAMs' clock pins and the small gates'
registers now come earlier. Hold at the fast corner holds 0.09 ns on this
estimate against 0.15 ns in the flow's own timing of both corners in one
session.

The layout was then taken through global routing with repair, detailed
routing, antenna repair, fill and the final views on four threads, as in the
first pass, and the clock report read it with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - First tree
     - This tree
   * - mean insertion, ss / tt / ff (ns)
     - 4.00 / 2.25 / 1.46
     - 3.90 / 2.20 / 1.43
   * - skew at the registers, ss / tt / ff (ns)
     - 0.61 / - / 0.26
     - 0.67 / 0.35 / 0.22
   * - worst clock-pin slew at tt (ps)
     - 756
     - 255
   * - clock pins over 150 ps at tt
     - 4,645
     - 58
   * - setup WNS, ss (ns)
     - -0.379
     - -0.494
   * - hold WNS, ff (ns)
     - 0.032
     - 0.091
   * - router violations, antenna nets
     - 13,776, 136
     - 15,489, 131

The first tree's routed figures are those of the first pass, its typical
corner from sign-off. ::

   clock report: func typ clk_core: 12265 registers, insertion mean 2.195 min 1.987 max 2.332 ns, skew 0.345 ns
   clock report: func typ clk_core: slew at most 0.255 ns at clock pins, 0.346 ns in the tree, 58 clock pins over 0.150 ns
   FAIL clock report: func typ clk_core: 58 clock pins over 0.150 ns
   clock report: func slow clk_core: 12265 registers, insertion mean 3.898 min 3.552 max 4.226 ns, skew 0.674 ns
   clock report: func fast clk_core: 12265 registers, insertion mean 1.429 min 1.289 max 1.506 ns, skew 0.217 ns

The 58 pins sit on three leaf nets (21, 19 and 17 registers) and one upper
net, where the router took the wire round the crowded channels of the
overflowing outline. The setup misses are the same link outputs as in the
first pass (``ro_data[8]`` at -0.494 ns, ``ro_data[62]`` at -0.379 ns), and
the route, at 20% over capacity, is no better or worse for the tree.

Lane input registers
--------------------

The plan's early clock at the lane input registers was not reached, and
repair still puts a hold buffer on each of the 2,048 snapshot inputs. The
registers arrive at the mean (within 0.01 ns at the fast corner), where the
input path misses hold by about 0.1 ns before repair. Three ways were tried
on this placement:

- Moving the lanes' two gates and their strobe flops one to three buffers up
  the built tree gave 0.10 ns at the slow corner and 0.04 ns at the fast one
  for one buffer. Higher, the upper nets are long and slow, and the lanes came
  later, up to 3.8 ns.
- A branch of its own for the lanes' first two stages, hung on the tree net
  whose arrival met a lead of 0.6 ns, reached 3.37 ns against 4.01 ns for the
  rest, because the long wires to the band loaded the upper nets and slowed
  every register below them by 0.6 ns.
- The builder's own skew options (``-useful_skew``, clock latency on the
  registers as skew) made the tree deeper and did not lead the lanes.

The plan now derives the lead that hold needs: 0.24 ns at the fast corner,
about 0.6 ns at the slow one, which is beyond the 0.5 ns that sign-off allows
a port register. A lead of that size needs its own trunk from the root buffer
to the band and the lane registers listed under ``[[timing.offset]]``.

Not checked
-----------

Sign-off was not run on this tree. The slew and insertion figures above rest
on the placement estimate, and the SRAMs' typical-only timing makes their
clock pins' figures estimates. The shift mode gives the same tree and was not
reported apart.

On the derived outline
----------------------

The tree was built again on the derived outline (*Floorplan redesign*) with
the port buffers in. After routing, two SRAM clock pins were still at 183 ps
at tt_025C_1v80, each at the end of a leaf that the builder had placed in a
crowded channel away from the pin. Each SRAM clock pin now gets a
``clkbuf_16`` of its own beside it, clear of the halo, which took the worst
clock pin to 135 ps.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - Stock tree
     - This tree
     - With a buffer at each SRAM clock pin
   * - mean ``clk_core`` insertion, ss / tt / ff (ns)
     - 3.49 / - / 1.29
     - 3.63 / 2.04 / 1.34
     - 3.64 / 2.04 / 1.34
   * - worst clock-pin slew at tt (ps)
     - 154 (sign-off)
     - 183
     - 135 (sign-off 136)
   * - clock pins over 150 ps at tt
     - 156
     - 2
     - 0

Fixing the south pins (commit 0931642) moved the placement, and the builder
then made the tree three levels deeper: 4.48, 2.48 and 1.63 ns for the base,
4.68, 2.58 and 1.67 ns for the double-hit revision, with the worst clock pin
at 131 ps at tt. The window that the plan had taken from this tree on the
first floorplan (3.5 to 4.3 ns at ss) was then missed by both, so it was set
once more round both revisions' means: 4.1 to 5.0, 2.3 to 2.8 and 1.5 to
1.8 ns. 1,936 hold buffers remain, most of them on the ``fe_*`` inputs, since
the lane input registers are still clocked at the mean.
