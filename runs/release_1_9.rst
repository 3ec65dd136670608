Release 1.9
===========

Release 1.9 gives the dead-time revision a new leaf stage, which meets the
clock-pin slew (*Dead-time revision*, section *Leaves on trunks*), and the
model a lost-flag check that owes a flag only where a later word of the
channel follows, as the interface specification's *Hit word* says. The
other builds' RTL and flow are those of release 1.8; the routed repair of
the double-hit revision, the 125 MHz grade and the shallow-FIFO derivative
judges slews 10% under the limit since commit f1e7740, which changed the
routed DEFs of the double-hit revision and the shallow-FIFO derivative
against release 1.8's run and left the grade's equal.

``make signoff`` was run on a clean clone of commit 188b077, with the
locked limits beside it and an empty build folder. It ran for 175 minutes
(10,472 s) and exited with status 2, from the base's first sign-off.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Checks passed
     - Failed or open
   * - base
     - SIGNOFF FAIL, then SIGNOFF OPEN
     - 29, then 30
     - faults (no space left on the disk for the project's copies), then
       goals (die area)
   * - metal revision
     - SIGNOFF OPEN
     - 31
     - goals (die area)
   * - dead-time revision
     - SIGNOFF OPEN
     - 31
     - goals (die area)
   * - double-hit revision
     - SIGNOFF OPEN
     - 31
     - goals (die area)
   * - 125 MHz grade
     - SIGNOFF OPEN
     - 31
     - goals (die area)
   * - paired-lane derivative
     - SIGNOFF OPEN
     - 31
     - goals (die area); bench, gatesim on both netlists, coverage
       (99.2%, 98.5%) and mutants (28 of 30, 20 of 20) passed
   * - shallow-FIFO derivative
     - SIGNOFF OPEN
     - 31
     - goals (die area); electrical passed

The base's fault check copies the project once for each planted fault.
With the folders of earlier runs on the disk, the copies ran out of space
and all 13 items ended in an error. The folders of earlier runs were
deleted, and the base's sign-off command was run again in the same
checkout, with the same environment and its own output folder
(``build/signoff/tdc_top_rerun``), while ``make signoff`` went on with the
other builds: SIGNOFF OPEN, 30 passed, 13 of 13 faults caught. The other
builds' fault checks ran after the space was freed and passed.

Each record check passed: the figures lay within 2% of runs/signoff.csv,
whose dead-time rows commit 2c4b7b0 had written from sign-off's checks on
the work tree's layout of that revision, equal byte for byte to the one
that this run built.

From the dead-time revision::

   PASS  clocks       16 of 16 items passed
   slew/func/tt_025C_1v80: 134.26 ps (at most 150), 0 of 12869 pins over
   port_skew/func/ss_100C_1v60/clk_core: 0.48352 ns (at most 0.5), 0 of 2318 port registers over
   SIGNOFF OPEN tdc_top_deadtime (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Every own check passed on all seven builds, the listed utilization and the
shallow-FIFO derivative's listed aspect aside: the own clock reports read
at most 143, 143, 150, 137, 137, 130 and 128 ps at clock pins at
tt_025C_1v80 in the order of the table, with no pin over 150 ps; the
directed bench of the resets passed on all seven builds and ``make
pair-bench`` passed all fifteen runs. The routed DEFs of the metal
revision, the grade and the paired-lane derivative equal those of release
1.8's run; those of the double-hit revision and the shallow-FIFO
derivative differ; the dead-time revision's equals the work tree's of
commit 1b0caa2.

The base's mutant count differs between its two sign-offs in the same
checkout: 29 of 30 caught with two survivors proved equivalent in the
first, 28 of 30 with one proved in the second, which ran beside the other
builds' sign-offs. The README gives the second.

``.ci/run`` on clean clones with an empty HOME passed in 1,668 s at commit
1b0caa2 and in 1,694 s at commit 12eae64, beside this run; the commits
after 12eae64 change documents only.
