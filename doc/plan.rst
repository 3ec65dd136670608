Loquat-TDC back end: design plan
================================

``tdc_top`` is the digital back end of the 16-channel time-to-digital
converter of the detector readout chip. It takes a 128-tap thermometer
snapshot and a hit strobe from each channel of the front-end macro, turns
every hit into a calibrated 32-bit hit word, buffers the words in four group
FIFOs and drains them onto a 64-bit valid/ready link. AXI4-Lite carries
configuration and status. The block is one flat level in sky130hd at 100 MHz
with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

What is seen at the ports and registers is specified in *Interface of
tdc_top*. The units and their internal interfaces are in *Units and internal
interfaces*. This plan gives the pipeline, memories, clocking, floorplan and
budgets, with the main sizes derived.

Hit pipeline
------------

E0 is the ``clk_core`` edge at which the front end samples its delay lines.
Snapshot and strobe reach the pins 3.5 ns after E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - E1
     - lane input
     - 128 taps behind a clock gate opened by the strobe; the strobe flop on
       the free clock
   * - E2
     - bubble corrected
     - majority of three neighbouring taps
   * - E3
     - edge
     - lowest edge position (7 bits) and the edge count (none, one, more)
   * - E4
     - lane output
     - code, K(E0) from the lane's count copy, flags
   * - E5
     - group arbiter
     - one of four channels, round robin; the table and histogram read
       addresses; the channel's active half and calibrated bits; whether the
       hit increments
   * - E6
     - (macros)
     - table and histogram read addresses latched
   * - E7
     - read registers at the macros
     - table word and bin count; the count is forwarded from the two writes in
       flight
   * - E8
     - hit word, histogram write
     - half select, hit time, flags; count plus one latched by the macro
   * - E9
     - (FIFO macro)
     - hit word written

The pipeline takes nine cycles against the bound of twelve. Three cycles are
left for wire stages and for the second encoder of the final drop. The lane
input buffer of a channel is bypassed when empty, so an uncontended hit moves
from E4 to E5 in one cycle.

In the double-hit revision E3 also holds the highest edge position, from a
second encoder that works beside the first in the same cycle, and the flag for
three or more edges replaces the two-edge flag. The lane keeps its four
stages. A snapshot with two edges passes the arbiter twice, so without
contention its first word is written at E9 and its second at E10, two cycles
inside the bound.

Memories
--------

Each group owns three macros. Port 0 is used for writes and port 1 for reads.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word address
     - Port 1 (read)
     - Port 0 (write)
   * - histogram
     - ``{channel[1:0], bin[6:0]}``
     - increment read, engine read, window read
     - increment write-back, engine clear, clear sweep
   * - table
     - ``{channel[1:0], code[6:0]}``
     - lookup, window read
     - engine writes the idle half (byte mask over 16 bits)
   * - FIFO
     - ``{channel[1:0], slot[6:0]}``
     - drain
     - hit word

The macro gives undefined read data when port 1 reads the word that port 0
writes at the same edge. Every port 1 read is compared with the port 0 write
of that edge, with the outcomes listed in *Interface of tdc_top*, section
Shared resources. The FIFO needs no compare, because a slot is read only after
the edge that wrote it has advanced the write pointer.

Each port's clock passes a ``tdc_clock_gate`` in the SRAM wrapper, enabled
by the port's select and opened by ``scan_en``, so a port is clocked only in
the cycles that select it (*Power*). The gate latches its enable while the
clock is low, so the select must be ready about 0.65 ns before the macro's
clock pin at ss_100C_1v60 plus the gate's set-up, about 0.9 ns earlier than
at ``csb``. The worst enable path has 1.9 ns or more to spare in each build
(*Power recovery* in runs/). The select still reaches ``csb`` too, as the macro wants.

The table is double-buffered, with both halves of a code in one word. A
channel uses the linear default until its first calibration, so the table
needs no initialization. The histogram is cleared by a sweep of 512 writes
after the core reset.

Readout
-------

Each drain reads its group's FIFO one word per cycle, round robin over
non-empty channels, and sends the words east through a register stage at least
every millimetre to the merger at the north-east corner. The drain spends a
credit for each word, and the merger returns it when it takes the word from
its buffer. The buffer of each group covers the round trip, so a group alone
sends one word every cycle. The merger packs words from two groups into each
beat, so the link carries two words per cycle while at least two groups have
words waiting.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``clk_core``
     - 10 ns
     - 40 ns
     - every unit but the AXI slave
   * - ``clk_axi``
     - 20 ns
     - 40 ns
     - AXI slave, asynchronous to ``clk_core`` in func

Setup uncertainty is 0.3 ns on ``clk_core`` and 0.6 ns on ``clk_axi``, and
hold uncertainty is 0.05 ns. Timing is signed off at ss_100C_1v60 and
ff_n40C_1v95 with 5% on-chip variation on cells and nets, and 10% on the
macros, whose Liberty is typical only. Figures that rest on the macros' timing
are estimates.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high, both clocks at 25 MHz from the tester). In test mode both resets
come straight from their pins.

Only three signals cross between the clocks. The register request and its
held fields go from ``clk_axi`` to ``clk_core``, the acknowledge and its held
answer go back, and each reset reaches the other domain through a two-flop
synchronizer. The slave takes ``rst_core_n`` as ``core_allowed`` and the
core's own reset state as ``core_running``, and stops taking accesses before
its ``core_release`` puts the core in reset. The register file takes
``rst_axi_n`` as ``axi_up``. The held fields are sampled only while the
synchronized request or acknowledge is high, and they do not change then.
The request fields have no reset, so that ``rst_axi_n``, which drops the
request at once, leaves them in place while the register file may still
sample them. The register file takes a request only after it has seen the
request low since its own reset, because the slave can still hold the request
of an access from before a core reset. The readout link takes ``rst_core_n``
through a synchronizer of its own on ``clk_core`` (``u_link_sync``) and stops
new beats before the core's reset arrives from the ``clk_axi`` side. Its
output registers have no reset. A flop on ``clk_core`` samples the core's
reset, and they clear one edge later.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the south edge, below the gap between groups 1 and 2.
A root buffer (``clkbuf_16``) stands at the pin and drives the trunk north to
the first level of a balanced tree. The 176 clock gates (152 of registers and 24 of macro ports) are placed at the
middle of their registers, moved clear of a macro where that middle falls on
one, and take the ``sdlclkp_4`` size before the tree is built. The 24 macro
port gates stand beside their macro's clock pin, because the pin is their
only load. A gate whose clock pin the placement estimate gives a slew over
0.20 ns at the slow corner gets a ``clkbuf_4`` beside it after the tree is
built (12 in the base of release 1.2). The tree below the
root is built by the tree builder, which balances the gated branches against
the free registers. Each SRAM clock pin is driven by a ``clkbuf_16`` of its own beside it, after
the port's gate, because the pin lies at the end of the wire into the macro. ``clk_axi`` has
its own root buffer at its pin and a tree of five levels for its 84 registers.

