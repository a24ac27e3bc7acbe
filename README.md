# Hilda-PRSTX

This is the state from which release 1.0 is prepared, and the release has no commit or sign-off run of its own yet.
**The top is not signed off.** The lane passes sign-off (run `lane_signoff_repeat`), and the top's last whole run
ends in SIGNOFF OPEN with the two items of `signoff/pending` open (run `make_signoff_clean`). The figures below come
from the layouts of runs `lane_signoff_repeat` (commit b653453) and `top_signoff_final` (commit 6dabaaa). The sync
fault and the alignment after a core reset (Interface, section Sync and alignment) came into the RTL after those
layouts were built.

Hilda-PRSTX is a four-carrier phase-coherent PRS transmit upconverter for the front-end ASIC of a gNB radio unit,
built in ASAP7 at 1.0625 GHz. Each of four hardened lane partitions (`prstx_lane`) delays one carrier by a
fraction of a sample, interpolates it by four and rotates it to its carrier frequency. The top (`prstx`) buffers
the carriers in eight SRAMs, sums the lanes into one 1.0625 GS/s stream for the DAC transport block, and closes a
phase and delay loop for each carrier through the observation receiver, with two more SRAMs for its captures.

![The routed top: ten SRAMs in two west columns, the four lanes in a column, the combiner in the east strip](doc/figures/prstx_small.png)

The picture is the routed top of run `top_signoff_final`, drawn by `make figures` from the final database of the
flow at commit 6dabaaa. Larger pictures of both levels, placed and routed, are in `doc/figures/`.

## Runs

| Run | Commit | Content |
|---|---|---|
| `lane_signoff_repeat` | b653453, lane layout of dc23b87 | sign-off command on the lane, SIGNOFF PASS |
| `top_signoff_final` | 6dabaaa | sign-off command on the top, 27 checks pass, mutant score short |
| `make_signoff_clean` | bebbec4 | `make signoff` from a clean checkout: both GDS rebuilt byte for byte, lane PASS, top OPEN, every own check and its bad inputs pass |
| `clock_tree_final` | script of this commit | `scripts/clock_tree_figures.tcl` on the sign-off netlists and parasitics of the two runs, both modes, SS and FF |

The own checks (flat timing, clock figures, idle power, SLVT share, utilization and the added IR drop) of
`make_signoff_clean` gave the same figures as their runs on the layouts of the two sign-off runs.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless a row says otherwise. The top's column holds the
chip (top and four lanes) where a row says so.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| setup slack, `func` / `scan_shift` | met | +36.6 / +499.1 ps | +62.4 / +123.6 ps | `lane_signoff_repeat`, `top_signoff_final` |
| hold slack, FF, both modes | met | +11.7 ps | +4.3 ps | `lane_signoff_repeat`, `top_signoff_final` |
| flat setup (SS) / hold (FF) across the hierarchy, both modes | met | | +36.6 / +4.3 ps | `make_signoff_clean` |
| clock skew within a level, `func` / `scan_shift` | 80 ps | 13.5 / 28.8 ps | 35.6 / 61.4 ps | `make_signoff_clean` |
| clock skew across the hierarchy, `func` / `scan_shift` | 100 ps | | 49.8 / 61.4 ps | `make_signoff_clean` |
| skew between the five divider sets | 100 ps | | 4.4 ps (`clk_div4` means), 35.0 ps (divider counts) | `make_signoff_clean` |
| insertion at lane flops from the top's pin, `clk_core` | 600 ps | | 351.6 ps | `make_signoff_clean` |
| insertion at lane flops from the top's pin, divided clocks | 715 ps | | 366.9 ps | `make_signoff_clean` |
| SLVT share of cells | at most 28% | 0% | 0% (chip 0%) | `make_signoff_clean` |
| idle standard-cell power against full load | at most 15% | 9.36% (four lanes) | 14.47% (chip) | `make_signoff_clean` |
| static IR drop per rail, level shares 0.5% and 2.5% | 3% | 0.26% | 2.27% (levels added 2.53%) | sign-off runs, `make_signoff_clean` |
| samples per `clk_core` cycle | at least 1.0 | | 1.0000 | `top_signoff_final` (bench) |
| update latency, register to NCOs | at most 4 cycles | | 3 | `top_signoff_final` (bench) |
| update spread over the four lanes | 0 cycles | | 0 | `top_signoff_final` (bench) |
| loop latency, last feedback sample to NCO | at most 26 `clk_div4` cycles | | 12 | `top_signoff_final` (bench) |
| quantization noise below a carrier at 13 dB back-off | at least 50 dB | 78.4 dB | | model check of `make test` |
| coverage, lines / branches | 90% | 100% / 100% | 98.1% / 96.8% | `lane_signoff_repeat`, `top_signoff_final` |
| mutants caught, all / control | 85% / 70% | 90% / 90% | 83.3% (open) / 80% | `lane_signoff_repeat`, `make_signoff_clean` |
| synthesized cells | 48,000 / 32,000 | 21,062 | 30,279 | `lane_signoff_repeat`, `top_signoff_final` |
| placed cells, taps and fill aside | | 22,686 | 41,193 | `lane_signoff_repeat`, `top_signoff_final` |
| utilization (starting figure 58% / 52%) | | 61.0% | 56.3% | `make_signoff_clean` |
| die | lane 2:1 | 108.0 x 54.0 um | 191.808 x 246.240 um | `lane_signoff_repeat`, `top_signoff_final` |
| DRC markers, router violations | 0 | 0, 0 | 0, 0 | `lane_signoff_repeat`, `top_signoff_final` |

