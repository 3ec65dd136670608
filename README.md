# Loquat-TDC back end (`tdc_top`)

`tdc_top` is the digital back end of the 16-channel time-to-digital converter
of the detector readout chip. It encodes each channel's 128-tap thermometer
snapshot, calibrates the fine time by code density, writes 32-bit hit words
into four group FIFOs and drains them onto a 64-bit valid/ready link, with
AXI4-Lite for configuration and status. It is one flat level in sky130hd at
100 MHz, with twelve 512x32 SRAM macros. Five builds are delivered in one
outline with identical pins: the base, its metal revision, which adds
`STATUS[1]` by a change of metal layers alone, the dead-time revision
(`tdc_top_deadtime`), which adds a programmable dead time per channel to
the metal revision by a change of all layers on its routed layout, the
double-hit revision, which gives two hit words for a snapshot with two
edges, and the 125 MHz grade of the base (`tdc_top_fast`). Two derivatives
have smaller outlines of their own with the same pins in the same order:
the paired-lane derivative (`tdc_top_pair`) has eight encoder lanes, each
shared by a mirrored channel pair, for detectors whose channels stay under
half the base's peak rate, and the shallow-FIFO derivative
(`tdc_top_fifo64`) keeps each group's FIFO in the kit's 1 KB macro, 64
words a channel, for detectors whose bursts fit that depth.

![Routed tdc_top](doc/layout.png)

The picture shows the routed base of release 1.8 (commit b166851): the
twelve macros in four group columns, the encoder band along the north edge
under the front-end pins, and the logic in the gaps and channels between the
macros.

![Routed tdc_top_pair](doc/layout_pair.png)

The second picture shows the routed paired-lane derivative of release 1.4
(commit 92611e4), 30 um narrower and 41 um lower than the base, with the
base's four columns and a lower band for its eight lanes.

![Routed tdc_top_fifo64](doc/layout_fifo64.png)

The third shows the routed shallow-FIFO derivative of release 1.6 (commit
ca1ff49), 140 um narrower and 147 um lower than the base: each 1 KB FIFO
stands flush east at the top of its column, and the pocket west of it, under
the band, holds the lanes' later stages and the group's hit-word and drain
logic.

## Releases

