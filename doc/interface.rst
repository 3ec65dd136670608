Interface of tdc_top
====================

``tdc_top`` is the digital back end of a 16-channel time-to-digital converter.
Each channel of the front-end macro samples a 128-tap delay line on the core
clock and presents a thermometer snapshot with a hit strobe. The block turns
every strobed snapshot into a calibrated 32-bit hit word, buffers the words in
four group FIFOs and sends them on a 64-bit valid/ready link. Configuration
and status are reached over AXI4-Lite.

This document gives everything that is seen at the ports and in the registers.
The testbench and the reference model are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``fe_snapshot_0`` to ``fe_snapshot_15``
     - in
     - 128 each
     - clk_core
     - thermometer snapshot of channel c, tap 0 in bit 0
   * - ``fe_strobe``
     - in
     - 16
     - clk_core
     - hit strobe, bit c for channel c
   * - ``ro_data``
     - out
     - 64
     - clk_core
     - readout data, first word in bits 31:0
   * - ``ro_keep``
     - out
     - 2
     - clk_core
     - valid halves of ``ro_data``, 01 or 11
   * - ``ro_valid``
     - out
     - 1
     - clk_core
     - readout beat valid
   * - ``ro_ready``
     - in
     - 1
     - clk_core
     - readout beat accepted
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - clk_axi
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no protection signals
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - shift
     - scan chains, 15 on ``clk_core`` and one on ``clk_axi``

Every output is driven from a register. In functional mode ``scan_en`` and
``test_mode`` must be held low. In test mode both resets act directly from
their pins, and the scan outputs are only meaningful while ``scan_en`` is high.
With ``scan_en`` low and both reset pins high, raising or lowering
``test_mode`` resets nothing: the core and the slave keep their state and go
on running, since each reset synchronizer stays released while its pin is
high, in either mode. This holds for the logic of the RTL and the netlist;
sign-off takes ``test_mode`` as a constant, so a change of it is not timed
against the clocks, and a glitch of the reset selectors while it changes is
not analysed.

Front-end inputs
----------------

The front end samples its delay lines at a rising edge of ``clk_core`` (the
sampling edge E0). The snapshot and the strobe of that sample are presented
after E0 and are captured by the block at the next rising edge (E1). A strobe
is a single-cycle pulse, one per hit, and the snapshot is only read in the
cycle of its strobe. Strobes of a channel that is disabled in
``CHANNEL_ENABLE`` are ignored, and so is every strobe while the core is in
reset. The first strobe that can be taken belongs to a sample at edge 1 (see
Coarse count), and a strobe presented after edge 0 is ignored.

Tap i is 1 when the hit has passed tap i by E0. A clean snapshot of code k
has taps 0 to k at 1 and taps k+1 to 127 at 0.

Encoding
~~~~~~~~

Bubbles are corrected by a majority of three neighbouring taps. With ``t[-1]``
taken as 1 and ``t[128]`` taken as 0,

``b[i] = majority(t[i-1], t[i], t[i+1])`` for i = 0 to 127, and ``b[128] = 0``.

Position i (0 to 127) is an edge when ``b[i] = 1`` and ``b[i+1] = 0``. The code
is the lowest edge position. A snapshot whose corrected taps are all 0 has no
edge; it gives no hit word, does not count in the histogram, and adds one to
the channel's ``NO_EDGE_COUNT``. A snapshot with two or more edges gives one
hit word from the lowest edge, with the two-edge flag set. An all-ones snapshot
is code 127, and a snapshot with only tap 0 set is code 0.

Coarse count
~~~~~~~~~~~~

The coarse count K is a 14-bit count of ``clk_core`` rising edges. Edge 0 is
the first rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high
after a core reset. For the n-th rising edge after edge 0, K = (n - 1) modulo
16384, and K is 0 at edge 0. The hit word of a sample taken at edge E0 carries
time relative to K(E0).

Fine time and hit time
~~~~~~~~~~~~~~~~~~~~~~

The center of code k is the calibrated time from the hit to E0, in units of
T/65536 (T is the ``clk_core`` period). Before a channel's first calibration
the center is the linear default ``512 k + 256``. After it, the center is the
table entry of the channel's active half (see Calibration).

The hit time is ``t = (K(E0) * 65536 - center) mod 2**30``, so a center above
zero borrows from the coarse count and the borrow wraps from 0 to 16383. The
word carries ``coarse = t[29:16]`` and ``fine = t[15:4]``.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - channel
     - channel number
   * - 27:14
     - coarse
     - ``t[29:16]``
   * - 13:2
     - fine
     - ``t[15:4]``
   * - 1
     - two_edge
     - the snapshot had two or more edges
   * - 0
     - lost
     - at least one hit of this channel was lost since its previous word

