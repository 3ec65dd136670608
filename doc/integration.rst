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
until then. A reset of one domain alone is allowed. After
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
5.22 mm2 against the goal of 4.6 mm2 (see the README).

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