| Release | Figures from | Content |
|---|---|---|
| 1.0 | commit 4be92e5 (recorded at ba85af5) | base and double-hit revision |
| 1.1 | commit bc6bae1 | spare cells in both revisions; metal revision of the base with `STATUS[1]` (`ALL_CALIBRATED`) and `ID` 0x5444_4311; the double-hit revision with the same bit and `ID` 0x5444_4312 |
| 1.2 | commit 0f24ed5 | power recovery: each macro port clocked only when selected, in all three builds; the metal revision made again on the new base; limits split by level, with a power goal for each, and the testbench locked |
| 1.3 | commit 4a2092c | the 125 MHz grade `tdc_top_fast` of the base in the base outline, its own level and limits; the gating check on every build; the three builds of 1.2 unchanged |
| 1.4 | commit 92611e4 | the paired-lane derivative `tdc_top_pair` in its own outline, its own level and limits; the engine checks at the ports and the power and drop at the full hit rate; the four builds of 1.3 unchanged |
| 1.5 | commit 7cde8d8 | the dead-time revision `tdc_top_deadtime` (`DEAD_TIME`, `DEAD_COUNT`, `ID` 0x5444_4314) as a change of all layers on the metal revision's routed layout, its own level and limits; testbench checks that catch the calibration engine's surviving mutants; the derivative's die-area goal at 4.43 mm2; the five builds of 1.4 unchanged |
| 1.6 | commit ca1ff49 | the shallow-FIFO derivative `tdc_top_fifo64` (1 KB FIFO macros, 64 words a channel, `ID` 0x5444_4315) in its own outline, its own level and limits; the dead-time revision's leaf of the table write gate mended and the base's saturate and reset_transfer runs on it; die-area goals of 4.57 mm2 (base outline) and 4.41 mm2 (paired-lane derivative); the five other builds of 1.5 unchanged |
| 1.7 | commit ca1ff49 (release 1.6's run; documents at ffd1364) | the interface specification states six rules seen at the ports that it had left open: when an input buffer is full, that a word read by the drain no longer counts toward the FIFO's depth, the first channel served after a core reset, which lookups use the table's read port, the edge at which a register write acts, and the engine's last histogram cycle; documents only, no build changed |
| 1.8 | commit b166851 | the resets and register handshake where `clk_axi` and `clk_core` meet, mended in every build: the register file takes no request that the slave held across a core reset, the request fields keep their values under `rst_axi_n` and the request leaves with the handshake, and the link's outputs change only at `clk_core` edges; a directed bench of these resets on every build in CI; the routed repair stage with slew repair in rounds in the double-hit revision, the grade and the shallow-FIFO derivative; all seven builds laid out again |
| 1.9 | commit 188b077 | the dead-time revision's new flops on leaf buffers of their own in compact clusters, driven by trunks beside the drivers of free leaves, which meets the clock-pin slew; the model's lost-flag check owes a flag only where a later word of the channel follows, as the interface specification says, so the paired-lane derivative's bench, netlist runs, coverage and mutants run in full again; the reason of the link's reset crossing and the reset table's words on the link's last beat; all seven builds signed off from one commit |

Each release builds from its own commit. Release 1.2 changes the RTL of the
base (a clock gate for each macro port in the SRAM wrapper) and the flow,
so its base is a new layout, and the metal revision is made again on it by
the same scripted stage. Release 1.3 adds the grade and leaves the three
builds of release 1.2 as they were: their routed DEFs equal those of the
release run of 1.2 byte for byte. Release 1.4 adds the derivative and leaves
the four builds of release 1.3 as they were, with the same routed DEFs. Release 1.5 adds the dead-time revision, made by a
scripted stage on the metal revision's layout as make rebuilds it, and
leaves the five builds of release 1.4 with their routed DEFs; its testbench
changes touch no layout. Release 1.6 adds the shallow-FIFO derivative and
changes the dead-time revision's scripted stage so that no counter's new
leaf hangs on a clock net into a gate or macro; the flow, constraints and
checks now take a build's macros by name, which leaves the other five
builds' routed DEFs as they were in release 1.5. Release 1.7 changes the
interface specification alone, so its figures are those of release 1.6's
run. A `make signoff` on a clean checkout of ffd1364 was cut off after
about three hours, when its shell was restarted: by then it had rebuilt
the routed DEFs of the base and the metal, dead-time and double-hit
revisions of release 1.6 byte for byte and ended the first three
sign-offs as in release 1.6, and the other three builds had not run
(*Release 1.7* in runs/). Release 1.8 changes the RTL that every build
shares, so all seven are new layouts by the flow of that release, whose
fixes are given in *Register handshake and core reset* in runs/. Release
1.9 changes the dead-time revision's scripted stage, so that build is a
new layout on the metal revision's, and the model, which every build's
bench runs; the routed repair of the double-hit revision, the grade and the
shallow-FIFO derivative judges slews 10% under the limit since commit
f1e7740, after release 1.8's run, which changed the routed DEFs of the
double-hit revision and the shallow-FIFO derivative. The routed DEFs of the
metal revision, which is made on the base's, the grade and the paired-lane
derivative equal those of release 1.8's run. Release 1.8's leaf stage of the dead-time
revision runs at its commit 7b6ceed.

## Targets and results

The figures of this section belong to release 1.9. `make signoff` on a
clean checkout of commit 188b077, with the locked limits beside it, built
the seven layouts, ran the sign-off command and the project's own checks on
each, and built and read back the hand-off views (*Release 1.9* in runs/).
No build is signed off: all seven ended SIGNOFF OPEN, with the die area the
only open goal (30 checks passed in the base, 31 in each of the others).
The base's first sign-off in that run failed its fault check, which could
not copy the project for lack of disk space; the same sign-off command,
run again in the same checkout after space was freed, ended SIGNOFF OPEN
with every fault caught. The die areas are 5.219 mm2 against at most
4.57 mm2 in the five builds of the base outline, 5.041 mm2 against at most
4.41 mm2 in the paired-lane derivative and 4.542 mm2 against at most
4.19 mm2 in the shallow-FIFO derivative, because no floorplan in the
outline of the 52% rule routed (*Floorplan redesign*, *Paired-lane
derivative* and *Shallow-FIFO derivative* in runs/).

| Target | Required | Base | Metal revision | Dead-time revision | Double-hit revision | 125 MHz grade | Paired-lane derivative | Shallow-FIFO derivative | Source |
|---|---|---|---|---|---|---|---|---|---|
| power on the workload, tt_025C_1v80 | at most 140, 140, 140, 150, 160, 140 and 140 mW | 129.3 mW | 129.3 mW | 133.7 mW | 135.8 mW | 148.0 mW | 125.9 mW | 131.9 mW | sign-off |
| power at the full hit rate, every channel calibrated, tt_025C_1v80 | no limit | 212.4 mW | | | | | 205.1 mW | 212.4 mW | full-rate run |
| core clock and AXI4-Lite clock, setup at ss_100C_1v60, func mode | core 100 MHz (125 MHz for the grade), AXI4-Lite 50 MHz | +0.883 ns | +0.891 ns | +0.319 ns | +0.548 ns | +0.387 ns at 8.0 ns | +1.058 ns | +0.577 ns | sign-off |
| scan shift, setup at ss_100C_1v60, shift mode | 25 MHz | +2.763 ns | +2.744 ns | +2.193 ns | +2.435 ns | +4.384 ns | +2.799 ns | +2.177 ns | sign-off |
| hold, every corner and mode | 0 ns, with 50 ps of uncertainty | +0.116 ns | +0.116 ns | +0.116 ns | +0.033 ns | +0.126 ns | +0.136 ns | +0.095 ns | sign-off |
| clock-pin slew at tt_025C_1v80 | 150 ps | 133 ps | 133 ps | 134 ps | 137 ps | 137 ps | 130 ps | 128 ps | sign-off |
| clock pins of registers, gates and macros at tt_025C_1v80 | 150 ps | 143 ps | 143 ps | 150 ps | 137 ps | 137 ps | 130 ps | 128 ps | own clock report |
| port registers round the mean arrival, ss_100C_1v60 | 0.5 ns | 0.346 ns | 0.344 ns | 0.484 ns | 0.237 ns | 0.143 ns | 0.175 ns | 0.151 ns | sign-off |
| clk_core insertion window | 4.1 to 5.0 ns ss, 2.3 to 2.8 tt, 1.5 to 1.8 ff | 4.45, 2.49, 1.65 ns | 4.47, 2.50, 1.65 ns | 4.54, 2.54, 1.68 ns | 4.73, 2.64, 1.75 ns | 4.52, 2.52, 1.66 ns | 4.61, 2.57, 1.69 ns | 4.70, 2.65, 1.76 ns | sign-off (mean of the port registers' arrivals) |
| static IR drop at the feed points, workload | 3% per rail, 5 mW per macro | 0.39% | 0.39% | 0.40% | 0.40% | 0.48% | 0.46% | 0.57% | sign-off (worst rail) |
| static IR drop at the full hit rate | 3% per rail | 0.98% VDD, 0.91% VSS | | | | | 1.17%, 0.99% | 1.11%, 0.99% | full-rate run |
| signals on met1 to met4, grid on met4 and met5 | no signal above met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | sign-off (routing, grid) |
| router violations, DRC with metal density, LVS, antennas | clean | 0, 0, clean, clean | 0, 0, clean, clean | 0, 0, clean, clean | 0, 0, clean, clean | 0, 0, clean, clean | 0, 0, clean, clean | 0, 0, clean, clean | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | met | met | met | met | met | met | met | sign-off (electrical) |
| die area | at most 4.57 mm2, 4.41 mm2 for the paired-lane and 4.19 mm2 for the shallow-FIFO derivative | 5.219 mm2 (missed) | 5.219 mm2 (missed) | 5.219 mm2 (missed) | 5.219 mm2 (missed) | 5.219 mm2 (missed) | 5.041 mm2 (missed) | 4.542 mm2 (missed) | sign-off (goals) |
| utilization of the placed design, spares included | 52%, 56% after the drop | 34.0% (missed) | the base's | 34.0% (missed) | 37.0% (missed) | 34.1% (missed) | 32.2% (missed) | 40.9% (missed) | floorplan check |
| outline | about 2:1, long side north | core 3,177.7 x 1,610.2 um (1.97) | the base's, frozen | the base's, frozen | the base's, frozen | the base's, frozen | core 3,147.8 x 1,569.4 um (2.01) | core 3,037.8 x 1,463.4 um (2.08) | floorplan check, sign-off (frozen) |
| latency, snapshot pin to FIFO write | at most 12 cycles | 9 | 9 | 9 | 9 and 10 (both words) | 9 | 9 | 9 | latency checks on the RTL and the routed netlist |
| readout words per cycle | at least 1.98 (the readout drains two) | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | sign-off (bench figure) |
| group words per cycle | at least 0.99 (one hit per clock) | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | sign-off (bench figure) |
| line and branch coverage | 90% each | 99.7%, 99.4% | 99.7%, 99.4% | 99.5%, 98.8% | 99.7%, 99.4% | 99.7%, 99.4% | 99.2%, 98.5% | 99.2%, 98.5% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off |
| size | about 80,000 cells (planned), 70,000 for the paired-lane derivative | 40,425 cells | 40,304 cells | 42,362 cells | 45,437 cells | 40,885 cells | 35,405 cells | 40,090 cells | synthesis |
| change on the start layout | metal revision: no cell added, removed or moved; dead-time revision: no start cell removed, resized or moved |  | 0 added, 0 removed, 0 moved; 265 nets rerouted | 2,399 added, 0 removed, 0 moved; 5,686 nets rerouted |  |  |  |  | sign-off (frozen, goals) |

Every own check of `make signoff` passed on each build: clock reports,
scan chains, four-state runs, latency, gating, the engine checks,
equivalence of every routed netlist with its RTL, the floorplan checks
(with the listed utilization and the shallow-FIFO derivative's listed
aspect), the view read-backs, the directed bench of the resets where the
clocks meet on all seven builds, the paired-lane testbench and the power
and drop at the full hit rate. The base's mutant count is that of its
second sign-off: 28 of 30 with one survivor proved equivalent, where the
first, under the same checkout, proved two and caught 29.

Figures that rest on the SRAM's timing or power are estimates, since its
Liberty is typical only: setup, hold, insertion, power and IR drop. The
power goals hold on the average over the testbench's workload run, in which
no channel calibrates, so the table's ports stay closed. The full-rate run
hits every channel in every cycle with every channel calibrated (*Full hit
rate* in the integration notes); the derivative's lanes then meet a
collision in every cycle and take one hit of each.

### Power before and after

| Part of the power, mW at tt_025C_1v80 | Base 1.1 | Base 1.2 | Double-hit 1.1 | Double-hit 1.2 | 125 MHz grade 1.3 | Paired-lane 1.4 |
|---|---|---|---|---|---|---|
| macros, fixed 5 mW each (limits) | 60.0 | 60.0 | 60.0 | 60.0 | 60.0 | 60.0 |
| macros, Liberty (clock energy of 24 ports) | 66.9 | 10.3 | 67.0 | 10.7 | 12.6 | 10.0 |
| clock network | 20.0 | 20.7 | 24.4 | 21.5 | 25.9 | 20.2 |
| registers | 27.7 | 27.5 | 29.1 | 29.1 | 34.3 | 25.8 |
| logic and buffers | 16.5 | 12.8 | 21.3 | 14.8 | 14.9 | 10.3 |
| total | 191.1 | 131.4 | 201.8 | 136.0 | 147.8 | 126.2 |

The rows are the sign-off power run's own groups (macro, clock, sequential,
combinational); *Power* in the plan breaks release 1.1 down by unit and
kind, and *Power recovery* in runs/ gives each step with its power, setup,
hold and hold-buffer count. The grade's parts follow its clock: 1.25 times
the base's would give 12.9, 25.9, 34.4 and 16.0 mW. Its power goal of
160 mW keeps the base's energy per cycle (*Speed grade* in the plan). The
derivative saves 5.2 mW against the base, mostly in the registers of its
eight lanes and their share of the tree, against the plan's 3.4 mW and a
share of 20 mW. The dead-time revision takes 133.7 mW (macros 69.8, clock
22.7, registers 29.4, logic 11.9), 4.4 mW over the metal revision against
the plan's estimate of 2 to 3 mW: 1.9 mW more in the registers and 3.1 mW
more in the clock network, which now drives 424 more registers through 102
more leaf buffers and 21 trunks. The shallow-FIFO derivative takes 131.9 mW
(macros 69.0, clock 20.6, registers 27.5, logic 14.8), 2.6 mW over the
base, where the plan expected a little under it (*Shallow-FIFO derivative*
in runs/).

## State

Closed: the specification (*Interface of tdc_top* in doc/, with the metal,
dead-time and double-hit revisions, the 125 MHz grade and the paired-lane
and shallow-FIFO derivatives in sections of their own), the reference model and testbench of all builds
(locked from release 1.2, with patches on copies for the revisions and the
derivative), the RTL with 16 encoder lanes, or 8 shared by channel pairs in
the derivative, and a clock gate for each macro port,
constraints for func and shift, the floorplan from its channel budget, the
designed clock tree with its insertion target, spare cells, the flow to a
routed layout and GDS with no router violation, the metal-only change on the
routed base, the dead-time revision's change of all layers on the metal
revision's routed layout with every start cell in its place, the 125 MHz grade with its setup met at 8.0 ns, equivalence of
each routed netlist with its RTL, crossings, scan chains, four-state,
latency, gating and engine checks, IR drop on the workload and at the full
hit rate, the power goals and the clock limits of all seven builds, the
testbench's runs, coverage and mutants on every build, the hand-off views of
all seven builds, and the own checks' bad inputs planted by the sign-off
command.

Open, as listed in tb/pending:

- The die is 5.219 mm2 against the goal of at most 4.57 mm2 (4.6 mm2 until
  release 1.5), in the five
  builds of the base outline. Three floorplans in the 4.57 mm2 outline of
  the 52% rule left 11% to 19% of the die over capacity at global route,
  because the macros take 76% of that core and block met1 to met4. The
  outline is the smallest that the channel budget shows to route.
- The derivative's die is 5.041 mm2 against at most 4.41 mm2 (4.43 mm2 in
  release 1.5, 4.41 mm2 until release 1.4), the 52% rule with the flow's
  edge margins of 22 sites and four rows. In its 52%
  outline two rows of six turned macros, the same rows abutting and the
  base's columns squeezed left 24% to 32% of the die over capacity, and the
  turned rows sized by their own budget grew to 5.29 mm2 with 3,836
  congested edges. The base's columns with the band and gaps cut for eight
  lanes route (*Paired-lane derivative* in runs/). Its standard cells came
  out at 0.464 mm2 against the plan's 0.452 mm2 (2.7% more), on which the
  goal of 4.41 mm2 now rests.
