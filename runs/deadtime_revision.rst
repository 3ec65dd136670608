Dead-time revision
==================

Release 1.5 makes the dead-time revision as a change of all layers on the
metal revision's routed layout (``make deadtime-layout``; *Dead-time
revision* in the plan). All runs below were made in one working tree on the
full design, from the metal revision's layout as make rebuilds it, with the
layout tool at eight threads. Each stage runs in under ten minutes, most in
three to five.

Routing the change
------------------

The metal revision's stage routes the changed nets around every other net
held as fixed wiring. With this change's 3,121 nets to route, the global
router stopped at once: 296 nets had to cross an edge that held 236 free
tracks beside the histogram memories of groups 0 and 1, and 3% of the die
asked for more than detailed routing can fill, up to 385% near (1670, 304)
um. The changed start nets (reset and scan enable buffers, leaves and data
pins) lose all their wiring and had only the gaps that the others left.

The change is therefore routed incrementally: the global router follows the
edits from the start of the session, and the detailed router routes the
nets without wires and may move others to make room. With the units
legalized round anchor points (a group's unit beside the 64 channel-word
flops that it joined), the incremental global route left an overflow of
14,483 and detailed routing ended with 41,088 violations; joined at the 16
answer bits instead, 18,025 and 74,236, up to 1,000% near (814, 455) um.
The units' cells sat in a pile in the group channels, which carry the
lanes' wiring to the groups.

A global placement of the new cells alone, with every start cell fixed,
spread them where the rows had room (density 0.6): the overflow fell to
1,914 and detailed routing ended clean. At 0.6 a later netlist left 41
violations in group 1's channel, and 0.5 with up to 40 passes of the router
ends clean. The lanes' cells stay legalized beside the lane's captured
flag, since their flops are port registers.

Faults found on the way
-----------------------

- The routed netlist's bench failed on channels 4 to 7: the chain end of
  chain 5 was cut at the input of an inverter pair that also drove
  ``groups[1].u_group.reg_rdata[0]``'s other loads. The change now moves
  the input of the buffer nearest the last flop from which the way to
  ``scan_out`` serves the chain alone.
- The first extracted layout missed setup by 0.370 ns from
  ``lanes[10]``'s ignored pulse to ``groups[2]``'s counter bit 9: an
  18-gate ripple of drive-1 gates spread by the placement. The units are
  now mapped for 4 ns and a second stage repairs the changed nets on
  extracted wires.
- Equivalence was undecided with the count ORed into the answer register
  behind the window read's priority, since only the sequence of accesses
  keeps the two apart. The RTL now ORs the count into every answer, which
  is the same at the ports, and the proof is combinational.

Clock leaves
------------

The plan put each new flop on the nearest existing leaf. Each step below was
judged by the own clock report at tt_025C_1v80 (limit 150 ps at clock pins)
on the routed layout.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Pins over 150 ps
     - Worst
   * - existing leaves, up to 4 new loads each (121 leaves)
     - 1,289
     - 271 ps
   * - a copy of the nearest leaf buffer per cluster of 16, placed among
       the cluster
     - 26
     - 231 ps
   * - the same, placed beside the copied buffer
     - 12
     - 225 ps
   * - lanes on the leaf of their captured flag, counters on copies
     - 100
     - 212 ps
   * - lanes on a copy of that leaf, counters on copies
     - 2
     - 157 ps
   * - counters on copies of leaves whose parents feed no clock gate
     - 1
     - 151 ps
   * - the same in clusters of 8, then 12, with the clock wires into
       gates and macros kept fixed where no new cell passes
     - 1
     - 171 ps, then 152 ps

The remaining pin is the clock pin of ``groups[1]``'s table write gate. Its
leaf, ``clknet_leaf_44``, passes new cells in group 1's channel, so its
wires cannot be held without shutting their pins in (89 pins had no access
with every clock net held), and the router takes it round the new wiring in
every variant; in the kept layout it is 433 um of wire against the metal
revision's 398 um. Sign-off's clock check, on its own extraction, found 11
pins between 150.2 and 151.6 ps on a counters' leaf in the run with
clusters of 16, and passes on the kept layout (worst 139.7 ps), where the
own report's 152 ps at the gate stays as a listed miss.

Kept layout
-----------

Figures of the layout of release 1.5, from ``make deadtime-compare`` and
the stages' logs. Release 1.9's are in the last section below.

.. list-table::
   :header-rows: 1

   * - Item
     - Metal revision
     - Dead-time revision
   * - cells added, removed, resized, moved
     -
     - 2,305 (424 flops, 45 leaf buffers), 0, 0, 0
   * - nets rerouted
     -
     - 3,549 of 54,743, and 2,286 new nets
   * - clk_core scan chains (15)
     - 813 to 818 flops
     - 845 to 846 flops
   * - leaves that gained loads
     -
     - none; 45 new leaf buffers copy 34 leaf buffers on 27 parent nets,
       at most 12 flops each
   * - setup at ss_100C_1v60, after placement and repair (estimate)
     -
     - -3.33 ns before repair, +1.15 ns after
   * - setup and hold on extracted wires, before the second repair
     -
     - -0.26 ns (TNS -0.51 ns), +0.12 ns
   * - router violations and antenna violations
     - 0, 0
     - 0, 0
   * - fill cells lifted and restored
     -
     - 100,560 lifted, 97,604 restored, 2,956 dropped


The table write gate's leaf (release 1.6)
-----------------------------------------

