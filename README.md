# Hilda-PRSTX

Release 2.1 is commit bc40544, signed off by one `make signoff` from a clean checkout with the locked limits beside
it (run `make_signoff_2_1`): SIGNOFF PASS for the lane (`prstx_lane`) and for the top (`prstx`), and every own
check with its bad inputs passed, and the sign-off command's release runs passed on both levels
(`runs/release_2_1.rst`). Release 2.1 holds the top's placed cells to the goal of 34,000 again and corrects three
passages of the specification: how a push meets a core reset, when `clk_core` may stop, and the crossing reason of
the APB side's words (Release notes). Its RTL, constraints, flow and bench are those of release 2.0, which is a new
layout of both levels from `rtl/` with release 1.5's change and the fixes of findings F1 to F5 and E3, and
`make signoff` rebuilds release 2.0's layouts byte for byte. Every figure below is from `make_signoff_2_1`.

Hilda-PRSTX is a four-carrier phase-coherent PRS transmit upconverter for the front-end ASIC of a gNB radio unit,
built in ASAP7 at 1.0625 GHz. Each of four hardened lane partitions (`prstx_lane`) delays one carrier by a
fraction of a sample, interpolates it by four and rotates it to its carrier frequency. The top (`prstx`) buffers
the carriers in eight SRAMs, sums the lanes into one 1.0625 GS/s stream for the DAC transport block, and closes a
phase and delay loop for each carrier through the observation receiver, with two more SRAMs for its captures.

![The routed top: ten SRAMs in two west columns, the four lanes in a column, the combiner in the east strip](doc/figures/prstx_small.png)

The picture is the routed top of releases 2.0 and 2.1, drawn by `make figures` from the final database of a build
whose final DEF equals that of runs `make_signoff_2_0c` (commit 4b403ef) and `make_signoff_2_1` (commit bc40544)
byte for byte. Larger pictures of both levels, placed and routed, are in `doc/figures/`; `prstx_eco_routed.png` and
`prstx_eco_small.png` show the top of release 1.5.

## Runs

| Run | Commit | Content |
|---|---|---|
| `make_signoff_2_1` | bc40544 | release 2.1: `make signoff` from a clean clone with the locked limits beside it, 148 minutes: both levels from `rtl/` to GDS with their hand-off sets, equal to release 2.0's byte for byte, SIGNOFF PASS for `prstx_lane` and `prstx` with `lock` passed and the goal of 34,000 placed cells met, every own check and its bad inputs PASS |
| `release_2_1_lane`, `release_2_1_top` | bc40544 | the sign-off command with its release bars on the layouts of `make_signoff_2_1` |
| `make_signoff_2_0c` | 4b403ef | release 2.0: `make signoff` from a clean clone with the locked limits beside it, 143 minutes: both levels from `rtl/` to GDS with their hand-off sets, SIGNOFF PASS for `prstx_lane` and `prstx` with `lock` passed, every own check and its bad inputs PASS |
| `release_2_0b_lane`, `release_2_0_top_final` | ea7175e, 4b403ef | the sign-off command with its release bars on the lane of `make_signoff_2_0b`, whose GDS and final DEF equal those of `make_signoff_2_0c`, and on the top of `make_signoff_2_0c` |
| `make_signoff_2_0b` | ea7175e | second candidate of release 2.0, from a clean clone: SIGNOFF PASS for both levels; stopped during its own checks when flat timing held five carrier inputs under the release's hold margin in `scan_shift` |
| `make_signoff_2_0` | 3a18556 | first candidate of release 2.0, from a clean clone: SIGNOFF PASS for both levels; own checks `check-floorplan-prstx`, `check-capture`, `check-capture-fail`, `noise-scan` and `check-power` FAIL |
| `release_2_0_lane`, `release_2_0_top` | 3a18556 | the sign-off command with its release bars on the layouts of `make_signoff_2_0` |
| `trial_lane`, `trial_lane2`, `trial_top_part`, `trial_top2` | working trees on 1f3499d to 43550ce | the first layouts of release 2.0, without `--record`: the lane's outline and setup margin, and the top's size (`runs/layout_2_0.rst`) |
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
chip (top and four lanes) where a row says so. Every figure is from `make_signoff_2_1` (commit bc40544): the
sign-off command's report of each level, or the own check named in the last column. The last but one column gives
release 1.4's margin where it is tighter than the limit, and every figure keeps it.

