# Hilda-PRSTX

Release 1.5, commit 267393a. The lane and the top are signed off: one `make signoff` from a clean checkout of that
commit, with the locked limits beside it (run `make_signoff_1_5`), gave SIGNOFF PASS for the lane (`prstx_lane`),
for release 1.4's top (`prstx`) and for the top of release 1.5 (`prstx_eco`), and every own check of the project and
its bad inputs passed. The release runs of the sign-off command on the lane and on the top of release 1.5
(`release_1_5_lane`, `release_1_5_eco`) are recorded in `runs/release_1_5.rst`. Release 1.5 changes the top's
control logic in the metal layers alone, on 13 of the spare cells of release 1.4's top, and keeps its base layers,
cells, places, pins and clock tree: a run whose length is 0 at its start edge is dropped, a sync before the block is
aligned is never a fault, and the APB reset's configuration push disarms an armed commit (Release notes). The lane is
release 1.4's. Every figure below is from `make_signoff_1_5`, and a figure of the top is that of release 1.5's top.

Hilda-PRSTX is a four-carrier phase-coherent PRS transmit upconverter for the front-end ASIC of a gNB radio unit,
built in ASAP7 at 1.0625 GHz. Each of four hardened lane partitions (`prstx_lane`) delays one carrier by a
fraction of a sample, interpolates it by four and rotates it to its carrier frequency. The top (`prstx`) buffers
the carriers in eight SRAMs, sums the lanes into one 1.0625 GS/s stream for the DAC transport block, and closes a
phase and delay loop for each carrier through the observation receiver, with two more SRAMs for its captures.

![The routed top: ten SRAMs in two west columns, the four lanes in a column, the combiner in the east strip](doc/figures/prstx_eco_small.png)

The picture is the routed top of release 1.5, drawn by `make eco-figure` from the final database of a build whose
DEF and GDS equal those of run `make_signoff_1_5` (commit 267393a) byte for byte. The change's 33 nets are too
short to show at this scale. Larger pictures of both levels, placed and routed, are in `doc/figures/`; those of the
lane and `prstx_routed.png` show release 1.4.

## Runs

