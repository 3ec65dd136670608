Design review
=============

Two rounds of review worked concrete cases through the plan against the
requirements. Each row gives a case that failed the plan as it then stood,
its severity, the fix, and the test or run that covers it. The cases of the
second round were found by reading alone, and each was then run as a test on
the design. Tests are runs of the top-level testbench (``+test=NAME``) described in
*Testbench of tdc_top* in tb/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A channel under calibration keeps hitting. Its lookup reads table word
       {c, 42} at the edge at which the engine writes the idle half of that
       word, so the read word is undefined. Window reads meet increment, clear
       and engine writes the same way.
     - serious
     - Every port 1 read is compared with the port 0 write of that edge. The
       engine's write waits a cycle and a window read retries.
     - ``swap``; the SRAM model stops on any same-edge read and write of one
       word in every run
   * - R2
     - The active half flips at the edge after the last engine write, but a
       code 127 lookup that read at that last edge selects the new half at E8,
       which is the word written at that same edge.
     - serious
     - The half bit is sampled at E5 and carried with the lookup, and the flip
       comes one cycle after the last write.
     - ``swap``
   * - R3
     - n = 8 with the top codes empty: S = 256 and h = 0 give a center of
       65,536, stored as 0, so later hits on that code come out one period
       late.
     - serious
     - The center saturates at 65,535.
     - ``calibrate``
   * - R4
     - The strobe flop sits behind the clock gate that the strobe opens, so
       after one strobe the lane repeats the hit every cycle.
     - serious
     - The strobe flop runs on the free clock. Only the taps and the count
       copy are gated.
     - ``directed``
   * - R5
     - Engine priority on the histogram drops increments of other channels
       even when most cycles are idle.
     - minor
     - Increments have priority. The engine takes a free cycle, or the next
       one after waiting seven. Skipped increments are counted and reported.
     - ``calibrate``
   * - R6
     - One group alone drains at one word per cycle, because its FIFO has one
       read port, while the plan claimed two.
     - minor
     - Two words per cycle are promised only while two groups have words.
     - ``workload`` (figures readout_words_per_cycle and
       group_words_per_cycle, held by the goals)
   * - R7
     - A core reset shortly after a ``clk_axi`` edge leaves the slave's ready
       outputs high for two more edges, so it accepts a write that the reset
       core cannot acknowledge.
     - serious
     - The core reset passes through the AXI slave. The slave sees
       ``rst_core_n`` fall at edge S through a two-flop synchronizer, raises
       no ready after S and holds the core in reset from S + 2, so no access
       is taken while the core is in reset. An access that the core had not
       completed ends with SLVERR. When ``rst_core_n`` rises the core leaves
       reset through its own synchronizer on ``clk_core``, and the slave
       takes accesses again only after it sees the core running through a
       second synchronizer on ``clk_axi``.
     - ``reset``, ``reset_transfer`` (seeds 10 and 14), ``reset_assert``
       (accesses in each ``clk_axi`` cycle around the fall, S + 2 seen at
       ``ro_valid``), and the reset bounds of the monitor in every run
   * - R8
     - n changed from 20 to 16 while a channel has counted 300,000: an
       equality test never fires again.
     - serious
     - Each channel latches n when its count starts.
     - ``calibrate``
   * - R9
     - The encoder band at a 60% cap holds less than half of the logic, and
       the plan gave the rest no place.
     - serious
     - Region budgets come from the first synthesis, and the band starts at
       no more than 48%.
     - placement run and the floorplan check in CI
   * - R10
     - The final drop at a 60% band would start at 71% and end near 80%,
       which does not route on met1 to met4.
     - serious
     - The same 48% cap in the base.
     - band density in each placement run
   * - R11
     - The column already takes 1,599.6 of 1,603.9 um, so the channels cannot
       grow to 60 um.
     - minor
     - Channel widths come from a trial global route of the macro rows.
     - trial global route record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The slave's core-reset flag asserted asynchronously and fed the ready
       outputs. Close before a ``clk_axi`` edge the master can see ready high
       while the slave's flops see it low, so an address is taken by one side
       only and the bus hangs.
     - serious
     - The flag comes from a two-flop synchronizer on ``clk_axi``, so the
       ready outputs change only at ``clk_axi`` edges. An access accepted
       before the flag rises ends with the core's answer or with SLVERR.
     - ``reset_transfer`` (core reset in each ``clk_axi`` cycle around an
       access, one 0.2 ns before an edge); a monitor in every run checks that
       the handshake outputs change only at ``clk_axi`` edges
   * - S2
     - A channel hit every clock at one code while the engine writes that
       code's word: a one-cycle hold collides again, and a repeated hold never
       lets the write through.
     - serious
     - The write waits one cycle at most. If the next lookup reads the same
       word, the write goes ahead and that lookup reuses the word read a cycle
       before.
     - ``swap``
   * - S3
     - A window read waits for a free read port, which never comes while its
       group takes a hit every cycle, so the register handshake stays busy.
     - serious
     - A window read ends with SLVERR after 16 cycles without a free port.
     - ``axi``
   * - S4
     - The end taps were undefined, so an all-ones snapshot had no edge and
       the filter could erase a hit in tap 0.
     - serious
     - A 1 is taken before tap 0 and a 0 after tap 127. Only an all-zeros
       snapshot has no edge.
     - ``directed``
   * - S5
     - The port delays had no clock reference, so the chip could clock the
       front end in step with the pin and fail hold on every fe input.
     - serious
     - The plan fixes a ``clk_core`` insertion-delay window per corner for
       both revisions, used as the tree's target and given in the
       integration notes.
     - ``make clock_report`` on each layout, at each corner and mode; the
       first tree misses the window (listed in tb/pending)
   * - S6
     - A core reset between a write address and its data either answers the
       write before W is taken or pairs the pending W with the next address.
     - serious
     - The slave accepts AW and W only together.
     - ``reset_transfer`` (a write address held alone with its data
       following); a monitor in every run checks that awready never rises
       without wready