The net into ``groups[1]``'s table write gate, ``clknet_leaf_44``, was
rerouted because the change itself touched it, not only because new cells
passed it. It also feeds two leaf buffers (leaves 75 and 76), and three of
the counters' leaf copies (``eco_clock_leaf_28`` to ``30``) copied leaf 75,
so the net gained three loads and went to the router in full. The rule that
keeps the counters' copies away from clock gates looked at the sibling
leaves' nets only, not at the parent net's own loads.

Two changes went into one run. The counters now copy no leaf whose parent
net feeds a clock gate or macro itself. After the new cells' placement,
blockages along the lower-layer wires of every gate and macro clock net
that a new cell came within 2 um of (191 blockages) push those cells clear
in a second legalization, and the blockages are removed before the check.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``clknet_leaf_44``: loads, wire
     - 7 (3 new leaf copies), 433 um (metal revision 398 um)
     - 4, 400 um
   * - own clock report, worst clock pin at tt_025C_1v80
     - 152 ps at the table write gate of ``groups[1]``
     - 142 ps, no pin over 150 ps at any corner
   * - gate and macro clock nets held, passing new cells
     - 90, 14
     - 93, 14
   * - cells added (sign-off's count includes the antenna diodes)
     - 2,305 (424 flops, 45 leaf buffers)
     - 2,329 (424 flops, 45 leaf buffers)
   * - leaf buffers copied, parent nets
     - 34, 27
     - 31, 24
   * - nets rerouted
     - 3,549 of 54,743, and 2,286 new nets
     - 3,572 of 54,743, and 2,296 new nets
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - setup at ss_100C_1v60, hold at ff_n40C_1v95 (flow, extracted)
     - +0.335 ns, +0.107 ns (sign-off)
     - +0.290 ns, +0.117 ns

The figures of release 1.6 are from ``make deadtime-layout``,
``make deadtime-views`` and ``make deadtime-compare`` in the work tree at
commit cb12f3c. Fourteen gate and macro clock nets still pass new cells
after the second legalization, mostly beside the copied leaf buffers, which
are placed after it, and are routed again; none of them is over the limit.

Leaves on trunks (release 1.9)
------------------------------

On the metal revision of release 1.8 the counters' leaf copies of release
1.6 put 43 clock pins over 150 ps at sign-off (202.8 ps at
``groups[1].u_group.dead_word[9]``). Group 1's counters lie scattered along
a channel 170 to 250 um from the nearest free leaf buffer, the copies stood
beside the copied leaf, and five of them hung on one parent net. Each run
below changed the stage ``flow/eco_deadtime.tcl`` alone and was judged by
the own clock report at tt_025C_1v80 on the routed layout (limit 150 ps at
register, gate and macro clock pins); sign-off's clocks check was run on two
of them. All runs were made with the layout tool at eight threads on the
metal revision's layout of this release.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 150 ps
     - Worst
   * - counter clusters whose middle lies over 100 um from their leaf on a
       clkbuf_8 among their flops, driven by a clkbuf_16 beside the leaf on
       its input net; clusters as slices of each unit along its longer side
     - 58
     - 242 ps, in a slice of group 1 that spans 313 um across the unit
   * - the same with each unit's flops halved across the longer side of
       their own box until at most 12
     - 32
     - 236 ps, in a part of 10 flops spread over 310 um
   * - halved until each part also spans at most 80 um (width and height
       together), the farthest flop deciding; blockages along the wires
       of every gate and macro clock net in every legalization
     - 1
     - 169 ps, group 0's FIFO read gate, whose net gained the leaf copies
       of lanes 0 to 2 (120 ps in the metal revision)
   * - lanes whose leaf's input net feeds a clock gate hang on a clkbuf_16
       beside that net's driver, on the driver's input net
     - 0
     - 147 ps; sign-off: slew passed, but the port registers' spread
       failed at 0.706 ns against 0.5 ns at ss_100C_1v60 (group 2's
       counters on trunks, one stage later than their leaves); five copies
       on one parent net took it to 0.451 ns of slew
   * - every counter cluster on a clkbuf_8 among its flops, with the trunk
       beside the leaf's driver, on the driver's input net, so that the
       flops pass as many stages as the leaf's; up to six clusters a trunk
     - 2
     - 189 ps at group 3's request gate and 151 ps at group 0's histogram
       read gate; sign-off's clocks check passed in full (slew and spread)
   * - leaves also left out where the input net of their driver feeds a
       clock gate, straight or through a sibling buffer
     - 1
     - 150.3 ps at group 0's histogram read gate, 143 ps in the metal
       revision with the same loads; 11 gate and macro clock nets passed
       new cells and were routed again, since a cell at the edge of a 2 um
       blockage still counts as passing a wire
   * - blockages 3 um on each side (kept)
     - 0
     - 150 ps (rounded) at tt; all 120 gate and macro clock nets keep
       their wires

The kept stage adds 102 leaf buffers, 16 copies of 12 leaves for the lanes
(4 of them on trunks beside their leaf's driver) and 86 among the
counters' flops, and 21 trunks on 18 nets (``make deadtime-compare`` and
the stage's log). The
figures of the kept layout at sign-off are those of release 1.9 (*Release
1.9* in runs/).

.. image:: deadtime_cells.png

The new cells of release 1.9's layout: window units of the lanes (red),
``DEAD_COUNT`` units of the groups (blue), the ``DEAD_TIME`` unit of the
register file (green), new leaf and trunk buffers (black) and the buffers
and diodes of repair (orange), over the macros (grey) and the start cells
(light grey), north up. Group 1's counters lie in the gap between the first
and second macro columns and along the row channel east of it. Made by ``make
runs/deadtime_cells.png`` from the layout that the work tree built at
commit 1b0caa2.
