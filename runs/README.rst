Runs
====

Each row is one run of the flow from synthesis, at full size. Slack is func
mode at ss_100C_1v60 with 5% on-chip variation, scan flops and clock gates in,
ideal clocks, and wires estimated from the trial global route. Hold is at the
same corner. Overflow is the share of the die whose routing demand exceeds
what detailed routing can fill. Area is standard-cell area at the start of
placement. The routed rows give the flow's extracted timing (setup at
ss_100C_1v60, hold at ff_n40C_1v95) and the router's own violation count,
and the sign-off row gives the sign-off command's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow, DRC
     - Area (mm2)
   * - first floorplan, 60 um channels
     - 312e7f6
     - trial global route
     - -1.25
     - -14.3
     - 0.17
     - 23%
     - 0.545
   * - 40% utilization, diagnostic
     - 312e7f6
     - trial global route
     - -0.76
     -
     -
     - 8%
     - 0.545
   * - 30% utilization, diagnostic
     - 312e7f6
     - trial global route
     - -0.07
     -
     -
     - 3%
     - 0.545
   * - 45 um channels, routability inflation
     - 5c2a4fb
     - trial global route
     - -1.90
     - -13.1
     -
     - 15%
     - 0.545
   * - group request registered, lane count copy
     - 01aed17
     - trial global route
     - -1.02
     - -28.3
     -
     - 16%
     - 0.542
   * - two-step register read
     - 01aed17 with the group change of 22252bb
     - trial global route
     - -0.29
     - -1.84
     -
     - 16%
     -
   * - merger head registers
     - 22252bb
     - trial global route
     - -0.22
     - -0.25
     - 0.50
     - 17%
     - 0.567
   * - fast corner in the flow, no crosstalk buffering
     - cdb575e
     - trial global route
     - -1.03
     -
     -
     - 19%
     - 0.549
   * - first back end
     - cdb575e
     - detailed route, fill, GDS
     - -0.379
     - -0.531
     - 0.032
     - 19%, 13,776 DRC
     - 0.549
   * - first full sign-off
     - cdb575e
     - sign-off
     - -0.445
     -
     - -0.036
     - 18,199 DRC
     - 0.549
   * - first floorplan again, unit names on every cell
     - 1e0d3fc with the old floorplan
     - trial global route
     - -0.40
     - -1.9
     -
     - 17%
     - 0.547
   * - columns mirrored in pairs, at 52%
     - 1e0d3fc, floorplan variant
     - trial global route
     - -2.67
     - -36.5
     -
     - 19%
     - 0.547
   * - row channels capped at 40%, band cap 65%, at 52%
     - 1e0d3fc, floorplan variant
     - trial global route
     - -0.66
     - -5.1
     -
     - 11%, 14,405 edges
     - 0.547
   * - channel caps, 35 um south channel, at 52%
     - 1e0d3fc, floorplan variant
     - trial global route
     - -1.06
     - -2.6
     -
     - 11%, 16,104 edges
     - 0.547
   * - first derived outline, 34.8%
     - 1e0d3fc, floorplan variant
     - trial global route
     - -1.26
     - -22.6
     -
     - 6,132 edges
     - 0.547
   * - second derived outline, 32.1%
     - 1e0d3fc
     - trial global route
     - +0.50
     - 0
     -
     - 2,325 edges
     - 0.547
   * - second derived outline, lanes fenced in the band
     - 1e0d3fc, floorplan variant
     - trial global route
     - -1.21
     - -22.3
     -
     - 8%, 16,229 edges
     - 0.547
   * - derived outline, routed
     - 1e0d3fc
     - detailed route, fill, GDS
     - +0.863
     - 0
     - +0.126
     - 0 DRC, 18 slew
     - 0.547
   * - slew repair after the antenna repeaters, SRAM pins at 0.15 ns
     - 8a2b4dd
     - detailed route, fill, GDS
     - +0.759
     - 0
     - +0.082
     - 0 DRC, 0 slew
     - 0.547
   * - final drop in the base outline, 34.9%
     - 8a2b4dd, ``make drop-grt``
     - trial global route
     - -0.60
     - -12.4
     -
     - 1,680 edges
     - 0.594
   * - clock gates placed, root buffers, slew aim 0.20 ns
     - 0f01d1a
     - detailed route, fill
     - -0.494
     - -0.873
     - 0.091
     - 20%, 15,489 DRC
     - 0.549
   * - fixed south pins
     - 0931642
     - trial global route
     - +0.394
     - 0
     -
     - 644 edges
     - 0.547
   * - derived outline, sign-off
     - 0931642
     - sign-off
     - +1.000
     - 0
     - +0.114
     - 0 DRC
     - 0.547
   * - release, clean checkout, base
     - 4be92e5
     - sign-off
     - +0.744
     - 0
     - +0.092
     - 0 DRC
     - 0.547
   * - release, clean checkout, double-hit revision
     - 4be92e5
     - sign-off
     - +0.711
     - 0
     - +0.102
     - 0 DRC
     - 0.595
   * - spares, tree lifted, routed base
     - 3eca483
     - detailed route, fill
     - +0.671
     - 0
     - +0.124
     - 0 DRC
     - 0.547
   * - release 1.1, clean checkout, base
     - bc6bae1
     - sign-off
     - +0.753
     - 0
     - +0.118
     - 0 DRC
     - 0.547
   * - release 1.1, clean checkout, metal revision
     - bc6bae1
     - sign-off
     - +0.752
     - 0
     - +0.118
     - 0 DRC
     - 0.547
   * - release 1.1, clean checkout, double-hit revision
     - bc6bae1
     - sign-off
     - +0.216
     - 0
     - +0.120
     - 0 DRC
     - 0.594
   * - paired-lane derivative, turned rows in the 52% outline
     - f70e047
     - trial global route
     - -1.39
     - -18.4
     -
     - 24%
     - 0.464
   * - paired-lane derivative, columns cut for eight lanes
     - f70e047
     - trial global route
     - +0.85
     - 0
     -
     - 808 edges
     - 0.464
   * - paired-lane derivative, south pins in the base's order
     - b4c0e48
     - detailed route, fill
     - +1.063
     - 0
     - +0.101
     - 0 DRC
     - 0.464
   * - release 1.4, clean checkout, paired-lane derivative
     - 92611e4
     - sign-off
     - +1.103
     - 0
     - +0.104
     - 0 DRC
     - 0.464

