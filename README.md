# Loquat-TDC back end (`tdc_top`)

`tdc_top` is the digital back end of the 16-channel time-to-digital converter
of the detector readout chip. It encodes each channel's 128-tap thermometer
snapshot, calibrates the fine time by code density, writes 32-bit hit words
into four group FIFOs and drains them onto a 64-bit valid/ready link, with
AXI4-Lite for configuration and status. It is one flat level in sky130hd at
100 MHz, with twelve 512x32 SRAM macros.

![Placed tdc_top](doc/placed.png)

The picture shows the placed block at commit 22252bb: the twelve macros in
four group columns, the encoder band along the north edge under the
front-end pins, and the logic in the channels and gaps.

## Targets and results

Figures are from the flow at commit 22252bb unless the row names another run
(see runs/). Slack is func mode at ss_100C_1v60 with 5% on-chip variation,
ideal clocks and wires from the trial global route.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, setup | 100 MHz at ss_100C_1v60 | WNS -0.22 ns, TNS -0.25 ns | trial global route |
| AXI clock, setup | 50 MHz | WNS +6.54 ns | trial global route |
| hold at the fast corner | 0.05 ns uncertainty | not run: no clock tree yet | |
| outline | about 2:1, long side north | core 2,973.4 x 1,487.8 um (1.998) | floorplan check |
| starting utilization | 52% | 52% set, 53.7% after repair | floorplan check |
| encoder band at placement | at most 48% | 44.7% | floorplan check |
| routing | met1 to met4, no overflow | 17% of the die over capacity | trial global route |
| static IR drop | 3% per rail | not run | |
| latency, snapshot pin to FIFO write | 12 cycles | 9 cycles by design (E0 to E9) | doc/plan.rst |
| readout words per cycle | at least 1.98 | 2.000 | testbench workload |
| group words per cycle | at least 0.99 | 1.000 | testbench workload |
| size | about 80,000 cells | 40,157 cells, 12,349 registers | synthesis |

## State

Closed: the specification (doc/interface.rst), the reference model and
testbench, the full RTL with 16 encoder lanes, constraints for func and shift,
synthesis and the flow through detailed placement and a trial global route,
equivalence of the placed netlist with the RTL, and the CI checks below.

Open: the trial global route overflows on 17% of the die in the 52% outline
(runs/trial_global_route.rst), so the block has not been routed. The clock
tree, routing, GDS and a full sign-off run are not done, and the design is not
signed off. Every miss is listed in signoff/pending.

## Use

    make ci        # what CI runs: bench, flow to the trial route, checks
    make synth     # synthesis
    make place     # floorplan, scan, placement
    make grt       # trial global route and timing reports
    make check     # floorplan and scan check
    make eq        # equivalence of the placed netlist with the RTL

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools named in tools/README.rst (synthesis, layout, simulation and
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
| flow/, scripts/ | layout stages and own checks |
| tools/ | make include and scripts that name the tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and run records |
