First synthesis and sizing
==========================

The RTL was synthesized at full size at ss_100C_1v60 with registers kept as
written, once with each allowed value of ``ENCODER_LANES`` (commit 312e7f6 for
16 lanes, the same RTL with the parameter at 8 for the other row).

.. list-table::
   :header-rows: 1

   * - ``ENCODER_LANES``
     - Cells
     - Registers
     - Cell area
   * - 16
     - 39,383
     - 12,309
     - 0.467 mm2
   * - 8
     - 34,189
     - 9,669
     - 0.390 mm2

Both counts lie far below the estimate of 80,000 cells, and 16 lies nearer, so
the parameter stays at 16. Halving the lanes saves only 5,200 cells, because a
two-channel lane keeps its 128-tap banks and adds the channel select.

Flops make up about 70% of the cell area. By unit: lanes 5,568 flops
(0.140 mm2 of flops alone), groups 4,884, merger 1,196, drains 458, register
file and AXI slave 185. With scan flops in, the cell area at the start of
placement is 0.545 mm2, so the 52% rule gives a core of 4.46 mm2, of which the
macros take 3.41 mm2.

A second synthesis at commit 22252bb, after the lane count copy and the
register-read changes, gives 40,157 cells and 12,349 registers.