Records
-------

- *First synthesis and sizing*: cell counts for 16 and
  8 lanes and the choice of 16.
- *Trial global route at 52%*: the congestion, its
  causes and the floorplan changes.
- *Timing at the trial route*: the register read and
  readout paths and their fixes.
- *Back end, first pass*: clock tree, repair,
  routing, antennas and GDS in the overflowing outline.
- *Sign-off, first pass*: the first full sign-off
  run and its failures.
- *Floorplan redesign*: three floorplans at 52%, the
  channel budget and the derived outline that routes.
- *Sign-off of the derived outline*: the full sign-off
  run after the floorplan, port buffers and clock tree.
- *Clock tree*: the clock gates, root buffers and
  slew aim of the tree, the insertion window re-derived from it, and the
  lead at the lane input registers that was not reached.
- *Hand-off views*: abstract, timing models, SPEF and
  mode SDCs of the routed layout, and their read-back.
- *Release*: ``make signoff`` on a clean checkout, both
  revisions from synthesis to sign-off, views and own checks (release 1.0).
- *Spare cells and the metal-only change*: the spare kits, the clock tree's
  insertion target, the mappings of the change and the routing of its nets.
- *Release 1.1*: ``make signoff`` on a clean checkout, the three builds from
  synthesis to sign-off, views and own checks.
- *Power recovery*: the macro port gates, the clock-gate pins, the repair
  margin, the double-hit tree, and the trials with the merger's entries
  gated.
- *Release 1.2*: ``make signoff`` on a clean checkout, the three builds from
  synthesis to sign-off, views and own checks.
- *Release 1.3*: ``make signoff`` on a clean checkout, the four builds from
  synthesis to sign-off, views and own checks, the three of release 1.2
  unchanged.
- *Speed grade*: the base of release 1.2 timed at 8.0 ns with its failing
  endpoints by cause, the runs that closed the 125 MHz grade, and the trace
  of the trial route's congestion in release 1.2.
- *Paired-lane derivative*: the arrangements tried in the 52% outline and
  in outlines from the channel budget, the kept outline, its closure and its
  power and drop at the full hit rate.
- *Release 1.4*: ``make signoff`` on a clean checkout, the five builds from
  synthesis to sign-off, views and own checks, the four of release 1.3
  unchanged.
- *Release 1.5*: ``make signoff`` on a clean checkout, the six builds from
  synthesis to sign-off, views and own checks, the five of release 1.4
  unchanged.