The clock-pin limit is 150 ps at tt_025C_1v80 at every register, clock gate
and macro clock pin. Slew at ss_100C_1v60 is about 1.5 times that at the typical corner
on this tree (201 ps against 132 ps at the worst pin), so the tree is built to
0.20 ns at the slow corner, which leaves about 15 ps at the typical corner for
routing. That proved too little on three leaves that the router took round
the crowded channels (*Clock tree* in runs/). Every pin of both trees is read by the clock report (``make
clock_report``), which fails on a register, clock gate or macro clock pin over the limit.

The path to a lane input register, near the mean arrival, shows the levels.
Wire is the half perimeter of the net that the cell drives, and delays come
from the placement estimate, with input slew included.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Fanout
     - Wire (um)
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - 0
     - ``clk_core`` pin
     - 1
     - 15
     - 0.05
     - 0.03
     - 0.02
   * - 1
     - root ``clkbuf_16``
     - 1
     - 932
     - 0.45
     - 0.27
     - 0.20
   * - 2
     - ``clkinv_16``
     - 3
     - 800
     - 0.33
     - 0.19
     - 0.13
   * - 3
     - ``clkinv_4``
     - 2
     - 14
     - 0.26
     - 0.16
     - 0.11
   * - 4
     - ``clkinv_16``
     - 2
     - 808
     - 0.28
     - 0.17
     - 0.12
   * - 5
     - ``clkinv_16``
     - 3
     - 776
     - 0.28
     - 0.18
     - 0.13
   * - 6
     - ``inv_6``
     - 2
     - 562
     - 0.22
     - 0.12
     - 0.08
   * - 7
     - ``inv_6``
     - 1
     - 201
     - 0.19
     - 0.12
     - 0.09
   * - 8
     - ``clkbuf_8``
     - 1
     - 7
     - 0.26
     - 0.14
     - 0.09
   * - 9
     - ``buf_12``
     - 4
     - 121
     - 0.20
     - 0.11
     - 0.08
   * - 10
     - clock gate ``sdlclkp_4``
     - 1
     - 14
     - 0.44
     - 0.23
     - 0.15
   * - 11
     - ``inv_16``
     - 4
     - 314
     - 0.21
     - 0.11
     - 0.08
   * - 12
     - leaf ``clkinv_16``
     - 34
     - 121
     - 0.19
     - 0.13
     - 0.10
   * -
     - total
     -
     -
     - 3.37
     - 1.95
     - 1.37

A free register takes as many cells, with buffers in place of the gate.
Levels 3 and 8 drive almost no wire, since the builder adds them to balance
the branches. The depth follows from the die. The farthest registers lie
about 3 mm of wire from the pin, and a stage that drives some 800 um of wire
takes about 0.3 ns at the slow corner, so the registers in the band need
about nine stages above their gate. The gate itself takes 0.44 ns at the slow
corner, about twice a buffer.

The port budgets count from the mean arrival of ``clk_core`` at the registers.
The chip must therefore clock the front end in step with that arrival, and the
plan fixes an insertion-delay window for ``clk_core`` that both revisions
meet. The window is the tree's target and the port clocks' latency, and it is
checked on each layout by the clock report.

The builder's depth follows the placement, so from release 1.1 on the flow
lifts a tree that comes out shallow with clock buffers between its root
buffer and its top, one at a time, until the mean insertion at the slow
corner reaches 4.25 ns by the placement estimate, which routing raises by
about 0.25 ns. The base of release 1.1 took three such buffers.

The window is set round the routed trees' means of both revisions on the
final floorplan (4.48 and 4.68 ns at the slow corner, 2.48 and 2.58 ns at the
typical one, 1.63 and 1.67 ns at the fast one), about 10% each way. A window
taken from the same tree on the first floorplan (3.5 to 4.3 ns at the slow
corner) was missed once the south pins were given fixed places, which moved
the placement and gave the builder three more levels. The first window of all
(1.6 to 2.4 ns) assumed a far shallower tree than this die needs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay of clk_core at the registers
   * - ss_100C_1v60
     - 4.1 to 5.0 ns
   * - tt_025C_1v80
     - 2.3 to 2.8 ns
   * - ff_n40C_1v95
     - 1.5 to 1.8 ns

The lane input registers are clocked at the mean arrival, and the minimum
input delay of 0 ns from the front end then needs a hold buffer on each input.
The hold slack at a lane input register is about 1.05 D - 0.1 M + 0.03 ns at
the fast corner, where M is the mean insertion and D the register's lead on
it, since the 5% derates count early on the reference register and late on
the capture register and no common path is credited. With M = 1.6 ns the lead
must be 0.24 ns at the fast corner to meet the flow's hold margin of 0.15 ns,
or about 0.6 ns at the slow corner. That is more than the 0.5 ns that sign-off
allows a port register from the mean, so the lane input registers would also
be listed as clocked apart for pin timing. The lead is not built (*Clock tree*
in runs/).

Size
----

The first synthesis was run at full size with both lane counts, at
ss_100C_1v60 with registers kept as written (*First synthesis and sizing* in
runs/).

.. list-table::
   :header-rows: 1

   * - ``ENCODER_LANES``
     - Cells
     - Registers
     - Standard-cell area
   * - 16
     - 39,383
     - 12,309
     - 0.467 mm2
   * - 8
     - 34,189
     - 9,669
     - 0.390 mm2