| Target | Limit, release margin | Lane | Top | Source |
|---|---|---|---|---|
| setup slack, `func` / `scan_shift` | met, +25 ps in `func` | +65.4 / +502.9 ps | +117.0 / +288.9 ps | sign-off command |
| hold slack, FF, both modes | met, +5 ps | +11.6 ps | +10.5 ps | sign-off command |
| flat setup (SS) / hold (FF) across the hierarchy, `func` and `scan_shift` | met, +5 ps of hold | | +64.6 / +10.6 and +252.4 / +8.0 ps | `check-flat-timing` |
| clock skew within a level, `func` / `scan_shift` | 80 ps, 60 ps | 16.1 / 34.3 ps | 34.2 / 46.7 ps | `check-clock-tree` |
| clock skew across the hierarchy, `func` / `scan_shift` | 100 ps, 80 ps | | 34.2 / 49.7 ps | `check-clock-tree` |
| skew between the five divider sets | 100 ps, 40 ps | | 8.7 ps (`clk_div4` means), 4.7 ps (divider counts) | `check-clock-tree` |
| insertion at lane flops from the top's pin, `clk_core` | 600 ps, 540 ps | | 363.8 ps | `check-clock-tree` |
| insertion at lane flops from the top's pin, divided clocks | 715 ps, 640 ps | | 382.0 ps | `check-clock-tree` |
| SLVT share of cells | at most 28% | 0% | 0% (chip 0%) | `check-slvt` |
| idle standard-cell power against full load | at most 15%, release target 12.5% | 9.3% to 9.4% (each lane) | 11.95% (chip) | `check-idle-power` |
| static IR drop per rail, level shares 0.5% and 2.5% | 3%, 2.7% for the levels added | 0.27% | 2.27% (levels added 2.52% VDD, 2.24% VSS) | sign-off command, `check-ir-sum` |
| samples per `clk_core` cycle | at least 1.0 | | 1.0000 | bench `workload` |
| update latency, register to NCOs | at most 4 cycles | | 3 | bench `updates` |
| update spread over the four lanes | 0 cycles | | 0 | bench `updates` |
| loop latency, last feedback sample to NCO | at most 26 `clk_div4` cycles | | 12 | bench `loop` |
| quantization noise below a carrier at 13 dB back-off | at least 50 dB | 78.4 dB | | model check of `make test` |
| coverage, lines / branches | 90% | 100% / 100% | 96.6% / 95.3% | sign-off command |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% | 86.7% / 80% | sign-off command |
| synthesized cells | 48,000 / 32,000 | 20,945 | 29,037 | sign-off command |
| placed cells, taps and fill aside, spares included | top goal 34,000 | 23,762 | 33,827 | sign-off command |
| spare cells, clusters | 1% to 2% of placed cells | 320 in 16 (1.35%) | 480 in 24 (1.42%) | spare check |
| largest distance from a register or clock gate to its nearest cluster | plan 20 / 35 um | 16.3 um | 25.5 um | spare check |
| decap cells | | 9,904 | 23,152 | final DEF |
| utilization (starting figure 58% / 52%) | | 63.7% | 54.2% | sign-off command, `check-utilization` |
| die | lane 2:1, goals 5,860 / 47,350 um2 | 108.0 x 54.0 um (5,832 um2) | 190.944 x 246.240 um (47,018 um2) | sign-off command |
| DRC markers, router violations | 0 | 0, 0 | 0, 0 | sign-off command |
| nets a neighbour could flip ahead of set or reset pins, gate enables or block pins, SS and FF | none | 0 | 0 | `noise-scan` |

The scan-shift setup slacks come from shift paths at 100 MHz, whose tightest at both levels leaves a lane's lockup
latch on the falling edge for its `scan_out` pin, under the 4 ns output budget of that mode. The lane places at 1%
under its planned 24,000 cells. The top synthesizes to 29,037 cells, the plan's size of about 30,000, and the layout
adds 16.5% to it. The die of both levels is that of release 1.3, and the lane's LEF equals that of the first
candidate of release 2.0 byte for byte, which equalled release 1.4's (against a rebuild of commit 625b1aa); the top's
LEF was not compared. Slack through the SRAMs, their power and the top's IR drop rest on the SRAMs' typical-only
views, so those figures are estimates.

