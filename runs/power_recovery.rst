Power recovery
==============

Release 1.1 took 191.1 mW (base and metal revision) and 201.8 mW (double-hit
revision) over the workload run at tt_025C_1v80. The limits of release 1.2
hold the base and the metal revision to at most 140 mW and the double-hit
revision to at most 150 mW, over the same run, mode and corner. The plan's
*Power* section gives the breakdown that the steps below start from.

Each row is one layout from synthesis, measured by the sign-off command in
the work tree (``signoff run ... --only`` with the checks named, or a full
run). Power is the workload average at tt_025C_1v80, setup the worst func
slack at ss_100C_1v60, hold the worst at ff_n40C_1v95, and hold buffers the
cells that the hold repair named ``hold*``.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Hold buffers
     - Decided
   * - release 1.1, clean checkout of bc6bae1
     - base
     - 191.1
     - +0.753
     - +0.118
     - 1,464
     - the starting point
   * -
     - double-hit
     - 201.8
     - +0.216
     - +0.120
     - 3,011
     -
   * - macro port gates (3fdc80a)
     - base
     - 130.9
     - +1.045
     - +0.106
     - 1,676
     - gating kept; 12 clock-gate pins over 150 ps at tt (up to 179 ps)
   * - gate buffers beside slow gate pins (5e5410b), full sign-off
     - base
     - 131.4
     - +0.800
     - +0.117
     - 2,102
     - gate pins at most 141 ps; one slew of 1.535 ns at ss against 1.5
   * -
     - double-hit
     - 136.1
     - +0.767
     - +0.113
     - 2,673
     - every check passed
   * - merger entries gated (trial)
     - base
     - 124.6
     - +0.937
     - +0.097
     - 3,435
     - not taken
   * -
     - double-hit
     - not run
     - +0.009
     - not run
     - not counted
     -
   * - merger entries gated, leaf clusters at most 200 um (trial)
     - base
     - 123.5
     - +0.510
     - +0.101
     - 1,489
     - not taken
   * -
     - double-hit
     - not run
     - -1.137 (flow estimate)
     - not run
     - not counted
     -
   * - repair with 20% slew margin on the global routes
     - base
     - 131.4
     - +0.730
     - +0.099
     - 2,103
     - kept; no slew over the limit
   * -
     - double-hit
     - 136.0
     - +0.764
     - +0.122
     - 2,669
     - kept; the release run gave the same figures

Macro port gates
----------------

Both ports of each macro were clocked from the free ``clk_core``, and the
macro's Liberty charges 13.81 pJ at each edge whatever the select, so the 24
ports took 66.3 mW. The workload selects the histogram ports 28% (write) and
22% (read) of the cycles, the FIFO ports 20% and the table's never, so gated
ports were expected to take 10.0 mW, about 56 mW less. Measured: 191.1 to
130.9 mW in the base, 60.2 mW less. The 4 mW beyond the estimate are the 24
``clkbuf_16`` beside the macro clock pins, which now switch only with their
port, and a tree that came out with two lift buffers where 1.1 had three.

The gates stand beside the macro clock pins, so each enable path gains the
gate's set-up and the 0.55 ns from the gate to the pin. In the release run
the worst enable path of the base has 2.38 ns of slack at ss_100C_1v60
(``window_addr[2]`` of group 1 to its table read gate), that of the
double-hit revision 1.94 ns, and every macro's address, data, mask and
select pins keep hold (worst 0.165 ns at ff in the base, group 1's FIFO write
port). The hold buffers rose from 1,464 to 1,676. Counted by
the register that each last hold buffer drives, the kept layout of release
1.2 against release 1.1 has 812 against 635 on the lane input registers, 209
against fewer than 25 on the groups' input buffers, and 150 against 127 at
the macros' pins, which their gates now clock later.

