Release 1.7
===========

Release 1.7 changes the interface specification alone (commit ffd1364),
so no input of ``make signoff`` differs from release 1.6 and its figures
are those of the release run of 1.6 (*Release 1.6*).

``make signoff`` was started on a clean clone of ffd1364, with the locked
limits beside it and the environment of release 1.6. The run was cut off
after about three hours, during the double-hit revision's sign-off, when
the shell that had started it was restarted; it did not finish and gave no
exit status. Up to then it had rebuilt four routed DEFs of release 1.6
byte for byte and ended three sign-offs as in release 1.6:

.. list-table::
   :header-rows: 1

   * - Build
     - Routed DEF (md5, first 12)
     - Release 1.6
     - Sign-off
   * - base
     - e328e3bc7d69
     - e328e3bc7d69
     - SIGNOFF OPEN, 30 passed, goals open (die area); 131.36 mW, setup
       +0.730 ns
   * - metal revision
     - dfd18133a8f7
     - dfd18133a8f7
     - SIGNOFF OPEN, 31 passed, goals open (die area); 131.38 mW, setup
       +0.730 ns
   * - dead-time revision
     - 7d4326ec2fa3
     - 7d4326ec2fa3
     - SIGNOFF OPEN, 31 passed, goals open (die area); 134.66 mW
   * - double-hit revision
     - 8731800d6712
     - 8731800d6712
     - not finished

The 125 MHz grade, the paired-lane derivative and the shallow-FIFO
derivative were not rebuilt in this run, and the own checks of the three
builds after the dead-time revision did not run. Each sign-off's record
check passed, that is, the figures lay within 2% of runs/signoff.csv as
release 1.6 left it.

From the base::

   PASS  clocks       16 of 16 items passed, 1036 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 135 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tdc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

``.ci/run`` on a clean clone of commit b701d65, which adds this record and
the README of release 1.7, passed in 1,885 seconds with an empty ``HOME``.