Floorplan review
----------------

The floorplan built from the channel budget was reviewed against the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Outside the macros the core has 1.703 mm2, so the base is at 32.1%
       and the double-hit revision at 34.9%, against 52% and 56%. The plan
       gave 56.2% for the drop, a figure of the outline that was dropped.
     - serious
     - No fix in this outline, which is the smallest that the budget shows to
       route. Both misses are listed in tb/pending, and the plan gives
       the measured figures.
     - floorplan check (``make check``, ``make drop-grt``)
   * - F2
     - The drop adds 0.045 mm2, mostly in the lanes, whose growth is 17 to
       23% rather than 8%. Under the band's 55% cap it cannot all sit in the
       band, and the channel budget was taken from the base.
     - serious
     - The lanes' later stages already spill into the top of the gaps in the
       base. The drop was placed and globally routed in the base outline: the
       band cap held, and the route had fewer congested edges than the base.
     - ``make drop-grt`` (1,680 congested gcell edges against 2,325)
   * - F3
     - Column 0 stands flush with the west edge, where each macro has ten
       write-side pins (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``). They
       can be reached only through the 10.7 um die margin, which the budget
       does not count.
     - moderate
     - Kept. The margin carries their wires, since only 30 pins use it.
     - detailed route without violation; sign-off routing and LVS
   * - F4
     - The histogram write-back runs from the read register on the top edge
       round the macro to ``din0``, up to 1.55 mm for column 0, not 800 um.
     - minor
     - The budget is 1.6 mm. At about 0.7 ns of wire the path still closes.
     - setup at ss_100C_1v60 after routing (+0.76 ns worst)
   * - F5
     - The macros' typical view carries a 10% derate, but ss is about 1.6
       times tt for the library's buffers, so the read data comes 0.26 ns
       later than the budget assumes.
     - minor
     - The sign-off's rule of 10% is kept, and the figures that rest on the
       macros are marked as estimates. Every path has more than 0.26 ns of
       slack after routing.
     - setup at ss_100C_1v60 after routing
   * - F6
     - With feeds only at the strap ends on the west, east and south edges,
       the macros alone take 45% of the 48 mV budget at columns 1 and 2, and
       the band is 1.5 mm from every feed.
     - moderate
     - The static IR drop is measured at the plan's feed points with the
       workload's activity and 5 mW per macro.
     - sign-off ``ir``

