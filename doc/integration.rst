Integration notes
=================

``tdc_top`` abuts the front-end macro on its north edge and the serializer at
its north-east corner. The chip's power grid meets it on the west, east and
south edges. This note gives what the chip must provide and what it can rely
on. The ports and registers are specified in *Interface of tdc_top*.

Outline and pins
----------------

The die is 3,197.9 x 1,632.0 um and the core 3,177.7 x 1,610.2 um, with the
long side north. Every front-end pin and the readout link are on the north edge on met2
at a pitch of 1.38 um. Pair slot p (p = 0 to 7, west to east) runs
``fe_strobe[2p]``, ``fe_snapshot_2p[0]``, ``fe_snapshot_(2p+1)[127]``,
``fe_snapshot_2p[1]``, ``fe_snapshot_(2p+1)[126]`` and so on to
``fe_snapshot_2p[127]``, ``fe_snapshot_(2p+1)[0]``, then ``fe_strobe[2p+1]``.
This is the front end's own order, which interleaves the taps of mirrored
channel pairs. The ``ro_*`` pins follow at the east end. AXI4-Lite, clocks,
resets, ``scan_en``, ``test_mode`` and the scan ports are on the south edge at
fixed places: ``clk_core`` at the middle, the AXI ports, ``clk_axi``, the
resets, the test pins and chain 15 on either side of it at a pitch of 4.6 um
in name order, and each core chain's ``scan_in`` and ``scan_out`` under the
fifteenth of the core that its flops fill. Both revisions and the 125 MHz
grade keep the same pins, pin order and outline, which their sign-off checks.

Clocks
------

``clk_core`` (100 MHz, 125 MHz in the grade) and ``clk_axi`` (50 MHz) are
asynchronous. In scan
shift the tester drives both at 25 MHz with ``scan_en`` and ``test_mode``
high.

The port budgets count from the mean arrival of ``clk_core`` at the block's
registers, not from the clock pin. The chip must therefore clock the front end
and the serializer in step with that arrival. Both revisions hold the mean
insertion delay of ``clk_core`` inside this window, and so does the grade,
which is the latency to give the block's clock in chip-level timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay of clk_core
   * - ss_100C_1v60
     - 4.1 to 5.0 ns
   * - tt_025C_1v80
     - 2.3 to 2.8 ns
   * - ff_n40C_1v95
     - 1.5 to 1.8 ns

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Minimum
   * - ``fe_*``
     - 3.5 ns
     -
     - 0 ns
   * - ``ro_*``
     - 5.0 ns
     - 5.0 ns
     - 0 ns
   * - ``s_axi_*``
     - 9.0 ns (of ``clk_axi``)
     - 9.0 ns
     - 0 ns

Inputs are timed as driven by ``sky130_fd_sc_hd__buf_4`` and outputs as
loaded by 10 fF.

Resets
------

Both resets assert asynchronously. ``rst_core_n`` must be held low for at
least 120 ns and ``rst_axi_n`` for at least 100 ns, with both clocks running.
The core enters reset up to five ``clk_axi`` periods after ``rst_core_n``
falls, once the AXI slave has stopped taking accesses, and the hit path runs
until then. The readout link offers no new beat after the second or third
``clk_core`` edge after the fall, and ``ro_valid``, ``ro_keep`` and
``ro_data`` clear at the second ``clk_core`` edge after the core enters
reset, so they change only at ``clk_core`` edges. A reset of one domain alone
is allowed. After
``rst_core_n`` rises the histogram clear takes 512 ``clk_core`` cycles
(``STATUS.CLEAR_DONE``), during which hits are written but not counted. In
test mode both resets act directly from their pins.

Power
-----

The block's grid has met1 rails, met4 straps every 55.2 um and met5 straps
every 54.4 um. The chip feeds it at the met5 strap ends on the west and east
edges and the met4 strap ends on the south edge, the points that
``signoff/tdc_top.toml`` lists. The power figures and the static IR drop at
those feed points for release 1.2 are in the README, against the 3% of each
rail that the block may use.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

From release 1.2 each SRAM port is clocked only in the cycles that select
it: a clock gate beside the macro passes ``clk_core`` to ``clk0`` when the
port writes and to ``clk1`` when it reads. In shift mode ``scan_en`` opens
every gate, so every macro port takes every shift clock, as in release 1.1.
Nothing changes at the ports or registers. Read data of port 1 now holds its
value between reads, where the free clock used to disturb it; no logic reads
it outside the cycle after a read.