The lane places at 5% under its planned 24,000 cells with HB1 at its largest tap count (31). The top synthesizes to
1.9 times its first estimate, mostly in the loop and the four carrier buffers, which the plan now carries as its
size. Slack through the SRAMs, their power and the top's IR drop rest on the SRAMs' typical-only views, so those
figures are estimates.

## Clock trees

Run `clock_tree_final` measured every clock from the top's `clk_core` pin on the final netlists of both levels
with their sign-off parasitics, in one flat timing session a mode and corner. At `func` SS its figures equal those
of `make_signoff_clean`. In `scan_shift` every branch carries `clk_core` at 100 MHz. Each cell holds SS / FF in ps.

| Clock, mode | Insertion at lane flops, mean | Insertion at lane flops, max | Skew within the top | Skew within each lane | Skew across the hierarchy |
|---|---|---|---|---|---|
| `clk_core`, `func` | 345.8 / 207.7 | 351.6 / 212.4 | 31.6 / 28.3 | 13.5 / 7.8 | 49.8 / 38.8 |
| `clk_div2`, `func` | 364.3 / 217.5 | 366.9 / 220.1 | | 2.6 / 3.3 | 6.9 / 7.2 |
| `clk_div4`, `func` | 350.4 / 210.5 | 354.1 / 214.4 | 35.6 / 25.2 | 4.3 / 5.2 | 35.6 / 25.2 |
| `pclk`, `func` (top flops) | 270.6 / 166.3 | 272.9 / 168.9 | 5.7 / 5.1 | | |
| `clk_core`, `scan_shift` | 349.5 / 209.8 | 366.9 / 220.1 | 61.4 / 44.2 | 28.8 / 15.5 | 61.4 / 44.2 |

The five `clk_div4` sets differ by 4.4 / 7.3 ps in their mean arrival, and the five divider count registers by
35.0 / 34.5 ps. Insertion at the top's own flops is 383.6 / 239.6 ps at most.

The trees below are counted from every clock pin of a flop, latch or SRAM back to the top's pin, at `func` SS.
Every root of a branch is a clock gate. The other gates are the 48 that synthesis put in front of registers of the
top that share an enable. A buffer shared by two clocks counts under each, and once in the row for all clocks,
which at the top also holds the buffers that carry `clk_core` to the lanes' pins. Cells from the pin count every
buffer, gate and mux on the way.