## Clock trees

`check-clock-tree` measured every clock from the top's `clk_core` pin on the final netlists of both levels with
their sign-off parasitics, in one flat timing session a mode and corner (SS, TT and FF). Figures are at SS in ps,
the binding corner; the check's log in `build/signoff/checks/check-timing.log` gives TT and FF.

| Clock, mode | Insertion at lane flops, mean / max | Insertion at top flops, max | Skew within the top | Skew within each lane | Skew across the hierarchy |
|---|---|---|---|---|---|
| `clk_core`, `func` | 358.2 / 363.8 | 379.0 | 34.2 | 16.1 | 34.2 |
| `clk_div2`, `func` | 379.6 / 382.0 | | | 2.7 | 5.5 |
| `clk_div4`, `func` | 360.7 / 365.0 | 374.8 | 12.9 | 5.7 | 18.3 |
| `pclk`, `func` | | 274.3 | 12.8 | | |
| `clk_core`, `scan_shift` | 361.1 / 382.0 | 379.0 | 46.7 | 34.3 | 49.7 |

The five `clk_div4` sets differ by 8.7 ps in their mean arrival, and the five divider count registers by 4.7 ps.
At `func` SS the top's trees reach 5,669 clock pins through 369 tree buffers, 5 root gates and 54 other gates,
and each lane's 3,327 through 102 buffers, 4 root gates and the gain queue's gate.

## Power

`check-idle-power` gives the standard-cell power at SS over two windows of the testbench's `workload` run on the
final netlists, full load from 2,174.2 to 9,882.9 ns and idle from 10,446.5 to 13,965.9 ns. Figures are in mW.

| Scope | Full load | Full load, leakage | Idle | Idle, leakage | Idle against full load |
|---|---|---|---|---|---|
| top, own cells | 3.881 | 0.093 | 1.212 | 0.112 | 31.2% |
| each lane (`u_lane0` to `u_lane3`) | 6.805 to 7.304 | 0.056 to 0.060 | 0.642 to 0.679 | 0.095 to 0.096 | 9.3% to 9.4% |
| chip, top and four lanes | 32.250 | | 3.855 | | 11.95% (limit 15%, release target 12.5%) |

Each lane's gain queue runs behind its own clock gate, which is closed while the lane idles; on the ungated branch
its 85 registers had held each lane about 0.11 mW higher (12.80% for the chip in the first candidate of this
release). The ten SRAMs draw 8.41 mW at full load and 1.29 mW at idle by their typical-only Liberty view, so these
two figures are estimates. The kit has no Liberty view of its decap cells, so the figures hold no leakage of the
decap cells.

| Rail | Lane | Top | Levels added | Limit, release margin |
|---|---|---|---|---|
| VDD | 1.62 mV (0.26%) | 14.30 mV (2.27%) | 15.88 mV (2.52%) | 3% (18.9 mV), 2.7% |
| VSS | 1.69 mV (0.27%) | 12.40 mV (1.97%) | 14.08 mV (2.24%) | 3% (18.9 mV), 2.7% |

The sum adds each level's worst point, so it is an upper bound. The top's drop at the lanes' pins is 7.40 mV on
VDD and 7.57 mV on VSS.

## Closed and open

Release 2.1 is signed off: `make_signoff_2_1` passed the sign-off command on both levels and every own check with
its bad inputs, and the release runs passed. Findings F1 to F5 and E3 are fixed in `rtl/` and shown by tests that
fail on a copy of `rtl/` that brings each fault back (Design review, section Release 2.0). A commit, release or
clear that the APB side withdraws in a core reset ends with a slave error even where the core side acted on it, so
software treats that error as "not known to be done" (Integration notes, section Software and the core reset).
P11 and P12 stay open (some spare clusters stand where a change finds fewer free tracks, and no decap leakage is
counted), and so do G2 (the update gates are untimed in a plain session of the shift mode) and H2 (an enable
stuck at 1 is seen by no scan test). The locked `tb/pending` is the only list of open items that the sign-off
command takes, so the project's open items stand here and in the Release notes.