At commit 22252bb synthesis gives 40,157 cells and 12,349 registers, with
0.472 mm2 of standard cells. From release 1.1 on, the layout adds spare
cells: in release 1.2 1,075 (10,438 um2, 1.81% of the cell area) to the base
and 1,150 (11,166 um2) to the double-hit revision, in release 1.1 1,100 and
1,175 (see Spare cells).

Sixteen lanes land nearer the estimate of 80,000 cells, so ``ENCODER_LANES``
is 16 and every channel has its own lane. The design is half the size that
was estimated. Flops are 70% of the cell area: about 310 for each lane (two
banks of 128 taps), 1,230 for each group, 1,324 for the merger's buffers and
head registers.

In the double-hit revision synthesis gives 45,119 cells and 13,069 registers,
with 0.513 mm2 of standard cells. The 720 added registers are the highest code
at E3 and E4 (14 in each lane) and in each input buffer entry (28 in each
buffer), with a few for the second grant. Counted as at the start of
placement, the cell area grows from 0.547 mm2 to 0.594 mm2 (8.2%), which gives
34.9% in the base outline (35.6% with the spare cells), against the
requirements' 56%. Most of the growth
is in the lanes, which grow by about a fifth.

Floorplan
---------

Utilization is the standard-cell area at the start of placement (scan flops
in, taps and buffers out) over the core area outside the macros. The
requirements start at 52%, which gives a core of 4.47 mm2 in a 2:1 rectangle.
The macros take 76% of that core and block met1 to met4 over their whole
area, so every wire between units runs in the space between them, and no
arrangement at 52% routed (*Floorplan redesign* in runs/). The outline is
therefore built from a budget of that space, and utilization follows.

Group g takes a column under pair slots 2g and 2g+1, with its three macros
stacked at R0 from south to north in the order of the data flow: histogram,
table, FIFO. Port 1 (read) data is on a macro's top edge and port 0 (write)
data on its bottom edge. The histogram's read data therefore faces the
table's write data across the lower row channel, where the read register,
the increment and the engine sit, and the table's read data faces the FIFO's
write data across the upper row channel, where the hit word is formed. The
FIFO's read data faces the band. The histogram write-back goes round the
macro to its bottom edge through the gap beside it. Each macro's top edge
sits 0.8 um above a multiple of 6.9 um, where the router reached the top
pins, and a 5 um halo keeps cells off its pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macro
     - 683.10 x 416.54 um, 0.2845 mm2
   * - twelve macros
     - 3.414 mm2
   * - standard cells at the start of placement
     - 0.547 mm2
   * - north pins at 1.38 um
     - 2,132 pins over 2,942 um
   * - core
     - 3,177.7 x 1,610.2 um (5.12 mm2), die 5.22 mm2
   * - utilization
     - 32.1% at the start of placement, 32.8% with the spare cells

Channel budget
~~~~~~~~~~~~~~

Each macro uses all four edges: the bottom edge carries 36 write pins
(``din0``, ``wmask0``, two address bits) and two read address bits, the top
edge the 32 read data bits, ``clk1`` and two read address bits, the west edge
nine write address and control pins and the east edge six read address and
control pins. Per micrometre of width a channel has 2.9 met1 and 1.5 met3
horizontal tracks, and a gap 2.2 met2 and 1.1 met4 vertical tracks, less one
met4 track in 60 for the straps and less what the cells' pins and rails take
on met1. The router keeps 45% of met1, 65% of met2 and 85% of met3 and met4
for detailed routing.

Each size below is the size in the channel-caps floorplan at 52% times the
90th percentile, along the channel, of the router's demand over capacity
across it, taken again once from the first derived outline. The cells are
those placed in each region in the kept outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Cells (mm2)
     - Size (um)
   * - encoder band
     - the lanes under their pins, the FIFOs' read data and the drains'
       first stage, capped at 55% density
     - 0.150
     - 135 (plus the core margin)
   * - gaps 0, 1, 2
     - group logic away from the macro edges, channel counters, merger
       (gap 2), register file and AXI slave (gap 1), the histograms'
       write-back, the lanes that do not fit under the band's cap
     - 0.346
     - 160, 140, 125
   * - row channels
     - logic at the macro edges, capped at 40% density
     - 0.067
     - 80 each
   * - south channel
     - the histograms' write pins, capped at 40%
     - 0.010
     - 60
   * - east strip
     - wires round column 3, which has no gap to its east
     - 0.005
     - 20

Gap 0 serves groups 0 and 1 and is the widest, because group 0 has no gap to
its west. The band's cap of 55% holds the lanes' first stages under their
pins, and their later stages spill into the tops of the gaps, in the base as
in the double-hit revision. The drop's trial global route in this outline
(``make drop-grt``) has fewer congested gcell edges than the base's.

The power grid has met1 rails, met4 straps every 55.2 um and met5 straps every
54.4 um, with met5 crossing the macros to their met4 rings. The grid is fed at
its met5 strap ends on the west and east edges and its met4 strap ends on the
south edge. Pins are on met2 at three tracks on the north edge, in the front
end's order: slot p runs ``fe_strobe[2p]``, ``fe_snapshot_2p[0]``,
``fe_snapshot_(2p+1)[127]``, ``fe_snapshot_2p[1]`` and so on to
``fe_snapshot_(2p+1)[0]`` and ``fe_strobe[2p+1]``, slots 0 to 7 west to east,
and the link pins follow at the east end. AXI, clocks, resets and scan are on
the south edge.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss_100C_1v60
   * - fe pin to lane input register
     - 10 - 3.5 - 0.3 = 6.2 ns before on-chip variation
   * - fe_strobe to the E1 clock-gate enable
     - about 5 ns, since the gate latches its enable while the clock is low
   * - SRAM read data to the register at the macro
     - data at 5.0 + 0.53 x 1.1 = 5.6 ns, which leaves about 4.1 ns for
       wire, skew and set-up
   * - histogram increment and write-back
     - count plus one, forwarding mux and about 800 um of wire in one cycle
   * - drain to merger
     - a register at least every millimetre, two stages from group 0
   * - ``ro_ready`` to the merger's load enables
     - 10 - 5.0 - 0.3 = 4.7 ns
   * - AXI4-Lite inputs and outputs
     - 20 - 9.0 - 0.6 = 10.4 ns

The macros' Liberty is typical only, so their arcs carry a 10% derate and
every figure that rests on them is an estimate.

