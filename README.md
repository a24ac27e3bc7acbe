# Hilda-PRSTX

Hilda-PRSTX is a four-carrier phase-coherent PRS transmit upconverter for the front-end ASIC of a gNB radio unit,
built in ASAP7 at 1.0625 GHz. Each of four hardened lane partitions (`prstx_lane`) delays one carrier by a
fraction of a sample, interpolates it by four and rotates it to its carrier frequency. The top (`prstx`) buffers
the carriers in eight SRAMs, sums the lanes into one 1.0625 GS/s stream for the DAC transport block, and closes a
phase and delay loop for each carrier through the observation receiver, with two more SRAMs for its captures.
The lane partition is signed off (`SIGNOFF PASS` of the sign-off command, run `lane_signoff` at commit dc23b87).
The top is not signed off: it has been placed, and its clock tree, routing and sign-off are still to come.

![The top level after placement: ten SRAMs in two west columns, the four lanes in a column on the east side](doc/figures/prstx_small.png)

The picture is the top after detailed placement, drawn by `make figures` from the placement run
`top_channel_rows` at commit 6446264 (see `runs/runs.csv`). Larger pictures of both levels are in `doc/figures/`.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless a row says otherwise. The lane's come from its
whole sign-off run on the routed layout; the top's from its placed database with ideal clocks. A dash means not
measured yet.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| setup slack, every mode | met | +36.6 ps (routed) | +149.0 ps (placed, `func`) | `lane_signoff` (dc23b87), `top_channel_rows` (6446264) |
| hold slack, both modes, SS and FF | met | +11.7 ps (FF) | - | `lane_signoff` |
| clock skew within a level | 80 ps | 9.5 ps | - | `lane_signoff` |
| skew across the hierarchy and between the five dividers | 100 ps | - | - | |
| insertion at lane flops, `clk_core` / divided, from the top's pin | 600 ps / 715 ps | 184 ps within the lane | - | `lane_signoff` |
| SLVT share of cells | at most 28% | 0% | 0% (synthesis) | `lane_signoff`, first synthesis |
| idle standard-cell power against full load | at most 15% | - | - | |
| static IR drop per rail, shared 0.5% lane and 2.5% top | 3% | 0.26% | - | `lane_signoff` |
| samples per `clk_core` cycle | at least 1.0 | 1.0000 | | bench `workload` |
| update latency, register to NCOs | at most 4 cycles | 3 | | bench `updates` |
| update spread over the four lanes | 0 cycles | 0 | | bench `updates` |
| loop latency, last feedback sample to NCO | at most 26 `clk_div4` cycles | 12 | | bench `loop` |
| quantization noise below one carrier at 13 dB back-off | at least 50 dB | 78.4 dB | | `model/noise.py` |
| placed cells, taps aside | 24,000 / 16,000 planned | 22,686 | 32,530 | `lane_signoff`, `top_channel_rows` |
| synthesized cells | | 21,062 | 28,563 | same |

The lane stays 5% short of its planned size with HB1 at its largest tap count (31). The top synthesizes to 1.8
times its plan and places at 2.0 times it, mostly in the loop (filter, divider, correlator, vectoring CORDIC) and
the four carrier buffers, and in buffers that placement adds over the long wires of the top. Both are recorded
with their causes in `runs/`. The top's placed count is just over the specification's ceiling of 32,000.

Open items of sign-off stand in `signoff/pending`: the top's mutant score (25 of 30 against 26), and the
specification's `clk_div2*` clock entry for the top, which binds no clock because the top's own logic has no
`clk_div2` domain.

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`: the locked limits, the model's noise figure
and a fresh generation of the test cases, every unit bench, the sign-off command's design and bench checks at
both levels, the lane's flow through placement with the floorplan check and the equivalence check of its last
netlist, and the sign-off command's early constraint check at both levels.

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, in Verilator |
| `make cases` | regenerates `tests/cases` from the model |
| `make unit` | the unit benches against the model |
| `make lane-place`, `make top-place` | synthesis to detailed placement of a level |
| `make lane-route` | the lane's clock tree, routing, fill, final DEF and GDS |
| `signoff run signoff/prstx_lane.toml` | the lane's whole sign-off, on the routed lane |
| `make ci-flow` | the lane's flow through placement, its floorplan check and its equivalence check |

The project needs the `signoff` command, which is its sign-off, ASAP7 as installed with OpenROAD-flow-scripts'
platform files, Verilator, OpenROAD, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and steps. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

`build/` holds every result and is rebuilt from the committed files. The specification starts at
`doc/specification.rst`, the interface for integration is `doc/interface.rst`, and the review findings are in
`doc/design_review.rst`.