Review of the double-hit revision
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One channel alone with two edges in four snapshots in a row gets its
       words granted at 5 + 2n and 6 + 2n, so the second word of the fourth
       snapshot is written 13 cycles after its sample.
     - serious
     - The bound of 12 cycles holds without contention. A channel's own
       earlier words count as contention, and the sustained rate is one word
       a cycle for each group.
     - drop bench, latency runs
   * - D2
     - A pulse still high at tap 127 from an earlier hit, with a new hit
       below it, reads as a second edge at 127 and gives a second word.
     - moderate
     - Not changed. The front end's pulse is shorter than the line, and the
       specification gives the outcome of a run of ones reaching tap 127.
     - drop bench, edges at both tap ends
   * - D3
     - A pair can lose its second word at a full FIFO, and a full input
       buffer loses both. Whether the lost count counts words or snapshots
       must be stated.
     - moderate
     - The specification counts words, and a pair lost at the input buffer
       adds two.
     - drop bench, FIFO filling between the two words
   * - D4
     - The lane corrects the coarse count near the period boundary from one
       code. The second word may then carry a count one period off.
     - moderate
     - Each word takes K(E0) of its snapshot and the center of its own code,
       which corrects each word on its own.
     - drop bench, edges at both tap ends
   * - D5
     - A half swap between the two grants gives the pair two tables.
     - minor
     - The second word uses the half and calibrated bit that the first word
       sampled.
     - drop directed run with a forced swap
   * - D6
     - The order of the two words, and how a second grant meets the round
       robin, must be stated.
     - minor
     - The specification writes the highest edge (the earlier hit) first and
       grants the second word as a request of its own.
     - drop bench, contention runs

Review of the spare cells and the metal revision
------------------------------------------------

The work order for the spare cells and the first metal-only change was
reviewed against the register file and the routed layout as they stood at
release 1.0, before the spare plan was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``ALL_CALIBRATED`` is a function of 32 inputs, about 50 cells of a
       kit of 2-input gates. Spares spread at 1% of the area by register
       count give the register file about one kit, so the cone would spread
       over some 650 um, with nets of 90 to 140 fF beyond what a size-1 spare
       drives at ss_100C_1v60.
     - serious
     - Kits weighted toward control logic, six of them round the register
       file and AXI slave within about 150 um, gates at drive 2, and a stated
       capacity and reach for every unit.
     - ``make spare-report``; slack and electrical checks of the metal
       revision's sign-off; longest new net in the compare script
   * - L2
     - A rerouted net of about 1 mm (``calibrated[15:12]``) into a spare
       input breaks the antenna ratio, and the flow's antenna repair would
       add a diode, which a metal-only change cannot.
     - serious
     - Two diodes in every kit; an antenna on a rerouted net is cured by a
       spare diode or by routing alone.
     - routing rounds of the metal-only change; antenna and frozen checks of
       its sign-off
   * - L3
     - Running the router again moves neighbouring nets and the clock trunks.
       The register file sits beside the root of ``clk_core`` and the
       ``clk_axi`` tree, with clock-pin slew at 131 ps against 150 ps and hold
       at +0.092 ns, and the frozen base layers would not show a moved wire.
     - serious
     - Only the changed nets are routed, every other net held as fixed
       shapes, and the rerouted nets must equal the changed ones.
     - compare script of the metal-only change; clock report on the metal
       revision
   * - L4
     - The double-hit revision gains ``STATUS[1]`` but would keep ID
       0x5444_4302, so software that polls the bit on a 1.0 part of that ID
       waits for ever.
     - medium
     - ``ID`` bits 7:4 count register-map changes: 0x5444_4311 for the metal
       revision and 0x5444_4312 for the double-hit revision.
     - ID reads in the benches of both patched revisions
   * - L5
     - Spare flops of the scan kind would fail the chain rule of the
       floorplan check, and a spare register added for timing could sample
       ``STATUS[1]`` one edge apart from ``STATUS[31:16]``.
     - minor
     - Plain flops with reset, outside the chains and known to the floorplan
       check; the specification names the sampling edge.
     - floorplan check (``loose_flop`` fault); ``swap`` reads through each
       first swap

