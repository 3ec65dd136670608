Units and internal interfaces
=============================

The block is one flat level. Every unit runs on ``clk_core`` except the AXI
slave. All resets are active low. ``rst_n`` below is the core reset after its
synchronizer, and every core register is reset by it.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_core_reset``, ``u_axi_reset``
     - ``tdc_reset_sync``
     - reset synchronizers, bypassed in test mode
   * - ``u_counter``
     - ``tdc_coarse_counter``
     - 14-bit coarse count K
   * - ``lanes[i].u_lane``
     - ``tdc_encoder_lane``
     - input register, bubble correction, edge encoder, coarse merge
   * - ``groups[g].u_group``
     - ``tdc_group``
     - input buffers, arbiter, lookup, histogram increment, calibration
       engine, FIFO write, channel counters, the group's three SRAMs
   * - ``groups[g].u_drain``
     - ``tdc_fifo_drain``
     - FIFO reads and the credited pipeline east
   * - ``u_merger``
     - ``tdc_readout_merger``
     - packs words onto the readout link
   * - ``u_regfile``
     - ``tdc_regfile``
     - global registers, request decode, core side of the crossing
   * - ``u_axi``
     - ``tdc_axi_slave``
     - AXI4-Lite protocol, AXI side of the crossing

Wrappers hold every library cell that the RTL names.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``tdc_sram_512x32``
     - ``clk``, ``scan_en``, ``write_en``, ``write_addr[8:0]``,
       ``write_data[31:0]``, ``write_mask[3:0]``, ``read_en``,
       ``read_addr[8:0]``, ``read_data[31:0]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro``, port 0 writes and
       port 1 reads; each port's clock passes a ``tdc_clock_gate``
       (``u_write_gate``, ``u_read_gate``) enabled by that port's select and
       opened by ``scan_en``
   * - ``tdc_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``
     - ``sky130_fd_sc_hd__sdlclkp`` as ``u_cell``
   * - ``tdc_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops, reset to parameter ``RESET_VALUE``
   * - ``tdc_sync_no_reset``
     - ``clk``, ``d``, ``q``
     - two flops without reset
   * - ``tdc_reset_sync``
     - ``clk``, ``rst_in_n``, ``rst_pin_n``, ``test_mode``, ``rst_out_n``
     - two flops cleared by ``rst_in_n``, or by ``rst_pin_n`` when
       ``test_mode`` is high, which also bypasses them to ``rst_pin_n``

SRAM timing
~~~~~~~~~~~

The macro latches its inputs at a rising edge and gives read data after the
falling edge, valid until the next rising edge. The register that takes read
data is loaded at the rising edge after the read and sits beside the macro. A
read and a write of one word at the same edge give undefined data, so the
simulation model stops with an error on it, and the design never issues one.

Coarse count
------------

``tdc_coarse_counter`` holds ``count`` (reset 0), which increments at every
edge out of reset, so that ``count`` after edge n is K(n). Each lane keeps a
copy register of ``count`` on the free clock. The lane latency is fixed, so
the copy holds K(E0) + 2 in the cycle before E4, and E4 takes the copy less
two. No count travels down the lane pipeline.

Encoder lane
------------

``tdc_encoder_lane`` has the parameter ``CHANNELS`` (1 with 16 lanes, 2 with
8). Lane i serves channel i, or channels 2i and 2i+1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``snapshot[CHANNELS*128-1:0]``, ``strobe[CHANNELS-1:0]``,
       ``enable[CHANNELS-1:0]``
     - in
     - front-end pins of the lane's channels and their enables
   * - ``count[13:0]``
     - in
     - ``tdc_coarse_counter`` output
   * - ``hit_valid[CHANNELS-1:0]``
     - out
     - E4 register: a hit with an edge
   * - ``hit_code[7*CHANNELS-1:0]``, ``hit_coarse[14*CHANNELS-1:0]``,
       ``hit_two_edge[CHANNELS-1:0]``
     - out
     - code, K(E0) and the two-edge flag of the hit
   * - ``no_edge[CHANNELS-1:0]``
     - out
     - one-cycle pulse for a strobed snapshot without an edge