The worst enable path of each kind of port in the base of the release run
(``make clock_report``, setup at ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - Port gate
     - Worst enable slack
     - Start of the path
   * - table read
     - 2.384 ns
     - ``window_addr[2]`` of group 1 (the register window's address)
   * - histogram read
     - 2.749 ns
     - ``u_increment.clear_done`` of group 2
   * - FIFO read
     - 2.823 ns
     - ``u_drain.channel[2].read_ptr[6]`` of group 3
   * - table write
     - 3.981 ns
     - ``u_engine.write_addr[8]`` of group 0 (the engine)
   * - FIFO write
     - 4.419 ns
     - ``word_channel[0]`` of group 3
   * - histogram write
     - 6.097 ns
     - ``u_increment.count_valid`` of group 0

Clock-gate pins
---------------

The clock report judged register and macro clock pins only. Once it judged
the gates' clock pins too, 12 of the 176 gates of the gated base were over
150 ps at tt_025C_1v80 (151 to 179 ps). Each was driven by a leaf that the
tree builder shares among three to seven gates spread over a unit: buf_8 to
buf_16 leaves with 95 to 525 um of wire. The tree stage now reads every
gate's clock-pin slew after the tree and puts a ``clkbuf_4`` beside a gate
whose slow-corner estimate is over 0.20 ns: 12 in the base and 39 in the
double-hit revision, after which no clock pin is over 141 ps at tt. The
buffered branches come later than the builder balanced them; setup fell
from +1.045 to +0.800 ns and the hold buffers rose from 1,676 to 2,102.
Where the added hold buffers stand was not traced for this pair of runs.

The full sign-off run of that layout failed one electrical item: the input
of ``antbuf16022`` (an antenna repeater on a lane 11 net) at 1.535 ns at ss
against 1.5 ns. The router had taken the 430 um net round the crowded
channels, 0.445 pF of wire, and the flow's own extraction gave 1.413 ns, so
the flow saw nothing. The repair on the global routes now keeps 20% of each
slew limit and 10% of each capacitance limit in hand (``-spare_tight_limits``
keeps the SRAM pins' own tight limits as they are), and the next layout has
no pin over its limit at any corner.

Double-hit tree
---------------

In release 1.1 the double-hit revision's tree came out at 4.71 ns mean
insertion at the slow corner before any lift buffer, against about 3.9 ns
for the base, with the same depth of 13 to 17 levels. A path from the root
to a register near the mean shows why: the builder's upper levels drove
nets of 0.26 to 1.0 mm with ``clkinv_8``, ``inv_2`` and ``clkinv_8`` cells at
slews of 0.37 to 0.46 ns at ss, where the base's upper levels stood at 0.20 to
0.38 ns, and each slow edge adds to the next level's delay. The builder's
sizing of those levels follows the sinks' spread, which the revision's
larger input buffers and second encoders changed. With the macro gates in
place, the release 1.2 builds give the builder 24 more sinks beside the
macros, and its double-hit tree came out shallower, needing three lift
buffers like the base. In the release run its mean insertion is 4.48 ns at
ss against the base's 4.44 ns (4.90 and 4.41 in 1.1, all from the clock
report), its clock tree buffers take 20.9 mW against 23.9 mW, and its hold
buffers fell from 3,011 to 2,669. No flow setting was changed
for this; the builder's outcome on a new placement is not steered, which
stays among the weaknesses.

Lift and hold buffers, gate placement
-------------------------------------

The lift buffers are two to four ``clkbuf_16`` at the root, 0.13 mW in all,
and only lift the tree into the plan's window. The hold buffers take 0.9 mW
in the base and 2.7 mW in the double-hit revision, most of them on the lane
input registers, which keep theirs since the front end's minimum output
delay is unknown and stays at 0 ns. Neither is a recovery worth a layout
change. The macro gates stand beside the clock pins, where the enable still
has more than 1.8 ns; the register gates stand at the middle of their
registers.

Registers clocked without need
------------------------------

Of the base's 12,439 registers, 5,015 run on the free clock and take 24.2 mW
of the 27.2 mW of register power; the 7,424 behind gates take 3.4 mW. The
largest free groups are the merger's buffer entries (1,024 flops, 4.9 mW),
the channel counters (1,424 flops, 6.7 mW), the lanes' pipeline registers
(672 flops, 3.5 mW) and the drains' word registers (416 flops, 2.1 mW). The
counters and lanes lie in modules that the double-hit patch changes.

The merger's entries were tried behind a gate each, 32 gates enabled by the
write of their entry: the base fell to 124.6 mW, but the tree came out
otherwise (four lift buffers, 79 gates over the bound against 12) and the
hold buffers rose to 3,435, of which 1,310 on the lane input registers
against 812 in the kept layout and 106 before the merger's entries. The
double-hit revision's setup fell to +0.009 ns. A second trial bounded the
tree's leaf clusters to 200 um, which left 14 gates over the bound, 1,489
hold buffers and 123.5 mW in the base, but the double-hit revision's setup
fell to -1.137 ns at the flow's estimate. Both trials were left out of this
release: the goals are met without them, and the merger's gates would need
the tree to balance gated entries against the drains' free registers, which
this flow does not yet steer. The free registers stay listed as the next
recovery. The trial's RTL change is not committed; it put each entry in a
``slots[s]`` generate block with a ``tdc_clock_gate`` enabled by
``word_valid[g] && write_index == s``.