A second reviewer, with the requirements, the plan and the change, worked
cases against the first mapping of the change and its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The cone took each ``CALIBRATED`` bit from its register's own output,
       a size-1 flop, whose net grew from 10 to 56 um to 0.8 to 1.5 mm. The
       metal layout then had 64 pins over the 1.5 ns slew limit and 14
       outputs over their capacitance limit, none of them in the base.
     - serious
     - Inverted copies that the base brings to the register file are tapped
       where they lie within 150 um, and every other bit gets a drive-4
       spare inverter beside its register, which drives the long wire. Each
       kit holds two ``inv_4`` for this.
     - compare script (electrical rows); electrical check of the metal
       revision's sign-off
   * - F2
     - The compare script passed that layout, since it did not read the
       slew, capacitance and fanout report.
     - medium
     - The script fails on any violation that the base's report lacks. It
       failed on the first mapping (63 added) and passes on the present one.
     - ``make metal-compare``
   * - F3
     - The plan counted 126 gates in six kits, where a kit has 20 logic gates,
       and claimed a third of each kind to spare, where 4 of 24 inverters
       were left.
     - minor
     - Figures recounted on the final mapping: 120 gates in the cluster, 25
       used.
     - *Spare cells* in the plan; ``make spare-report``
   * - F4
     - Drive 2 does not give every kind the same reach. ``nor4_2`` allows 37
       fF (about 150 um) and the AOI and OAI gates about 80 to 105 fF.
     - minor
     - The plan lists the load and wire that each kind drives, and long
       wires go through drive-4 inverters.
     - compare script (electrical rows)
   * - F5
     - A used spare flop is a plain flop and cannot be scanned, against the
       requirements' full scan.
     - medium
     - None in the layout: plain flops outside the chains are what the
       floorplan check's chain rule and the spare plan require, and a
       scannable spare would stand outside the chains as well. A change that
       uses one must list the unscanned register with the scan figures.
     - floorplan check (``loose_flop`` fault)
   * - F6
     - Every spare flop was on ``clk_core``, while the AXI slave, a likely
       place for a fix, runs on ``clk_axi``.
     - minor
     - The flops of one kit beside the AXI slave are on ``clk_axi``.
     - clock report of each build (90 ``clk_axi`` registers)
   * - F7
     - The specification said that a channel disabled while waiting still
       completes its calibration, which contradicts ``CAL_ENABLE`` low
       holding a waiting channel.
     - minor
     - The specification says that such a channel is calibrated as if it
       were enabled.
     - wording of *Interface of tdc_top*, Metal revision; no bench case of
       its own
   * - F8
     - The plan's utilization of 32.1% left out the spares that it says
       count.
     - minor
     - Utilization is restated with the spares (32.8% and 35.6%).
     - floorplan check, utilization row

Review of the power recovery
----------------------------

Cases worked against the gated macro clocks of release 1.2 and the power
goals that they serve.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power goal set from full-rate duties (every histogram and table
       port every cycle) would have passed a build whose histogram and FIFO
       gates never close: about 165 mW for the base and 170 mW for the
       double-hit revision, from the gated builds' figures with those 16
       ports at full duty.
     - medium
     - The goals rest on the workload run's own duties (28%, 22% and 20%
       per port, table 0%), which the sign-off power run measures.
     - power goal of each build; the per-port table of the plan's *Power*
       section
   * - P2
     - The clock report judged the slew at register and macro clock pins
       only, while a clock gate's clock pin is a clock pin too: 12 gates of
       the gated base were over the 150 ps limit at the typical corner (up to
       179 ps), and the release 1.1 layouts were never judged there.
     - medium
     - The clock report judges every gate's clock pin, and the tree stage
       gives a gate with a slow estimated slew a buffer beside it.
     - clock report of each build (worst clock-pin slew, gates included)
   * - P3
     - An unknown select after reset would give a macro an unknown clock
       through its gate, and a gate left closed in shift would stop a macro
       port from shifting; neither showed in any check of release 1.1.
     - medium
     - The four-state run checks the 24 enables and gated clocks after
       reset, and the scan run counts every macro clock pin's edges in
       shift.
     - ``macro_enable_unreset`` and ``macro_gate_closed_in_shift`` faults

