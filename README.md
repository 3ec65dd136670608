# Loquat-TDC back end (`tdc_top`)

`tdc_top` is the digital back end of the 16-channel time-to-digital converter
of the detector readout chip. It encodes each channel's 128-tap thermometer
snapshot, calibrates the fine time by code density, writes 32-bit hit words
into four group FIFOs and drains them onto a 64-bit valid/ready link, with
AXI4-Lite for configuration and status. It is one flat level in sky130hd at
100 MHz, with twelve 512x32 SRAM macros. Two revisions are delivered in one
outline with identical pins: the base, and the double-hit revision (the final
drop), which gives two hit words for a snapshot with two edges.

![Routed tdc_top](doc/layout.png)

The picture shows the routed base of commit 4be92e5: the twelve macros in four
group columns, the encoder band along the north edge under the front-end pins,
and the logic in the gaps and channels between the macros.

## Targets and results

Neither revision is signed off. `make signoff` on a clean checkout of commit
4be92e5 built both revisions from synthesis to GDS, ran the sign-off command
and the project's own checks on each, and built and read back the hand-off
views of both (*Release* in runs/). The base ended SIGNOFF OPEN with 28
checks passed and the double-hit revision SIGNOFF OPEN with 29, its frozen
pins, pin order and outline included. Both miss one goal: the die is
5.219 mm2 against at most 4.6 mm2, because no floorplan in the outline of the
52% rule routed, and the outline was derived instead from the routing demand
between the macros (*Floorplan redesign* in runs/). Every own check passed on
both revisions. All figures below come from that run. Later commits change
documents only.

| Target | Required | Base | Double-hit revision | Source |
|---|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 100 MHz | +0.744 ns | +0.711 ns | sign-off |
| hold, every corner | 0 ns | +0.092 ns at ff_n40C_1v95 | +0.102 ns | sign-off |
| clock-pin slew at tt_025C_1v80 | 150 ps | 131 ps | 132 ps | sign-off |
| port registers round the mean arrival | 0.5 ns | 0.209 ns at ss | 0.172 ns | sign-off |
| clk_core insertion window | 4.1 to 5.0 ns ss, 2.3 to 2.8 tt, 1.5 to 1.8 ff | 4.48, 2.48, 1.63 ns | 4.68, 2.58, 1.67 ns | clock report |
| routing on met1 to met4 | no violation | 0 | 0 | sign-off |
| DRC with metal density, LVS, antennas | clean | clean | clean | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | met | met | sign-off |
| static IR drop at the feed points | 3% per rail | 0.53% VDD, 0.52% VSS | 0.56% VDD, 0.53% VSS | sign-off |
| die area | at most 4.6 mm2 | 5.219 mm2 (missed) | 5.219 mm2 (missed) | sign-off |
| utilization at the start of placement | 52%, 56% after the drop | 32.1% (missed) | 34.9% (missed) | floorplan check |
| outline | about 2:1, long side north | core 3,177.7 x 1,610.2 um (1.97) | the same | floorplan check |
| latency, snapshot pin to FIFO write | 12 cycles | 9 | 9 and 10 (both words) | latency checks |
| readout words per cycle | at least 1.98 | 2.000 | 2.000 | testbench workload |
| group words per cycle | at least 0.99 | 1.000 | 1.000 | testbench workload |
| line and branch coverage | 90% each | 99.2%, 98.8% | 99.5%, 99.1% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off |
| size | about 80,000 cells (planned) | 40,228 cells | 45,489 cells | synthesis |
| power on the workload, tt_025C_1v80 | | 190.2 mW | 197.8 mW | sign-off |

Figures that rest on the SRAM's timing or power are estimates, since its
Liberty is typical only: setup, hold, insertion, power and IR drop.

## State

Closed: the specification (*Interface of tdc_top* in doc/, with the
double-hit revision in its own section), the reference model and testbench of
both revisions, the RTL with 16 encoder lanes and the core reset taken
through the AXI slave, constraints for func and shift, the floorplan from its
channel budget, the designed clock tree, the flow to a routed layout and GDS
with no router violation, equivalence of the routed netlist with the RTL,
crossings, scan chains, four-state and latency checks, IR drop, and the
hand-off views of both revisions.