- *Dead-time revision*: the routing of the change on the metal revision's
  layout, the faults found on the way, the clock leaves of the new flops,
  the figures and picture of the change of release 1.5, the fix of the
  table write gate's leaf in release 1.6, and the leaves on trunks of
  release 1.9.
- *Release 1.6*: ``make signoff`` on a clean checkout, the seven builds from
  synthesis to sign-off, views and own checks, five of release 1.5
  unchanged.
- *Shallow-FIFO derivative*: the 52% outline and five arrangements of the
  base's columns with their trial routes, congestion maps, cause tables and
  detailed routes, the kept outline, its closure, power and sign-off.
- *Release 1.7*: the documents-only release and its cut-off run of ``make
  signoff``, four routed DEFs and three sign-offs of release 1.6 rebuilt.
- *Release 1.8*: ``make signoff`` on a clean checkout, the seven builds
  laid out again after the mend of the resets, views and own checks, and the
  two builds' targets run again with their failures listed.
- *Register handshake and core reset*: the three faults where the clocks
  meet, the forms of the mend that the locked testbench admits, the directed
  bench, the layout faults that the new netlists showed and their fixes, and
  the paired-lane testbench's two listed misses.
- *Release 1.9*: ``make signoff`` on a clean checkout, the seven builds
  with the dead-time revision's new leaf stage and the model's lost-flag
  check, views and own checks.

Checks seen to fail
-------------------

Every check that the project writes was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check (``make check``)
     - placed DEF with ``fe_strobe[0]`` moved 2,000 um east
     - fails on the north pin order and the pin pitch
   * - trial-route gate (``make gate``)
     - signoff/pending without its two trial-route rows
     - fails on -0.223 ns setup and the congested gcells
   * - equivalence (``make eq``)
     - placed netlist with one ``and2`` turned into an ``or2``
     - not equivalent, registers without partner
   * - floorplan check, listed misses
     - signoff/pending without its utilization row
     - fails on the utilization of 33.2% against 52%
   * - floorplan check, macros against the base (``make drop-grt``)
     - base DEF with the FIFO macro of group 0 moved 0.46 um east
     - fails on that macro's place
   * - view read-back (``make views-check``)
     - abstract without the pin ``ro_valid``, and ss SPEF without the net
       ``_1012_``
     - fails on the pin missing from the abstract, and on the net without
       parasitics
   * - scan shift, four-state, latency
     - see *Own checks of tdc_top* in tests/
     - each fails as recorded there
   * - double-hit testbench (``make drop-bench``)
     - the base RTL in place of the patched one (``DROP_BENCH_RTL``)
     - 10 of 12 runs fail
   * - metal revision testbench (``make metal-bench``)
     - the base RTL in place of the patched one (``METAL_BENCH_RTL``)
     - 7 of 12 runs fail
   * - floorplan check, spare cells
     - a spare flop renamed out of the spares in the placed DEF
     - fails on a flop that is neither chained nor a spare
   * - compare script of the metal-only change (``make metal-compare``)
     - the first mapping of the change; a held net's first point moved
       0.46 um
     - fails on 63 added slew and load violations; fails on a net rerouted
       that the change did not touch
   * - clock report, clock-gate pins (``make clock_report``)
     - the gated base of release 1.2 before the gate buffers
     - fails on 12 clock-gate pins over 150 ps at tt_025C_1v80
   * - four-state run, macro clock enables (``make xprop-check``)
     - ``tests/cases/tdc_sram_512x32_enable_unreset.v`` in place of the SRAM
       wrapper
     - fails on unknown macro clocks after reset
   * - scan shift, macro clock pins (``make scan-check``)
     - the test enable of one macro gate tied low in the routed netlist
     - fails on a macro clock pin that took 692 of 1,074 edges
   * - macro port clocks on the workload run (``make gate-check``)
     - ``tests/cases/tdc_sram_512x32_gate_open.v``, the write gates' enable
       tied high
     - fails on the 12 write ports, each with an edge in every cycle
   * - calibration engine's slot wait (``make engine-check``)
     - ``tests/cases/tdc_cal_engine_age_stuck.v``, bit 1 of the wait count
       stuck at 1
     - fails on bins issued 4 cycles apart with the slot busy, against 8
   * - calibration engine at the ports (``make engine-ports-check``)
     - ``tests/cases/tdc_cal_engine_age_stuck.v`` in the grade's RTL
     - fails with 85 errors (``SKIP_COUNT``, ``HIT_COUNT``, calibration
       state, words off the linear default); the two-copy comparison fails
       on ``ro_data`` at cycle 5148
   * - power and drop at the full hit rate (``make full-rate-power``)
     - ``CAL_LOG2`` of 16, so no channel calibrates in the run; the SPEF of
       another layout
     - fails on ``CALIBRATED`` 0000 at the window; fails on 6,006 names not
       in the layout
   * - derivative's testbench (``make pair-bench``)
     - the metal revision's RTL (sixteen lanes); the derivative's RTL with
       the priority fixed to channel 2p
     - 10 of 12 runs fail in each, all three of the derivative's runs among
       them
   * - resets where the clocks meet (``make reset-bench``)
     - the RTL of release 1.7; copies of the mended RTL with the request
       synchronizer's reset value 0, the wait for a low request dropped,
       ``request_wdata`` reset by ``rst_axi_n``, the request raised with the
       ready, and the link's outputs cleared by the core's reset directly
     - release 1.7 fails all three tests (921, 58 and 60 cases); each planted
       fault fails its test (1,841, 1,841, 468, 236 and 60 cases)

