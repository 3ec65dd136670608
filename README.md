# Loquat-TDC back end (`tdc_top`)

`tdc_top` is the digital back end of the 16-channel time-to-digital converter
of the detector readout chip. It encodes each channel's 128-tap thermometer
snapshot, calibrates the fine time by code density, writes 32-bit hit words
into four group FIFOs and drains them onto a 64-bit valid/ready link, with
AXI4-Lite for configuration and status. It is one flat level in sky130hd at
100 MHz, with twelve 512x32 SRAM macros. Three builds are delivered in one
outline with identical pins: the base, its metal revision, which adds
`STATUS[1]` by a change of metal layers alone, and the double-hit revision,
which gives two hit words for a snapshot with two edges.

![Routed tdc_top](doc/layout.png)

The picture shows the routed base of release 1.1 (commit bc6bae1): the
twelve macros in four group columns, the encoder band along the north edge
under the front-end pins, and the logic in the gaps and channels between the
macros.

## Releases

| Release | Figures from | Content |
|---|---|---|
| 1.0 | commit 4be92e5 (recorded at ba85af5) | base and double-hit revision |
| 1.1 | commit bc6bae1 | spare cells in both revisions; metal revision of the base with `STATUS[1]` (`ALL_CALIBRATED`) and `ID` 0x5444_4311; the double-hit revision with the same bit and `ID` 0x5444_4312 |

Each release builds from its own commit. Release 1.1 moves the base's cells
(the spares are placed with them), so its base is a new layout, and the
metal revision is made on that layout.

## Targets and results

No build is signed off. `make signoff` on a clean checkout of commit
bc6bae1, with the locked limits beside it, built the three layouts, ran the
sign-off command and the project's own checks on each, and built and read back
the hand-off views of all three (*Release 1.1* in runs/). The base ended
SIGNOFF OPEN with 30 checks passed, the metal revision SIGNOFF OPEN with 31,
its frozen base layers, ports, pins, pin order and outline included, and the
double-hit revision SIGNOFF OPEN with 31, its frozen ports, pins, pin order
and outline included. All three miss one goal: the die is
5.219 mm2 against at most 4.6 mm2, because no floorplan in the outline of the
52% rule routed, and the outline was derived instead from the routing demand
between the macros (*Floorplan redesign* in runs/). Every own check passed on
each build. All figures below come from that run; later commits change
documents only.

| Target | Required | Base | Metal revision | Double-hit revision | Source |
|---|---|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 100 MHz | +0.753 ns | +0.752 ns | +0.216 ns | sign-off |
| hold, every corner | 0 ns | +0.118 ns at ff_n40C_1v95 | +0.118 ns | +0.120 ns | sign-off |
| clock-pin slew at tt_025C_1v80 | 150 ps | 138 ps | 138 ps | 140 ps | sign-off |
| port registers round the mean arrival | 0.5 ns | 0.116 ns at ss | 0.116 ns | 0.230 ns | sign-off |
| clk_core insertion window | 4.1 to 5.0 ns ss, 2.3 to 2.8 tt, 1.5 to 1.8 ff | 4.41, 2.47, 1.63 ns | 4.41, 2.47, 1.63 ns | 4.90, 2.71, 1.78 ns | clock report |
| routing on met1 to met4 | no violation | 0 | 0 | 0 | sign-off |
| DRC with metal density, LVS, antennas | clean | clean | clean | clean | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | met | met | met | sign-off |
| static IR drop at the feed points | 3% per rail | 0.53% VDD, 0.52% VSS | 0.53%, 0.52% | 0.58%, 0.53% | sign-off |
| die area | at most 4.6 mm2 | 5.219 mm2 (missed) | 5.219 mm2 (missed) | 5.219 mm2 (missed) | sign-off |
| utilization at the start of placement, spares included | 52%, 56% after the drop | 32.8% (missed) | the base's | 35.6% (missed) | floorplan check |
| outline | about 2:1, long side north | core 3,177.7 x 1,610.2 um (1.97) | the base's, frozen | the base's, frozen | floorplan check, sign-off |
| metal-only change | no cell added, removed or moved; rerouted nets equal changed nets | | 0 added, 0 removed, 0 moved; 107 nets rerouted, 107 changed; 39 spare gates | | sign-off (frozen, goals), compare script |
| latency, snapshot pin to FIFO write | 12 cycles | 9 | 9 | 9 and 10 (both words) | latency checks |
| readout words per cycle | at least 1.98 | 2.000 | 2.000 | 2.000 | testbench workload |
| group words per cycle | at least 0.99 | 1.000 | 1.000 | 1.000 | testbench workload |
| line and branch coverage | 90% each | 99.2%, 98.8% | 99.2%, 98.8% | 99.5%, 99.1% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off |
| size | about 80,000 cells (planned) | 40,228 cells | 40,141 synthesized from the patched RTL, layout as the base | 45,523 cells | synthesis |
| spare cells | | 1,100 cells, 10,680 um2 (1.85%) | 1,017 of them free, 39 used | 1,175 cells, 11,408 um2 (1.81%) | floorplan check |
| power on the workload, tt_025C_1v80 | | 191.1 mW | 191.1 mW | 201.8 mW | sign-off |

Figures that rest on the SRAM's timing or power are estimates, since its
Liberty is typical only: setup, hold, insertion, power and IR drop.

## State

