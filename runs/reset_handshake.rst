Register handshake and core reset
=================================

Three faults lay where ``clk_axi`` and ``clk_core`` meet, in RTL that every
build shares (*Design review*, cases H1 to H3):

- The slave holds the request of an access taken at edge S until it sees
  ``core_running`` low at S + 5. After a core reset of the minimum length
  the register file, out of reset 20 to 30 ns after ``rst_core_n`` rises,
  found that request still high and did a write that had ended with SLVERR.
- ``rst_axi_n`` cleared the slave's request fields with the request, while
  the register file could sample them up to two core edges later, so it did
  a write of a value that was never written.
- The link's output registers reset from the core's reset, which asserts at
  a ``clk_axi`` edge, so ``ro_valid``, ``ro_keep`` and ``ro_data`` changed
  between ``clk_core`` edges.

Mend
----

The register file's request synchronizer resets to 1, and a request is taken
only after the register file has seen it low since its own reset. The
slave's request fields have no reset and load only with a new access.

The first form of the second mend kept the request at the edge at which the
slave raises its ready. The locked testbench failed it in ``+test=reset_assert``
seed 17 ("CAL_CONTROL 00000117 after a bus reset, expected 0000000e"): with
the fields no longer cleared, a write whose handshake ``rst_axi_n`` cut off
between the ready and the next edge was done with its real data. The request
now leaves at the edge that completes the handshake (state ``STATE_ACCEPT``),
one ``clk_axi`` period later, so an access that the master never saw
accepted has no effect.