The macro's Liberty charges 13.81 pJ at each clock edge of a port, so a
selected cycle costs 27.6 pJ per port, and a port costs 2.76 mW times its
duty at 100 MHz, on top of the 5 mW per macro that the limits give for the
array. The sign-off workload selects the ports as below. It calibrates no
channel, since ``CAL_LOG2`` resets to 16, so the table's ports stay closed.

.. list-table::
   :header-rows: 1

   * - Port, each group
     - Duty in the workload run
     - mW per port in the workload run
     - Duty at the full hit rate, calibrating (estimate)
     - mW per port at the full hit rate (estimate)
   * - histogram write
     - 28%
     - 0.78
     - 100%
     - 2.76
   * - histogram read
     - 22%
     - 0.62
     - 100%
     - 2.76
   * - FIFO write
     - 20%
     - 0.55
     - 50%
     - 1.38
   * - FIFO read
     - 20%
     - 0.55
     - 50%
     - 1.38
   * - table read (lookup)
     - 0%
     - 0
     - 100%
     - 2.76
   * - table write (engine)
     - 0%
     - 0
     - 25%
     - 0.69

The full-rate column is an estimate from duty and energy, not a sign-off
run: a hit every cycle in every group reads and writes the histogram every
cycle and reads the table for every calibrated hit, while the link's two
words per cycle shared by four groups hold each FIFO port to about half the
cycles; the table's write port is taken as a quarter of the cycles while
channels calibrate. On those duties the 24 ports take about 47 mW, against
10 mW in the workload run, so the block would take about 37 mW more than the
workload figure of the README, and more again for the logic's own switching
at that rate, which no run here measured.

Full hit rate
~~~~~~~~~~~~~

``make full-rate-power`` measures the power and the static IR drop of a
routed layout at the full hit rate. ``tests/full_rate_tb.sv`` resets the
routed netlist, sets ``CAL_LOG2`` to 8 with ``CAL_ENABLE``, hits all 16
channels in every cycle with clean snapshots of uniform random codes and
``ro_ready`` high, and waits until ``STATUS`` shows every channel calibrated,
which takes 3,059 cycles in the base. Activity is recorded over the next
4,016 cycles, in which the link carries 2.0 words a cycle and every channel
stays calibrated. ``scripts/full_rate_power.tcl`` costs it at tt_025C_1v80
with the layout's typical parasitics and the func constraints, and solves
the static drop with every macro at its Liberty power plus the 5 mW of the
limits, fed at the points of the build's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Base, workload (sign-off)
     - Base, full rate
     - Derivative, full rate
   * - total
     - 131.4
     - 214.1
     - 206.4
   * - registers
     - 27.5
     - 58.4
     - 50.0
   * - combinational logic
     - 12.8
     - 20.7
     - 26.7
   * - clock network
     - 20.7
     - 33.5
     - 28.2
   * - macros, Liberty at the measured clock pin activity
     - 10.3
     - 41.5
     - 41.5
   * - macros, array figure of the limits
     - 60.0
     - 60.0
     - 60.0
   * - static IR drop, VDD and VSS
     - 0.40%, 0.37%
     - 0.96%, 0.88%
     - 1.11%, 0.94%

The macro ports take 41.5 mW against the 47 mW estimated above. The table is
read in every cycle and written in 25% of them, and each FIFO port is used in
50%, as estimated. The histogram ports are used in 74.5% of the cycles
rather than all of them, because with ``CAL_LOG2`` at 8 each channel spends
about a quarter of the time waiting or being calibrated, when its hits do
not count. The registers, the logic and the clock network add 51.6 mW in the
base, so the block takes 82.7 mW more than on the workload, against the
estimate of 37 mW plus the logic. In the derivative every lane meets a
collision in every cycle of this run and takes one hit of each, and the
groups still write one word a cycle, so the macros draw the base's figure.
The power goals stay on the workload. The figures rest on the typical-only
SRAM Liberty and are estimates. The activity covers the window alone and
comes from a four-state run of the routed netlist, not from the sign-off
run. On the sign-off workload's own activity (the base of the work tree
before release 1.4) the same script gives
129.4 mW against the sign-off's 131.4 mW (1.9 mW less in the combinational
logic, not traced) and a drop of 0.40% on both rails against 0.40% and
0.37%. The full-rate figures come from the release run of 1.4 (*Release
1.4* in runs/), each on its build's routed layout with the typical SPEF of
its views.