Closed: the specification (*Interface of tdc_top* in doc/, with the metal
and double-hit revisions in sections of their own), the reference model and
testbench of all three builds, the RTL with 16 encoder lanes, constraints for
func and shift, the floorplan from its channel budget, the designed clock tree
with its insertion target, spare cells, the flow to a routed layout and GDS
with no router violation, the metal-only change on the routed base,
equivalence of each routed netlist with its RTL, crossings, scan chains,
four-state and latency checks, IR drop, the hand-off views of all three
builds, and the own checks' bad inputs planted by the sign-off command.

Open, as listed in tb/pending:

- The die is 5.219 mm2 against the goal of at most 4.6 mm2, in all three
  builds. Three floorplans in the 4.57 mm2 outline of the 52% rule left
  11% to 19% of the die over capacity at global route, because the macros
  take 76% of that core and block met1 to met4. The outline is the smallest
  that the channel budget shows to route.
- For the same reason utilization is 32.8% (spares included) against 52% in
  the base and 35.6% against 56% in the double-hit revision.
- The trial global route of the base still reports congested gcell edges,
  which detailed routing absorbs.

Weaknesses that no limit fails:

- The lane input registers are clocked at the mean arrival, so hold buffers
  remain, most of them on the `fe_*` inputs: 1,464 in the base and 3,011 in
  the double-hit revision, whose tree is 0.5 ns later (*Clock tree* in
  runs/).
- The SRAMs' address and mask pins are held to 0.15 ns by the flow's run-time
  copy of the macro's Liberty and by the flow gate, since an SDC read by
  OpenSTA cannot put a slew limit on single pins. Sign-off holds them only to
  the SDC's 1.5 ns.
- Two mutants survive in each build: the answer data of a register write
  and a bit of `SKIP_COUNT` that is forced only where it is already 1. Both
  are equivalent at the pins by reasoning, not by proof (*Mutants* in tb/).
  No drawn mutant fell in the new `ALL_CALIBRATED` logic; six hand-made
  changes of it were each caught (*Metal revision* in tb/).
- The clock tree reaches the plan's insertion window only through the clock
  buffers that the flow adds after the root buffer, because the builder's
  depth follows the placement. The double-hit revision's tree sits near the
  top of the window (*Release 1.1* in runs/).
- The double-hit revision's setup margin fell from +0.711 ns in release 1.0
  to +0.216 ns, on a group 3 path that ends in a hold buffer, with its tree
  0.5 ns later than the base's.
- A used spare flop is a plain flop and leaves an unscanned register. Spare
  reach is uneven: 90% of the cells of groups 0 and 3 lie within about
  480 um of a spare gate, against 65 um at the register file
  (`make spare-report`).
- The read-back of the timing models checks that every path of a small top
  is timed, not its slack, which is negative at the block's own budgets
  there (-2.46 ns setup at ss) since the top's clock is ideal.
- The routing of a metal-only change sees the held nets as fixed boxes, and
  reports markers among those boxes that the real wires do not have. Only
  markers on the changed nets are judged there; the spliced layout is judged
  by the router's own check and by sign-off.

The RTL of the base is frozen. The metal revision and the double-hit revision
are patches in eco/ that make applies to copies of the RTL, model and
testbench; the metal revision's gates are a list in eco/ that the flow's ECO
stages map onto the spares of the routed base.

## Hand-off views

`make views` writes the views of the base into build/layout/views, `make
metal-views` those of the metal revision into build/metal/layout/views, and
`make drop-layout` those of the double-hit revision into
build/drop/layout/views, each with its read-back. *Integration notes* in doc/
say what each was made from and how to use it, where the spare cells are, and
how a metal-only change is made and checked.

| View | File |
|---|---|
| GDS | `tdc_top.gds` |
| abstract | `tdc_top.lef` |
| timing models | `tdc_top_ss_100C_1v60.lib`, `tdc_top_tt_025C_1v80.lib`, `tdc_top_ff_n40C_1v95.lib` |
| netlist | `tdc_top.v` |
| parasitics | `tdc_top_ss_100C_1v60.spef`, `tdc_top_tt_025C_1v80.spef`, `tdc_top_ff_n40C_1v95.spef` |
| constraints | `tdc_top_func.sdc`, `tdc_top_shift.sdc` |

## Use

    make ci             # what CI runs: benches, flow to the routed layouts, checks
    make synth          # synthesis
    make grt            # floorplan, placement, trial global route
    make gds            # clock tree, routing, fill, final views and GDS
    make check          # floorplan, scan and spare check
    make clock_report   # clock insertion, skew and slew at every corner
    make eq             # equivalence of the routed netlist with the RTL
    make views          # hand-off views; make views-check reads them back
    make spare-report   # free spare gates within reach of each unit
    make metal-layout   # the metal revision on the routed base
    make metal-compare  # what the metal-only change moved
    make metal-eq       # its equivalence with the patched RTL
    make drop-layout    # the double-hit revision in the base outline
    make signoff        # all three builds: sign-off command and own checks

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
| eco/ | the metal and double-hit revisions: patches, the metal change's gates, make rules |
| constraints/ | SDC for func and shift |
| flow/, scripts/ | layout stages, the metal-only change's stages, views and own layout checks |
| tests/ | own checks: scan shift, four-state run, latency; bad inputs in tests/cases/ and tests/faults/ |
| tools/ | make include and scripts that name the tools |
| signoff/ | sign-off configurations of the three builds, their planted faults, locked limits, pending list |
| runs/ | table of runs and run records |