Scan
----

Every flop is replaced by its scan twin after the floorplan, and the chains
are stitched by location after global placement. There are 16 chains: 15 on
``clk_core`` of about 820 flops each and one on ``clk_axi`` of 84. No chain
mixes the clocks, and none ends on the first stage of a synchronizer. The
clock gates take ``scan_en`` on their test enable, so every register shifts
in shift mode.

Power
-----

The sign-off power is the average over the whole workload run of the
testbench at tt_025C_1v80 in func mode, with no window: about 8,700 core
cycles of the clear sweep, four single-group phases, 1,640 cycles with all
groups loaded and the drain. No channel calibrates in that run, because
``CAL_LOG2`` resets to 16 and the table is read only for a calibrated
channel. The goals are at most 140 mW for the base and its metal revision and
at most 150 mW for the double-hit revision.

Where the power went
~~~~~~~~~~~~~~~~~~~~

The tables come from the sign-off power run of release 1.1 (``make signoff``
on a clean checkout of bc6bae1): its instance table, its power groups and the
activity it was computed with, summed by ``scripts/power_breakdown.py``. The
script's whole output for the base is kept in runs/power_breakdown_1_1.txt,
which it generated.

.. list-table:: Power by kind, release 1.1, mW at tt_025C_1v80
   :header-rows: 1

   * - Kind
     - Base
     - Double-hit revision
   * - macros, fixed part (5 mW each from the limits)
     - 60.0
     - 60.0
   * - macros, Liberty part (clock energy of 24 ports)
     - 66.9
     - 67.0
   * - registers (12,353 and 13,073)
     - 27.3
     - 28.8
   * - clock tree buffers (lift and macro-pin buffers included)
     - 19.5
     - 23.9
   * - clock gates (152)
     - 0.5
     - 0.5
   * - repair buffers (the 2,136 buffers of the ``fe_*`` inputs take 6.2
       and 6.9)
     - 13.8
     - 16.5
   * - hold buffers (1,464 and 3,011)
     - 0.9
     - 2.7
   * - logic
     - 1.8
     - 2.0
   * - spare cells
     - 0.35
     - 0.38
   * - total
     - 191.1
     - 201.8

By unit, the base's four groups took 20.3 to 20.8 mW each (16.7 of it their
macros' Liberty part, 3.2 to 3.6 their registers), the merger 6.7 (6.4 of it
registers that run on the free clock), the 16 lanes 6.8 together, the
register file 0.46, the AXI slave 0.20 and the coarse counter 0.09. The top
level's 34.6 mW are the clock tree (19.5 mW: 13.0 in 749 leaf buffers, 5.5
in the levels above, 0.13 in three lift buffers, 0.48 in the 24 macro-pin
buffers) and the repair and hold buffers.

The macro's Liberty charges 13.81 pJ at every edge of ``clk0`` and of
``clk1``, selected or not, which is 27.6 pJ per cycle and 2.76 mW per port at
100 MHz. Both ports of every macro were clocked from the free ``clk_core``,
so the 24 ports took 66.3 mW. A port is selected while its ``csb`` is low;
the selected share of each port over the workload run, read from the
activity of the sign-off run:

.. list-table:: Macro port duty in the workload run, release 1.1 base
   :header-rows: 1

   * - Port
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - histogram port 0 (write)
     - 28.1%
     - 28.5%
     - 28.5%
     - 28.5%
   * - histogram port 1 (read)
     - 22.1%
     - 22.4%
     - 22.5%
     - 22.4%
   * - FIFO port 0 (write)
     - 19.8%
     - 20.0%
     - 20.0%
     - 20.2%
   * - FIFO port 1 (read)
     - 19.8%
     - 20.0%
     - 20.0%
     - 20.2%
   * - table ports 0 and 1
     - 0%
     - 0%
     - 0%
     - 0%

Expected figure of each step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Gating each port's clock by its select leaves 2.76 mW times the duty per
  port: 10.0 mW for the 24 ports, so 56.3 mW less (55.9 in the double-hit
  revision). The 24 gates cost about 0.1 mW and the macro-pin buffers then
  run at the port's duty too. Expected: about 135 mW for the base and the
  metal revision and about 146 mW for the double-hit revision.
- The fixed 60 mW stays. Registers (27 to 29 mW) and the clock tree (19.5 to
  23.9 mW) are the next largest parts. The hold buffers are under 3 mW even in
  the double-hit revision, so removing them could not move the figure by
  more than that. The input buffers of the ``fe_*`` pins stay, since the
  front end's minimum output delay is unknown and stays at 0 ns.

What was measured after each step is in *Power recovery* in runs/.

Sign-off levels
---------------

The block is one flat level, signed off as ``tdc_top``. No part is hardened
apart, so no timing across a hierarchy is needed and the project has no
flat-timing script.

Final drop
----------

The double-hit revision replaces the two-edge flag by a second word from a
second encoder. It is a patch in eco/ applied to a copy of the frozen RTL and
testbench, built with the base's floorplan, pin and macro placement scripts,
and it must fit the base outline with the same pins, macro placement and
latency bound.

Spare cells
-----------

The layout carries spare cells from release 1.1 on, so that a late
functional fix can be made in the metal layers alone. A fix of this block
most likely lands in control logic: the register map and its read path, the
AXI slave, a group's channel state, engine or increment, or the readout
merger and drains. The encoder lanes are sixteen copies of one datapath, and
a change there would need sixteen copies of its gates, which no spare budget
covers. The spares are therefore weighted toward the control logic.