| Run | Commit | Content |
|---|---|---|
| `make_signoff_1_5` | 267393a | release 1.5: `make signoff` from a clean clone with the locked limits beside it, 113 minutes: release 1.4's lane and top rebuilt and held to their checksums, the ECO on the routed top, SIGNOFF PASS for `prstx_lane`, `prstx` and `prstx_eco` with `lock` passed, every own check and its bad inputs PASS |
| `release_1_5_lane`, `release_1_5_eco` | 267393a | the sign-off command with its release bars on the lane and the ECO top of `make_signoff_1_5` |
| `eco_1_5_first` | working tree on 74fa6eb | the first mapping of the change onto the spares: SIGNOFF PASS of `prstx_eco` without `--record`, 33 nets, 46 ps of setup lost on the carrier buffers' `tready` (`runs/eco_1_5.rst`) |
| `make_signoff_1_4` | 7a60056 | release 1.4: `make signoff` from a clean clone with the locked limits beside it, 106 minutes: both levels from the source to GDS with spares and decap fill, each SIGNOFF PASS with `lock` passed, every own check and its bad inputs PASS |
| `release_1_4_lane`, `release_1_4_top` | 7a60056 | the sign-off command with its release bars on the layouts of `make_signoff_1_4` |
| `spares_first`, `sram_lift_trial`, `gap_fence_trial`, `delay_cell_trial` | working tree on 6641db7 | layout trials of the top on the hold cells ahead of the SRAM pins (`runs/sram_hold_1_4.rst`) |
| `make_signoff_1_3` | 86b3e19 | release 1.3: `make signoff` from a clean clone with the locked limits beside it, 130 minutes: release 1.2's lane and top, then the ECO top (`prstx_eco`), each SIGNOFF PASS with `lock` passed, every own check and its bad inputs PASS |
| `release_1_3_lane`, `release_1_3_eco` | 86b3e19 | the sign-off command with its release bars on the lane and the ECO top of `make_signoff_1_3` |
| `eco_1_3_first` | c92b8f1 | the first ECO on the routed top of release 1.2: 12 cells added, 24 nets routed, no second round |
| `make_signoff_1_2` | cb0020f | release 1.2: `make signoff` from a clean clone with the locked limits beside it, 95 minutes, both levels SIGNOFF PASS with `lock` passed, every own check and its bad inputs PASS |
| `release_1_2_lane`, `release_1_2_top` | cb0020f | the sign-off command with its release bars on the layouts of `make_signoff_1_2` |
| `make_signoff_1_2_first` | 6075659 | the same from the commit before, 90 minutes, every check PASS, but flat hold at FF of +3.9 ps on one carrier input, under the 5 ps kept for the release; the ECO of cb0020f mends it |
| `make_signoff_1_1` | 2156b4d | release 1.1: `make signoff` from a clean clone, 80 minutes, both levels SIGNOFF PASS, every own check and its bad inputs PASS, the new hand-off checks and `make bench` among them; the GDS of both levels equal to release 1.0 byte for byte |
| `release_1_1_lane`, `release_1_1_top` | 2156b4d | the sign-off command with its release bars on the layouts of `make_signoff_1_1` |
| `make_signoff_rerun` | 35fc63b | `make signoff` from a clean clone, 75 minutes, after a fault of the make files that had kept the timing checks' bad inputs from running: the same GDS byte for byte and the same figures as `make_signoff_final`, both levels SIGNOFF PASS, every own check and its bad inputs PASS |
| `make_signoff_final` | eda181e | `make signoff` from a clean clone, 66 minutes: both levels from their sources to GDS, the hand-off set, the sign-off command on the lane (SIGNOFF PASS) and on the top (SIGNOFF PASS), then every own check (all PASS, but the timing checks' bad inputs did not run) |
| `release_1_0_lane`, `release_1_0_top` | 35fc63b | the sign-off command with its release bars on the layouts of `make_signoff_rerun` |
| `top_mutants_head` | a12c6ad | the mutant check alone, 26 of 30 over all modules |

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless a row says otherwise. The top's column holds the
chip (top and four lanes) where a row says so, and the top is that of release 1.5 (`prstx_eco`). Every figure is from
`make_signoff_1_5` (commit 267393a): the sign-off command's report of each level, or the own check named in the last
column, run on the ECO top. The release keeps the margins of release 1.4, which the last but one column gives where
it is tighter than the limit.

| Target | Limit, release margin | Lane | Top | Source |
|---|---|---|---|---|
| setup slack, `func` / `scan_shift` | met, +25 ps in `func` | +49.7 / +484.3 ps | +91.6 / +222.6 ps | sign-off command |
| hold slack, FF, both modes | met, +5 ps | +10.0 ps | +9.1 ps | sign-off command |
| flat setup (SS) / hold (FF) across the hierarchy, `func` and `scan_shift` | met, +5 ps of hold | | +49.7 / +8.8 and +7.3 ps | `check-flat-timing` |
| clock skew within a level, `func` / `scan_shift` | 80 ps, 60 ps | 13.1 / 30.3 ps | 23.3 / 48.3 ps | `check-clock-tree` |
| clock skew across the hierarchy, `func` / `scan_shift` | 100 ps, 80 ps | | 34.6 / 48.3 ps | `check-clock-tree` |
| skew between the five divider sets | 100 ps, 40 ps | | 4.3 ps (`clk_div4` means), 21.9 ps (divider counts) | `check-clock-tree` |
| insertion at lane flops from the top's pin, `clk_core` | 600 ps, 540 ps | | 349.6 ps | `check-clock-tree` |
| insertion at lane flops from the top's pin, divided clocks | 715 ps, 640 ps | | 366.7 ps | `check-clock-tree` |
| SLVT share of cells | at most 28% | 0% | 0% (chip 0%) | `check-slvt` |
| idle standard-cell power against full load | at most 15%, release target 12.5% | 9.3% to 9.5% (each lane) | 11.43% (chip) | `check-idle-power` |
| static IR drop per rail, level shares 0.5% and 2.5% | 3%, 2.7% for the levels added | 0.33% | 2.27% (levels added 2.60% VDD, 2.26% VSS) | sign-off command, `check-ir-sum` |
| samples per `clk_core` cycle | at least 1.0 | | 1.0000 | bench `workload` |
| update latency, register to NCOs | at most 4 cycles | | 3 | bench `updates` |
| update spread over the four lanes | 0 cycles | | 0 | bench `updates` |
| loop latency, last feedback sample to NCO | at most 26 `clk_div4` cycles | | 12 | bench `loop` |
| quantization noise below a carrier at 13 dB back-off | at least 50 dB | 78.4 dB | | model check of `make test` |
| coverage, lines / branches | 90% | 100% / 100% | 98.4% / 97.0% | sign-off command |
| mutants caught, all / control | 85% / 70% | 90% / 90% | 86.7% / 80% | sign-off command |
| synthesized cells | 48,000 / 32,000 | 21,062 | 28,785 (the patched RTL) | sign-off command |
| placed cells, taps and fill aside, spares included | top goal 34,000 | 22,987 | 33,498 | sign-off command |
| placed cells without the spares | | 22,667 | 33,018 | `cell-classes`, spare check |
| spare cells, clusters | 1% to 2% of placed cells | 320 in 16 (1.39%) | 480 in 24 (1.43%) | spare check |
| largest distance from a register or clock gate to its nearest cluster | plan 20 / 35 um | 17.6 um | 24.8 um | spare check |
| decap cells, area | | 10,379, 1,857 um2 | 23,233, 5,016 um2 | final DEF |
| utilization (starting figure 58% / 52%) | | 61.8% | 53.9% | `check-utilization` |
| die | lane 2:1, goals 5,860 / 47,350 um2 | 108.0 x 54.0 um (5,832 um2) | 190.944 x 246.240 um (47,018 um2) | sign-off command |
| DRC markers, router violations | 0 | 0, 0 | 0, 0 | sign-off command |
| nets a neighbour could flip ahead of set or reset pins, gate enables or block pins, SS and FF | none | 0 | 0 | `noise-scan`, `eco-noise-scan` |
| cells added, removed, moved, resized by the change at the top | 0 each | | 0, 0, 0, 0 | sign-off command (`frozen`) |
| nets routed again by the change | at most 40 | | 33 | sign-off command (`frozen`) |
| spare cells used by the change | | 0 | 13, at most 22.1 um from the pins they meet | `eco-route` |

The lane places at 4% under its planned 24,000 cells. The top synthesizes to 1.8 times its first estimate, mostly in
the loop and the four carrier buffers, which the plan carries as its size. Its layout adds 5,373 cells and
takes out 1,093 (`make cell-classes`), and places 480 spares, 13 of which now carry the change of release 1.5. The
die and pins of both levels are those of release 1.3, and the LEF of each level equals release 1.4's, and so
release 1.3's, byte for byte. The patched RTL synthesizes to 47 cells more than release 1.4's, which the metal-only
change does not place; the layout is release 1.4's, so the placed count stays 33,498. Slack through the SRAMs, their power and the
top's IR drop rest on the SRAMs' typical-only views, so those figures are estimates.

## Clock trees

`check-clock-tree` measured every clock from the top's `clk_core` pin on the final netlists of both levels with
their sign-off parasitics, in one flat timing session a mode and corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V
0 C, the corners of the hand-off views). In `scan_shift` every branch carries `clk_core` at 100 MHz. Each cell holds
SS / TT / FF in ps, all from run `make_signoff_1_5` on the ECO top. The change touches no clock net, and every
figure of the table equals release 1.4's. The spare flops have their clocks tied low and are left out.

