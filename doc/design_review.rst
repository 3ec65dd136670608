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
       first tree misses the window (listed in signoff/pending)
   * - S6
     - A core reset between a write address and its data either answers the
       write before W is taken or pairs the pending W with the next address.
     - serious
     - The slave accepts AW and W only together.
     - ``reset_transfer`` (a write address held alone with its data
       following); a monitor in every run checks that awready never rises
       without wready
