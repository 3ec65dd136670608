Back end, first pass
====================

The placed block of commit e988457 was taken through the clock tree, repair,
global and detailed routing, antenna repair, fill and GDS in the 52% outline
of the trial route, with the back-end stages not yet committed. Every stage
ran from the work tree with ``make gds`` on eight threads, twice, and the
second run gave the same figures. The back end takes about 25 minutes from the
detailed placement, of which the two calls of the detailed router take 22. The
outline still overflows, so the route is bounded by its iterations and ends
with violations, as expected for this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Result
   * - 10_clock_tree
     - ``cts``
     - 1,103 clock cells, 15 levels, wire 235 mm
   * - 11_tree_repair
     - ``cts``
     - 2,343 hold buffers, setup and hold met on the placement estimate
   * - 12_route_guides
     - ``route``
     - 19% over capacity, 332 diodes
   * - 13_detail_route
     - ``route``
     - 17,190 violations after 12 iterations, 11 minutes
   * - 14_antennas
     - ``route``
     - 1,431 antenna nets down to 136, 13,775 violations after the second
       route, 12 minutes
   * - 15_fill, final
     - ``final``, ``gds``
     - final.def, final.odb, final.v and final.gds

Clock tree
----------

The tree builder was given a skew bound of 0.15 ns and a slew aim of 0.25 ns
at the register pins, with no non-default rule, since the channels have no
tracks to spare. It places its own trunk from the south pin, and balances the
152 gated branches against the free registers. The plan's trunk up the middle
gap to the encoder band was not built. Below a trunk placed by hand the tool
builds trees only on the nets named to it, and it leaves the gated branches
unbalanced then, while 7,300 of the 12,300 registers sit behind gates. No gate
was left without a tree, so the stage added no buffer after the tree.

The clock report (``make clock_report``) reads the final DEF with parasitics
extracted by the PDK's max and min rules and gives, in both modes::

   clock report: func slow clk_core: 12265 registers, insertion mean 4.003 min 3.735 max 4.342 ns, skew 0.607 ns
   clock report: func slow clk_core: 24 macro clock pins, insertion mean 4.041 min 3.772 max 4.309 ns
   FAIL clock report: func slow mean insertion of clk_core 4.003 ns is outside 1.60 to 2.40 ns
   clock report: func slow clk_axi: 84 registers, insertion mean 0.909 min 0.904 max 0.921 ns, skew 0.017 ns
   clock report: func fast clk_core: 12265 registers, insertion mean 1.457 min 1.370 max 1.626 ns, skew 0.255 ns
   FAIL clock report: func fast mean insertion of clk_core 1.457 ns is outside 0.60 to 1.00 ns
   clock report: func fast clk_axi: 84 registers, insertion mean 0.320 min 0.318 max 0.324 ns, skew 0.007 ns

The shift mode gives the same figures. The mean insertion of ``clk_core`` is
1.6 ns over the plan's window at the slow corner and 0.46 ns over it at the
fast one, so the check fails. With the window widened on the command line
(``CLOCK_WINDOW="0.5 4.5" make clock_report``) the same layout passes, so the
failure follows the window. The macros' clock pins arrive within 0.04 ns of
the registers' mean.

The depth comes from the gated branches. A clock gate is reached 1.3 ns before
its last register, and each level of the tree costs 0.3 to 0.4 ns at the slow
corner, and the free registers are padded to match, in 15 levels at most. The
options of the tree builder were tried on the same placement, with insertion
estimated there:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean, slow (ns)
     - Mean, fast (ns)
     - Spread, slow (ns)
     - Clock cells
   * - slew aim 0.25 ns (kept)
     - 3.32
     - 1.35
     - 0.44
     - 799
   * - slew aim 0.40 ns
     - 3.47
     - 1.40
     - 0.53
     - 874
   * - clusters of 64 within 200 um
     - 3.90
     - 1.57
     - 0.62
     - 1,286
   * - clkbuf_8 and clkbuf_16 only
     - 3.88
     - 1.55
     - 0.77
     - 819
   * - gated branches not balanced
     - 2.88
     - 1.21
     - 1.65
     - 865

The library's default slew aim (0.16 ns) gave 3.95 to 4.05 ns in 17 levels.
No setting of the tool reaches the window. It needs the gates nearer the root
and driven harder, or fewer gated branches, which is a change of the clock
structure.