A hit is lost when its channel's input buffer is full (four hits waiting for
the group) or its channel's FIFO holds 128 words. The buffer is full when four
hits still wait after the arbiter's pick of that edge, and a hit that finds it
empty can pass the arbiter in the cycle that it arrives. A word that the drain
has read no longer counts, although it can still wait in the readout path
between the drain and ``ro_data``. How many words of a group that path holds
is not specified. A lost hit adds one to the channel's ``LOST_COUNT`` and sets the lost flag of the next word of that
channel that is written to the FIFO after the loss, which can be a word that
was already in the pipeline. A hit lost at the input buffer does not count in the
histogram, while one lost at a full FIFO does.

Latency
~~~~~~~

A hit that meets no other hit of its group is written to its FIFO at the ninth
rising edge after E0 (E9). The bound at the pins is twelve cycles.

Groups and arbitration
----------------------

Channels 4g to 4g+3 form group g. Each group writes at most one hit word per
cycle. When several channels of a group have hits waiting, the group serves
them round robin, starting after the channel that it served last, so the order
of words between channels of one group follows arrival only within a channel.
After a core reset channel 4g is served first.
Each channel's hit words are written in the order of their sampling edges.

Readout link
------------

A beat is transferred at a rising edge of ``clk_core`` at which ``ro_valid``
and ``ro_ready`` are both high. While ``ro_valid`` is high and ``ro_ready`` is
low, ``ro_data`` and ``ro_keep`` hold. A beat carries one word in bits 31:0
(``ro_keep`` = 01) or two words (``ro_keep`` = 11), never one word in the upper
half. With ``ro_keep`` = 01 the upper half is 0, and while ``ro_valid`` is low
``ro_keep`` is 00. Words of one channel leave in their FIFO order. The order between
channels is free.

Each group's FIFO has one read port, so a group alone delivers at most one word
per cycle. While ``ro_ready`` is high and words wait in at least two groups,
the link carries two words per cycle.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four, and
the two low address bits are ignored. Bits not listed read 0. Writes honour
``s_axi_wstrb`` byte by byte on RW fields. A write takes effect at one
``clk_core`` edge between its acceptance and its response, and strobes
captured after that edge see a new ``CHANNEL_ENABLE``. A write to a counter
clears it, whatever the data and strobes. An event that the counter takes at the edge of
the clear is kept, so the counter then reads 1. An access to an address that
is not listed, a write to a read-only register and a write into the memory
window end with SLVERR, and read data is 0 with SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5444_4301
     - block identifier (each later revision gives its value in its own
       section)
   * - 0x0004
     - ``CHANNEL_ENABLE``
     - RW
     - 0x0000_FFFF
     - [15:0] strobe enable per channel
   * - 0x0008
     - ``CAL_CONTROL``
     - RW
     - 0x0000_0110
     - [4:0] ``CAL_LOG2`` n, [8] ``CAL_ENABLE``
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - [0] ``CLEAR_DONE``, [31:16] ``CALIBRATED`` per channel; [1]
       ``ALL_CALIBRATED`` in the metal and double-hit revisions (see Metal
       revision)
   * - 0x0010
     - ``DEAD_TIME``
     - RW
     - 0
     - [3:0] ``DEAD_CYCLES`` d, in the dead-time revision only (see
       Dead-time revision)
   * - 0x1000 + 0x40 c
     - ``CH_STATUS``
     - RO
     - 0
     - [0] ``ACTIVE_HALF``, [1] ``CALIBRATED``, [2] ``WAITING``, [3]
       ``CALIBRATING``; ``WAITING`` is set from the count reaching 2^n until
       the engine takes the channel, and ``CALIBRATING`` from then until the
       swap
   * - 0x1004 + 0x40 c
     - ``HIT_COUNT``
     - RO
     - 0
     - [24:0] increments counted since the channel's count started
   * - 0x1008 + 0x40 c
     - ``CAL_COUNT``
     - RO
     - 0
     - [15:0] calibrations completed, wraps
   * - 0x100C + 0x40 c
     - ``NO_EDGE_COUNT``
     - RC
     - 0
     - [15:0] snapshots without an edge, saturates at 65,535
   * - 0x1010 + 0x40 c
     - ``LOST_COUNT``
     - RC
     - 0
     - [15:0] hits lost, saturates
   * - 0x1014 + 0x40 c
     - ``SKIP_COUNT``
     - RC
     - 0
     - [15:0] histogram increments skipped, saturates
   * - 0x1018 + 0x40 c
     - ``DEAD_COUNT``
     - RC
     - 0
     - [15:0] strobes ignored in the dead window, saturates, in the
       dead-time revision only
   * - 0x8000 to 0xFFFC
     - memory window
     - RO
     -
     - see below

c is the channel number, 0 to 15. RC means read, and cleared by a write.