- The shallow-FIFO derivative's die is 4.542 mm2 against at most 4.19 mm2.
  The base's columns squeezed into its 52% outline left 14% of the die over
  capacity at the trial global route. From the base's gaps and channels,
  each step down was carried through detailed routing: gaps of 110, 95 and
  80 um and row channels of 50 um are the smallest that routed clean, and
  the band is 85 um because at 70 um the router took input nets round it at
  up to 3.1 ns of slew (*Shallow-FIFO derivative* in runs/). Its core is
  2.08 to 1 (listed with the own floorplan check's 1.95 to 2.05).
- For the same reason utilization is 33.9% (placed, spares included)
  against 52% in the base and the dead-time revision, 34.1% in the grade, 32.5% in the paired-lane derivative, 40.9% in the shallow-FIFO derivative and
  37.0% against 56% in the double-hit revision.
- The trial global route of the base reports 1,070 congested gcell edges
  with ideal clocks in release 1.8 (1,412 in releases 1.2 to 1.7, when it
  also read -0.041 ns of setup, which is +0.471 ns now). Detailed routing
  absorbs the congestion, and CI's trial-route gate passes on this row only.
  The rise from 646 edges in release 1.1 is a draw of global placement that
  stopped its routability loop early, not the macro port gates (*Speed
  grade* in runs/).

Weaknesses that no limit fails:

- The power goals rest on a workload that calibrates no channel, so the
  table's ports, which a calibrating channel reads for every hit, never
  open in it, and the histogram and FIFO ports open for 20% to 28% of the
  cycles. At the full hit rate with every channel calibrated the base
  measured 214.1 mW and the derivative 206.4 mW, about 83 mW over the base's
  workload figure against the earlier estimate of 37 mW for the macro ports
  alone, with 0.96% and 1.11% of drop on VDD (*Full hit rate* in the
  integration notes). That run is an own check, not the sign-off's power
  run: its activity comes from a window of a four-state run of the routed
  netlist, and the grade and the revisions were not run at the full rate.
- 5,015 of the base's 12,439 registers still run on the free clock and take
  24.2 of its 27.5 mW of register power. Gating the merger's entries saved
  6.8 mW in a trial but brought the double-hit revision's setup to
  +0.009 ns, and was left out (*Power recovery* in runs/).
- The lane input registers are clocked at the mean arrival, so hold buffers
  remain: 2,103 in the base, the largest share of them (812) on the lane
  input registers behind the `fe_*` inputs, 2,669 in the double-hit
  revision, 1,352 in the grade and 1,328 in the derivative.
- The SRAMs' address and mask pins are held to 0.15 ns by the flow's run-time
  copy of the macro's Liberty and by the flow gate, since an SDC read by
  OpenSTA cannot put a slew limit on single pins. Sign-off holds them only to
  the SDC's 1.5 ns.
- Two mutants survive in each build: the answer data of a register write
  and a bit of `SKIP_COUNT` that is forced only where it is already 1. Both
  are equivalent at the pins by reasoning, not by proof (*Mutants* in tb/).
  The shallow-FIFO derivative has a third: bit 5 of the shift amount of
  the drain's read-address select inverted, which takes the select beyond
  the pointers. The same change in the RTL fails all twelve bench runs in
  the four-state simulator, so the sign-off's netlist mutant must read the
  same address in its run; why was not found (*Shallow-FIFO derivative* in
  runs/).
  A mutant of a macro gate's enable alone would change power and not
  function; none was drawn. No drawn mutant fell in the `ALL_CALIBRATED`
  logic; six hand-made changes of it were each caught (*Metal revision* in
  tb/). The calibration engine's mutants that survived in release 1.4 (the
  grade's wait count bit 1 stuck at 1, and in the derivative the same bit
  and the engine's held flag of a table write inverted) are caught by the
  testbench since release 1.5, by two checks in `+test=calibrate`
  (*Calibration engine* in tests/); the own engine checks stay. The
  dead-time revision's first draw left the clear of `DEAD_COUNT` taken by
  writes to the other counters (`index == 6` stuck at 1) a survivor; its
  bench now clears each channel's other counters and expects `DEAD_COUNT`
  unchanged, which fails on that mutant.
- The dead-time revision's new flops hang on leaf buffers of their own,
  and not on the existing leaves as the plan had it, since four more loads
  a leaf put 1,289 clock pins over 150 ps (*Dead-time revision* in runs/).
  The lanes' window flops hang on copies of the leaf of the lane's captured
  flag; the counters, in clusters of at most 12 flops within 80 um, each
  hang on a buffer among their flops, driven by a trunk beside the driver
  of the nearest free leaf, so that they pass as many stages as that
  leaf's flops. No existing leaf gained loads. The change kept every
  cone's cells and added one gate at a clock gate's enable or a register's
  data pin, so no cell was removed, and the groups' read multiplexers were
  not rebuilt: the addressed count joins the answer register.
- Routing the change moved the wires of 3,349 of the metal revision's
  55,240 nets: the router makes room round the new wiring and moves its
  neighbours. Blockages 3 um wide along the lower-layer wires of every
  clock net into a clock gate or macro keep the new cells clear of them,
  so all 120 such nets keep their wires. The own clock report's worst
  clock pin reads 150 ps at tt_025C_1v80, at the limit, at group 0's
  histogram read gate, whose net reads 143 ps in the metal revision with
  the same loads; the counters' trunks carry up to 0.32 ns of slew in the
  tree at tt (*Dead-time revision* in runs/).
- The dead-time revision meets its clock limits with little to spare: its
  counters' flops stand 0.484 ns from the port registers' mean arrival at
  ss_100C_1v60 against 0.5 ns, since their trunks add wire to the leaves'
  stages, and the own clock report reads 150 ps at group 0's histogram
  read gate (sign-off's clocks check reads at most 134 ps at register
  pins).
- The dead-time revision's bench holds twelve runs, so the base's
  `saturate` and two `reset_transfer` runs are not in its list; since
  release 1.6 `make deadtime-extra-bench` runs them on its RTL in CI and on
  the RTL and both netlists in `make signoff`. A write of `DEAD_TIME` lands
  at an edge that the bench narrows to one to five candidates, and an
  ignored strobe at the edge of a clear is checked by bounds only, as the
  base's counters are.
- The shallow-FIFO derivative's outline is the smallest arrangement of the
  base's columns whose detailed routes came out clean with no slew or
  capacitance miss; its trial route still reads 6,700 congested gcell edges,
  and the channel budget reads its gaps, row channels and band over
  capacity at the 90th percentile, so the outline rests on the router and
  not on the budget (*Shallow-FIFO derivative* in runs/). Its core is 2.08
  to 1, outside the own floorplan check's 1.95 to 2.05 (listed), since the
  north pins set its width.
- The engine check at the ports stalls the link for 4 cycles in every 32 on
  the shallow-FIFO derivative, against 8 on the other builds, since its
  64-word FIFOs lose words under the base's stalls; the derivative's own
  testbench runs fill its FIFOs on purpose. Its hold margin at sign-off is
  +0.095 ns, and its FIFO macro, like the 2 KB one, has a typical Liberty
  only.
- The derivative is restricted to channel pairs whose hits are uncorrelated
  within a clock period. A partner firing 3 ns after its channel moves a
  calibrated center by up to 1.63 ns (the 7 ns bin to 5.36 ns, `make
  pair-d5`), and nothing in the block detects such a pair.
- The sign-off command takes twelve bench runs, so the derivative's list
  holds nine of the base's runs and three of its own, and the base's
  `reset_transfer` and `reset_assert` runs on the derivative run only in
  `make pair-bench`, on its RTL. The derivative's model follows each group's
  input buffers and round robin cycle by cycle, close to the RTL's
  structure, and its losses at a full FIFO are checked through counts,
  flags and the histogram only.
- The derivative's south pins stand at the base's places moved to its own
  middle by whole tracks, since the base's stripe rule on the narrower edge
  reordered 15 of them; its scan pins are therefore up to 15 um off the
  middle of their chains' stripes.
- The clock tree reaches the plan's insertion window only through the clock
  buffers that the flow adds after the root buffer, and the builder's depth
  follows the placement: the double-hit revision's tree came out 0.5 ns
  deeper than the base's in release 1.1 and 0.05 ns deeper in release 1.2,
  with no setting changed for it (*Power recovery* in runs/).
- Clock gates whose clock pin the placement estimate gives a slow slew get a
  buffer beside them after the tree is built (12 in the base, 39 in the
  double-hit revision), so their branches come later than the builder
  balanced them. The grade places a feed buffer beside every gate and the
  macro pin buffers before the tree, which the builder then balances; the
  released builds keep their trees.
- The grade meets setup by 0.387 ns at ss_100C_1v60 after the routed
  repair stage, which an earlier draw needed to close (*Speed grade* in
  runs/); its trial route read -0.145 ns with ideal clocks in release 1.3. The gating check runs on the RTL of
  each build, not on its netlists, whose equivalence with the RTL is proved.
- A used spare flop is a plain flop and leaves an unscanned register. Spare
  reach is uneven: 90% of the cells of groups 0 and 3 lie within 455 and
  356 um of a spare gate in the base of release 1.2, against 103 um at the
  register file, whose kits the metal revision draws on (`make
  spare-report`).
- The read-back of the timing models checks that every path of a small top
  is timed, not its slack, which is negative at the block's own budgets
  there (-2.46 ns setup at ss) since the top's clock is ideal.
- A register access takes one `clk_axi` period more since release 1.8,
  because the request leaves at the edge that completes the handshake.
  The directed bench of the resets where the clocks meet writes only 0 in
  its replay test, reaches neither the group registers nor the memory
  window, and pulses `rst_axi_n` at its minimum length only (*Own checks of
  tdc_top* in tests/).
- The shallow-FIFO derivative leaves two `wmask0` pins of group 0's table
  macro at 0.22 and 0.18 ns against the 0.15 ns of the flow's run-time copy
  of the macro's Liberty, which two rounds of the routed repair did not
  meet; sign-off holds them to the SDC's 1.5 ns.
- The routing of a metal-only change sees the held nets as fixed boxes, and
  reports markers among those boxes that the real wires do not have. Only
  markers on the changed nets are judged there; the spliced layout is judged
  by the router's own check and by sign-off.

The RTL of the base is frozen apart from the macro clock gates of release
1.2, whose reason is the power breakdown in the plan, and the mend of the
resets and register handshake of release 1.8. The metal revision,
the double-hit revision, the 125 MHz grade and the paired-lane derivative
are patches in eco/ that make applies to copies of the RTL (and of the
model and testbench for the revisions and the derivative); the metal
revision's gates are a list in eco/ that the flow's
ECO stages map onto the spares of the routed base. The grade's one patch
lets the merger's skid word load whenever the skid register is empty, so
that `ro_ready` reaches 68 registers in place of 135 (*Speed grade* in the
plan). The derivative's patch sets `ENCODER_LANES` to 8, which the RTL's
lanes already carried, and `ID` to 0x5444_4313, on top of the metal
revision's patch; no other RTL change was needed. The shallow-FIFO
derivative's patch adds the 1 KB macro's wrapper `tdc_sram_256x32`, makes
the FIFO pointers 7 bits with a hit lost at a count of 64, and sets `ID` to
0x5444_4315, on top of the metal revision's patch.

## Hand-off views

`make views` writes the views of the base into build/layout/views, `make
metal-views` those of the metal revision into build/metal/layout/views,
`make drop-layout` those of the double-hit revision into
build/drop/layout/views, `make fast-layout` those of the 125 MHz grade
into build/fast/layout/views, `make pair-layout` those of the paired-lane
derivative into build/pair/layout/views, `make deadtime-views` those of the
dead-time revision into build/deadtime/layout/views and `make fifo64-layout`
those of the shallow-FIFO derivative into build/fifo64/layout/views, each
with its read-back. *Integration notes* in doc/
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
    make power-report   # a sign-off power run by unit and kind, port duty, free-clocked registers
    make metal-layout   # the metal revision on the routed base
    make metal-compare  # what the metal-only change moved
    make metal-eq       # its equivalence with the patched RTL
    make drop-layout    # the double-hit revision in the base outline
    make fast-layout    # the 125 MHz grade in the base outline, with its views
    make fast-eq        # its equivalence with the grade's RTL
    make grade-timing   # a routed layout against the grade's constraints, failing paths by cause
    make gate-check     # macro port clock edges against their selects on the workload run
    make engine-check   # the calibration engine alone: slot wait and table write against lookups
    make engine-ports-check  # the engine's wait as seen at the ports of tdc_top
    make reset-bench-all     # resets and register handshake where the clocks meet, every build
    make full-rate-power     # power and static drop of a routed layout at the full hit rate
    make pair-layout    # the paired-lane derivative in its own outline, with its views
    make pair-grt PAIR_GRADE=pair_rows  # a trial arrangement of flow/settings_pair_rows.tcl to the trial route
    make pair-bench     # the derivative's testbench; make pair-d5 runs the correlated pair
    make pair-eq        # its equivalence with the derivative's RTL
    make deadtime-layout  # the dead-time revision on the metal revision's layout
    make deadtime-extra-bench  # the base's runs that the revision's list leaves out
    make fifo64-layout  # the shallow-FIFO derivative in its own outline, with its views
    make fifo64-grt FIFO64_GRADE=fifo64_rule  # a trial arrangement of flow/settings_fifo64_rule.tcl to the trial route
    make fifo64-bench   # its testbench; make fifo64-extra-bench runs the base's left-out runs
    make fifo64-eq      # its equivalence with the derivative's RTL
    make fifo64-checks  # scan, latency, four-state and engine checks on the derivative
    make signoff        # all seven builds: sign-off command and own checks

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
| model/, tb/ | reference model and testbench (locked), the list of open items (tb/pending) |
| eco/ | the metal, dead-time and double-hit revisions, the 125 MHz grade and the two derivatives: patches, the metal change's gates, make rules |
| constraints/ | SDC for func and shift, and the grade's func SDC |
| flow/, scripts/ | layout stages, the metal-only change's stages, views and own layout checks |
| tests/ | own checks: scan shift, four-state run, latency, macro port clocks, calibration engine, resets where the clocks meet, power at the full hit rate; bad inputs in tests/cases/ and tests/faults/ |
| tools/ | make include and scripts that name the tools |
| signoff/ | sign-off configurations of the seven builds, their planted faults, locked limits by level |
| runs/ | table of runs and run records |