Repair and global route
-----------------------

After the tree the SDC is read again with the port budgets at the mean
arrival. Setup is repaired at the slow corner and hold at the fast one with a
margin of 0.15 ns. The repair on the placement added 2,343 hold buffers, and
the final layout holds 2,824. Of these, 2,048 sit right behind the ``fe_``
input pins, which the plan's clock structure was to avoid. The lane input
registers are clocked 0.05 ns before the mean arrival at the fast corner
(1.409 ns against 1.457 ns), but the 5% derates on 1.4 ns of insertion and the
hold margin of 0.15 ns outweigh that.

The shared stages now time both corners and leave out the layout tool's
buffering against crosstalk, and the trial route of this placement overflows
by 19% where the committed one gave 17%. The global route after the tree
overflows as much, and nets that detour round the crowded channels missed
setup until they were repaired on the global routes. The stage reports,
before and after that repair::

   slow corner: setup -1.036 ns, tns -12.443 ns, hold 0.247 ns, tns 0.000 ns
   fast corner: setup 3.130 ns, tns 0.000 ns, hold -0.036 ns, tns -0.126 ns
   slow corner: setup 0.200 ns, tns 0.000 ns, hold 0.186 ns, tns 0.000 ns
   fast corner: setup 2.493 ns, tns 0.000 ns, hold -0.042 ns, tns -0.127 ns

The antenna repair on the global routes ran after the hold repair, and its
repeaters left hold misses at the fast corner of 0.127 ns in all.

.. list-table::
   :header-rows: 1

   * - Point
     - Over capacity
     - Peak
     - Short edges
     - WNS slow (ns)
     - Hold fast (ns)
   * - trial route, ideal clocks (22252bb, one corner)
     - 17%
     - 237% at (2415, 869)
     - 25,759
     - -0.22
     -
   * - trial route, ideal clocks (this run)
     - 19%
     - 238% at (2318, 41)
     - 35,081
     - -1.03
     -
   * - after the tree, before repair
     - 19%
     - 230% at (2346, 966)
     - 32,889
     - -1.04
     - -0.036
   * - after repair on the global routes
     - 19%
     - 227% at (787, 41)
     - 29,966
     - 0.20
     - -0.042
   * - detailed route, extracted
     - 
     - 
     - 
     - -0.38
     - 0.032

Detailed route, antennas and final checks
-----------------------------------------

The router was held to 12 iterations a call. Its count fell from 117,450
after the first iteration to about 14,000, and then swung between 14,000 and
45,000 at each new start, so it was not converging, and more iterations were
not tried. The antenna check found 1,431 nets over the ratio after the route.
The repair with diodes and bridges left 44 nets it could not mend, and the
second route ended with 136 antenna nets and 13,775 violations, 80% of them
shorts (4,984 on met2, 3,030 on met4, 1,538 on met3 and 1,414 on met1). The
five densest clusters, 95 to 115 violations each, lie in the upper row channel
of column 3 between x = 2,300 and 2,530 um, where more nets cross than there
are tracks. The router's own summaries are kept with the tool log excerpts
(tools/logs/back_end_first_pass.txt).

The final stage counts 13,776 violations and 136 antenna nets, and times the
layout with parasitics extracted at each corner's own RC rules (with the shorts
and opens kept):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60, max RC
     - -0.379
     - -0.531
     - 0.290
   * - ff_n40C_1v95, min RC
     - 2.982
     - 0
     - 0.032

The two setup misses are link outputs at the east edge, where the merger's
registers drive 0.69 pF round the FIFO of column 3, the peak of the trial
route::

   -0.379 u_merger.ro_data[15] -> ro_data[15]
   -0.152 u_merger.ro_keep[0] -> ro_keep[0]

The layout also has 54 slew and 8 capacitance violations, the worst on nets
that the router took far round the crowded channels (4.04 ns on a hold buffer
of ``ro_keep[0]``).

The GDS is merged by KLayout from the final DEF. The pins are copied from the
pin datatype to the drawing one, since 2,284 met2 pin shapes were not wholly
covered by drawn metal. The router also warns that metal lies within the
abutment spacing of the die's edge in 50 places.

Sign-off
--------