| Clock, mode | Insertion at lane flops, mean | Insertion at lane flops, max | Skew within the top | Skew within each lane | Skew across the hierarchy |
|---|---|---|---|---|---|
| `clk_core`, `func` | 345.2 / 257.9 / 208.7 | 349.6 / 261.3 / 212.0 | 23.3 / 19.8 / 19.2 | 13.1 / 9.0 / 6.8 | 34.6 / 28.5 / 25.3 |
| `clk_div2`, `func` | 364.4 / 270.7 / 218.1 | 366.7 / 273.0 / 220.3 | | 2.3 / 2.4 / 2.6 | 4.4 / 4.3 / 4.4 |
| `clk_div4`, `func` | 357.5 / 266.2 / 215.2 | 361.4 / 270.1 / 219.2 | 27.8 / 24.3 / 23.5 | 5.0 / 5.0 / 5.4 | 27.8 / 24.3 / 23.5 |
| `pclk`, `func` (top flops) | 281.5 / 214.1 / 177.8 | 290.8 / 221.2 / 184.1 | 17.3 / 14.6 / 14.0 | | |
| `clk_core`, `scan_shift` | 352.4 / 262.7 / 212.5 | 366.7 / 273.0 / 220.3 | 48.3 / 37.6 / 33.0 | 30.3 / 20.6 / 15.2 | 48.3 / 37.6 / 33.0 |

