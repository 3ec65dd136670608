Runs
====

Each row is one run of the flow from synthesis, at full size. Slack is func
mode at ss_100C_1v60 with 5% on-chip variation, scan flops and clock gates in,
ideal clocks, and wires estimated from the trial global route. Hold is at the
same corner. Overflow is the share of the die whose routing demand exceeds
what detailed routing can fill. No run has reached detailed routing, so there
is no DRC count yet. Area is standard-cell area at the start of placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (mm2)
   * - first floorplan, 60 um channels
     - 312e7f6
     - trial global route
     - -1.25
     - -14.3
     - 0.17
     - 23%
     - 0.545
   * - 40% utilization, diagnostic
     - 312e7f6
     - trial global route
     - -0.76
     -
     -
     - 8%
     - 0.545
   * - 30% utilization, diagnostic
     - 312e7f6
     - trial global route
     - -0.07
     -
     -
     - 3%
     - 0.545
   * - 45 um channels, routability inflation
     - 5c2a4fb
     - trial global route
     - -1.90
     - -13.1
     -
     - 15%
     - 0.545
   * - group request registered, lane count copy
     - 01aed17
     - trial global route
     - -1.02
     - -28.3
     -
     - 16%
     - 0.542
   * - two-step register read
     - 01aed17 with the group change of 22252bb
     - trial global route
     - -0.29
     - -1.84
     -
     - 16%
     -
   * - merger head registers
     - 22252bb
     - trial global route
     - -0.22
     - -0.25
     - 0.50
     - 17%
     - 0.567

Records
-------

- *First synthesis and sizing* (first_synthesis.rst): cell counts for 16 and
  8 lanes and the choice of 16.
- *Trial global route at 52%* (trial_global_route.rst): the congestion, its
  causes and the floorplan changes.
- *Timing at the trial route* (trial_route_timing.rst): the register read and
  readout paths and their fixes.