Every kit is the same 25 cells, 243 um2, of which 20 are logic gates.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Max. load at ss_100C_1v60
     - Wire it drives, about
   * - ``inv_4``
     - 2
     - 361 fF
     - 1.2 mm
   * - ``inv_2``
     - 2
     - 210 fF
     - 0.9 mm
   * - ``nand2_2``
     - 3
     - 184 fF
     - 0.8 mm
   * - ``mux2_2``
     - 1
     - 187 fF
     - 0.8 mm
   * - ``a22oi_2``
     - 2
     - 105 fF
     - 450 um
   * - ``nand4_2``, ``nor2_2``
     - 2 each
     - 86 to 87 fF
     - 350 um
   * - ``o22ai_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``
     - 1 each
     - 78 to 87 fF
     - 350 um
   * - ``nor4_2``
     - 2
     - 37 fF
     - 150 um
   * - ``dfrtp_1`` (plain flop with reset)
     - 2
     -
     -
   * - ``diode_2``
     - 2
     -
     -
   * - ``conb_1`` (ties the kit's inputs low)
     - 1
     -
     -

The wire figures take about 0.2 fF/um on met2 and met3 and the slew limit of
1.5 ns into account. A change maps its logic onto gates in the cluster next
to the logic that it changes, and where an input comes from far away, a
drive-4 inverter of a kit near that input drives the long wire.

The register file's change of release 1.1 sizes the cluster there. Its
function is a reduction over the 16 ``CALIBRATED`` bits and the 16 enables
with an address decode. It takes 25 gates in the cluster (8 AOI22, 5 NOR4, 4
NAND4, 2 NOR2, a NAND2 and 5 inverters), and 14 drive-4 inverters beside the
``CALIBRATED`` registers in the groups, which drive wires of up to 1.3 mm to
the cluster (*Metal-only change* in runs/). Six kits hold 120 gates, which
leaves about 95 after this change, enough for another of its size or several
of a few gates each. Each group's control logic gets three kits and the
readout three, for a fix of a state-machine condition or a counter of up to
some 20 gates. The rest are spread in proportion to the logic, one kit for
every 2,000 logic cells in each 400 um tile of the core.

The kits are placed after global placement, at the medians of equal slices
of each unit's central cells, and legalized with the other cells. In all
there are 43 kits, 1,075 cells and 10,438 um2 in the base of release 1.2,
1.81% of the cell area (44 kits and 1,100 cells in release 1.1, whose logic
filled one more tile to a kit's share), and 46 kits in the double-hit
revision. They count in the size and in the utilization.

Spare inputs are tied low by the kit's own tie cell, so no input floats and
the outputs stay constant. The gates and tie nets are kept from sizing and
buffering. The flops are plain flops, outside the scan chains, with data and
reset tied low. Their clock pins are on ``clk_core``, except in one kit
beside the AXI slave, where they are on ``clk_axi``, and the tree builder
balances them with the other registers. A fix that uses a spare flop leaves
an unscanned register, which must then be listed with the scan figures. The
diodes stand unconnected, to cure an antenna on a rerouted net, because a
metal-only change cannot add a cell.

``make spare-report`` gives, for each unit, the free gates within 150 um of
its median, the distance from that median to the nearest spare of each kind,
and how far 90% of the unit's cells are from their nearest spare gate. On the
routed base of release 1.1 it reads as below. The largest change that a unit
can take within 150 um is its count of gates there, of the kit's mix; a
larger one takes gates from the next kits, with a drive-4 inverter for each
wire past the reach of its driver.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates within 150 um
     - Flops, diodes
     - Nearest spare of each kind (um)
     - 90% of cells within (um)
   * - register file and AXI slave
     - 127
     - 12, 12
     - 6 to 32, diode 52
     - 65
   * - group 0 control
     - 80
     - 8, 8
     - 46 to 70, diode 86
     - 482
   * - group 1 control
     - 80
     - 8, 8
     - 2 to 46
     - 171
   * - group 2 control
     - 60
     - 6, 6
     - 35 to 63
     - 135
   * - group 3 control
     - 97
     - 10, 10
     - 15 to 37
     - 449
   * - readout merger and drains
     - 80
     - 7, 6
     - 27 to 71
     - 232
   * - encoder lanes
     - 20
     - 2, 2
     - 26 to 105
     - 206

Groups 0 and 3 have their channel states spread over some 1.1 mm of the
south half, so a fix at their far channels takes its gates from the tile
kits between them or runs a drive-4 inverter to the group's kits.

Metal-only change
-----------------

A late change is mapped by hand onto free spares near the logic that it
changes, as a list of gates in eco/. The flow's ECO stages connect them on
the routed base database, change no cell and move none, and route only the
nets whose pins changed, with every other net held as fixed shapes. A held
net that takes the only access to an old pin of a changed net is released
and routed with it, and an antenna on a routed net gets a spare diode. The
stage's compare script holds the result to that: cells, pins, grid and every
other net unchanged, and router checks clean. Sign-off then takes the new
layout with its own configuration, the patched RTL and a synthesis of it as
the reference, and a frozen table against the base layout.

The first such change adds ``STATUS[1]`` and sets ``ID`` to 0x5444_4311
(*Interface of tdc_top*, Metal revision). The double-hit revision takes the
same change in its RTL and reads 0x5444_4312.

Speed grade
-----------

``tdc_top_fast`` is the base clocked at 125 MHz. Its RTL is the base's, so
every port sees the base's behaviour cycle for cycle, and it is laid out
from the base's floorplan scripts in the base outline, with the base's pins,
pin order and macro placement. Only the period of ``clk_core`` in func
changes, to 8.0 ns, with the bounds on the reset pins and the register
handshake's crossings, which are one core period.

What the neighbours fix stays in nanoseconds, referenced to the mean
arrival of ``clk_core`` at the port registers: 3.5 ns after the edge at the
front-end inputs, 5.0 ns each way on the link and 9.0 ns each way on
AXI4-Lite at 50 MHz. These are the other blocks' own clock-to-output and
set-up times, which a faster ``clk_core`` does not change. Uncertainty,
on-chip variation, corners, the insertion window, the clock-pin slew limit,
the latency bound of 12 cycles, the words per cycle and the IR budget are the
base's, and shift mode stays at 40 ns on both clocks.

.. list-table::
   :header-rows: 1

   * - Path at ss_100C_1v60
     - 100 MHz
     - 125 MHz
   * - ``fe_*`` pin to lane input register
     - 10 - 3.5 - 0.3 = 6.2 ns
     - 8.0 - 3.5 - 0.3 = 4.2 ns
   * - SRAM read data to the register at the macro (half cycle)
     - about 4.1 ns for wire, skew and set-up
     - about 3.1 ns
   * - select to a macro clock gate's enable (latched while the clock is low)
     - +2.38 ns at worst in release 1.2
     - about +0.4 ns from the base's paths; +0.745 ns in the grade's layout
   * - ``ro_ready`` to the merger's load enables
     - 10 - 5.0 - 0.3 = 4.7 ns
     - 8.0 - 5.0 - 0.3 = 2.7 ns
   * - histogram increment with forwarding and write-back
     - one cycle, with about 800 um of write-back wire
     - one cycle
   * - reset pins and register handshake
     - 10 ns
     - 8.0 ns
   * - AXI4-Lite inputs and outputs
     - 20 - 9.0 - 0.6 = 10.4 ns
     - 10.4 ns

The ``ro_ready`` budget is the tightest, since a scan flop takes about
0.65 ns of set-up at ss_100C_1v60 and the capture clock loses about 0.45 ns
to on-chip variation against the port's reference, which leaves about 1.6
ns for the pin's buffer, the load enables and their fan-out. In the base
``ro_ready`` reaches 135 registers: the output word, its keep and valid, and
the skid register. The grade's merger takes the skid word in every cycle in
which the skid register is empty, whether or not ``ro_ready`` is high, since
the word is read only while ``skid_valid`` is set. ``ro_ready`` then reaches
68 registers, one buffer level fewer. Nothing changes at the ports or in any
register that logic reads, and the change is the patch
``eco/fast_skid_load.patch`` on a copy of the base's RTL.

Timed with the grade's constraints, the routed base of release 1.2 missed
setup at ss_100C_1v60 by 0.864 ns on 922 endpoints (*Speed grade* in runs/).
Logic depth of up to 30 cells on the group, engine and merger paths, the
on-chip variation of a tree about 4 ns deep, and the ``ro_ready`` budget
accounted for nearly all of it. The grade is therefore synthesized against
8.0 ns, repaired with its own settings, and given a last repair on the
routed layout. The ``ro_ready`` patch is the only change of the RTL.

The grade's tree is built with a feed buffer (``clkbuf_4``) beside every
clock gate and a ``clkbuf_16`` beside every macro clock pin already in place,
so the builder balances their branches with the rest. In the base these
buffers come after the tree, the gate feeds only where a gate's clock pin is
slow, and their branches are later than the builder balanced them. The
grade's gate clock pins come out at 57 to 76 ps at ss_100C_1v60 by the
placement estimate, and no buffer is added after the tree.

The power goal keeps the base's energy per cycle. The macros' fixed 60 mW
does not follow the clock, and the rest of the base's goal does, so the
grade may take 60 + (140 - 60) x 1.25 = 160 mW. The release 1.2 base scaled
the same way comes to 60 + (131.4 - 60) x 1.25 = 149 mW, before the extra
cells of the faster repair.

Paired-lane derivative
----------------------

``tdc_top_pair`` is the base with ``ENCODER_LANES`` at 8, for detectors whose
channels stay under half the base's peak rate. Lane p serves the mirrored
pair of channels 2p and 2p+1, whose taps interleave at the pins, so each
lane's 256 inputs come from one pair slot of the north edge and each input
mux joins two neighbouring pins (tap j of channel 2p with tap 127 - j of
channel 2p+1). The lane takes one snapshot a cycle, and a collision of the
two channels loses one hit at the lane, with the priority alternating
(interface specification, *Paired-lane derivative*). The derivative also
carries the metal revision's ``STATUS[1]``, and ``ID`` reads 0x5444_4313. Its
RTL is the base's with ``eco/all_calibrated.patch`` and ``eco/pair.patch``
applied to a copy, and clocks, constraints, corners, insertion window,
clock-pin slew limit, latency bound and IR budget are the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - cells after synthesis
     - 39,383
     - 35,532
   * - registers
     - 12,309
     - 9,993
   * - standard cells at the start of placement
     - 0.547 mm2
     - 0.464 mm2 (plan 0.452)
   * - core by the 52% rule
     - 4.47 mm2
     - 4.31 mm2
   * - die by the 52% rule, with the flow's edge margins (22 sites, four rows)
     - 4.57 mm2 (goal 4.57)
     - 4.40 mm2 (goal 4.41)
   * - core and die as laid out
     - 3,177.7 x 1,610.2 um, die 5.22 mm2
     - 3,147.8 x 1,569.4 um, die 5.04 mm2
   * - utilization at the start of placement
     - 32.1%
     - 30.4%

The cell area came out 2.7% over the plan's 0.452 mm2, which was scaled
from the first synthesis and was not measured at placement. The north edge still carries 2,132 pins over 2,942 um at
1.38 um, so the core is at least about 2,950 um wide, and the 52% outline is
about 2,950 x 1,460 um.

Floorplan
~~~~~~~~~

In the 52% outline the base's four columns leave about 220 um for the gaps
against the 425 um that the base's budget measured. Two rows of six macros
turned by 90 degrees (416.5 x 683.1 um) leave about 450 um of gaps and
about 85 um of height for the band, a row channel and the south channel.
Turned, a macro's read data faces one gap and its write data the other, and
its address and control pins lie at its ends. Group g owns the columns under
its pins: the table stands beside the FIFO in one row, its read data facing
the FIFO's write data across a gap, and the histogram stands across the row
channel from the table, its read data on the side of the table's write data
for the engine. The histogram's write-back splits round both of its ends.

A turned macro's met4 ring runs across its ends, parallel to the met5
straps, so a row is placed where a met5 strap of one supply lies over one
end of that supply's ring, and the grid adds a strap of the macro's own for
the other supply. This sets the rows' heights in steps of 4.8 to 25.8 um.

Each arrangement was judged at the trial global route (*Paired-lane
derivative* in runs/). In the 52% outline the turned rows, the same rows
abutting and the base's columns squeezed all left a quarter to a third of
the die over what detailed routing can fill. The turned rows sized by their
own channel budget grew to 5.29 mm2 after two rounds and still had 3,836
congested gcell edges, since their one row channel carries every group's
horizontal wiring across the full width. The base's columns with the band
and gaps cut for eight lanes route with 808 congested edges, all with free
tracks, at +0.848 ns of placed slack, and the budget reads no channel over
its capacity at the 90th percentile. With the south pins in the base's order
(below) the same outline drew 1,329 edges at +0.181 ns, and the east strip
read 1.13 at the 90th percentile. That outline is kept, and the die-area
goal of the 52% rule stays a listed miss.

.. list-table::
   :header-rows: 1

   * - Region
     - Base (um)
     - Derivative (um)
   * - gaps 0, 1, 2
     - 160, 140, 125
     - 150, 130, 115
   * - east strip
     - 20
     - 20
   * - row channels
     - 80 each
     - 80 each
   * - south channel
     - 60
     - 60
   * - encoder band
     - 135
     - 95

The band loses 40 um, since eight lanes of 256 inputs hold half the base's
lane registers, and each gap about 10 um, for the lanes that spill into the
gaps' tops. Cutting further (gaps 135, 115 and 100 um, band 85 um, die
4.88 mm2) gave 3,437 congested edges, and the budget of that run (gaps 136,
121 and 101 um) 3,432 edges and -1.68 ns, with the merger's wires over the
row channels, so the kept outline is the smallest that routed. Pins keep the
base's names, sides and order, placed by the base's pin scripts on the new
edges, with the link at the east end of the north edge. Several of the
base's scan pins stand 0.46 um from an AXI pin on the south edge, and the
chain stripes of a narrower core reordered 15 of them, so the south pins
are placed on the base's die width and moved to the new middle by whole
tracks.

Timing
~~~~~~

Each strobe now selects its lane's 128 input muxes, on the input port's
budget of 6.2 ns, and the lane's priority register joins that path. Without
a margin the routed layout met setup by only 0.133 ns at ss_100C_1v60, on
``fe_strobe[14]`` to lane 7's capture registers, so setup is repaired after
the tree with a margin of 0.2 ns, which gives +1.063 ns in the flow and
+1.103 ns at sign-off. The tree is built with the gate feeds and macro pin buffers in place, as the grade's.

The power goal is the base's 140 mW, since the derivative takes the base's
place in the chip's power plan.

Dead-time revision
------------------

``tdc_top_deadtime`` is the metal revision with a dead time per channel
(``DEAD_TIME``, ``DEAD_COUNT``, ``ID`` 0x5444_4314; interface specification,
*Dead-time revision*), made as a change of all layers on the metal
revision's routed layout as make rebuilds it. It keeps the base's outline,
pins, pin order, macros, every start cell in its place and the clock tree,
and its limits are the base's (100 MHz, 140 mW). Its RTL is the base's with
``eco/all_calibrated.patch`` and ``eco/deadtime.patch`` applied to a copy.

RTL
~~~

Each lane ANDs its strobe with its enable into the enable of its capture
clock gate on the 3.5 ns input budget. The revision adds a window per
channel (``tdc_dead_window``): a 4-bit count of the edges left and a dead
flag of its own, so that the taken strobe (strobe, enable and not dead)
gains one gate on its way to the gate and no stage, and the latency stays
nine cycles. An ignored strobe leaves the lane as a registered pulse and is
counted by the channel's ``tdc_dead_counter`` in its group. A read of index
6 takes the addressed count at the step that takes the channel words and
joins it to the answer, so the groups' read multiplexers are not rebuilt.
``DEAD_TIME`` sits in the register file, and its four bits reach the
sixteen lanes as ordinary timed paths.

.. list-table::
   :header-rows: 1

   * - Item
     - Metal revision
     - Dead-time revision
   * - cells after synthesis (full netlist)
     - 40,485
     - 42,626
   * - registers
     - 12,353
     - 12,777 (sixteen windows of 6, four groups of 81, 4 in the register
       file)

Change on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh synthesis of the patched RTL cannot be compared with the routed
netlist, which holds scan flops, the tree, repair and hold buffers and the
spare cells, so the change is a script of its own
(``flow/eco_deadtime.tcl``, then ``flow/eco_deadtime_repair.tcl``):

#. The new logic is synthesized as three units (``eco/deadtime_units.v``):
   a lane's window with its taken gate, a group's four counters with their
   clear and read, and the register file's ``DEAD_TIME`` with its read and
   the new ``ID`` bits. Each is mapped for 4 ns, since its gates are placed
   apart among the start cells, and enters under its RTL's instance prefix,
   with its flops as scan flops.
#. The units are joined by name: a lane's strobe-and-enable net feeds its
   unit, whose taken output takes every load of that net; the group units
   take the request registers and join the low half of the answer
   register's data and the read error's; the register file's unit joins
   four bits of ``ack_rdata`` and ``ack_error``. No start cell is removed.
#. Fill leaves the rows and every start cell is locked. The lanes' units
   are legalized beside the lane's captured flag, and the other units are
   spread by a global placement of their own at a density of 0.5, so that
   they settle where rows and routing have room.
#. Each new flop hangs on a leaf buffer of its own on the ungated
   clk_core. A lane's window flops hang on a copy of the leaf of the
   lane's captured flag, beside it and on its input net, or on a trunk
   beside that net's driver where the net feeds a clock gate. The
   counters, in clusters of at most 12 flops within 80 um, each hang on a
   buffer among their flops, driven by a trunk beside the driver of the
   nearest leaf whose nets one and two levels up feed no clock gate, so
   that they pass as many stages as that leaf's flops. Blockages along
   the wires into clock gates and macros keep every new cell 3 um clear
   of them. Reset and scan enable come from the start flop nearest to
   each unit.
#. The new flops are appended to the clk_core chains that end nearest,
   balanced so that the fifteen chains hold 846 or 847 flops (817 or 818
   before).
#. Slew, capacitance, setup and hold are repaired with every start cell
   and every start net that the change leaves alone held, and the changed
   nets are routed incrementally with antenna diodes. The clock wires into
   clock gates and macros, whose pins lie nearest the slew limit, are held
   where no new cell passes them. A second stage repairs the changed nets
   again on extracted wires.

The run record (*Dead-time revision* in runs/) gives the attempts that led
here and the figures of the change.

Shallow-FIFO derivative
-----------------------

``tdc_top_fifo64`` keeps each group's FIFO in the kit's 1 KB macro,
sky130_sram_1kbyte_1rw1r_32x256_8 (32 bits by 256 words, 479.78 x 397.50 um),
in place of the 2 KB one, so each channel holds 64 words (interface
specification, *Shallow-FIFO derivative*). It starts from the metal
revision's function, so it carries ``STATUS[1]``, and ``ID`` reads
0x5444_4315. Its RTL is the base's with ``eco/all_calibrated.patch`` and
``eco/fifo64.patch`` applied to a copy. The patch adds the wrapper
``tdc_sram_256x32`` with the base's clock gate on each port, makes the write
and read pointers 7 bits, and loses a hit when the channel's word count
(write pointer less read pointer) is 64. Clocks, constraints, corners,
uncertainty, insertion window, clock-pin slew limit, latency bound, IR
budget (5 mW for each macro) and power goal are the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Metal revision
     - Derivative
   * - cells after synthesis
     - 40,497
     - 39,991
   * - registers
     - 12,353
     - 12,321
   * - standard cells after synthesis
     - 0.473 mm2
     - 0.468 mm2
   * - standard cells at the start of placement
     - 0.549 mm2 (base)
     - 0.545 mm2
   * - macros
     - 3.414 mm2
     - 3.039 mm2
   * - core by the 52% rule
     - 4.47 mm2
     - 4.09 mm2
   * - die by the 52% rule, with the flow's edge margins
     - 4.57 mm2 (goal 4.57)
     - 4.18 mm2 (goal 4.19)
   * - core and die as laid out
     - 3,177.7 x 1,610.2 um, die 5.22 mm2
     - 3,037.8 x 1,463.4 um, die 4.54 mm2
   * - utilization at the start of placement
     - 32.1%
     - 38.8%

The 32 registers fewer are the top bits of the sixteen write and sixteen
read pointers. The cell area at the start of placement is 0.7% under the
0.549 mm2 on which the goal rests, so the goal stands. The north edge still
carries 2,132 pins over 2,942 um, so the 52% outline is 2,950 x 1,388 um of
core (2.13 to 1), and the flow's margins of 22 sites (10.1 um) on the west
and east and four rows (10.9 um) on the north and south make the die
2,970 x 1,410 um.

Floorplan
~~~~~~~~~

The derivative keeps the base's four columns, with histogram, table and
FIFO stacked at R0 from south to north. Each FIFO stands flush with the
east edge of its column, at the top, so a pocket of 203 x 397.5 um opens
west of it, directly under the band. The FIFO's port 0 address and control
pins face the pocket, and its read data faces the band. The placement puts
the lanes' later stages and the group's hit-word and drain logic into the
pockets (58% to 70% dense on the kept layout), and the band keeps the
lanes' first stages under their pins. The FIFO row is 19 um lower than the
base's.

Each arrangement was judged at the trial global route and carried through
detailed routing, which takes about six minutes here (*Shallow-FIFO
derivative* in runs/). The 52% outline with the columns squeezed into it
(gaps of 66 um, row channels of 30 um, a band of 72 um) left 14% of the die
over what detailed routing can fill and 19,094 congested gcell edges, in
the gaps, the row channels and the band alike, at -0.817 ns of placed
slack. From the base's gaps and channels with the band cut to 100 um, each
step down took gap, channel and band width in proportion. The smallest gaps
and channels that detailed routing finished clean are kept, with the band
raised again where the routed wires showed the need:

.. list-table::
   :header-rows: 1

   * - Region
     - Base (um)
     - Derivative (um)
   * - gaps 0, 1, 2
     - 160, 140, 125
     - 110, 95, 80
   * - east strip
     - 20
     - 20
   * - row channels
     - 80 each
     - 50 each
   * - south channel
     - 60
     - 40
   * - encoder band
     - 135
     - 85

With a band of 70 um the same gaps and channels routed clean, but detailed
routing took some of the front end's input nets round the band through the
gaps, 3.1 ns of slew at ss_100C_1v60 against the limit of 1.5 ns on
``fe_snapshot_0[114]``. Repairing those nets on the routed layout only sent
the new buffers' wires round again. A band of 85 um routes with no slew or
capacitance miss. The next step down in gaps and channels (90, 80 and 65 um,
channels of 42 um, south channel 35 um) ended with router violations. The
pockets are what lets the band shrink from the base's 135 um, and with the
lanes' later stages out of the band, less of the group logic rides the tops
of the gaps, so the gaps and row channels could shrink too. The
derivative's die is 4.54 mm2 against 5.22 mm2 for the base (0.68 mm2 less,
about 1.8 times the 0.375 mm2 of macro area saved), and 0.35 mm2 over its
goal of 4.19 mm2, which stays a listed miss. The core is 2.08 to 1, wider
than the about 2:1 of the requirements, since the north pins set the width
and the rows the height (listed). Pins keep the base's names, sides and
order, placed by the base's pin scripts on the new edges. The south pins
are placed on the base's die width and moved to the new middle by whole
tracks, as in the paired-lane derivative.