From release 1.1 on, the sign-off command plants these bad inputs itself
(``[[fault]]`` entries in ``signoff/*.faults.toml``, *Own checks of tdc_top*
in tests/), so every full run shows each own check failing on its bad input.

CI
--

``.ci/run`` was run on clean clones with an empty HOME and a copy of the
locked limits beside them. At commit 268bb0c, with the flow ending at the
trial global route, it passed in 7 minutes 11 seconds. At commit 9a80300,
through the routed layout, it passed in 29 minutes 34 seconds with another
run sharing the machine: the bench with coverage and mutants, the flow to the
final views, the floorplan check, the early sign-off, the placement, macro,
grid and routing checks (routing open on its pending rows), equivalence of
the routed netlist, the gate, and the three own checks. The routed figures
of the gate (13,776 router violations, -0.379 ns setup, +0.032 ns hold)
repeated exactly in both clones and in the work tree. At commit 4be92e5,
with the derived outline and the double-hit revision's directed cases,
testbench and latency check added, it passed in 8 minutes 54 seconds.
At commit 0f24ed5 (release 1.2) it failed at the trial-route gate on
-0.041 ns of setup at the trial global route, which the pending list now
gives with its cause; at 872851b, with the metal revision's routing and
equivalence in it, it passed in 10 minutes 41 seconds, both runs beside the
release run of ``make signoff``.

At commit 86ee13e, with the 125 MHz grade's layout, equivalence, bench and
early sign-off added, it passed in 19 minutes 52 seconds beside a full
sign-off run of the grade, and the grade's routed DEF equalled the work
tree's.

At commit 4a2092c (release 1.3) it passed in 17 minutes 31 seconds beside
the release run of ``make signoff``, and at 6228839, with the engine check
added, in 15 minutes 14 seconds alone.

At commit c7622d2, the lock of release 1.4 copied in, it passed in 13
minutes 28 seconds. At f70e047, with the paired-lane derivative's bench,
flow to the routed layout, equivalence and early sign-off and the engine
check at the ports added, it passed in 20 minutes 15 seconds beside a
sign-off run of the derivative, and at 92611e4 (release 1.4) in 20 minutes
4 seconds beside the release run of ``make signoff``.
At 9e2847a, with documents only changed since, it passed in 17 minutes 38
seconds alone.

At commit 6d74791, the lock of release 1.5 copied in, it passed in 16
minutes 58 seconds.
At 7cde8d8 (release 1.5), with the dead-time revision's bench, change
stages, equivalence and early sign-off added, it passed in 26 minutes 30
seconds beside the release run of ``make signoff``, and at 41b8a73 in 30
minutes 46 seconds beside the same run's last hour.

At commit 5c53548, the lock of release 1.6 copied in, it passed in 29
minutes 30 seconds beside trial layouts of the shallow-FIFO derivative.
From commit 656a38f the derivative's bench, flow to the routed layout,
equivalence and early sign-off run beside the other checks, in a make of
their own with their own log, once the macros' run-time views stand. At
f0db4fc it passed in 31 minutes 36 seconds beside a sign-off run, own
checks and trial layouts, the derivative's part ending after 8 minutes,
and at ca1ff49 (release 1.6) in 33 minutes 57 seconds beside the release
run of ``make signoff``, over the 30-minute aim while the two shared the
machine; it was not timed alone at that commit.

At commit b166851 (release 1.8), with the directed bench of the resets on
all seven builds added (3 minutes 23 seconds side by side), it passed in 26
minutes 36 seconds beside the release run of ``make signoff``.