``CAL_LOG2`` takes 8 to 24. A write of a smaller value stores 8 and a larger
one stores 24. With ``CAL_ENABLE`` low, channels still count to 2^n and wait,
and no new calibration starts. A calibration in progress completes.

``CLEAR_DONE`` is set when every group has cleared its histogram after the
core reset.

Memory window
~~~~~~~~~~~~~

An address in the window selects group ``addr[14:13]``, memory ``addr[12:11]``
and word ``addr[10:2]``. Memory 0 is the histogram and memory 1 the table. The
FIFOs (memory 2) and memory 3 end with SLVERR. The word address of both
memories is ``{channel[1:0], bin or code[6:0]}`` within the group. A histogram
word holds the count of its bin. A table word holds the half-0 entry in bits
15:0 and the half-1 entry in bits 31:16.

A window read waits for a cycle in which the memory's read port is free. Only
the lookups of calibrated channels use the table's read port. If it
has not found one after 16 ``clk_core`` cycles, it ends with SLVERR and data 0.
A window read returns the word as it stood at the read, and the order against
an increment or a calibration write of the same word is free.

AXI4-Lite
---------

The slave handles one access at a time. A write address and its data are
accepted in the same cycle: ``s_axi_awready`` and ``s_axi_wready`` rise
together, and only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high,
so no write is ever half accepted. When a write and a read are both waiting,
the slave takes the one that it did not take last. The response holds until
the master takes it. ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (00) or
SLVERR (10).

Register accesses cross to ``clk_core`` and back by a request and acknowledge
handshake, so an access takes about ten ``clk_axi`` cycles. The request leaves
at the ``clk_axi`` edge that completes the address and data handshake, and an
access whose handshake ``rst_axi_n`` cuts off has no effect.

Calibration
-----------

Every hit that reaches its group increments the bin ``{channel, code}`` of its
group's histogram, unless the channel is not counting or the increment is
skipped. Each channel counts the increments that are issued for it. It latches
n from ``CAL_LOG2`` when its count starts, which is at the end of the clear
sweep and at each swap, so a new n takes effect at the next start. When its
count reaches 2^n the channel stops counting (``WAITING``) and queues for its
group's calibration engine. While a channel waits or is being calibrated
(``CALIBRATING``) its hits are still looked up and written, but do not count.

The engine serves waiting channels round robin. For bins k = 0 to 127 it reads
the count h_k, keeps the running sum S_k = h_0 + ... + h_k (``S_-1`` = 0), writes

``center_k = min(65535, floor((2 S_k-1 + h_k) * 2**(15 - n)))``

into the idle half of table word ``{channel, k}``, and clears bin k. One cycle
after its last table write the channel's active half flips, ``CALIBRATED`` is
set, ``CAL_COUNT`` increments, the count restarts at 0 with n latched again,
and the channel counts. A lookup that had passed the arbiter before the flip
keeps the half that it sampled there. The engine takes its last histogram
cycle of a calibration before the swap.

Increments have priority on the histogram. The engine takes a cycle in which
no increment of its group is at the arbiter, and after waiting seven cycles it
takes the next cycle anyway. The increment of the hit in that cycle is
skipped: it is not written, not counted and adds one to ``SKIP_COUNT``. A hit
of a channel that is not counting has no increment, so it neither holds the
engine off nor counts as skipped. Hits that pass the arbiter within three
cycles of a swap may count toward either calibration. The engine works on at
most one bin every two cycles, so a calibration ends within 128 x 8 cycles plus
the pipeline, and the bins of a channel always sum to its count.

After a core reset each group clears its histogram in 512 cycles. No increment
counts during the sweep, while hits are still encoded and written with the
linear default.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - histogram bin
     - increments of consecutive hits to one bin
     - each counts, by forwarding from the two writes in flight
   * - histogram bin
     - window read and a write of the same word at one edge
     - the read waits a cycle
   * - histogram port
     - increment and engine
     - the increment, until the engine has waited seven cycles
   * - table word
     - lookup and engine write at one edge
     - the write waits a cycle; if the next lookup reads the same word, the
       write goes ahead and that lookup reuses the word read a cycle before
   * - table word
     - window read and engine write at one edge
     - the read waits a cycle
   * - FIFO slot
     - write and drain read
     - never the same slot: a slot is read only after its write
   * - engine queue
     - several channels waiting
     - round robin within the group
   * - group arbiter
     - hits of several channels
     - round robin within the group
   * - merger
     - words in several groups
     - two groups a beat, round robin; order between channels is free

Resets
------

