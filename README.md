# Loquat-TDC back end (`tdc_top`)

`tdc_top` is the digital back end of the 16-channel time-to-digital converter
of the detector readout chip. It encodes each channel's 128-tap thermometer
snapshot, calibrates the fine time by code density, writes 32-bit hit words
into four group FIFOs and drains them onto a 64-bit valid/ready link, with
AXI4-Lite for configuration and status. It is one flat level in sky130hd at
100 MHz, with twelve 512x32 SRAM macros.

![Routed tdc_top](doc/layout.png)

The picture shows the routed block of commit cdb575e: the twelve macros in
four group columns, the encoder band along the north edge under the
front-end pins, and the logic and wires in the channels and gaps.

## Targets and results

The figures come from the full sign-off run on the routed layout of commit
cdb575e (*Sign-off, first pass* in runs/), unless the source names another run.
The block is not signed off: the verdict is SIGNOFF FAIL, with 22 checks
passed and 7 failed.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, setup | 100 MHz at ss_100C_1v60 | internal paths met (+0.068 ns); output `ro_data[15]` -0.445 ns | sign-off |
| AXI clock, setup | 50 MHz | met | sign-off |
| hold | 0 ns at every corner | -0.036 ns on 3 scan paths at ff_n40C_1v95 | sign-off |
| clock-pin slew at typical | 150 ps | 756 ps, 4,645 of 12,349 pins over | sign-off |
| clk_core insertion window | 3.5 to 4.3 ns ss, 1.3 to 1.6 ns ff | 3.90 ns ss, 1.43 ns ff | clock report, 0f01d1a |
| outline | about 2:1, long side north | core 2,988.6 x 1,496.0 um (2.0) | floorplan |
| starting utilization | 52% | 52% (0.549 mm2 over 1.056 mm2) | floorplan |
| encoder band at placement | at most 48% | 44.7% | floorplan check, 22252bb |
| routing | met1 to met4, no violation | 18,199 violations, 8,717 shorts; route overflows by 19% | sign-off, back-end record |
| DRC, LVS, antennas | clean | 4,193 DRC markers, 302 LVS shorts, 137 antenna nets | sign-off |
| static IR drop | 3% per rail | 0.53% VDD, 0.45% VSS | power and ir at the plan's feed points |
| latency, snapshot pin to FIFO write | 12 cycles | 9 cycles on RTL and routed netlist | latency check |
| readout words per cycle | at least 1.98 | 2.000 | testbench workload |
| group words per cycle | at least 0.99 | 1.000 | testbench workload |
| size | about 80,000 cells | 40,145 cells | synthesis |
| power on the workload | | 188 mW at tt_025C_1v80 | sign-off |

## State

The RTL is frozen at commit 22252bb. At that commit the standard-cell area at
the start of placement is 0.549 mm2 (scan flops in, taps and buffers out), the
macro area is 3.414 mm2, and the 52% rule gives a core of 2,988.6 x 1,496.0 um.
Later RTL changes cite a report, a review finding or a failing test.

Closed: the specification (*Interface of tdc_top* in doc/), the reference model and
testbench (all runs pass, coverage and mutants pass), the full RTL with 16
encoder lanes, constraints for func and shift, synthesis and the flow to a
routed layout and GDS, equivalence of the routed netlist with the RTL, the
crossings, scan chains, four-state and latency checks, and IR drop.

Open: the outline of the 52% rule overflows by 19% at global route
(*Trial global route at 52%* in runs/), so detailed routing ends with violations, and
the routing, DRC, LVS and antenna checks fail. The clock tree of 0f01d1a
leaves 58 clock pins over the typical-corner slew limit where the router
detoured three leaves, by the clock report, and has not been signed off. One
link output misses setup and three scan paths miss hold. Every miss is listed in
signoff/pending with its figure.

## Use

    make ci        # what CI runs: bench, flow to the routed layout, checks
    make synth     # synthesis
    make place     # floorplan, scan, placement
    make grt       # trial global route and timing reports
    make final     # clock tree, routing, fill and the final views
    make gds       # GDS
    make views     # hand-off views: LEF, Liberty, SPEF, SDC, netlist, GDS
    make views-check  # read-back of the views
    make check     # floorplan and scan check
    make eq        # equivalence of the routed netlist with the RTL
    make signoff   # full sign-off and the own checks

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools named in *Tools* in tools/ (synthesis, layout, simulation and
equivalence tools, with their versions and the step each runs), OpenROAD for
pictures and checks, and the `signoff` command, which is the project's
sign-off. Results go under build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification and plan, units, design review |
| rtl/ | RTL, one module per file |
| model/, tb/ | reference model and testbench |
| constraints/ | SDC for func and shift |
| flow/, scripts/ | layout stages and own layout checks |
| tests/ | own checks: scan shift, four-state run, latency, with their bad inputs in tests/cases/ |
| tools/ | make include and scripts that name the tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and run records |