tool: the sign-off command decides an undetected mutant by a proof under a limit of processor time, seen in each
proof's command line (20 s, and 11 s in the lane and 27 s at the top for its second kind of proof, in
`make_signoff_2_0b`, `make_signoff_2_0c` and `make_signoff_2_1`), which `patience` does not scale. Mutants whose
proofs need close to that limit are proved equivalent in some runs and survive in others: top control mutant 100
survived in `make_signoff_2_0b` and was replaced in `make_signoff_2_0c` on the same RTL, and top control mutants 100
and 104 were replaced in `make_signoff_2_1` and survived in its release run `release_2_1_top` (15 of 20, bar 14). No
setting of the project makes such a verdict repeat. Every figure of `make_signoff_2_1` meets its bar, with the
survivors of `make_signoff_2_0c`. Of the mutant survivors, those of the lanes' idle gating are caught by the lane
clock check of `make bench`, which the sign-off command cannot run, lane 112 and top 99 by `make mutant-tests`, and
the rest are answered in Verification, section Mutants. The Release notes list the known limits.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`: the lock, the model's noise figure and the cases,
the unit benches, the findings' tests with their bad inputs and the mutant tests beside the sign-off command's
function checks (lock, design, bench, coverage and mutants) on both levels, the lane's stitched equivalence and the
early runs of both levels on their placed layouts. It took 25 minutes on commit cff483a on an idle machine, over its
aim of 20, and 25 minutes on commit bc40544 at the lowest priority beside `make signoff`; the mutant checks of both
levels are part of it. `make signoff` builds both levels from their sources to GDS with their
hand-off sets, runs the sign-off command on the lane and then the top, runs every own check in two lists side by
side, and writes `build/signoff/results.txt`. Only a `SIGNOFF PASS` of the `signoff` command counts as signed off.
The constraints, the testbench (`tb/`) and its cases (`tests/cases/`) equal the locked copies, and `make lock`
fails on any change to them. New tests go beside them, in `tests/unit/`, `tests/checks/`, `tests/control/` and
`tests/crossing/`, `tests/faults/` holds each finding's fault as a patch for their bad inputs, and
`tests/mutants/` each mutant that a project test must catch. The ECO of
release 1.5 (`eco/`, `mk/prstx_eco.mk`, `mk/eco_unit.mk`, `signoff/prstx_eco.toml`) stays in the tree outside the
build and CI and runs at commit 267393a. Earlier releases are built from their own commits (Release notes).

| Command | What it does |
|---|---|
| `make bench`, `make unit` | the top-level testbench with the lane clock and update gate checks, and the unit benches |
| `make lane-route`, `make top-route` | a level from synthesis to its final DEF and GDS (the top builds the lane first) |
| `make signoff` | both levels to GDS, the sign-off command on both, then every own check |
| `make control-tests`, `make control-tests-fail`, `make control-tests-final` | the directed tests of the findings on `rtl/`, on each finding's copy where they must fail, and on the final netlists |
| `make crossing-tests`, `make crossing-tests-fail` | the crossing with each flop free to take either value of a changing signal, on `rtl/` and on the copies of F3 to F5 |
| `make control-core-reset`, `make control-core-reset-fail` | the APB accesses during a core reset, and E3's copy and wrongly listed accesses |
| `make mutant-tests` | two survivors of the sign-off command's mutant check brought back on copies of `rtl/`, each failing the project test that catches it |
| `make check-spares-prstx_lane`, `make check-spares-prstx` | the spare cells of a routed level against the plan, and their list |
| `make noise-scan` | the router's noise analysis on both routed levels at SS and FF |
| `make sram-hold-trace` | the hold paths into every SRAM pin, by pin class |
| `make check-timing`, `make check-sim`, `make check-capture`, `make check-power` | the own checks alone, on the layouts of the last sign-off runs |
| `make handoff`, `make handoff-check` | the hand-off views of both levels, and every check on them |
| `make figures` | the layout pictures in `doc/figures/` |

The project needs the `signoff` command, ASAP7 as installed with OpenROAD-flow-scripts' platform files,
Verilator, Yosys, OpenROAD, KLayout's Python module and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in `tools/README.rst`, which also holds every
tool-specific script. `build/` holds every result and is rebuilt from the committed files.

The documents start with the specification (`doc/specification.rst`). What chip integration receives is in the
Integration notes (`doc/integration.rst`), and what this release holds in the Release notes
(`doc/release_notes.rst`).
