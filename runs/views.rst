Hand-off views
==============

The hand-off views of tdc_top were built with ``make views`` from the routed
layout in build/layout and read back with ``make views-check``. That layout
gives setup +0.752 ns at ss_100C_1v60 and hold +0.125 ns at ff_n40C_1v95 in
the flow's final report. It was routed before the core reset was taken
through the AXI slave, so its netlist has no ``u_axi.core_release`` register,
and the two func SDC exceptions on that register match nothing in these
views. The final drop builds the same views with ``LAYOUT=build/drop/layout``.

The SRAM has a typical Liberty only, which the flow uses at every corner.
Every timing figure below, and every arc of the ss and ff models whose path
passes an SRAM, is therefore an estimate.

Views
-----

``make views`` took 31 seconds on four threads. Every file is written to
``$(LAYOUT)/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (MB)
     - Source
   * - GDS
     - ``tdc_top.gds``
     - 97.5
     - copy of final.gds
   * - abstract
     - ``tdc_top.lef``
     - 1.1
     - routed database, met5 obstruction removed
   * - netlist
     - ``tdc_top.v``
     - 11.5
     - copy of final.v, without taps, decaps and fill
   * - timing model, ss_100C_1v60
     - ``tdc_top_ss_100C_1v60.lib``
     - 5.8
     - own session, max RC rules
   * - timing model, tt_025C_1v80
     - ``tdc_top_tt_025C_1v80.lib``
     - 6.9
     - own session, nominal RC rules
   * - timing model, ff_n40C_1v95
     - ``tdc_top_ff_n40C_1v95.lib``
     - 6.9
     - own session, min RC rules
   * - SPEF at the three corners
     - ``tdc_top_<corner>.spef``
     - 98.2, 95.2, 91.6
     - extracted in the corner's session
   * - SDC, func and shift
     - ``tdc_top_func.sdc``, ``tdc_top_shift.sdc``
     - 1.2 each
     - written by the timer after reading constraints/

The models are written from a copy of the func SDC without
``set_driving_cell``, so that no arc from an input carries the buffer that
the SDC assumes in front of it. The mode SDCs keep the driving cells, and
every port delay in them names its reference register, so they read without
the sign-off's SDC procedures.

The abstract contains 2,284 signal pins on met2, as placed, and VDD and VSS
on met4 and met5 as the grid gives them. Obstructions cover li1 to met4 over
the whole block. The layout tool also closes met5, which only holds the
grid's straps, and the Makefile removes that obstruction so that the top can
route met5 between the straps.

Each corner's timing view runs alone, and the fast model does not carry the
slow delays. Its ``clk_core`` insertion (``min_clock_tree_path`` to
``max_clock_tree_path``) is 1.06 to 1.24 ns, against 1.62 to 1.89 ns at
tt_025C_1v80 and 2.94 to 3.45 ns at ss_100C_1v60.

.. list-table:: Slack in each view's session, func mode (estimates)
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - ss_100C_1v60
     - +0.752
     - +0.490
   * - tt_025C_1v80
     - +2.633
     - +0.245
   * - ff_n40C_1v95
     - +3.352
     - +0.116

These sessions read the SDC without driving cells and with one corner
loaded, which moves the figures from the final report's (ss hold +0.508 ns,
ff setup +3.386 ns, ff hold +0.125 ns) by up to 34 ps. The written mode SDC
with the same SPEF gives the final report's figures (see below).

Read-back
---------

``scripts/check_macro_views.tcl`` reads the abstract and one corner's model
in OpenROAD. It compares their pins, checks pin and obstruction layers,
writes a top (``macro_top``) whose one instance is tdc_top, with every port
passed through, floorplans it with a 40 um margin, places the block with
``place_macro`` and the 2,284 ports with ``place_pins``, and times the top
through the model. The top's clocks are propagated, because with ideal clocks
the timer takes the model's clock insertion off the required time once more,
although the setup and hold arcs already hold it. The top's port delays are
the block's budgets against the top's clock edge, while the block's own SDC
counts them from the mean clock arrival at its registers. The negative
figures below are that insertion (clock to ``ro_data[57]`` is 5.99 ns at
ss_100C_1v60 against a budget of 5.0), which the top's tree must take up by
clocking the block early.

``scripts/check_parasitics.tcl`` reads the netlist, one corner's SPEF and a
mode SDC, and fails on any net with loads that has no parasitics. The 649
drivers that OpenROAD also lists as unannotated reach no load (unused SRAM
read ports, spare outputs of tie cells and dummy clock loads), and are
counted apart.

.. list-table:: make views-check, 94 seconds (timing figures are estimates)
   :header-rows: 1

   * - Check
     - Corner, mode
     - Result
   * - abstract and model in the top
     - ss_100C_1v60
     - pass, setup -0.993 ns, hold -2.426 ns at the block's budgets
   * - abstract and model in the top
     - tt_025C_1v80
     - pass, setup +1.771 ns, hold -1.364 ns at the block's budgets
   * - abstract and model in the top
     - ff_n40C_1v95
     - pass, setup +2.920 ns, hold -0.921 ns at the block's budgets
   * - SPEF on the netlist
     - ss_100C_1v60, func
     - pass, 53,171 nets, none unannotated, setup +0.753 ns, hold +0.508 ns
   * - SPEF on the netlist
     - tt_025C_1v80, func
     - pass, none unannotated, setup +2.664 ns, hold +0.245 ns
   * - SPEF on the netlist
     - ff_n40C_1v95, func
     - pass, none unannotated, setup +3.386 ns, hold +0.125 ns
   * - SPEF on the netlist
     - ss_100C_1v60, shift
     - pass, none unannotated, setup +3.060 ns, hold +0.508 ns

The netlist with the written SDC and SPEF gives the final report's slack to
within 1 ps at both sign-off corners, so the SDC and SPEF stand alone.

Bad views
---------

Both scripts were run once on a copy of the views folder
(``build/layout/bad/views``) with one view spoiled:

.. list-table::
   :header-rows: 1

   * - Bad view
     - Result
   * - abstract without the pin ``ro_valid``
     - fails: ``FAIL ro_valid is in the timing model but not in the
       abstract``
   * - ss SPEF without the net ``_1012_``
     - fails: 1 unannotated, ``FAIL no parasitics on _1012_``

OpenROAD linked and placed the top with the pin missing from the abstract
and gave no warning, so only the pin comparison catches it.

Not checked
-----------

No top was routed to the abstract's pins, and the models were not compared
arc by arc with flat timing of the block. The GDS is the flow's own and was
not read back here. Arcs through the SRAMs in the ss and ff models stay
estimates until the macro has Liberty at those corners.
