# Hilda-PRSTX

Release 1.3, commit 86b3e19. All three configurations are signed off: one `make signoff` from a clean checkout of
that commit, with the locked limits beside it (run `make_signoff_1_3`), gave SIGNOFF PASS for the lane, for the
release 1.2 top and for the ECO top of release 1.3 (`prstx_eco`), and every own check of the project and its bad
inputs passed, the hand-off checks and the ECO's tests included. The release runs of the sign-off command on the
lane and the ECO top (`release_1_3_lane`, `release_1_3_eco`) are recorded in `runs/release_1_3.rst`. Release 1.3
changes the enables of the top's two update gates by a functional ECO on the routed top of release 1.2 (Release
notes): 12 cells are added, none is moved, and the chip idles at 11.74% of full-load standard-cell power in place of
12.09%. The lane's GDS is that of releases 1.0 to 1.2 byte for byte. Every figure below is from `make_signoff_1_3`,
and the top's figures are those of the ECO top.

Hilda-PRSTX is a four-carrier phase-coherent PRS transmit upconverter for the front-end ASIC of a gNB radio unit,
built in ASAP7 at 1.0625 GHz. Each of four hardened lane partitions (`prstx_lane`) delays one carrier by a
fraction of a sample, interpolates it by four and rotates it to its carrier frequency. The top (`prstx`) buffers
the carriers in eight SRAMs, sums the lanes into one 1.0625 GS/s stream for the DAC transport block, and closes a
phase and delay loop for each carrier through the observation receiver, with two more SRAMs for its captures.

![The routed top: ten SRAMs in two west columns, the four lanes in a column, the combiner in the east strip](doc/figures/prstx_small.png)

The picture is the routed top of release 1.2, drawn by `make figures` from the final database of run
`make_signoff_1_2` (commit cb0020f). The ECO of release 1.3 adds 12 small cells to it, which a picture does not
show apart. `doc/figures/prstx_eco_routed.png` is the routed ECO top, drawn by `make eco-figure` from its final
DEF, which is that of run `make_signoff_1_3` (commit 86b3e19) byte for byte. Larger pictures of both levels, placed and routed, are in `doc/figures/`.

## Runs

| Run | Commit | Content |
|---|---|---|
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
chip (top and four lanes) where a row says so. Every figure is from `make_signoff_1_3` (commit 86b3e19): the
sign-off command's report of the lane and of the ECO top, or the own check named in the last column.

| Target | Limit | Lane | Top | Source |
|---|---|---|---|---|
| setup slack, `func` / `scan_shift` | met | +36.6 / +499.1 ps | +97.8 / +202.0 ps | sign-off command |
| hold slack, FF, both modes | met | +11.7 ps | +11.6 ps | sign-off command |
| flat setup (SS) / hold (FF) across the hierarchy, `func` and `scan_shift` | met | | +36.6 / +11.1 and +9.0 ps | `check-flat-timing` |
| clock skew within a level, `func` / `scan_shift` | 80 ps | 13.5 / 28.8 ps | 31.5 / 34.2 ps | `check-clock-tree` |
| clock skew across the hierarchy, `func` / `scan_shift` | 100 ps | | 37.1 / 37.1 ps | `check-clock-tree` |
| skew between the five divider sets | 100 ps | | 4.4 ps (`clk_div4` means), 20.6 ps (divider counts) | `check-clock-tree` |
| insertion at lane flops from the top's pin, `clk_core` | 600 ps | | 354.8 ps | `check-clock-tree` |
| insertion at lane flops from the top's pin, divided clocks | 715 ps | | 370.1 ps | `check-clock-tree` |
| SLVT share of cells | at most 28% | 0% | 0% (chip 0%) | `check-slvt` |
| idle standard-cell power against full load | at most 15%, release target 12.5%, below release 1.2's 12.09% | 9.3% to 9.5% (each lane) | 11.74% (chip) | `check-idle-power` |
| static IR drop per rail, level shares 0.5% and 2.5% | 3% | 0.26% | 2.27% (levels added 2.53% VDD, 2.23% VSS) | sign-off command, `check-ir-sum` |
| samples per `clk_core` cycle | at least 1.0 | | 1.0000 | bench `workload` |
| update latency, register to NCOs | at most 4 cycles | | 3 | bench `updates` |
| update spread over the four lanes | 0 cycles | | 0 | bench `updates` |
| loop latency, last feedback sample to NCO | at most 26 `clk_div4` cycles | | 12 | bench `loop` |
| quantization noise below a carrier at 13 dB back-off | at least 50 dB | 78.4 dB | | model check of `make test` |
| coverage, lines / branches | 90% | 100% / 100% | 98.4% / 97.0% | sign-off command |
| mutants caught, all / control | 85% / 70% | 90% / 90% | 86.7% / 90% | sign-off command |
| synthesized cells | 48,000 / 32,000 | 21,062 | 28,599 | sign-off command |
| placed cells, taps and fill aside | top goal 34,000 | 22,686 | 32,914 | sign-off command |
| utilization (starting figure 58% / 52%) | | 61.0% | 53.9% | `check-utilization` |
| die | lane 2:1, goals 5,860 / 47,350 um2 | 108.0 x 54.0 um (5,832 um2) | 190.944 x 246.240 um (47,018 um2) | sign-off command |
| DRC markers, router violations | 0 | 0, 0 | 0, 0 | sign-off command |
| cells added / moved by the ECO | goals 40 / 0 | | 12 / 0 (none removed or resized, 24 nets routed) | sign-off command |