Both resets assert asynchronously. ``rst_axi_n`` clears the AXI slave at
once and releases through a two-flop synchronizer on ``clk_axi``.
``rst_core_n`` reaches the core through the AXI slave, which first stops
taking accesses and then holds the core in reset, so that no access is taken
while the core is in reset. ``rst_core_n`` must be held low for at least
120 ns (six ``clk_axi`` periods), which covers the up to five ``clk_axi``
periods from the pin to the core's reset at S + 2, and ``rst_axi_n`` for at
least 100 ns, with both clocks running. A shorter pulse on ``rst_core_n`` may
leave the core running. The slave can still hold the request of an access
that it took before S when the core leaves reset, and the register file does
not take that request (see the table below).

The slave sees ``rst_core_n`` through a two-flop synchronizer on ``clk_axi``,
at the second or third ``clk_axi`` edge after it falls (edge S). The core's
own reset path is independent of ``rst_axi_n``.

.. list-table::
   :header-rows: 1

   * - Edge or event
     - What happens
   * - second or third ``clk_core`` edge after ``rst_core_n`` falls
     - The readout link offers no new beat after this edge. A beat that
       ``ro_ready`` holds stays, and a beat that is taken leaves ``ro_valid``
       low.
   * - S
     - The slave raises no ready pulse after this edge. A ready pulse raised
       at S completes its handshake at S + 1, before the core enters reset.
   * - S + 2
     - The core enters reset. Every register on ``clk_core`` returns to its
       reset value and the FIFOs empty, except the link's output registers,
       which have no reset: ``ro_valid``, ``ro_keep`` and ``ro_data`` clear at
       the second ``clk_core`` edge after S + 2. The table is not cleared, but
       every channel returns to the linear default. Strobes are taken up to
       this point.
   * - after S + 2
     - An access that the slave took and the core had not completed ends with
       SLVERR, and one that the core completed ends with the core's answer.
   * - ``rst_core_n`` rises
     - The slave's hold on the core is cleared at once, and the core leaves
       reset through its own two-flop synchronizer on ``clk_core``, so edge 0
       of the coarse count follows ``rst_core_n`` as in a plain synchronizer
       (see Coarse count). The histogram is cleared in the sweep that
       follows. The readout link offers beats again from the second or
       third ``clk_core`` edge after the pin rises.
   * - core leaves reset
     - The register file takes no request that it finds high until it has
       seen the request low, so an access taken before the reset never acts
       after it. An access that ended with SLVERR leaves every register at
       its reset value.
   * - core running again
     - The slave sees the core leave reset through a two-flop synchronizer on
       ``clk_axi`` and takes accesses again from the next edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - as above, with the AXI slave running
   * - ``rst_axi_n`` alone
     - The AXI slave returns to idle with its ready and valid outputs low, and
       its ready outputs stay low for two ``clk_axi`` edges after the release.
       A register access that had reached the core completes there, with the
       address, data and strobes that the slave took, and its response is
       dropped. The core is not reset, and the register file and the hit
       path run on.
   * - both
     - as each alone. The core still enters reset two ``clk_axi`` edges after
       the slave sees ``rst_core_n``, while the slave itself is held in reset.

The ready outputs change only at ``clk_axi`` edges, and ``ro_valid``,
``ro_keep`` and ``ro_data`` only at ``clk_core`` edges. The link's outputs are
low from the second ``clk_core`` edge after the core enters reset, also at
power-up.

Metal revision
--------------

A late change to the register map adds one status bit. It is made in the
base layout by a change of metal layers alone (the metal revision), and the
double-hit revision takes it in its RTL. Everything in the sections above
holds for the metal revision except what this section changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Meaning
   * - 0x0000
     - ``ID``
     - [31:0]
     - 0x5444_4311 in the metal revision, 0x5444_4312 in the double-hit
       revision
   * - 0x000C
     - ``STATUS``
     - [1] ``ALL_CALIBRATED``
     - 1 while every channel whose ``CHANNEL_ENABLE`` bit is set has its
       ``CALIBRATED`` bit set

A channel whose enable bit is clear does not count, so the bit reads 1 with
``CHANNEL_ENABLE`` = 0, and it reads 0 after a core reset while any channel
is enabled. ``CHANNEL_ENABLE`` gates only the strobes, so a channel that is
disabled while it waits or is being calibrated is calibrated as if it were
enabled (see Calibration), and sets its ``CALIBRATED`` bit at its swap. Bits 7:4 of ``ID`` count the changes to the register map after
the first revision, and bits 3:0 give the revision (1 base, 2 double-hit).

A read of ``STATUS`` samples ``ALL_CALIBRATED``, ``CALIBRATED`` and
``CLEAR_DONE`` at one ``clk_core`` edge, and ``ALL_CALIBRATED`` is formed from
the ``CALIBRATED`` bits of that edge and the ``CHANNEL_ENABLE`` value of that
edge. In every read, bit 1 is therefore 1 exactly when each channel c with
``CHANNEL_ENABLE[c]`` set has bit 16 + c set in the same read. A read in the
cycle of a swap sees the swapping channel as calibrated in both fields or in
neither. Accesses do not overlap, so a read that follows a write to
``CHANNEL_ENABLE`` sees the written value, and a read ahead of it the old one.