Review of the speed grade
-------------------------

Cases worked against the plan of the 125 MHz grade of release 1.3 before
its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's reset text named an asynchronously asserting core-reset
       flag in the AXI slave. A slave that took such a flag straight into
       its accept logic would meet a metastable input at every core reset,
       and the shorter core period would make that more likely.
     - low
     - None in the design, which takes ``rst_core_n`` through
       ``u_core_pin_sync`` and the core's reset state through
       ``u_core_state_sync``, and stops taking accesses before
       ``core_release`` resets the core. The plan's text now names these.
     - sign-off crossings check of every build; ``+test=reset``,
       ``reset_transfer`` and ``reset_assert`` (resets in mid-traffic and at
       every ``clk_axi`` offset round an access), run at 8.0 ns for the grade
   * - S2
     - An ungated port costs about 3.45 mW at 125 MHz, so a build whose four
       histogram write gates never close gives about 159.2 mW against the
       grade's 160 mW (139.3 mW against the base's 140 mW). The power goals
       pass it.
     - medium
     - An own check counts the rising edges at each of the 24 macro clock
       pins on each build's workload run and fails a pin with more edges
       than cycles in which the macro samples its select low.
     - ``make gate-check`` on all four builds in ``make signoff``; the
       ``gate_enable_tied_high`` fault of each configuration
   * - S3
     - A second register in the first-edge encoder would move every hit one
       cycle against the clear sweep and the FIFO's freed slot. The locked
       model then counts or drops a different hit on a design that is
       correct at its own latency.
     - medium
     - Every stage keeps its base cycle and the spare cycles of the latency
       bound stay unused. The grade's one RTL change, the skid word's load in
       the merger, moves no logic across a register and changes only the
       content of the skid register while it is empty.
     - the locked testbench at 8.0 ns on the grade's RTL and netlists;
       latency check (9 cycles, as the base)
   * - S4
     - A grade floorplan at another density would move the north pins by up
       to 29 um while keeping them on the north edge, which the floorplan
       check passes.
     - medium
     - The grade runs the base's floorplan scripts, and its sign-off
       configuration holds ports, pins, pin order and outline to the base's
       routed layout.
     - the [frozen] table of ``signoff/tdc_top_fast.toml``; the
       ``base_macro_moved`` fault of the grade

Review of the paired-lane derivative
------------------------------------