The lane places at 5% under its planned 24,000 cells with HB1 at its largest tap count (31). The top synthesizes to
1.8 times its first estimate, mostly in the loop and the four carrier buffers, which the plan now carries as its
size. Its layout adds 5,396 cells and takes out 1,092 (`runs/top_added_cells.rst`), against 11,577 and 457 in
release 1.1, and the ECO of release 1.3 adds 12 more. The top's die keeps the width of releases 1.0 and 1.1, which the settings now give. Slack through the SRAMs, their power and the top's IR drop rest on the SRAMs' typical-only views, so those
figures are estimates.

## Clock trees

`check-clock-tree` measured every clock from the top's `clk_core` pin on the final netlists of both levels with
their sign-off parasitics, in one flat timing session a mode and corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V
0 C, the corners of the hand-off views). In `scan_shift` every branch carries `clk_core` at 100 MHz. Each cell holds
SS / TT / FF in ps, all from run `make_signoff_1_3` on the ECO top.

| Clock, mode | Insertion at lane flops, mean | Insertion at lane flops, max | Skew within the top | Skew within each lane | Skew across the hierarchy |
|---|---|---|---|---|---|
| `clk_core`, `func` | 348.5 / 259.3 / 209.4 | 354.8 / 264.5 / 214.7 | 31.5 / 23.3 / 23.2 | 13.5 / 8.4 / 7.8 | 37.1 / 27.4 / 27.2 |
| `clk_div2`, `func` | 367.0 / 272.4 / 219.2 | 370.1 / 275.4 / 222.3 | | 2.6 / 3.0 / 3.3 | 6.8 / 7.0 / 7.2 |
| `clk_div4`, `func` | 353.1 / 262.8 / 212.2 | 357.2 / 267.0 / 216.6 | 29.6 / 24.6 / 21.6 | 4.3 / 4.6 / 5.2 | 29.6 / 24.6 / 24.2 |
| `pclk`, `func` (top flops) | 283.8 / 217.7 / 181.8 | 286.4 / 220.6 / 185.1 | 7.5 / 8.1 / 9.0 | | |
| `clk_core`, `scan_shift` | 352.2 / 262.0 / 211.5 | 370.1 / 275.4 / 222.3 | 34.2 / 26.4 / 24.8 | 28.8 / 19.3 / 15.5 | 37.1 / 30.5 / 28.8 |

The five `clk_div4` sets differ by 4.4 / 6.9 / 8.4 ps in their mean arrival, and the five divider count registers
by 20.6 / 20.3 / 19.7 ps. The check holds every corner to the specification's limits, and the slow corner binds.
Insertion at the top's own flops is 374.1 / 279.5 / 230.2 ps at most. The ECO's new net from `armed_q` couples to the root
of the carrier buffers' branch and delays it by 4.9 ps at SS, which raises the top's `clk_div4` skew from 24.5 to
29.6 ps (`runs/eco_1_3.rst`).

The trees below are counted from every clock pin of a flop, latch or SRAM back to the top's pin, at `func` SS.
Every root of a branch is a clock gate. The other gates are the 48 that synthesis put in front of registers of the
top that share an enable and the two of the update fields. A buffer shared by two clocks counts under each, and once in the row for all clocks,
which at the top also holds the buffers that carry `clk_core` to the lanes' pins. Cells from the pin count every
buffer, gate and mux on the way.

| Level | Clock | Clock pins | Tree buffers | Root gates | Other gates | Cells from the top's pin |
|---|---|---|---|---|---|---|
| top | `clk_core` | 1,698 | 171 | 2 | 50 | 10 to 13 |
| top | `clk_div4` | 3,325 | 131 | 3 | | 10 to 11 |
| top | `pclk` | 574 | 15 | | `pclk` mux | 4 |
| top | all | 5,597 | 328 | 5 | 50 | 4 to 13 |
| each lane | `clk_core` | 1,513 | 45 | 2 | | 10 to 11 |
| each lane | `clk_div2` | 291 | 11 | 1 | | 12 |
| each lane | `clk_div4` | 1,439 | 40 | 1 | | 11 |
| each lane | all | 3,243 | 94 | 4 | | 10 to 12 |

At FF the trees are the same cells. In `scan_shift` the top counts 331 tree buffers, because more carry `clk_core`
to the `pclk` mux.

## Power

`check-idle-power` gives the standard-cell power at SS over two windows of the testbench's `workload` run on the
final netlists. Full load runs from 2,174.2 to 9,882.9 ns with all four lanes running, and the idle window from
10,446.5 to 13,965.9 ns. Figures are in mW.