Double-hit revision
-------------------

In the double-hit revision a snapshot with two edges gives two hit words, one
for each hit, instead of one word with the two-edge flag. The revision has
the same ports, registers and pipeline, and everything in the sections above
holds for it except what this section changes. Software tells the revisions
apart by ``ID``, which reads 0x5444_4312 in the double-hit revision (see
Metal revision for ``STATUS[1]``, which it also has).

Words of a snapshot
~~~~~~~~~~~~~~~~~~~

Edges are found as in Encoding. The highest edge position belongs to the
earlier hit, so the word of the highest edge is written first and a
channel's words stay in the order of their hit times.

.. list-table::
   :header-rows: 1

   * - Edges after correction
     - Words, in order
     - flags[1]
   * - none
     - no word, one added to ``NO_EDGE_COUNT``
     -
   * - one
     - one word from that edge
     - 0
   * - two
     - the highest edge, then the lowest edge
     - 0 in both
   * - three or more
     - the highest edge, then the lowest edge
     - 1 in both

The edges between the highest and the lowest of a snapshot with three or
more edges give no word and are not counted anywhere.

Both words carry the channel number and take their time from K(E0) of the
one snapshot, each with the center of its own code, as in Fine time and hit
time. Each word's coarse field is its own ``t[29:16]``, so the two coarse
fields differ by one when exactly one of the two centers is 0. The two words
use the same table (see below), whose centers never fall with rising code, so
the first word's time is never later than the second's.

Bit 1 of the hit word is redefined:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1
     - excess
     - the snapshot had three or more edges, and only its highest and lowest
       gave words

Group and FIFO
~~~~~~~~~~~~~~

A group still writes at most one word per cycle, so a snapshot with two
edges takes two of its write cycles. Without contention in its group, the
first word is written at E9 and the second at E10, both within the bound of
twelve cycles at the pins. The second word is a request of its own at the
group's round robin, served after the channels that wait behind the first
word, as the channel's next hit would be. No other word of the same channel
comes between the two words of a snapshot, while words of other channels can.
A channel's own earlier words count as contention, so the bound holds for a
snapshot that finds no word of its group waiting. A channel that sends a
two-edge snapshot every cycle is served at one word per cycle, its input
buffer fills, and later snapshots are lost whole.

A channel's input buffer holds four snapshots, of one or two words each, and
a snapshot leaves it when its last word is taken. It is full, and lets a
snapshot that finds it empty pass at once, by the rule of Hit word. A
snapshot that finds the buffer full is lost with both its words, which add two to ``LOST_COUNT`` and
nothing to the histogram.

Each word is written to the FIFO, or lost at a full FIFO, on its own, with
the rule for the lost flag unchanged. If the first word is lost and the drain
frees a slot before the second word arrives, the second word is written with
the lost flag set. If the second word finds the FIFO full, it is lost, and the
lost flag goes to the channel's next word that is written.

Histogram and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~

Each word is an increment of its own, issued when that word passes the
arbiter, so a snapshot with two edges increments two bins and can add two to
``HIT_COUNT``. Each increment follows the rules of Calibration alone. Either
one can be skipped for the engine, and when the first word's increment brings
the count to 2^n, the channel stops counting and the second word's increment
is not issued.

The second word looks up the table half and the calibrated state that the
first word sampled at the arbiter. A swap between the two words therefore
leaves both on the old table, or both on the linear default at the channel's
first calibration.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome in the double-hit revision
   * - first and second word of a snapshot, with other channels waiting
     - round robin by word, the second word served after the other channels
   * - a snapshot at a full input buffer
     - both words lost, ``LOST_COUNT`` plus two, no increment
   * - full FIFO at one of the two words
     - that word lost, the lost flag on the channel's next written word
   * - swap between the two words
     - both words on the table that the first word sampled
   * - count reaching 2^n at the first word
     - the second word not counted

125 MHz grade
-------------

``tdc_top_fast`` runs ``clk_core`` at up to 125 MHz (T = 8.0 ns) and is the
base in every other respect: the same ports, registers, reset values and
``ID`` (0x5444_4301), and the same behaviour at every port in every cycle.
Everything above that counts in ``clk_core`` cycles or in units of T holds
as written, so at 125 MHz the following take these values.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz
     - 125 MHz
   * - unit of ``fine`` (T/4096)
     - 2.44 ps
     - 1.95 ps
   * - span of the coarse count (16384 T)
     - 163.84 us
     - 131.072 us
   * - latency of an uncontended hit, E0 to FIFO write (9 cycles)
     - 90 ns
     - 72 ns
   * - bound at the pins (12 cycles)
     - 120 ns
     - 96 ns
   * - link, two words per cycle
     - 200 Mwords/s
     - 250 Mwords/s
   * - histogram clear after ``rst_core_n`` (512 cycles)
     - 5.12 us
     - 4.096 us