Readout link
------------

The link follows valid/ready rules: ``ro_data`` and ``ro_keep`` hold while
``ro_valid`` is high and ``ro_ready`` is low. The serializer can hold
``ro_ready`` low for any time, and the FIFOs then fill and drop hits, which
are counted and flagged. With ``ro_ready`` high the link carries two words per
cycle while at least two groups have words waiting.

Hand-off
--------

The hand-off views are GDS, the netlist, extracted parasitics, a timing model
and an abstract, for each of the three builds: the base, its metal revision
and the double-hit revision. ``make views`` writes the base's into
``build/layout/views``, ``make metal-views`` the metal revision's into
``build/metal/layout/views`` and ``make drop-layout`` the double-hit
revision's into ``build/drop/layout/views``. Each build's read-back runs with
it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``tdc_top.gds``
   * - abstract
     - ``tdc_top.lef``
   * - netlist, without taps, decaps and fill
     - ``tdc_top.v``
   * - timing model
     - ``tdc_top_ss_100C_1v60.lib``, ``tdc_top_tt_025C_1v80.lib``,
       ``tdc_top_ff_n40C_1v95.lib``
   * - parasitics (max, nominal and min RC rules)
     - ``tdc_top_ss_100C_1v60.spef``, ``tdc_top_tt_025C_1v80.spef``,
       ``tdc_top_ff_n40C_1v95.spef``
   * - constraints
     - ``tdc_top_func.sdc``, ``tdc_top_shift.sdc``

Signal pins are on met2 at the north and south edges. The block obstructs li1
to met4 over its whole area and leaves met5 open between its own straps. VDD
and VSS are pins on met4 and met5, and the top joins them on met5.

The models hold the block's clock insertion in their setup, hold and
clock-to-output arcs, from about 3 ns at ss_100C_1v60 to about 1.1 ns at
ff_n40C_1v95 on ``clk_core``. The block's port budgets count from its own
register clock, so the top's tree must reach ``clk_core`` and ``clk_axi``
early by that insertion, and the top must be timed with propagated clocks.
The SRAM has a typical Liberty only, so every model arc whose path passes an
SRAM is an estimate at ss and ff. The block is not signed off: its die is
5.22 mm2 against the goal of 4.57 mm2 (see the README).

Spare cells and metal-only changes
----------------------------------

The base of release 1.2 carries 43 kits of spare cells, 1,075 cells in all
(the double-hit revision 46 kits), so that a
late fix can be made in the metal layers of a committed base. A kit holds
drive-2 gates (``inv_2``, ``nand2_2``, ``nor2_2``, ``nand4_2``,
``nor4_2``, ``a22oi_2``, ``o22ai_2``, ``a21oi_2``, ``o21ai_2``,
``mux2_2``, ``xor2_2``), two ``dfrtp_1`` flops, two ``diode_2`` and the
``conb_1`` that ties its inputs low. Six kits sit round the register file
and AXI slave near the middle of the south edge, three in the control logic
of each group, three at the readout merger, and the rest spread over the
core in proportion to the logic. The instances are named
``spare_<place>_<kit>_<cell>_<index>``. *Spare cells* in the plan gives the
free gates within reach of each unit. The spare flops are clocked by
``clk_core``, held in reset and outside the scan chains.

A metal-only change is made on the routed base by the ECO stages of the
flow (``make metal-layout``): a list of gates in eco/ is mapped onto free
spares near the logic, only the nets whose pins change are routed, every
other net stays as it was, and an antenna on a routed net takes a spare
diode. ``make metal-compare`` checks that no cell, pin, grid shape or other
net moved, and the change's sign-off configuration holds the base layers,
ports, pins and outline frozen against the base layout. The first change
(release 1.1) adds ``STATUS[1]`` and reads 0x5444_4311 in ``ID``. Made
again on the base of release 1.2 by the same stage, it takes 37 spare gates:
24 of the 120 free round the register file and 13 drive-4 inverters beside
the ``CALIBRATED`` registers, so that the kits round the register file have
96 free gates left.