| Scope | Full load, dynamic | Full load, leakage | Idle, dynamic | Idle, leakage | Idle against full load |
|---|---|---|---|---|---|
| top, own cells | 3.684 | 0.135 | 0.939 | 0.168 | 29.0% |
| each lane (`u_lane0` to `u_lane3`) | 6.600 to 7.107 | 0.056 to 0.060 | 0.539 to 0.572 | 0.095 to 0.096 | 9.3% to 9.5% |
| chip, top and four lanes | 31.254 | 0.368 | 3.160 | 0.551 | 11.74% (limit 15%, release target 12.5%) |

The ten SRAMs draw 8.41 mW at full load and 1.29 mW at idle by their typical-only Liberty view, so these two
figures are estimates.

In release 1.2 the top's own cells drew 3.944 mW at full load and 1.235 mW at idle (12.09% for the chip), and in
release 1.1 4.916 and 2.123 mW (14.45%). The fields' gate of release 1.3 opens only on loads, which takes 0.128 mW
from the top at idle, against the 0.09 mW that review finding G4 estimated. Release 1.2 took the rest through the
update fields' clock gates and the cells that its layout no longer adds (`runs/top_area_power_1_2.rst`). Leakage is higher at idle than at full load because the timer weights each
leakage state by the time-high shares of the pins as if they were independent, which undercounts it on toggling
nets (`runs/top_idle_power_1_1.rst`).

Over the whole `workload` run the sign-off command gives 4.26 mW for the lane and 55.1 mW for the top. The top's
figure holds each lane at the power of its own run and each SRAM at its Liberty power plus the specification's
3 mW, and the static IR analysis draws that power.

| Rail | Lane | Top | Levels added | Limit |
|---|---|---|---|---|
| VDD | 1.62 mV (0.26%) | 14.30 mV (2.27%) | 15.91 mV (2.53%) | 3% (18.9 mV) |
| VSS | 1.67 mV (0.26%) | 12.40 mV (1.97%) | 14.07 mV (2.23%) | 3% (18.9 mV) |

The sum adds each level's worst point, so it is an upper bound. The top's drop at the lanes' pins is 7.26 mV on
VDD and 7.43 mV on VSS.

## Closed and open

All three configurations are signed off, and `signoff/pending` is empty. Every target of the specification is met on
the layouts of release 1.3, with the margins of release 1.2 (Release notes, section Release 1.3), and every hand-off
check passes. The ECO meets its goals of at most 40 added cells and none moved, and the chip's idle ratio falls
below release 1.2's. Release 1.3 closes review findings G3, G4 and G8. G2 stays open: the update gates are untimed
in a plain session of the shift mode, as the synthesis gates are. An enable stuck at 1 is seen by no scan test
(finding H2). Of the mutant survivors, five are caught by the lane clock check of `make bench`, which the sign-off
command cannot run, and the rest are answered in Verification, section Mutants. The Release notes list the known
limits.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. `make signoff` rebuilds both levels of release
1.2 from their sources to GDS and takes the top to release 1.3 by the ECO, runs the sign-off command on the lane,
the release 1.2 top and the ECO top, then every own check of both tops, and writes `build/signoff/results.txt`. The
RTL, constraints and flow of release 1.2 are frozen; the ECO is a patch (`eco/rtl.patch`) that make applies to a
copy of the RTL, and a script on the routed database (`eco/functional.tcl`). Only a `SIGNOFF PASS` of the `signoff` command counts as signed off. The testbench
(`tb/`) and its cases (`tests/cases/`) are fixed: they equal the locked copies, and `make lock` fails on any change
to them. New tests go beside them, in `tests/unit/` and `tests/checks/`.

| Command | What it does |
|---|---|
| `make bench`, `make unit` | the top-level testbench, and the unit benches against the model |
| `make lane-route`, `make top-route` | a level from synthesis to its final DEF and GDS (the top builds the lane first) |
| `make signoff` | every level to GDS and the ECO, the sign-off command on the three configurations, then every own check |
| `make eco-route`, `make eco-handoff` | the ECO top from the routed release 1.2 top to its GDS, and its hand-off set |
| `make eco-bench`, `make eco-unit`, `make eco-capture` | the locked testbench on the patched RTL, the ECO's unit and side-by-side benches, the scan capture simulation |
| `make check-timing`, `make check-sim`, `make check-power` | the own checks alone, on the layouts of the last sign-off runs |
| `make handoff`, `make handoff-check` | the hand-off views of both levels, and every check on them |
| `make figures` | the layout pictures in `doc/figures/` |

The project needs the `signoff` command, ASAP7 as installed with OpenROAD-flow-scripts' platform files,
Verilator, OpenROAD, KLayout's Python module and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in `tools/README.rst`, which also holds every
tool-specific script. `build/` holds every result and is rebuilt from the committed files.

The documents start with the specification (`doc/specification.rst`). What chip integration receives is in the
Integration notes (`doc/integration.rst`), and what this release holds in the Release notes
(`doc/release_notes.rst`).