E1 holds the taps behind a clock gate opened by the strobe. The strobe's own flop runs on the free clock. E2 holds the
bubble-corrected taps, E3 the lowest edge position and the edge count (zero,
one, more), and E4 the outputs. With two channels the lane takes one snapshot
a cycle, alternating priority when both strobe together, and the other hit is
lost at the lane (``lost`` pulse on its channel).

Group
-----

``tdc_group`` serves four channels and owns their three SRAMs
(``u_hist_ram``, ``u_table_ram``, ``u_fifo_ram``). Its pipeline runs from the
arbiter register (E5) to the FIFO write (E9).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``hit_valid[3:0]``, ``hit_code[27:0]``, ``hit_coarse[55:0]``,
       ``hit_two_edge[3:0]``, ``no_edge[3:0]``, ``lane_lost[3:0]``
     - in
     - lane outputs of the group's four channels
   * - ``cal_log2[4:0]``, ``cal_enable``
     - in
     - from ``CAL_CONTROL``
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - one-cycle request for a channel register or the window
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_error``
     - out
     - one-cycle answer, at least one cycle after the request
   * - ``clear_done``, ``calibrated[3:0]``
     - out
     - status
   * - ``fifo_write_ptr[31:0]``
     - out
     - per channel, 8 bits (slot and wrap), advanced at the FIFO write
   * - ``fifo_read_ptr[31:0]``
     - in
     - per channel, from the drain
   * - ``fifo_read_en``, ``fifo_read_addr[8:0]``
     - in
     - the drain's read of the FIFO macro
   * - ``fifo_read_data[31:0]``
     - out
     - FIFO macro read data, to the drain's register

Drain and merger
----------------

``tdc_fifo_drain`` reads its group's FIFO, one word a cycle, round robin over
non-empty channels, and only while it holds a credit. Words and credits travel
through ``STAGES`` registers each way between the drain and the merger. The
merger holds a buffer of ``DEPTH`` words for each group, and ``DEPTH`` covers
the round trip, so a group alone sends one word every cycle.

.. list-table::
   :header-rows: 1

   * - Port of ``tdc_fifo_drain``
     - Dir
     - Function
   * - ``fifo_write_ptr[31:0]``
     - in
     - from the group
   * - ``fifo_read_ptr[31:0]``, ``fifo_read_en``, ``fifo_read_addr[8:0]``
     - out
     - to the group
   * - ``fifo_read_data[31:0]``
     - in
     - from the group
   * - ``word_valid``, ``word[31:0]``
     - out
     - to the merger, after the pipeline
   * - ``credit``
     - in
     - from the merger, one pulse a word taken from its buffer

``tdc_readout_merger`` takes ``word_valid[3:0]``, ``word[127:0]`` and gives
``credit[3:0]`` and the ``ro_*`` ports. While ``link_open`` (``rst_core_n``
through ``u_link_sync`` in ``tdc_top``) is low no beat is loaded, so a held
beat stays, the skid register keeps what it holds and nothing taken from the
buffers is lost. The output registers have no reset. ``core_up`` samples the
core's ``rst_n``, and they clear at the edge after it reads low.

Register access
---------------

``tdc_axi_slave`` holds an access in ``request`` (level), ``request_write``,
``request_addr[15:0]``, ``request_wdata[31:0]`` and ``request_wstrb[3:0]``,
stable while ``request`` is high. The four fields have no reset and load only
with a new request, so ``rst_axi_n`` clears ``request`` alone. ``tdc_regfile`` synchronizes ``request``,
performs the access, and raises ``ack`` (level) with ``ack_rdata[31:0]`` and
``ack_error`` stable while it is high. The slave synchronizes ``ack``, takes
the answer and drops ``request``, and the register file then drops ``ack``.
The slave raises a new request only while its synchronized ``ack`` is low.