The five `clk_div4` sets differ by 4.3 / 1.9 / 3.2 ps in their mean arrival, and the five divider count registers
by 21.9 / 22.0 / 21.7 ps. The check holds every corner to the specification's limits, and the slow corner binds.
Insertion at the top's own flops is 370.6 / 280.7 / 230.4 ps at most, 0.1 ps more at SS than on release 1.4's top.

The trees below are counted from every clock pin of a flop, latch or SRAM back to the top's pin, at `func` SS.
Every root of a branch is a clock gate. The other gates are the 48 that synthesis put in front of registers of the
top that share an enable and the two of the update fields. A buffer shared by two clocks counts under each, and once
in the row for all clocks, which at the top also holds the buffers that carry `clk_core` to the lanes' pins. Cells
from the pin count every buffer, gate and mux on the way.

| Level | Clock | Clock pins | Tree buffers | Root gates | Other gates | Cells from the top's pin |
|---|---|---|---|---|---|---|
| top | `clk_core` | 1,698 | 139 | 2 | 50 | 9 to 13 |
| top | `clk_div4` | 3,325 | 162 | 3 | | 10 to 11 |
| top | `pclk` | 574 | 23 | | `pclk` mux | 5 |
| top | all | 5,597 | 335 | 5 | 50 | 5 to 13 |
| each lane | `clk_core` | 1,513 | 51 | 2 | | 11 |
| each lane | `clk_div2` | 291 | 11 | 1 | | 12 |
| each lane | `clk_div4` | 1,439 | 39 | 1 | | 11 |
| each lane | all | 3,243 | 99 | 4 | | 11 to 12 |

At FF the trees are the same cells. In `scan_shift` the top counts 337 tree buffers, because more carry `clk_core`
to the `pclk` mux.

## Power

`check-idle-power` gives the standard-cell power at SS over two windows of the testbench's `workload` run on the
final netlists. Full load runs from 2,403.8 to 10,112.5 ns with all four lanes running, and the idle window from
10,676.1 to 14,195.5 ns. Figures are in mW.

| Scope | Full load | Full load, leakage | Idle | Idle, leakage | Idle against full load |
|---|---|---|---|---|---|
| top, own cells | 3.664 | 0.125 | 1.005 | 0.157 | 27.4% |
| each lane (`u_lane0` to `u_lane3`) | 6.701 to 7.207 | 0.057 to 0.061 | 0.637 to 0.670 | 0.097 to 0.098 | 9.3% to 9.5% |
| chip, top and four lanes | 31.641 | 0.362 | 3.617 | 0.546 | 11.43% (limit 15%, release target 12.5%) |

The ten SRAMs draw 8.41 mW at full load and 1.29 mW at idle by their typical-only Liberty view, so these two
figures are estimates. The kit has no Liberty view of its decap cells, so the figures hold no leakage of the
10,379 decap cells of each lane and the 23,233 of the top.

Release 1.4 idled at the same 11.43%. The change adds no cell and its 13 spares switch only when the control logic
does, so the top's own idle power stays at 1.005 mW to the third decimal. The spare cells add 36.6 nW a cluster at SS
by the kit's leakage tables in their tied states, 3.2 uW for the chip. Leakage is higher at idle than at full load
because the timer weights each leakage state by the time-high shares of the pins as if they were independent, which
undercounts it on toggling nets (`runs/top_idle_power_1_1.rst`).

Over the whole `workload` run the sign-off command gives 4.28 mW for the lane and 55.0 mW for the top. The top's
figure holds each lane at the power of its own run and each SRAM at its Liberty power plus the specification's
3 mW, and the static IR analysis draws that power.

| Rail | Lane | Top | Levels added | Limit, release margin |
|---|---|---|---|---|
| VDD | 2.09 mV (0.33%) | 14.30 mV (2.27%) | 16.38 mV (2.60%) | 3% (18.9 mV), 2.7% |
| VSS | 1.83 mV (0.29%) | 12.40 mV (1.97%) | 14.22 mV (2.26%) | 3% (18.9 mV), 2.7% |

The sum adds each level's worst point, so it is an upper bound. The top's drop at the lanes' pins is 7.30 mV on
VDD and 7.47 mV on VSS. The lane's worst point is the clock port buffer at the east edge. Every figure of the drop
equals release 1.4's.

## Closed and open