The port timing is given in nanoseconds and does not change with the grade:
the front-end inputs arrive at most 3.5 ns after the reference edge, the
link's inputs and outputs are valid 5.0 ns after it, and AXI4-Lite keeps
its 9.0 ns at 50 MHz. The reset pins and the register handshake are bounded
by one core period, 8.0 ns. ``rst_core_n`` must still be held low for at
least 120 ns. Software cannot tell the grades apart by ``ID``, since the
registers are the base's.

Paired-lane derivative
----------------------

``tdc_top_pair`` has eight encoder lanes where the base has sixteen. Lane p
serves channels 2p and 2p+1 and takes one snapshot per cycle. The derivative
has the base's clocks, modes, ports, register map, latency bound, throughput
per cycle and port timing, and everything above holds for it except what
this section changes. It carries ``ALL_CALIBRATED`` in bit 1 of ``STATUS`` as
the metal revision does (see Metal revision), and ``ID`` reads 0x5444_4313,
so bits 3:0 give revision 3.

Lane select
~~~~~~~~~~~

Each input mux of lane p joins two neighbouring pins of the front end's
order: tap j of channel 2p and tap 127 - j of channel 2p+1. The taps of
channel 2p+1 are put back in order after bubble correction, so both channels
are encoded exactly as in Encoding.

A strobe of a channel whose ``CHANNEL_ENABLE`` bit is set is a request of its
lane. A lone request is taken, so a channel whose partner does not strobe
takes a hit in every cycle, as in the base. When both channels of a lane
request in the same cycle (a collision), the lane takes one hit and the other
is lost at the lane. The priority alternates: the channel that lost the
previous collision of its lane wins the next one. After a core reset channel
2p wins the first collision. A lone request, a strobe of a disabled channel
and a strobe that the core ignores (in reset, or presented after edge 0) are
no collision and leave the priority as it was.

A hit lost at the lane adds one to its channel's ``LOST_COUNT``, sets the lost
flag of the channel's next word that is written to the FIFO, and does not
count in the histogram, as a hit lost at a full input buffer. The hit that
the lane takes goes on as any other hit, with the latency of a lone hit, and
can still be lost at its input buffer or its FIFO. A channel pair together
delivers at most one hit per cycle, and a group still writes one word per
cycle.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome in the paired-lane derivative
   * - collision of two enabled channels
     - one hit taken by the alternating priority, the other lost at the lane
   * - collision with the winner's input buffer full
     - the winner lost at its buffer and the loser at the lane, ``LOST_COUNT``
       of each plus one, no increment for either
   * - collision with the loser's input buffer full
     - the loser lost at the lane once, the winner taken as usual
   * - collision with the winner's FIFO full
     - the winner lost at the FIFO, which still counts in the histogram, and
       the loser lost at the lane, which does not
   * - collision with the loser's FIFO full
     - the winner written, the loser lost at the lane
   * - collision in the clear sweep
     - as outside it, with the winner's word on the linear default and no
       increment, and the loss counted in ``LOST_COUNT``
   * - collision while one channel of the pair waits or is calibrated
     - priority as usual, the calibrating channel's win looked up and not
       counted, and the loser's hit counted in ``LOST_COUNT`` only, as any
       loss at the lane
   * - strobe of a channel whose ``CHANNEL_ENABLE`` bit is clear
     - no collision, the partner taken and the priority unchanged
   * - core reset
     - collisions up to S + 2 as above, with words that may leave before the
       core enters reset. A collision still in the lane at S + 2 gives no
       word and no count, and every count and lost flag is cleared. The first
       collision after the reset, from edge 1 on, goes to channel 2p

Correlated partners
~~~~~~~~~~~~~~~~~~~

Code density assumes that a channel's hits are spread evenly over the clock
period. When the two channels of a pair are uncorrelated within a period,
their collisions are spread evenly too, so the lost hits leave the shape of
each histogram unchanged and the centers unbiased. The derivative is
therefore restricted to channel pairs whose hits are uncorrelated within a
clock period.

A partner that fires a fixed time after the channel, as when one particle
crosses both, collides in part of the period only. In the case below channel
2p fires at a uniform time within the period and channel 2p+1 fires 3 ns
later. Both hits fall in one sample when channel 2p's hit comes at least
3 ns before the sampling edge, so each channel loses half of its hits over
7 ns of the 10 ns period. Channel 2p+1's bin 7 ns before the edge then holds
3.5/6.5 of the channel's hits below it and is placed at 5.38 ns, and channel
2p sees the mirror image at its bin 3 ns before the edge. The measured table
agrees.

