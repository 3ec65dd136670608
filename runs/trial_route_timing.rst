Timing at the trial route
=========================

After the floorplan changes the trial global route (commit 01aed17) missed
func at ss_100C_1v60 by 1.02 ns, TNS -28.3 ns. Two paths made up the misses::

   -1.024 groups[0].u_group.request_offset[1] -> groups[0].u_group.reg_rdata[15]
   -0.999 u_merger.group[2].read_index[0] -> u_merger.ro_data[4]

The first is a channel register read. The group decoded the request, chose
one of 24 counters over four channels and loaded the answer in one cycle, and
the placer spreads the channel counters over the gaps and the south channel of
the column. Each channel now picks its register into a word beside its own
counters, and the answer picks the channel in the next cycle. A register read
takes one ``clk_core`` cycle more, which the request and acknowledge
handshake absorbs.

The second is the readout merger. A beat was packed through the 8:1 read
multiplexer of each group buffer and the round-robin choice. Each buffer now
keeps its head word in a register that is loaded with the next word as the
read index moves, or with the incoming word when the buffer is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - 01aed17
     - -1.02
     - -28.3
     - 16%
   * - two-step register read only
     - -0.29
     - -1.84
     - 16%
   * - 22252bb, both changes
     - -0.22
     - -0.25
     - 17%

The worst path left is a channel's count compare with 2^n
(``channels[3].u_state.hit_count`` to ``waiting``, -0.22 ns), which sits in a
gap at 80% density. Hold was not judged, since the clocks are still ideal and
only the slow corner was timed. Every run of the testbench passed on 22252bb
but for the window reads of ``+test=axi``, which the bench then checked
against the wrong memory.