The register file's request synchronizer leaves reset reading high, and
``request_seen_low`` is set once the synchronized request has been low. A
request is taken only after that, so a request that the slave still holds
from before a core reset, until it sees ``core_running`` low at S + 5, is
never taken when the core leaves reset.

The register file also synchronizes ``rst_axi_n`` as ``axi_up``. It raises
``ack`` only while ``axi_up`` is high. An access that completes while
``axi_up`` is low is dropped, so a stale acknowledge never reaches a slave
that has been reset.

The register file decodes 0x0000 to 0x000C itself. It forwards channel
registers (0x1000 to 0x13FC, group ``addr[9:8]``) and the window (0x8000 and
up, group ``addr[14:13]``) to the group, and answers every other address with
an error.

Core reset
~~~~~~~~~~

The core reset passes through the slave. In functional mode the core's reset
synchronizer ``u_core_reset`` is cleared by the slave's ``core_release``, not
by the pin, so the slave can stop taking accesses before the core goes down.
The flops of this path have no reset from ``rst_axi_n``, because an AXI reset
alone must leave the core running and a core reset must still go through
while the slave is held in its own reset. ``rst_core_n`` high sets
``release_delay`` and ``core_release`` at once, so the core leaves reset
through ``u_core_reset`` as it would from the pin, and edge 0 of the coarse
count does not depend on ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Reset
     - Function
   * - ``core_allowed``
     - ``rst_core_n`` through ``tdc_sync_no_reset`` (``u_core_pin_sync``)
     - none
     - falls at edge S, and the slave raises no ready while it is low
   * - ``release_delay``
     - ``core_allowed``, one flop
     - set while ``rst_core_n`` is high, outside test mode
     - low from S + 1 until ``rst_core_n`` rises
   * - ``core_release``
     - ``release_delay``, one flop
     - set while ``rst_core_n`` is high, outside test mode
     - clears ``u_core_reset`` from S + 2 until ``rst_core_n`` rises
   * - ``core_running``
     - the core's ``rst_n`` through ``tdc_sync`` (``u_core_state_sync``)
     - ``rst_axi_n``, to 0
     - the slave raises no ready while it is low

The slave decides a ready from the value of ``core_allowed`` before the edge,
so a ready raised at S completes its handshake at S + 1. Its request is raised
at S + 1, with the handshake, and the core enters reset at S + 2 before it can
answer, so that access ends with SLVERR. A
pending access ends once ``core_running`` is low, with the core's answer if
the synchronized ``ack`` is high by then and with SLVERR otherwise. ``ack`` is
cleared by ``rst_n`` and both cross through equal synchronizers, so an answer
that stood for a ``clk_axi`` period before the core's reset is never lost.

In test mode ``u_core_reset`` is cleared and bypassed by the ``rst_core_n``
pin, because ``core_release`` is then a scan flop that changes while the chains
shift.

Double-hit revision
-------------------

In the double-hit revision each lane has a second encoder,
``tdc_upper_edge_encoder`` (``u_upper_encoder``), which finds the highest
edge position of the same corrected taps beside the lowest. The edge check
of ``tdc_edge_encoder`` gives ``found`` and ``excess`` (three or more edges)
in place of the two-edge flag. E3 and E4 carry both codes, and the lane and
group ports change as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``hit_upper_code[7*CHANNELS-1:0]``
     - out of the lane, into the group
     - highest edge position, equal to ``hit_code`` for a single edge
   * - ``hit_excess[CHANNELS-1:0]``
     - out of the lane, into the group
     - three or more edges, in place of ``hit_two_edge``

An input buffer entry holds both codes. An entry whose codes differ is
granted twice, highest code first, and leaves the buffer at its second
grant. The group keeps the active half and calibrated bit that a channel's
first grant sampled and gives them to the second. ``tdc_channel_state`` has
the input ``buffer_lost_double``, so that a double hit lost at the buffer adds
two to the lost count.
