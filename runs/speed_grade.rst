Speed grade
===========

The 125 MHz grade ``tdc_top_fast`` is the base with ``clk_core`` at 8.0 ns in
func, in the base outline with the base's pins, pin order and macros. The
plan's *Speed grade* section gives its budgets and power goal.

Release 1.2 at 8.0 ns
---------------------

The routed base of release 1.2 (its DEF equals that of the release run of
0f24ed5) was timed with the grade's constraints at every corner and mode by
``make grade-timing TIMING_LAYOUT=build/layout``, which extracts each corner
with the PDK's rules and writes every failing endpoint with its worst path.
Only func at ss_100C_1v60 fails. Hold meets everywhere.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - -0.864
     - -318.4
     - +0.232
   * - func, tt_025C_1v80
     - +0.626
     - 0
     - +0.230
   * - func, ff_n40C_1v95
     - +1.350
     - 0
     - +0.116
   * - shift, ss_100C_1v60
     - +3.476
     - 0
     - +0.232
   * - shift, tt_025C_1v80 and ff_n40C_1v95
     - +6.408, +7.645
     - 0
     - +0.230, +0.116

``scripts/timing_causes.py`` gives each failing endpoint one cause from its
worst path: a macro arc when the path starts or ends at an SRAM, a port
budget when it starts or ends at a port, clock skew when the launch clock's
late arrival less the capture clock's early arrival exceeds the miss (this
counts the 5% on-chip variation of the non-common part of a tree about
4.4 ns deep, about 0.45 ns, as well as true skew), wire when nets take over
35% of the data path, and logic depth otherwise. None failed for wire.

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - WNS (ns)
     - TNS (ns)
     - Where
   * - logic depth
     - 257
     - -0.864
     - -136.5
     - merger head words (up to 34 cells), channel state counters, engine
       sums (30 cells), drain read pointers, register read data
   * - clock skew
     - 505
     - -0.670
     - -104.5
     - channel state (267), group (101), engine (41), drain and increment;
       paths of 19 to 28 cells with 0.4 to 0.7 ns lost to the clock
   * - port budget
     - 134
     - -0.779
     - -71.8
     - ``ro_ready`` to every output and skid register of the merger, 10
       cells and 1.2 mm from the pin
   * - macro arc
     - 26
     - -0.631
     - -5.6
     - FIFO and histogram read data to their registers

The closure plan followed from the table. Logic depth and skew are paths
that were synthesized and repaired for 10 ns, so the grade is synthesized
against 8.0 ns and repaired with the flow, and no RTL is changed unless a
path stays out of reach. ``ro_ready`` has 2.7 ns less the set-up of a scan
flop (about 0.65 ns) and the capture clock's on-chip variation (about
0.45 ns) for a fan-out of 135, so it needs either a shorter path or a later
capture clock. The macro arcs are half-cycle paths that move with placement.

Closing the grade
-----------------

Each row is one layout of the grade from synthesis, in its own build folder
of the work tree. Setup is the worst func slack at ss_100C_1v60 and TNS its
sum, both from ``scripts/grade_timing.tcl``, on the flow's SPEF of the
routed layout for runs A, B, C, E and G and on the script's own extraction
with the same max rules for the others (the two read run F at -0.092 and
-0.081 ns). Hold is the flow's own figure at
ff_n40C_1v95, and hold buffers are the cells that hold repair named
``hold*``. Congestion is the count of gcell edges over capacity at the trial
global route, taken only where that stage ran. Power was measured by the
sign-off run of the last row alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
     - Congested edges
     - Decided
   * - A: synthesized against 8.0 ns, the base's settings
     - -0.540
     - -46.8
     - +0.116
     - 2,383
     - 894
     - ``ro_ready`` to all 134 output-stage registers (-0.540) and 37
       endpoints of clock skew (to -0.283) are left; one gate's clock pin
       at 151 ps at tt
   * - B: A with the output stage held in a region under the ``ro_*`` pins
     - -0.814
     - -8.7
     - +0.098
     -
     -
     - ``ro_ready`` improved to -0.309, but the merger spread and the FIFO
       read of group 3 went to -0.815 behind ten size-1 buffers; a second
       run with the region went to -2.28: regions dropped
   * - C: ``ro_ready`` as the last select in the RTL, B's region left out
     - -0.465
     - -50.3
     -
     -
     -
     - synthesis folded the select back into the load enable (12 cells on
       the path): not taken
   * - D: the tree builder's useful skew at 0.3 ns
     - as B
     - as B
     - as B
     - as B
     -
     - the same layout as B, byte for byte: not taken
   * - E: A with the 134 output-stage registers behind a clock buffer
       (``clkbuf_4``) after their leaf
     - -0.149
     - -0.56
     -
     - 2,679
     -
     - ``ro_ready`` met; 9 endpoints of clock skew left
   * - F: E with macro pin buffers and gate feeds before the tree and a
       setup margin of 0.2 ns
     - -0.081
     - -0.08
     - +0.094
     - 2,713
     -
     - gate clock pins 57 to 76 ps at ss with no buffer added after the tree
   * - G: F with a delay cell (``clkdlybuf4s15_2``) behind the leaf
     - -0.753
     - -44.3
     -
     -
     -
     - hold repair put buffers on ``ro_ready``: not taken
   * - H: F with a repair stage on the routed layout
     - +0.065
     - 0
     - +0.094
     - 2,713
     -
     - a full sign-off failed the port registers' window (0.561 ns against
       0.5) and clock-pin slew (281 ps at tt) at the late registers
   * - I: H with ``clkbuf_16``, ``clkbuf_8`` or ``clkbuf_2`` and
       ``clkbuf_16`` behind the leaf
     - -0.041, -0.094, -0.271
     -
     -
     -
     -
     - a stronger buffer is less late, and ``ro_ready`` misses again
   * - J: H with the skid word taken whenever the skid register is empty
       (``eco/fast_skid_load.patch``) and no late registers
     - +0.083
     - 0
     - +0.114
     - 1,352
     - 621
     - kept: ``ro_ready`` reaches 68 registers, with margin, and no clock
       is skewed on purpose; the repair stage on the routed layout found no
       setup miss to mend