.. list-table::
   :header-rows: 1

   * - Channel
     - Code
     - Linear default
     - Calibrated center
     - Bias
   * - 2p+1
     - 89 (7 ns before the edge)
     - 6.99 ns
     - 5.36 ns
     - -1.63 ns
   * - 2p
     - 38 (3 ns before the edge)
     - 3.01 ns
     - 4.64 ns
     - +1.63 ns

Centers are given as time before the sampling edge. The figures come from
the testbench's ``pair_d5`` run on the RTL (``make pair-d5``), which takes the
delay line as linear over one period, fires channel 0 every two to five
cycles at a uniform time in steps of T/1280 with channel 1 3 ns later,
calibrates both channels at n = 16 and reads their tables back. Each channel
lost about 35,100 hits at the lane on its way to 65,536 counted ones, and
1.63 ns is the largest bias of either table, against bins of 78 ps.

Dead-time revision
------------------

``tdc_top_deadtime`` is the metal revision with a programmable dead time per
channel. A detector can follow a real hit with afterpulses a few cycles later,
and the revision lets each channel ignore its strobes for a set number of
cycles after every strobe that it takes. It has the base's ports, pipeline,
latency bound and throughput, and everything above holds for it, including
``ALL_CALIBRATED`` in bit 1 of ``STATUS`` (see Metal revision), except what
this section changes. ``ID`` reads 0x5444_4314, so bits 3:0 give revision 4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0010
     - ``DEAD_TIME``
     - RW
     - 0
     - [3:0] ``DEAD_CYCLES`` d, 0 to 15, written by byte 0
   * - 0x1018 + 0x40 c
     - ``DEAD_COUNT``
     - RC
     - 0
     - [15:0] strobes of channel c ignored in its dead window, saturates at
       65,535

Dead window
~~~~~~~~~~~

A strobe is taken when its channel is enabled in ``CHANNEL_ENABLE`` and is
not in its dead window. A strobe taken for the sample at edge n starts the
channel's window, which covers the sampling edges n + 1 to n + d. A strobe of
the channel at any of those edges is ignored, and the first strobe after them
is taken and starts the next window. The window counts edges whether or not
the channel strobes, so a channel that strobes at every edge has every
(d + 1)th strobe taken, and one that strobes every s edges has its taken
strobes s (floor(d / s) + 1) edges apart. With d at 0 no strobe is ignored,
and the revision behaves at every port as the metal revision, apart from
``ID`` and the two registers of the table above.

An ignored strobe gives no snapshot, hit word or histogram increment. It
counts in neither ``NO_EDGE_COUNT`` nor ``LOST_COUNT``, sets no lost flag and
does not lengthen the window. It adds one to the channel's ``DEAD_COUNT``.

A window starts at every taken strobe, whatever becomes of its snapshot: a
hit word, no edge (counted in ``NO_EDGE_COUNT``), or a hit lost at a full
input buffer or a full FIFO (see Hit word). The windows therefore follow the
strobes at the pins and not the words on the link. They run in the clear
sweep as at any other time.

A strobe of a channel whose ``CHANNEL_ENABLE`` bit is clear is neither taken
nor ignored. It starts no window and does not count in ``DEAD_COUNT``, even
inside a window that is still running. Such a window goes on counting edges
while the channel is disabled. Strobes that the core does not take at all (in
reset, or presented after edge 0) are treated in the same way.

The window adds no pipeline stage, so the latency of a taken hit is that of
the base.

Register writes and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Windows that start at or after the edge at which a write of ``DEAD_TIME``
takes effect (see Registers) have the length of the new value. A window that
runs at that edge keeps the length that it started with.

``DEAD_COUNT`` reads like the other counters. A read does not change it, and
any write to it clears it, whatever the data and strobes. An ignored strobe
at the edge of the clear is kept, so the count then reads 1. At 65,535 the
count holds until it is cleared.

A core reset clears ``DEAD_TIME`` to 0, every window and every
``DEAD_COUNT``, so the first strobe that can be taken after it (at edge 1)
is taken. ``rst_axi_n`` alone changes none of them, and the windows run on.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome in the dead-time revision
   * - taken strobe lost at a full input buffer
     - window started, ``LOST_COUNT`` plus one, no increment
   * - taken strobe lost at a full FIFO
     - window started, ``LOST_COUNT`` plus one, increment counted
   * - strobe in a window with the channel disabled
     - nothing counted, the window runs on
   * - write of ``DEAD_TIME`` while a window runs
     - the running window keeps its length
   * - write to ``DEAD_COUNT`` and an ignored strobe at one edge
     - the count reads 1
   * - core reset while a window runs
     - window, count and ``DEAD_TIME`` cleared, the strobe at edge 1 taken
   * - ``rst_axi_n`` while windows run
     - no change