Open, as listed in signoff/pending:

- The die is 5.219 mm2 against the goal of at most 4.6 mm2, in both
  revisions. Three floorplans in the 4.57 mm2 outline of the 52% rule left
  11% to 19% of the die over capacity at global route, because the macros
  take 76% of that core and block met1 to met4. The outline is the smallest
  that the channel budget shows to route.
- For the same reason utilization is 32.1% against 52% in the base and 34.9%
  against 56% in the double-hit revision.
- The trial global route of the base still reports 644 congested gcell edges
  (877 tracks), which detailed routing absorbs.

Weaknesses that no limit fails:

- The lane input registers are clocked at the mean arrival, so 1,936 hold
  buffers remain, most of them on the `fe_*` inputs (*Clock tree* in runs/).
- The SRAMs' address and mask pins are held to 0.15 ns by the flow's run-time
  copy of the macro's Liberty and by the flow gate, since an SDC read by
  OpenSTA cannot put a slew limit on single pins. Sign-off holds them only to
  the SDC's 1.5 ns.
- Two mutants survive in each revision: the answer data of a register write
  and a bit of `SKIP_COUNT` that is forced only where it is already 1. Both
  are equivalent at the pins by reasoning, not by proof (*Mutants* in tb/).
- The clk_core insertion window was derived twice, once on the first
  floorplan and again on the final one, because the fixed south pins added
  three levels to the tree (*Clock tree* in runs/).
- The project's own checks were each seen to fail on a bad input by hand
  (runs/), and none is listed for the sign-off command to plant.

The RTL of the base is frozen. The double-hit revision is patches in eco/ that
make applies to copies of the RTL, model and testbench.

## Hand-off views

`make views` writes the views of the base into build/layout/views, and `make
drop-layout` those of the double-hit revision into build/drop/layout/views.
`make views-check` reads them back. *Integration notes* in doc/ say what each
was made from and how to use it.

| View | File |
|---|---|
| GDS | `tdc_top.gds` |
| abstract | `tdc_top.lef` |
| timing models | `tdc_top_ss_100C_1v60.lib`, `tdc_top_tt_025C_1v80.lib`, `tdc_top_ff_n40C_1v95.lib` |
| netlist | `tdc_top.v` |
| parasitics | `tdc_top_ss_100C_1v60.spef`, `tdc_top_tt_025C_1v80.spef`, `tdc_top_ff_n40C_1v95.spef` |
| constraints | `tdc_top_func.sdc`, `tdc_top_shift.sdc` |

## Use

    make ci            # what CI runs: benches, flow to the routed layout, checks
    make synth         # synthesis
    make grt           # floorplan, placement, trial global route
    make gds           # clock tree, routing, fill, final views and GDS
    make check         # floorplan and scan check
    make clock_report  # clock insertion, skew and slew at every corner
    make eq            # equivalence of the routed netlist with the RTL
    make views         # hand-off views; make views-check reads them back
    make drop-layout   # the double-hit revision in the base outline
    make drop-bench    # its testbench
    make signoff       # both revisions: sign-off command and own checks

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools named in *Tools* in tools/ (synthesis, layout, simulation and
equivalence tools, with their versions and the step each runs), OpenROAD and
KLayout for pictures, checks and the GDS, and the `signoff` command, which is
the project's sign-off. Results go under build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification and plan, units, integration notes, design review |
| rtl/ | RTL, one module per file |
| model/, tb/ | reference model and testbench |
| eco/ | the double-hit revision: patches, its runs and make rules |
| constraints/ | SDC for func and shift |
| flow/, scripts/ | layout stages, views and own layout checks |
| tests/ | own checks: scan shift, four-state run, latency, with their bad inputs in tests/cases/ |
| tools/ | make include and scripts that name the tools |
| signoff/ | sign-off configurations of both revisions, locked limits, pending list |
| runs/ | table of runs and run records |