| Level | Clock | Clock pins | Tree buffers | Root gates | Other gates | Cells from the top's pin |
|---|---|---|---|---|---|---|
| top | `clk_core` | 1,697 | 177 | 2 | 48 | 10 to 13 |
| top | `clk_div4` | 3,326 | 159 | 3 | | 9 to 11 |
| top | `pclk` | 573 | 21 | | `pclk` mux | 6 |
| top | all | 5,596 | 368 | 5 | 48 | 6 to 13 |
| each lane | `clk_core` | 1,513 | 45 | 2 | | 10 to 11 |
| each lane | `clk_div2` | 291 | 11 | 1 | | 12 |
| each lane | `clk_div4` | 1,439 | 40 | 1 | | 11 |
| each lane | all | 3,243 | 94 | 4 | | 10 to 12 |

At FF the trees are the same cells. In `scan_shift` the top counts 370 tree buffers, because two more carry
`clk_core` to the `pclk` mux.

## Power

The idle power check of `make_signoff_clean` gives the standard-cell power at SS over two windows of the
testbench's `workload` run on the final netlists. Full load runs from 2,112.1 to 9,820.8 ns with all four lanes
running, and the idle window from 10,384.4 to 13,903.8 ns. Figures are in mW.

| Scope | Full load, dynamic | Full load, leakage | Idle, dynamic | Idle, leakage | Idle against full load |
|---|---|---|---|---|---|
| top, own cells | 4.938 | 0.123 | 2.003 | 0.149 | 42.5% |
| each lane (`u_lane0` to `u_lane3`) | 6.601 to 7.107 | 0.056 to 0.060 | 0.540 to 0.572 | 0.095 to 0.096 | 9.3% to 9.5% |
| chip, top and four lanes | 32.508 | 0.356 | 4.224 | 0.532 | 14.47% (limit 15%) |

The ten SRAMs draw 8.41 mW at full load and 1.29 mW at idle by their typical-only Liberty view, so these two
figures are estimates.

Over the whole `workload` run the sign-off command gives 4.27 mW for the lane (run `lane_signoff_repeat`) and
56.3 mW for the top (run `top_signoff_final`). The top's figure holds each lane at the 4.27 mW of its own run and
each SRAM at its Liberty power plus the specification's 3 mW, and the static IR analysis draws that power.

| Rail | Lane | Top | Levels added | Limit |
|---|---|---|---|---|
| VDD | 1.62 mV (0.26%) | 14.30 mV (2.27%) | 15.94 mV (2.53%) | 3% (18.9 mV) |
| VSS | 1.67 mV (0.26%) | 12.40 mV (1.97%) | 14.10 mV (2.24%) | 3% (18.9 mV) |

The lane's and the top's drops come from runs `lane_signoff_repeat` and `top_signoff_final`, and the sum from
`make_signoff_clean`. The sum adds each level's worst point, so it is an upper bound. The top's drop at the lanes'
pins is 7.28 mV on VDD and 7.53 mV on VSS.

## Closed and open

The specification's targets are met at both levels on these layouts. Two items of the top stand in
`signoff/pending`, so it is not signed off:

- The top's mutant score is 25 of 30 against the bar of 26. One survivor was proved equivalent in earlier runs,
  but its proof now runs past the command's time limit. The other four change nothing that a port shows.
- The specification's `clk_div2*` clock entry binds no clock at the top, because the top's own logic has no
  `clk_div2` domain. It stays open in the whole run and in the early run of CI.

No recorded run yet covers the clock figures at TT, or the read-in of the hand-off views in `scan_shift` and of
several blocks together. The Release notes list the known limits of this state.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. `make signoff` rebuilds every level from its
sources to GDS, runs the sign-off command on both levels and then every own check, and writes
`build/signoff/results.txt`. Only a `SIGNOFF PASS` of the `signoff` command counts as signed off.

| Command | What it does |
|---|---|
| `make bench`, `make unit` | the top-level testbench, and the unit benches against the model |
| `make lane-route`, `make top-route` | a level from synthesis to its final DEF and GDS (the top builds the lane first) |
| `make signoff` | every level to GDS, the sign-off command on both, then every own check |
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