Afterpulses and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Windows are whole cycles counted from sampling edges, while an afterpulse
follows its hit by a fixed delay. An afterpulse δ after a hit that came τ
before its sampling edge (0 ≤ τ < T) is sampled ceil((δ - τ) / T) edges
after the hit's own. It is ignored at every phase when δ is at most d T, and
taken at every phase when δ is more than (d + 1) T. Between the two it is
ignored only when its hit came more than δ - d T before the edge, that is in
part of the period.

Code density assumes hits spread evenly over the period, so afterpulses taken
in part of the period bias the calibrated centers. In the case below d is 2
and one hit in five has an afterpulse 2.5 periods later. The afterpulses of
hits in the half period just before the sampling edge are taken and land in
the other half, which then holds 1.2/2.2 (54.5%) of the histogram. Code 64,
at mid-period, is placed at 0.459 T instead of its linear 0.504 T, a bias of
-0.045 T (-450 ps at 100 MHz).

.. list-table::
   :header-rows: 1

   * - d
     - Afterpulses
     - Code 64, linear default
     - Code 64, calibrated (expected)
     - Code 64, calibrated (measured)
   * - 3
     - one hit in three, 1 to 3 periods later
     - 0.504 T
     - 0.504 T
     - 0.505 T (+0.001 T)
   * - 2
     - one hit in five, 2.5 periods later
     - 0.504 T
     - 0.459 T (-0.045 T)
     - 0.457 T (-0.047 T)

Centers are given as time before the sampling edge. The measured figures
come from the testbench's ``dead_calibrate`` run on the RTL, which takes the
delay line as linear over one period and fires two channels of each group at
a uniform time in steps of T/1280. A channel's hits are 5 to 9 cycles apart
in the first row and 8 to 12 in the second, so that no hit falls in a window.
The run calibrates the channels at n = 10 (first row) and n = 12 (second
row) and reads code 64 back. Each figure is the mean of the eight channels,
whose own centers spread by about ±0.02 T at n = 10 and ±0.01 T at n = 12.

The dead time must therefore be set so that d T is at least the longest
afterpulse delay of the detector. A real hit that follows a taken strobe
within d periods is ignored as well, so d should not be set longer than that.

Shallow-FIFO derivative
-----------------------

``tdc_top_fifo64`` holds 64 words for each channel in its FIFO, where the
base holds 128. Each group keeps the words of its four channels in one macro
of 256 words of 32 bits. The derivative has the base's clocks, modes, ports,
register map, latency bound, throughput per cycle and port timing, and
everything above holds for it except what this section changes. It carries
``ALL_CALIBRATED`` in bit 1 of ``STATUS`` as the metal revision does (see
Metal revision), and ``ID`` reads 0x5444_4315, so bits 3:0 give revision 5.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5444_4315
     - block identifier of the shallow-FIFO derivative

FIFO depth
~~~~~~~~~~

A channel's FIFO holds the words that have been written for the channel and
not yet read by its group's drain. Each channel has 64 slots in its group's
macro, at word address ``{channel[1:0], index[5:0]}``, and uses them in turn,
so the index wraps from 63 to 0. The FIFO window (memory 2) still ends with
SLVERR, so the slots cannot be read over AXI4-Lite.

A hit is lost at the FIFO when its word is to be written while its channel's
FIFO holds 64 words. It is then treated as in Hit word: it adds one to
``LOST_COUNT``, sets the lost flag of the channel's next word that is written
to the FIFO, and counts in the histogram. The drain, the order of a
channel's words and the round robin between channels are the base's.

With ``ro_ready`` held low a channel can take more than 64 hits before the
first is lost (see Hit word), and its FIFO holds exactly 64 words once the
readout path is full.

With all four groups loaded and the link at two words per cycle, a channel
that hits in every cycle fills its FIFO in about 128 cycles, where the base
takes 256. The link still carries two words per cycle, and a group alone
still delivers one.

Write and drain read at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO write of a hit (E9) and a drain read of the same channel can fall at
one rising edge of ``clk_core``. The full check takes the words that the FIFO
held before that edge, so the read does not free a slot for the write of the
same edge. The drain reads only words that were written at an earlier edge,
so a write and a read never meet on one slot.

.. list-table::
   :header-rows: 1

   * - Words held before the edge
     - Outcome of the write
     - Words held after the edge
   * - 63
     - the word is written
     - 63
   * - 64
     - the hit is lost, counted in ``LOST_COUNT`` and in the histogram
     - 63

After the second case, a word of the channel that is written at the next edge
finds 63 words and is written with the lost flag.
