Spare cells and the metal-only change
=====================================

Release 1.1 puts spare cells into the base flow and makes the first late
change, ``STATUS[1]`` and ``ID`` 0x5444_4311, in the metal layers of the
routed base. All runs below were made in one working tree on the full design,
from the commits named, with the layout tool at eight threads.

Spare cells
-----------

The first layouts with spares (40 kits at commit 1d25f0e, 44 at 5681e20)
routed clean, with setup +0.824 and +0.651 ns, but the tree of the second
came out two levels shallower than the release 1.0 tree, with a mean
insertion of 3.62 ns at ss_100C_1v60 against the plan's window of 4.1 to
5.0 ns. The builder's depth follows the placement, so the flow now lifts a
shallow tree with clock buffers between the root buffer and the tree until
the placement estimate reaches 4.25 ns (commit 6494562). The clock report of
the layout of commit 3eca483 then reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.0
     - Spares, no lift
     - Spares, lifted (3 buffers)
   * - ss_100C_1v60
     - 4.48 ns
     - 3.62 ns
     - 4.41 ns
   * - tt_025C_1v80
     - 2.48 ns
     - 2.03 ns
     - 2.47 ns
   * - ff_n40C_1v95
     - 1.63 ns
     - 1.35 ns
     - 1.63 ns

The group kits first went to the median of each whole group, whose cells
spread over 1.4 mm, and left 90% of group 0's control logic within 440 um of
a spare gate at best. They now go to the channel states, engine and increment
alone, three kits each.

Mapping the change
------------------

The cone is in ``eco/all_calibrated_cone.tcl``: the reduction of the 16
``CALIBRATED`` bits with their enables, two at a time in AOI22 gates, the
decode of a local read in the decode state, and for each of ``ack_rdata[1]``
and ``ack_rdata[4]`` the old data input ORed with the new case. Each gate
goes to the free spare of its kind nearest its inputs.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Gates
     - Nets rerouted
     - Added slew and load violations
     - Setup at ss
   * - every bit from its register, gates in the cluster
     - 40
     - 98
     - 63
     - -0.015 ns, then +0.824 ns with the data-path inverter beside the register
   * - inverted copies tapped where within 100 um of the nearest
     - 29
     - 87
     - 22
     - +0.774 ns
   * - far bits through a drive-2 inverter beside the tap
     - 45
     - 110
     - 1 (1.52 ns slew on a 0.9 mm wire)
     - +0.774 ns
   * - far bits through a drive-4 inverter beside the tap
     - 39
     - 107
     - 0
     - +0.670 ns

The first mapping took every ``CALIBRATED`` bit at its register's output, a
size-1 flop, and carried it 0.8 to 1.5 mm to the cluster. It passed the
compare script as it then stood, which did not read the slew and load report.
The review found it, and the script now fails on any violation that the base
lacks:

::

    electrical violations: 0 in the base, 63 added
    FAIL: 63 slew, capacitance or fanout violations added, first ['_2049_/A', '_2050_/A', ...]
    eco-compare: FAIL

Its first try also put the inverter of the old data of ``ack_rdata[1]`` 85 um
from the ``o21ai_0`` that drives it, which lost 0.8 ns on that path (setup
-0.015 ns). That gate now goes first and beside the register.

Two drive-4 inverters in each kit, in place of two of the drive-2 ones, carry
the long wires now. The cone takes 25 gates in the register cluster and 14
drive-4 inverters beside the ``CALIBRATED`` registers, with new wires of up to
1.3 mm.

Routing the changed nets
------------------------

Only the changed nets are routed, and every other net is made special from
its routed shapes in a scratch session, so that the router sees it as fixed.
The scratch session's own checks then report markers on the held nets alone,
where their shapes meet as separate boxes. They are not judged there, and the
router check of the spliced layout is clean.

On the layout of commit 5681e20 two changed nets could not reach old pins
(``u_regfile._0337_`` A2 and ``groups[2].u_group._2962_`` A2) without a short
to a held wire beside the pin, in 12 and in 40 iterations alike. The routing
stage therefore works in rounds: a held net in a marker of a changed net is
released and routed with the change. That run released two nets and took two
spare diodes for two antennas. On the final layout the first round ends
clean.

The global router also added two diode cells of its own (``ANTENNA_9``), which
a metal-only change cannot take, and the splice then failed on a net that
named a cell missing from the layout. The routing session now marks the diode
cells as not for use, and the router cures those antennas with bridges.

Result
------

On the layout of commit 3eca483, ``make metal-compare`` gives:

::

    components: unchanged
    specialnets: unchanged
    nets rerouted: 107, changed by the edit: 107, held nets released: 0
    spare gates used: 39
    longest new net: eco_calibrated_n_6 1304.6 um
    electrical violations: 0 in the base, 0 added
    router check of the final layout: 0 violations, 0 antenna nets
    eco-compare: PASS

The routed netlist is equivalent to the patched RTL (``make metal-eq``). The
sign-off figures of the release run are in *Release 1.1*.