All three configurations are signed off, and `signoff/pending` is empty. Every target of the specification is met
on the layouts of release 1.5 with the margins of release 1.4, every hand-off check passes, and the change adds,
removes, moves and resizes no cell and routes 33 nets again. Findings E1, E2 and E4 of the control logic are fixed
and shown by tests that fail on release 1.4 (Design review, section Release 1.5). E3 stays open: an APB access that
needs the core side waits while the core side is in reset, so software must keep to the rule of the Integration
notes (section Software and the core reset), which a test follows, and the RTL fix waits for the next base-layer
revision. The reading of the change gave rows M1 to M14, whose actions are done or recorded. P11 and P12 stay open
(some spare clusters stand where a change finds fewer free tracks, and no decap leakage is counted), and so do G2
(the update gates are untimed in a plain session of the shift mode) and H2 (an enable stuck at 1 is seen by no scan
test). Cluster 16 of the top has few logic spares left after this change.

tool: the sign-off command decides an undetected mutant by a proof under a processor-time limit of 26 s, seen in
each proof's command line, which `patience` does not scale. Control mutant 102 of the top, the reset value of
`cfg_loop_enable`, needed 20 to 27 s of it on this machine in repeats of its proof on release 1.4's RTL, so it was
proved equivalent in some runs and survived in others. In `make_signoff_1_5` the same run proved 99 and 102 on
release 1.4's top (18 of 20) and left both on the ECO top (16 of 20, as again in `release_1_5_eco`); every figure
meets the bar. No setting of the project makes such a verdict repeat. Of the mutant survivors, five are caught by the lane clock check of `make bench`, which the
sign-off command cannot run, and the rest are answered in Verification, section Mutants. The Release notes list the
known limits.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. `make signoff` builds release 1.4's lane and top
from their sources to GDS with their hand-off sets, takes the change of release 1.5 onto the routed top's spares,
runs the sign-off command on the lane, release 1.4's top and then the ECO top, runs every own check in three lists
side by side, and writes `build/signoff/results.txt`. Only a `SIGNOFF PASS` of the `signoff` command
counts as signed off. The RTL, the constraints, the testbench (`tb/`) and its cases (`tests/cases/`) equal the
locked copies, and `make lock` fails on any change to them. New tests go beside them, in `tests/unit/`,
`tests/checks/` and `tests/control/`. The change of release 1.5 is `eco/rtl.patch`, which make applies to a copy of
`rtl/`, and `eco/spare_change.tcl`, the same change in the spares' functions. Releases 1.4 and 1.3 are built from
their own commits (Release notes, section Release 1.5).

| Command | What it does |
|---|---|
| `make bench`, `make unit` | the top-level testbench with the lane clock and update gate checks, and the unit benches |
| `make lane-route`, `make top-route` | a level from synthesis to its final DEF and GDS (the top builds the lane first) |
| `make signoff` | both levels to GDS, the ECO, the sign-off command on all three configurations, then every own check |
| `make eco-route`, `make eco-handoff` | the change on the routed top's spares, its GDS, and its hand-off set |
| `make control-tests`, `make control-tests-fail`, `make eco-control-tests-gates` | the directed tests of the change on the patched RTL, on release 1.4's RTL where they must fail, and on the ECO's netlist |
| `make control-core-reset`, `make eco-unit` | the APB accesses during a core reset, and the unit benches on the patched RTL |
| `make check-spares-prstx_lane`, `make check-spares-prstx` | the spare cells of a routed level against the plan, and their list |
| `make noise-scan` | the router's noise analysis on both routed levels at SS and FF |
| `make sram-hold-trace` | the hold paths into every SRAM pin, by pin class |
| `make check-timing`, `make check-sim`, `make check-capture`, `make check-power` | the own checks alone, on the layouts of the last sign-off runs |
| `make handoff`, `make handoff-check` | the hand-off views of both levels, and every check on them |
| `make figures` | the layout pictures in `doc/figures/` |

The project needs the `signoff` command, ASAP7 as installed with OpenROAD-flow-scripts' platform files,
Verilator, OpenROAD, KLayout's Python module and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in `tools/README.rst`, which also holds every
tool-specific script. `build/` holds every result and is rebuilt from the committed files.

The documents start with the specification (`doc/specification.rst`). What chip integration receives is in the
Integration notes (`doc/integration.rst`), and what this release holds in the Release notes
(`doc/release_notes.rst`).