Run J also had the fewest congested edges at the trial global route of
any run (621, against 894 for run A). Its trial setup with ideal clocks is
-0.145 ns (TNS -0.47 ns), which the repairs after the tree close.

Congestion of the trial route in release 1.2
--------------------------------------------

The trial global route of the base went from 646 congested gcell edges in
release 1.1 to 1,412 in release 1.2. Both counts were reproduced from clean
checkouts of bc6bae1 and 0f24ed5. Nothing that release 1.2 changed in the
flow acts before that stage: the buffers beside the macro clock pins and the
slow gate pins, and the repair margins, belong to the tree stage and after.
The congestion script, with a column for the kind of each net (the first
pin kind that it reaches through buffers), gave these tracks over capacity.

.. list-table::
   :header-rows: 1

   * - Region
     - 1.1 edges
     - 1.1 tracks
     - 1.2 edges
     - 1.2 tracks
   * - gap
     - 212
     - 231
     - 800
     - 1,365
   * - row channel
     - 364
     - 499
     - 381
     - 578
   * - outer strip
     - 27
     - 109
     - 125
     - 223
   * - band, macro edges, south channel
     - 43
     - 47
     - 106
     - 155

The rise is spread over every kind of net: logic from 563 to 1,340 tracks,
scan data from 175 to 467, front-end inputs from 11 to 222 and resets from
25 to 82. Every net with a pin on one of the 24 macro port gates, through
buffers included, takes 49 tracks in release 1.2, and 17.6 of those are
``clk_core``, which took 8.4 in release 1.1. The gates' own enables, gated
clocks and their share of ``scan_en`` take 31 tracks, 2% of the rise. The
gates stand near congestion no more often than the average cell (25% of
gates and 28.5% of cells have a congested edge within a 60 um window).

What moved is the encoder lanes. Their placed area in the band fell from
163,775 to 144,895 um2 and rose in the gaps from 45,366 to 64,192 um2,
mostly the first two stages of lanes 2, 3, 7, 8, 9 and 13, whose front-end
inputs then run down into the gaps. The placer's log shows why. In release
1.2 its routability loop swelled the cells once, found the routes fuller
than before (``GPL-9034``) and stopped at iteration 361, while in release
1.1 it went on through two more rounds to iteration 481. Over 16 draws of
global placement (the layout tool's seed, stages 5 to 9 only), release 1.1
ranged from 579 to 2,061 edges (median 836) and release 1.2 from 612 to
1,561 (median 940), each with 4 draws that stopped early, and these were
each release's 4 worst. The two cannot be told apart (permutation test,
p = 0.42). Release 1.1's netlist with only the 24 gates added, or with 24
plain clock buffers in their place, falls into the early stop at the
default draw as release 1.2 does.

The gates are therefore not the cause, and no change to them was made. A
routability target of 0.9 removed the early stop in all 32 draws at 100 MHz
but did not lower the median, and at 8.0 ns two of eight draws ended at
1,800 and 2,235 edges by another route, so it was not taken. The grade's
draw (run J) reads 621 edges with the flow's settings, and the pending row
of the base now names the cause. None of these draws went past the trial
route, and the placer's stopping rule was read from its log, not from its
documentation.

Layout
------

``runs/speed_grade_layout.png`` shows the routed grade, drawn from its final
DEF by ``make build/fast/layout/final.png LAYOUT=build/fast/layout``
(``scripts/layout_image.tcl``). The DEF is that of the release run of 1.3.