The first form of the third mend cleared the outputs at the second or third
``clk_core`` edge after ``rst_core_n`` fell, from the pin through a
synchronizer on ``clk_core``. The locked testbench failed it in ``+test=reset``
seed 9 and ``+test=reset_assert`` seed 17, since it takes the fall of
``ro_valid`` under a held beat as the core's entry into reset and bounds that
to the fourth or fifth ``clk_axi`` edge ("core in reset at clk_axi edge 2
after rst_core_n fell"). In the kept form the synchronized pin stops new
beats, a held beat stays, a flop (``core_up``) samples the core's reset on
``clk_core``, and the outputs clear one edge after it reads low.

Directed bench
--------------

``tests/reset_handshake_tb.sv`` (*Own checks of tdc_top* in tests/) fails on
release 1.7's RTL and passes on the mended RTL of all seven builds:

.. list-table::
   :header-rows: 1

   * - RTL
     - Test 1 (replay)
     - Test 2 (``rst_axi_n``)
     - Test 3 (link)
   * - release 1.7, base
     - 921 of 32,257 fail
     - 58 of 15,000 fail
     - 60 of 60 fail
   * - release 1.7, grade
     - 640 fail
     - 50 fail
     - 60 fail
   * - release 1.7, paired-lane derivative
     - 921 fail
     - 58 fail
     - 60 fail
   * - mended, each of the seven builds
     - pass
     - pass
     - pass

The first failing case of test 1 on release 1.7 is the reported one:
``rst_core_n`` falls at 820.0 ns, the ready at 859.9 ns, the core's reset at
899.9 ns, ``rst_core_n`` rises at 940.0 ns, and with 1.0 ns on the request
wire ``CHANNEL_ENABLE`` reads 0x0000 afterwards.

Paired-lane testbench
---------------------

With register accesses one ``clk_axi`` period longer, the locked testbench's
draws of hits in the paired-lane derivative changed, and its ``reset`` run
seed 9 fails in both simulators ("channel 1: hit of cycle 4919 lost with no
flagged word after it"), and its ``random`` run seed 8 in the simulator of
the own checks. A trace of the reset run shows channels 0 and 1 strobing
together at cycle 4919 with the lane's priority on channel 0 in both the RTL
and the model, ``lane_lost`` of channel 1 at E4, and no later strobe of
channel 1 before the run reads its counters, whose ``LOST_COUNT`` matches the
model. The same holds for channel 4 at cycle 4949 and, in the random run,
for channel 14 at cycle 11350. Those two runs read the lost flags without
the lone hit on every channel that the testbench's other runs send first, so
a channel whose last hit loses a collision has no word to carry the flag.
The interface specification asks for the flag on the channel's next word and
for the count, so the check misstates the rule there. Both are listed in
tb/pending, and ``make pair-bench`` prints them as misses.

Layouts
-------

The new netlists showed four layout faults, each fixed in the flow:

.. list-table::
   :header-rows: 1

   * - Build
     - Seen
     - Cause
     - Fix
   * - metal revision
     - the router stopped: no access point for a spare ``nor4_2`` output
     - held wires of other nets covered the pin of a spare that the change
       now drives
     - nets with li1 to met2 wires over a spare whose output the change
       connects are released and routed with the change (164 nets over 62
       spares)
   * - metal revision
     - two spare inputs at 1.53 ns slew
     - an inverter of the chain drove 1,330 um of route for 971 um of
       distance
     - chains drive at most 800 um of distance
   * - double-hit revision, shallow-FIFO derivative
     - five pins at up to 1.73 ns, and a load buffer's input at 1.62 ns;
       sign-off's extraction read two nets that the flow held under 1.5 ns at
       1.533 and 1.534 ns
     - nets routed round a macro column, down to the south edge and back;
       the flow's extraction after fill reads a net 1.3% above its reading
       before fill, and sign-off's up to 7.6% above the flow's
     - the routed repair stage (*Routed repair* below), which the double-hit
       revision now takes too
   * - dead-time revision
     - setup -0.008 ns at group 2's ``reg_rdata[8]``, and two start nets at
       1.64 and 1.52 ns
     - the repair met +0.019 ns on its estimate, and the change's detour
       took the held start nets over their limit
     - the repair keeps 0.1 ns in hand, and held start nets over a limit are
       released for it (2 nets)

Routed repair
-------------

The stage repairs in up to five rounds, each judged on an extraction with
the fill in place and 10% under the SDC's slew limit. The first two rounds
buffer and size on the extracted wires, since the second also repairs the
first one's new nets. After them the driver of each net still over a limit
takes the next drive strength, and a pin that stays over in two rounds gets
a buffer at the point of its route farthest from both ends. Repair with the
placement repair's 20% margin, tried first, buffered twice as many nets,
whose new wires were again routed round the columns (up to 2.48 ns).

.. list-table::
   :header-rows: 1

   * - Build
     - Rounds
     - Pins over after round 1
     - Last changes
   * - double-hit revision
     - 4
     - 5
     - two drivers sized up, two detour buffers
   * - shallow-FIFO derivative
     - 4
     - 9
     - four drivers sized up, five detour buffers (two on ``wmask0`` pins)
   * - 125 MHz grade
     - 1
     - 0
     - none

The shallow-FIFO derivative's ``wmask0`` pins of group 0's table macro, at
up to 0.22 ns against the 0.15 ns of the flow's run-time copy of the
macro's Liberty before, now meet it.

Dead-time clock leaves
----------------------

The dead-time revision's new flops hang on copies of free leaf buffers. On
the new layout group 1's counters lie 170 to 250 um from the nearest free
leaf, and sign-off reads 202.8 ps at their clock pins at tt_025C_1v80 (43
pins over 150 ps). A path report shows the copy ``eco_clock_leaf_24``
(``buf_12``) driving 0.157 pF with 0.287 ns at its input from a parent net
that it shares with three other copies. Each change below was laid out and
read with the own clock report (worst pin, pins over 150 ps); none is kept:

.. list-table::
   :header-rows: 1

   * - Leaf copies
     - Own clock report
     - Other result
   * - beside the copied leaf, clusters sliced along the group (kept)
     - 196 ps, 33 pins
     - setup +0.185 ns
   * - at the middle of their flops
     - 209 ps, 23 pins
     - setup +0.077 ns
   * - drive 4 of the copied cell, at the middle
     - 377 ps, 313 pins
     -
   * - clusters halved along their longer side, at the middle
     - not read
     - three start cells moved
   * - clusters halved, beside the copied leaf
     - 182 ps, 22 pins
     - setup +0.146 ns
   * - halved, with a copy of the shared parent buffer
     - 174 ps, 31 pins
     - setup +0.122 ns