The full sign-off run (``signoff run signoff/tdc_top.toml``, 23 minutes) was
made on this layout in a copy of the work tree, so that it would not empty the
sign-off folder of another run, which also left the lock check without its
folder. It fails, as a first pass must::

   SIGNOFF FAIL tdc_top (not signed off): 19 passed; failed: structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, record
   fail output_setup/func/ss_100C_1v60: -0.44519 ns (at least 0), u_merger.ro_data[15]$_DFFE_PP0P_/Q to ro_data[15]; 1 of 124 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.03577 ns (at least 0), groups[0].u_group.buffers[1].u_buffer.slots[2].entry[1]$_DFF_P_/Q to groups[0].u_group.buffers[1].u_buffer.slots[3].entry[6]$_DFF_P_/SCD; 3 of 25364 endpoints miss
   fail slew/func/tt_025C_1v80: 755.81 ps (at most 150), groups[0].u_group.buffers[1].u_buffer.slots[3].entry[4]$_DFF_P_/CLK; 4645 of 12349 pins over
   fail nets: 135 nets break an antenna rule: fe_strobe[7] on met4 at _31071_/A (ratio 3466.29, at most 400.00), ...
   fail shorts: 302 shorts: VDD [ANTENNA_1/VPB (1831.26, 939.76)] with VSS [ANTENNA_1/VNB (1831.26, 939.76)] with _00300_ [ANTENNA_1/DIODE (1831.26, 939.76)], ...
   fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 927 faults at the macro's edge: a wire touches its inner met3 at (959.33, 44.51), ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS, func, ss_100C_1v60
     - -0.379 ns
     - -0.445 ns
   * - hold WNS, func, ff_n40C_1v95
     - 0.032 ns
     - -0.036 ns
   * - mean insertion of clk_core, ss / tt / ff
     - 4.003 / - / 1.457 ns
     - 4.018 / 2.254 / 1.474 ns
   * - port register skew, ss
     - 
     - 0.347 ns (limit 0.5)
   * - router violations
     - 13,776
     - 18,199 (8,717 shorts)
   * - antenna nets
     - 136
     - 135
   * - power, static drop
     - 
     - 188 mW, 0.07%

The clock report agrees with sign-off's mean arrival within 0.02 ns. The
timing of the flow, with its own extraction, reads setup 0.07 ns and hold
0.07 ns better than sign-off. Sign-off also finds what the flow did not check:

- Clock pins at the typical corner see up to 756 ps of slew, and 4,645 of the
  12,349 register clock pins exceed 150 ps, most of them by a little (those
  of the groups and the merger at about 160 ps, and 44 pins over 300 ps).
  The tree's aim of 0.25 ns at the slow corner gives about 0.16 ns at the
  typical one, so the aim must come down to about 0.2 ns, with room for the
  detours of routing.
- Signal wires short to the met4 straps (5,209 shorts on met4) and touch the
  SRAMs' inner met3 at their edges, where the router ran off the tracks
  (40% of the wire lies off the tracks of the design).
- 107 inputs reach logic without a buffer (``fe_strobe`` among them), and the
  SRAM address pins fail the kit's 0.04 ns slew limit, which the run-time
  Liberty leaves out but sign-off reads from the kit.
- The SRAM inputs are not checked for antennas, since sign-off reads the kit's
  LEF, which has no antenna gate area.

The checks of structure, crossings and the run table fail on matters outside
the layout.

Open
----

- The outline overflows by 19% after the tree, and the route ends with 13,775
  violations and 136 antenna nets. The fix lies in the floorplan, as the trial
  route found, not in routing settings.
- The mean insertion of ``clk_core`` is 4.0 ns at the slow corner and 1.46 ns
  at the fast one, against windows of 1.6 to 2.4 and 0.6 to 1.0 ns. The plan's
  trunk was not built, and 2,048 hold buffers stand on the front-end inputs
  in the north strip.
- Setup misses by 0.38 ns on the link outputs, and hold at the fast corner
  holds 0.032 ns of the 0.15 ns margin.
- Clock pins exceed the 150 ps slew limit at the typical corner, and the
  router leaves shorts to the straps and into the SRAMs' edges.
- Timing in the flow uses nominal RC before extraction, and the flow times
  only the slow and the fast corner.