125 MHz grade
-------------

``tdc_top_fast`` is the base's function at a ``clk_core`` of 125 MHz, in the
same outline with the same pins, pin order and macro placement, so either
grade fits the same place on the chip. Its RTL differs from the base's only
in when the merger loads its skid word, which nothing at the ports can see,
and its registers and ``ID`` are the base's.

.. list-table::
   :header-rows: 1

   * - What
     - Base
     - 125 MHz grade
   * - ``clk_core`` in func
     - 100 MHz
     - 125 MHz
   * - port budgets (``fe_*``, ``ro_*``, ``s_axi_*``)
     - 3.5, 5.0 and 9.0 ns from the mean arrival
     - the same
   * - mean insertion window of ``clk_core``
     - 4.1 to 5.0 ns at ss, 2.3 to 2.8 at tt, 1.5 to 1.8 at ff
     - the same
   * - reset pins and register handshake
     - bounded by 10 ns
     - bounded by 8.0 ns
   * - sign-off configuration
     - ``signoff/tdc_top.toml``
     - ``signoff/tdc_top_fast.toml``
   * - layout and views
     - ``build/layout``, ``build/layout/views``
     - ``build/fast/layout``, ``build/fast/layout/views``
   * - func constraints
     - ``constraints/func.sdc``
     - ``constraints/func_fast.sdc`` (the base's file at 8.0 ns)

The views of both grades name the cell ``tdc_top``, with the same pins and
file names, so a chip takes the views of one grade only, and its timing
model and SDC must come from the same folder as its GDS. The base's views
are not valid at 125 MHz, because its paths were repaired for 10 ns only.
The grade runs at 100 MHz too, with more slack than the base.

At 125 MHz the grade takes 147.8 mW on the sign-off workload at
tt_025C_1v80 against its goal of 160 mW (the base 131.4 mW at 100 MHz):
72.6 mW in the macros, 25.9 mW in the clock network, 34.3 mW in the
registers and 14.9 mW in the logic, in the sign-off power run of the
work tree before release 1.3. The macro ports cost 27.6 pJ per selected
cycle at either clock, so the full-rate estimate of *Gated macro clocks*
grows with the clock to about 46 mW more than the workload figure, again
an estimate that no run measured.

Paired-lane derivative
----------------------

``tdc_top_pair`` serves detectors whose channels stay under half the base's
peak rate. It has eight encoder lanes, each shared by a mirrored channel
pair, and is otherwise the metal revision's function: the same ports, pin
names, sides and order, register map with ``STATUS[1]``, clocks, port
budgets and latency bound. ``ID`` reads 0x5444_4313. It has an outline of its
own, 40 um lower and 30 um narrower than the base's, so it does not drop into
the base's place unchanged.

.. list-table::
   :header-rows: 1

   * - What
     - Base
     - Paired-lane derivative
   * - ``ID``
     - 0x5444_4301 (0x5444_4311 in the metal revision)
     - 0x5444_4313
   * - encoder lanes
     - 16, one a channel
     - 8, one a mirrored pair (channels 2p and 2p+1)
   * - hits a cycle, one channel alone
     - 1
     - 1
   * - hits a cycle, both channels of a pair
     - 2
     - 1, the other lost at the lane and counted in ``LOST_COUNT``
   * - words a cycle, one group and the link
     - 1 and 2
     - 1 and 2
   * - die
     - 3,197.9 x 1,632.0 um (5.219 mm2)
     - 3,168.0 x 1,591.2 um (5.041 mm2)
   * - north pins
     - 2,132 at 1.38 um, centred
     - the same pins and pitch, centred on the narrower edge
   * - south pins
     - as listed in *Outline and pins*
     - the base's places relative to the die's middle, in the same order
   * - sign-off configuration
     - ``signoff/tdc_top.toml``
     - ``signoff/tdc_top_pair.toml``
   * - layout and views
     - ``build/layout``, ``build/layout/views``
     - ``build/pair/layout``, ``build/pair/layout/views``

A collision loses one of the two hits whenever both channels of a pair fire
in one clock period, so a pair whose hits come together in time loses them
in part of the period only and biases both channels' calibration. The
derivative must therefore only take channel pairs whose hits are
uncorrelated within a clock period; a partner 3 ns behind its channel moves
a center by up to 1.63 ns (interface specification, *Paired-lane
derivative*). A pair that fires together at a fixed offset should be split
across two lanes, which the base does.

``make pair-layout`` writes the derivative's views into
``build/pair/layout/views`` with their read-back, with the same file names as
the base's (the cell is ``tdc_top``), so a chip takes the views of one build
only. Its power on the sign-off workload and at the full hit rate is given in
*Full hit rate* above and in the README.

Dead-time revision
------------------

``tdc_top_deadtime`` is the metal revision with a dead time per channel, for
detectors that follow a hit with afterpulses. It drops into the base's place
unchanged: the same outline, ports, pins and pin order, macros, clocks, port
budgets and latency bound, and every cell of the metal revision in its
place. ``ID`` reads 0x5444_4314, and ``STATUS[1]`` is the metal revision's.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Use
   * - ``DEAD_TIME``
     - 0x0010, RW, reset 0
     - [3:0] d: after each strobe that a channel takes, its strobes at the
       next d sampling edges are ignored
   * - ``DEAD_COUNT``
     - 0x1018 + 0x40 c, read-only, cleared by any write
     - [15:0] ignored strobes of channel c, saturating

With d at 0 the revision behaves at the ports as the metal revision apart
from ``ID`` and these two registers. A window starts at every strobe that a
channel takes, whether its snapshot then gives a hit, no edge or a lost hit,
and a disabled channel's strobes neither start one nor count. A write of
``DEAD_TIME`` applies to windows that start after it, and a core reset
clears the register, the windows and the counts; ``rst_axi_n`` alone leaves
them.

Windows are whole clock cycles. An afterpulse up to d periods after its hit
is removed at every phase and one more than d + 1 periods after passes at
every phase, but one between the two passes in part of the period only and
biases the calibration: with d at 2 and one hit in five followed 2.5
periods later, a center near mid-period moves by 0.047 T (470 ps at
100 MHz). d T must therefore be at least the longest afterpulse delay of the
detector, and no longer than the shortest spacing of real hits that must be
kept (interface specification, *Dead-time revision*).

``make deadtime-views`` writes the revision's views into
``build/deadtime/layout/views`` with their read-back, with the base's file
names (the cell is ``tdc_top``). The revision's clock insertion, port
budgets and timing models are within the base's windows, so a chip that
takes the base's views takes the revision's in their place.

Shallow-FIFO derivative
-----------------------

``tdc_top_fifo64`` keeps 64 words for each channel in its FIFO, where the
base keeps 128, in the kit's 1 KB macro. It suits detectors whose bursts fit
that depth: with all four groups loaded and the link at two words a cycle, a
channel that hits in every cycle fills its FIFO in about 128 cycles, where
the base takes 256, and the sustained rates (two words a cycle on the link,
one for a group alone) are the base's. A hit that meets a full FIFO is lost
and counted as in the base. Ports, pin names, sides and order, the register
map with ``STATUS[1]``, clocks, port budgets and the latency bound are the
metal revision's. ``ID`` reads 0x5444_4315.

.. list-table::
   :header-rows: 1

   * - What
     - Base
     - Shallow-FIFO derivative
   * - ``ID``
     - 0x5444_4301 (0x5444_4311 in the metal revision)
     - 0x5444_4315
   * - FIFO depth a channel
     - 128 words
     - 64 words
   * - FIFO macros
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - die
     - 3,197.9 x 1,632.0 um (5.219 mm2)
     - 3,058.1 x 1,485.1 um (4.542 mm2)
   * - north pins
     - 2,132 at 1.38 um, centred
     - the same pins and pitch, centred on the narrower edge
   * - south pins
     - as listed in *Outline and pins*
     - the base's places relative to the die's middle, in the same order
   * - sign-off configuration
     - ``signoff/tdc_top.toml``
     - ``signoff/tdc_top_fifo64.toml``
   * - layout and views
     - ``build/layout``, ``build/layout/views``
     - ``build/fifo64/layout``, ``build/fifo64/layout/views``

The 1 KB macro has a typical Liberty only, as the 2 KB one, so the timing
models' arcs through a FIFO read are estimates at ss and ff. ``make
fifo64-layout`` writes the derivative's views into
``build/fifo64/layout/views`` with their read-back, with the base's file
names (the cell is ``tdc_top``). Its outline differs from the base's, so it
does not drop into the base's place unchanged.