Cases worked against the plan of the paired-lane derivative of release 1.4
before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lane mux that joined tap j of both channels would take each tap
       from two pins 128 pins apart, so 128 wires would cross each pair
       slot over the macros.
     - high
     - The RTL already joins neighbouring pins (tap j of channel 2p with
       tap 127 - j of channel 2p+1) and reorders channel 2p+1 after bubble
       correction. The plan now says so.
     - ``pair_lanes`` (every code of both channels of every lane, each won
       in a collision against the mirrored code); the band's density and
       congestion at the trial global route
   * - D2
     - With two rows of turned macros abutting, a histogram's read data and
       write data lie on its two long sides, 416.5 um apart, and its
       write-back averages about 1,100 um (worst 1,783 um) in the one-cycle
       increment.
     - medium
     - A row channel lets each histogram's write-back split round both of
       its ends, and is counted in the height. The abutting rows were laid
       out as one of the three arrangements in the 52% outline and left a
       third of the die over capacity.
     - trial global routes of the turned rows with and without the row
       channel (*Paired-lane derivative* in runs/)
   * - D3
     - Turned, a macro's address and control edges (nine and six pins by
       its abstract, with the halo) face the rows' ends, where no channel
       was budgeted.
     - medium
     - The row channel and the south channel hold them, with their density
       capped as in the base.
     - trial global routes of the turned rows; the kept outline keeps the
       base's columns, where these edges face the gaps
   * - D4
     - The 4.41 mm2 outline is about 35 um short in height for the band,
       the row channel and the south channel of the turned rows.
     - medium
     - The goal stays the 52% rule's and is not moved. Three arrangements
       in that outline missed at the trial global route, and the outline
       was derived from the channel budget (5.04 mm2), listed with its
       figure.
     - ``tdc_top_pair:goals:die_area_um2`` in ``tb/pending``
   * - D5
     - A partner that fires a fixed 3 ns after its channel collides in only
       part of the period, so code density moves the channel's centers.
     - high for such detectors
     - The specification restricts the derivative to pairs whose hits are
       uncorrelated within a period and states the bias: 7 ns before the
       edge is placed at 5.36 ns (plan's estimate 5.38 ns), a bias of
       1.63 ns against bins of 78 ps.
     - ``make pair-d5`` (the correlated case on the RTL, in about 11 s)

Review of the dead-time revision
--------------------------------

Cases worked against the plan of the dead-time revision of release 1.5
before its RTL and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan said that whole-cycle windows leave code density unbiased.
       With d at 2 and an afterpulse after one hit in five at 2.5 periods,
       the afterpulse is ignored when its hit lies in one half of the
       period and taken in the other, so that half holds 54.5% of the
       histogram and a center near mid-period moves by about 0.045 T.
     - serious
     - Claim removed. The specification (*Dead-time revision*) states that
       delays up to d periods are removed at every phase, delays above
       d + 1 periods pass at every phase, and delays between bias the
       centers, with the measured case: code 64 at 0.457 T against 0.504 T
       linear (-0.047 T, plan 0.045 T). It tells the user to set d T at
       least to the longest afterpulse delay.
     - ``+test=dead_calibrate`` (afterpulses within d T, centers as the
       model's, +0.001 T; at d + 0.5 periods, ``FIGURE afterpulse_bias_T``)
   * - E2
     - A difference between a fresh synthesis of the patched RTL and the
       metal revision's routed netlist would remove the tree, the repair
       and hold buffers and the spare cells of ``STATUS[1]``, and the
       [frozen] table would reject it.
     - serious
     - The change is an explicit script (``flow/eco_deadtime.tcl``): the new
       logic is synthesized as three units of its own with fixed instance
       prefixes, the rewritten cones keep their cells and gain one gate at
       the clock gate's enable or the register's data pin, everything is
       joined by name, and the result is proved equal to the patched RTL.
     - ``make deadtime-eq``; sign-off's equiv, rtl and frozen checks;
       ``make deadtime-compare`` (no start cell removed, resized or moved)
       and its ``start_cell_moved`` fault
   * - E3
     - A window counter hung on the nearest leaf, the lane's capture clock
       gate, loads d at a taken strobe and then gets no edge while the gate
       is shut, so with d above 0 the channel stays dead until reset. Every
       test at d = 0 passes. Loads added to a leaf also move the port
       registers on it.
     - serious
     - Each new flop is clocked as its RTL says, on the ungated clk_core.
       The flops hang on leaf buffers of their own on the ungated tree: a
       lane's window flops on a copy of the leaf of the lane's captured
       flag, with the lane's other port registers, and the counters on
       buffers among their flops, driven by trunks beside the drivers of
       ungated leaves, with as many stages as those leaves' flops. No
       existing leaf gains loads, since four more loads a leaf broke the
       clock-pin slew at 1,289 pins.
     - ``+test=dead_windows`` and ``+test=dead_limits`` with d at 1, 2 and
       15 on the RTL and both netlists; the ``window_on_gated_clock``
       fault fails the routed netlist's bench; sign-off's clocks check
   * - E4
     - ``DEAD_COUNT`` was called RC and said to be cleared by a write. Read
       as clear-on-read, RTL and testbench written apart would disagree on
       a second read.
     - minor
     - The specification names the access by its meaning, as for the other
       counters: read-only, cleared by any write, and an ignored strobe at
       the edge of the clear is kept.
     - ``+test=dead_limits`` (read twice, cleared in traffic, saturated)

Review of the shallow-FIFO derivative
-------------------------------------

Cases worked against the plan of the shallow-FIFO derivative of release 1.6
before its RTL and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 52% outline's die, taken with the paired-lane section's edge
       margin of about 14 um a side, is about 4.22 mm2, so a layout exactly
       at 52% would miss a goal of 4,190,000 um2. The flow keeps 22 sites
       (10.1 um) on the west and east and four rows (10.9 um) on the north
       and south, which gives 4.19 mm2; the paired-lane figures were about
       0.6% wide, and the base's goal of 4.6 mm2 was rounded up from 4.57.
     - medium, in the other goals
     - The plan states the flow's margins. The derivative keeps
       4,190,000 um2, the base and the grade take 4,570,000 um2 and the
       paired-lane derivative 4,410,000 um2.
     - ``goals`` of every sign-off configuration; the plan's size tables
   * - F2
     - With the 203 um that each FIFO frees only beside the FIFO row, the
       histogram and table rows keep the full macro width, so at 2,950 um
       the gaps keep 218 um against the base's 425 um, and the height about
       157 um for band and channels against about 360 um; by the base's
       figures that needs about 3,157 x 1,590 um of core and saves almost
       none of the 0.375 mm2.
     - serious as a budget
     - Each FIFO stands flush east at the top of its column, so a pocket of
       203 x 397.5 um under the band takes the lanes' later stages and the
       group's hit-word and drain logic, and the band keeps only the lanes'
       first stages. The 52% outline is tried first and its overflow
       recorded, then the outline is taken from the trial routes.
     - *Shallow-FIFO derivative* in runs/ (trial routes, congestion maps,
       channel budget, detailed routes); ``tdc_top_fifo64:goals:die_area_um2``
       in ``tb/pending`` (4.542 mm2)
   * - F3
     - The south pins were placed by the paired-lane derivative's rule,
       which the plan did not state, so the pin script and the floorplan
       check had no written rule for the narrower south edge.
     - minor
     - The plan states the rule: the base's spacing and order, moved to the
       middle of the edge by whole tracks.
     - sign-off's ``frozen`` check (ports and pin order against the base);
       the floorplan check's pin sides and order

Resets where the clocks meet
----------------------------

Cases found after release 1.7, in a simulation of the slave and the register
file with the wire delays that the constraints allow and in a zero-delay run
of the whole block. They hold for every build.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A write taken at edge S of a core reset of the minimum length ends with
       SLVERR, but the slave holds its request until it sees ``core_running``
       low at S + 5, and the register file, out of reset 20 to 30 ns after
       ``rst_core_n`` rises, takes that request and does the write.
     - serious
     - The register file's request synchronizer resets to 1, and a request is
       taken only after it has been seen low since the register file's reset.
     - test 1 of ``make reset-bench-all``
   * - H2
     - ``rst_axi_n`` clears the slave's request fields with the request, while
       the register file can still sample them up to two core edges later,
       so it does a write of a value that was never written. A reset between
       the ready and the handshake edge let the core do an access that the
       master never saw accepted.
     - serious
     - The fields have no reset and load only with a new access. The request
       leaves at the edge that completes the handshake, one ``clk_axi``
       period later than before.
     - test 2 of ``make reset-bench-all``; the testbench's
       ``+test=reset_assert``
   * - H3
     - The link's output registers reset from the core's reset, which
       asserts at a ``clk_axi`` edge, so ``ro_valid``, ``ro_keep`` and
       ``ro_data`` change between ``clk_core`` edges.
     - serious
     - The output registers have no asynchronous reset. ``rst_core_n``
       through a synchronizer on ``clk_core`` stops new beats, a held beat
       stays, and the outputs clear one ``clk_core`` edge after a flop sees
       the core's reset.
     - test 3 of ``make reset-bench-all``; the testbench's reset bounds on
       ``ro_valid``