The 1 KB macro's abstract gets the same run-time fixes as the 2 KB one
(antenna gate area on its inputs, the input slew limit of its Liberty raised
to 0.15 ns). Its Liberty is typical only, like the 2 KB macro's, and gives
0.339 to 0.484 ns from clock to read data, so timing through it at ss and
ff is an estimate. The grid's met5 straps drop onto the rings of both
macros.

Clock tree
~~~~~~~~~~

With the base's tree settings, one clock gate of group 2's engine came out
at 181 ps at its clock pin, and ten registers behind another of its gates at
154 to 155 ps, at tt_025C_1v80 on the routed layout, against the 150 ps
limit. Placing the feed and macro pin buffers before the tree, as the
grade and the paired-lane derivative do, met the slew but put the mean
insertion of ``clk_core`` at 5.045 ns at the slow corner, over the window
of 4.1 to 5.0 ns. The derivative instead keeps the base's order and has the
builder aim at 0.18 ns (0.20 in the base), and feeds every gate whose clock
pin the placement estimate gives more than 0.17 ns (0.20 in the base), so
29 gates get a feed buffer.

Timing
~~~~~~

The derivative's layout ends with the repair on the routed layout of the
125 MHz grade, since one merger path came out at -0.143 ns at
ss_100C_1v60 on the extracted wires of a run with the 70 um band. On the
kept layout that stage finds no miss: the flow reads +0.750 ns of setup at
ss_100C_1v60 and +0.067 ns of hold at ff_n40C_1v95. The FIFO macros take the
10% derate of a typical-only view, as the 2 KB macros do.

The power goal is the base's 140 mW, since the derivative takes the base's
place in the chip's power plan.
