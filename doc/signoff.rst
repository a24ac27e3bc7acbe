Sign-off
========

Hilda-PRSTX is signed off at two levels. The lane partition ``prstx_lane`` is hardened once and signed off on its
own layout. The top ``prstx`` is signed off on its own layout with the ten SRAMs and the four lanes as macros, the
lanes read through the timing views, LEF and GDS of the routed lane. Both levels are judged by the installed
sign-off command (``signoff``) in both modes, ``func`` and ``scan_shift``, at the slow and fast corners with
extracted parasitics and 5% on-chip variation. A few targets of the specification lie outside what the command
measures or cross the boundary between the levels. The project's own checks in the sections below cover them.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - includes
     - layout read
   * - lane
     - ``signoff/prstx_lane.toml``
     - the lane's limits, its crossing list
     - synthesized netlist, final DEF and GDS of ``build/prstx_lane/``
   * - top
     - ``signoff/prstx.toml``
     - the top's limits, its crossing list, the supply feed points (``signoff/prstx_bumps.toml``)
     - synthesized netlist, final DEF and GDS of ``build/prstx/``, the lane's LEF, Liberty (SS, TT, FF) and GDS,
       and the project's SRAM model for ``fakeram_256x64``

The limits files hold the specification's targets and are locked. Each configuration names the two modes with
their constraints in ``constraints/``, and the port budgets where the limits leave them open (half a period of the
port's own clock in ``func``, 4 ns each way in ``scan_shift``, inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs
loading 5 fF). The scan ports are declared as inserted in layout, so the comparison with the RTL holds ``scan_en``
and ``scan_mode`` at 0 and leaves out ``scan_out``. The lockup latches (``scan_lockup_*``) are allowed with their
reason, since each chain leaves a level through one.

``signoff/prstx_eco.toml`` judged the top of release 1.5, the routed top of release 1.4 changed in its metal
layers on its spare cells. It stays in the tree with the ECO's scripts and make file (``eco/``,
``mk/prstx_eco.mk``) and runs at commit 267393a. This release builds no ECO top.

The top's static IR drop is fed at bump footprints, not over every strap. ``scripts/bump_sources.py`` reads the
M9 straps from the top's final DEF and writes the feed points under 16 um footprints on a 50 um pitch for each
rail into ``signoff/prstx_bumps.toml``. The rails alternate from one bump row to the next, so every SRAM column
has bumps of both rails near it. The lane is fed over its ten M6 pin shapes of each rail.

Running
-------

A level is judged with ``signoff run signoff/LEVEL.toml`` from the repository root. The report goes to
``build/signoff/LEVEL/report.json``, with the verdict, the figures and every check with its items. ``--only``
runs a subset while working. In run ``make_signoff_final`` a whole run took about 15 minutes for the lane and 30 for
the top, with six jobs.

``make signoff`` works in this order:

#. It builds both levels from their sources to GDS through every stage of the flow (``lane-route``,
   ``top-route``) and writes the hand-off set of each level (``handoff``), two jobs at a time.
#. It runs the sign-off command on ``prstx_lane`` and then on ``prstx``, one run at a time with six jobs.
#. It runs two lists side by side, each check after the other: the checks of function, scan, spares and noise
   (``SIGNOFF_CHECKS_FIRST`` in ``mk/signoff.mk``), and the checks of timing, power, the hand-off set and the
   findings' tests (``SIGNOFF_CHECKS_SECOND``, with ``FINDING_CHECKS`` of ``mk/findings.mk``).

Each check runs even when one before it has failed, and its log is written to ``build/signoff/checks/``. The
first list holds the checks of function, scan and spares, and the noise scan:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - check
   * - ``bench``
     - the 13 runs of the testbench on the RTL with the lane clock check and the update gate check bound in, which
       the sign-off command's runs leave out (Verification, sections Lane clock check and Update gate check)
   * - ``bench-fail``
     - 35 bad inputs of the testbench, the update gate check, the update register's unit bench and the side-by-side
       test, each of which must fail with its own message
   * - ``check-sim``
     - scan shift and four-state reset simulations of the final netlists of both levels (section Netlist simulation
       of scan and reset)
   * - ``check-sim-fail``
     - the four bad netlists of those simulations
   * - ``check-capture``
     - scan capture of the top's final netlist with either update gate's enable forced to 0 or 1, where stuck at 0
       must show at a scan output and stuck at 1 must not (Verification, section Scan capture check)
   * - ``check-capture-fail``
     - a netlist whose fields' gate has its test enable tied high, and one with two registers that lost their hold
   * - ``check-floorplan-prstx_lane``, ``check-floorplan-prstx``
     - the placed level against the floorplan and scan targets, and the spare check on the placed layout, as CI
       runs them
   * - ``check-spares-prstx_lane``, ``check-spares-prstx``
     - the spare cells of each final layout against the plan, which writes the level's list of spares for its
       hand-off set (Verification, section Layout checks)
   * - ``check-spares-fail``
     - 15 bad inputs of the spare check, edited copies of the lane's final layout and stitch log
   * - ``noise-scan``
     - the router's noise analysis on both routed levels at SS and FF, four runs, which fails on any net that a
       neighbour could flip ahead of a set or reset pin, a clock gate enable or a block pin
   * - ``noise-scan-fail``
     - the lane's scan at FF without its extraction, which must fail

The second list holds the checks of timing, power and the hand-off set:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - check
   * - ``check-bumps``
     - the feed points drawn again from the top's final DEF equal the committed ``signoff/prstx_bumps.toml``
   * - ``check-timing``
     - flat timing across the hierarchy, clock figures from the top's pin and clock-pin slew (section Flat timing
       and clock figures)
   * - ``check-timing-fail``
     - the bad inputs of the timing checks
   * - ``check-power``
     - idle power, SLVT share, utilization and the static drop of both levels together (section Power and area
       checks)
   * - ``check-power-fail``
     - the bad inputs of the power checks
   * - ``handoff-check``
     - read-in of the hand-off sets, and their bad inputs (section Hand-off read-in)
   * - ``cell-classes``
     - the cells that the top's layout adds to its synthesized netlist by class, the spare cells as a class of their
       own, and the placed cells with and without spares. A cell of no class fails it
   * - ``sram-hold-trace``
     - the hold paths into every SRAM input of the routed top at FF, by pin class, with the launching registers'
       clock arrival, distance and hold cells. A report, which fails only where a pin cannot be traced

The noise scan and the SRAM hold trace read the layouts already built and never build one. The scan works on
scratch copies of the routed databases with each level's extraction from its eco stage, which the runs at SS and FF
share because the kit's extraction rules hold a single corner. The sign-off command times without crosstalk.

The second list ends with the tests of the design review's findings:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - check
   * - ``control-tests``, ``control-tests-fail``
     - the directed tests of findings E1, E2, E4, F1 and F2 on ``rtl/``, and each fault test failing on its
       finding's copy (Verification, section Control tests)
   * - ``control-tests-final``
     - the same tests on the final netlists of the top and the lane in gate simulation
   * - ``control-reset-length``
     - the core reset at the registers for the shortest ``rst_n`` at every divider phase
   * - ``control-core-reset``, ``control-core-reset-fail``
     - the APB accesses during a core reset, with ``clk_core`` running and stopped, a CPU's bring-up and accesses
       after the shortest ``rst_n`` (finding E3), and E3's copy and wrongly listed accesses, which must fail
   * - ``crossing-tests``, ``crossing-tests-fail``
     - the crossing with every flop free to take either value of a changing signal (findings F3, F4 and F5), and
       the copies of those findings, which must fail
   * - ``unit-rules-fail``
     - the clock unit's and the update register's unit benches on E2's and E4's copies, which must fail

Every level's verdict and every check's result is written to ``build/signoff/results.txt``, and the target fails if
any line is not ``PASS``. The results below come from ``make_signoff_final``, one run of ``make signoff`` from a clean
clone of commit eda181e, unless a table names another run.

Results
-------

Lane
~~~~

The lane's run of ``make_signoff_final`` (``build/signoff/prstx_lane/``) at commit eda181e. The lane's RTL and
layout are those of run ``lane_signoff`` (commit dc23b87); only the via cells of its GDS now carry the lane's name.
Every timing, IR, area and mutant figure equals that of ``lane_signoff`` and ``lane_signoff_repeat``, and its power
over the testbench's changed ``workload`` run is 4.26 mW against 4.27 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - verdict
     - SIGNOFF PASS, 27 checks passed, 7 not applicable (``record`` among them, since the run wrote its figures)
     -
   * - setup slack, SS
     - +36.6 ps (``func``), +499.1 ps (``scan_shift``)
     - 0
   * - hold slack, FF and SS
     - +11.7 ps (FF), +35.7 ps (SS), the same in both modes
     - 0
   * - clock skew within the lane
     - 9.5 ps
     - 80 ps
   * - clock insertion behind the lane's pin, latest branch
     - 184 ps
     -
   * - clock slew, TT
     - 31.3 ps
     - 60 ps
   * - port skew at the port registers
     - 6.0 ps
     - 5% of the clock's period (47.1 ps on ``clk_core``)
   * - static IR drop
     - 0.26% on VSS (1.67 mV), 0.26% on VDD
     - 0.5%
   * - power, SS, ``workload`` run
     - 4.26 mW
     -
   * - DRC, router violations
     - 0, 0
     - 0
   * - placed cells, synthesized cells
     - 22,686, 21,062
     - 48,000 planned in the limits, counted without buffers and ties (21,051)
   * - die
     - 108.0 x 54.0 um
     -
   * - mutants caught, all and control draws
     - 27 of 30, 18 of 20
     - 85%, 70%
   * - coverage, lines and branches
     - 100%, 100%
     - 90%

The command notes what this run left out or estimated. The equivalence of the netlist with the RTL rests 419 of
9,705 compare points (the Farrow's products) on 20,000 random cycles. The DRC deck ran on 36 of the die's 66
windows and left 11,113 markers in ten rules that stock blocks also break. LVS traced the metal and vias to the
cells' pins, because the kit has no LVS deck, and one set of RC rules serves both corners.

Top
~~~

The top's run of ``make_signoff_final`` (``build/signoff/prstx/``) at commit eda181e, on the layout that the flow
of that commit builds, with the sync and alignment logic of the design review's rows K1 and K2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - verdict
     - SIGNOFF PASS, 29 checks passed, 5 not applicable (``record`` among them, since the run wrote its figures)
     -
   * - setup slack, SS
     - +69.4 ps (``func``), +158.9 ps (``scan_shift``)
     - 0
   * - hold slack, FF and SS
     - +6.8 ps (FF), +15.8 ps (SS), the same in both modes
     - 0
   * - clock skew within the top
     - 28.7 ps
     - 80 ps
   * - clock insertion at the top's registers, latest branch
     - 384 ps
     -
   * - clock slew, TT
     - 34.4 ps
     - 60 ps
   * - port skew at the port registers
     - 7.0 ps
     - 5% of the clock's period (47.1 ps on ``clk_core``)
   * - static IR drop
     - 2.27% on VDD (14.3 mV), 1.98% on VSS (12.4 mV)
     - 2.5%
   * - power, SS, ``workload`` run
     - 56.1 mW, of which 52.4 mW are the macros (the ten SRAMs, and the four lanes at the power of their own run)
     -
   * - DRC, router violations
     - 0, 0
     - 0
   * - placed cells, synthesized cells
     - 39,891, 28,771
     - 32,000 synthesized at most in the limits, counted without buffers and ties (28,527)
   * - cells of all levels
     - 112,731
     -
   * - die
     - 190.944 x 246.240 um (47,018 um²)
     - goal 47,350 um²
   * - testbench goals
     - 1.0 samples a cycle, update latency 3, spread 0, loop latency 12 ``clk_div4`` cycles
     - 1.0, 4, 0, 26
   * - gate-level runs, synthesized and final netlist
     - all eleven entries pass from three random starts and from all ones
     -
   * - mutants caught, all and control draws
     - 26 of 30 (86.7%), 17 of 20 (85%)
     - 85%, 70%
   * - coverage, lines and branches
     - 98.2%, 96.9%
     - 90%

Paths through the SRAMs rest on their typical-only timing view, so those slacks and the SRAMs' share of power and
IR drop are estimates. The worst setup path of the top runs from the loop delay register of the configuration
copy to an address pin of the reference SRAM, so its +69.4 ps is one of them. The smallest hold slack, +6.8 ps at
FF, runs from the reset synchronizer's early stage to a register of the combiner. The lanes are timed through their
views and not flat, which the flat timing below covers, and LVS traces them to their pins without checking inside.
The SRAMs have no layout in the kit and are taken as their LEF pins by DRC and LVS. The DRC deck ran on 100 of the
die's 500 windows and left 46,006 markers in 16 rules that stock blocks also break. The equivalence with the RTL
rests 167 of 18,159 compare points (the correlator's products) on 20,000 random cycles. The worst IR drop lies at
the correlator SRAM on VDD and at bank 0 of carrier 0's buffer on VSS.

The runs before this one are recorded in ``runs/``: the first whole runs ("Top: first sign-off runs"),
``top_signoff_final`` at commit 6dabaaa on the layout of RTL freeze, and ``top_sync_presignoff`` on the layout of
the sync change. Against RTL freeze these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_final`` (6dabaaa)
     - ``make_signoff_final`` (eda181e)
   * - setup slack, SS, ``func`` and ``scan_shift``
     - +62.4 ps, +123.6 ps
     - +69.4 ps, +158.9 ps
   * - hold slack, FF
     - +4.3 ps
     - +6.8 ps
   * - clock skew within the top (the command's figure)
     - 27.5 ps
     - 28.7 ps
   * - static IR drop, VDD and VSS
     - 2.27%, 1.97%
     - 2.27%, 1.98%
   * - power, SS, ``workload`` run
     - 56.3 mW
     - 56.1 mW
   * - placed cells, synthesized cells
     - 41,193, 30,279
     - 39,891, 28,771
   * - mutants caught, all and control draws
     - 25 of 30, 16 of 20
     - 26 of 30, 17 of 20

The command's clock skew rose by 1.2 ps and its VSS drop by 0.01 point, and the insertion of the own clock check
rose by about 50 ps (section Flat timing and clock figures). Each comes from the clock tree and placement that the
flow built for the changed netlist, and each stays far inside its limit.

Open items
~~~~~~~~~~

None. ``make signoff`` ran whole from a clean clone of commit eda181e (record ``make_signoff_final``, 66 minutes):
it rebuilt both levels and the hand-off set, the sign-off command gave SIGNOFF PASS for the lane and for the top,
and every own check passed (``build/signoff/results.txt``), though the timing checks' bad inputs did not run (section
Flat timing and clock figures). After the fix it ran whole again from a clean clone of commit 35fc63b (record
``make_signoff_rerun``, 75 minutes) with the same verdicts, the same GDS of both levels byte for byte, the same
figures, and every bad input failing as it must. ``signoff/pending`` is removed,
since nothing stands in it. The release runs of the command on the same layouts are in ``runs/release_1_0.rst``.

For release 1.1 ``make signoff`` ran whole from a clean clone of commit 2156b4d (record ``make_signoff_1_1``, 80
minutes), with the hand-off checks of that release and ``make bench`` and ``make bench-fail`` among the own checks.
Both levels gave SIGNOFF PASS, every own check and bad input passed, the GDS of both levels equals that of
``make_signoff_rerun`` byte for byte, and every figure of the command's reports is the same but the top's coverage,
which ``reset_together`` raises to 98.4% of lines and 97.1% of branches. Its release runs are in
``runs/release_1_1.rst``.

For release 1.2 ``make signoff`` ran whole from a clean clone of commit cb0020f with the locked limits beside it
(record ``make_signoff_1_2``, 95 minutes), so ``lock`` ran and passed. Both levels gave SIGNOFF PASS, every own
check and bad input passed, and the lane's GDS equals that of release 1.0 byte for byte. The top's layout is new,
and its figures are in the README and ``runs/release_1_2.rst``. The figures of this section that name an earlier
run describe the top of that run. Its release runs are in ``runs/release_1_2.rst``.

For release 1.3 ``make signoff`` ran whole from a clean clone of commit 86b3e19 with the locked limits beside it
(record ``make_signoff_1_3``, 130 minutes). It built release 1.2's lane and top and the ECO top of release 1.3, and
gave SIGNOFF PASS for ``prstx_lane``, ``prstx`` and ``prstx_eco`` with every own check, the ECO's included, and every
bad input passing. The ECO top's figures are in the release notes (Release 1.3) and ``runs/release_1_3.rst``.

Release 1.4 builds both levels anew, the lane included, with spare cells and decap fill. Its run is record
``make_signoff_1_4``, from a clean clone of commit 7a60056 with the locked limits beside it, and its figures
are in the README and the release notes (Release 1.4). The figures of this section that name an earlier run describe
the layouts of that run.

Release 1.5 rebuilds release 1.4's lane and top, holds them to release 1.4's checksums, and changes the top in its
metal layers alone. Its run is record ``make_signoff_1_5``, from a clean clone of commit 267393a with the locked
limits beside it (113 minutes): SIGNOFF PASS for ``prstx_lane``, ``prstx`` and ``prstx_eco``, and every own
check, the ECO's included, and every bad input passing. Its figures are in the README and ``runs/release_1_5.rst``.
The control mutants' figure can move by a mutant or two between runs, because the command decides two of them by
proofs that need close to its fixed limit of processor time, which ``patience`` does not scale (Verification,
section Mutants).

Release 2.0 builds both levels anew from ``rtl/``. Its run is record ``make_signoff_2_0c``, from a clean clone of
commit 4b403ef with the locked limits beside it (143 minutes): SIGNOFF PASS for ``prstx_lane`` (27 passed) and
``prstx`` (29), with ``lock`` passed, and every own check and every bad input passing. Two candidates before it
were not released: ``make_signoff_2_0`` (commit 3a18556) failed five own checks of the top, and
``make_signoff_2_0b`` (commit ea7175e) was stopped when flat timing held five carrier inputs under the release's
hold margin in ``scan_shift``. Its figures are in the README and ``runs/release_2_0.rst``.

Release 2.1 changes the top's sign-off configuration and the specification's text alone. Its run is record
``make_signoff_2_1``, from a clean clone of commit bc40544 with the locked limits beside it (148 minutes): both
levels rebuilt to release 2.0's layouts byte for byte, SIGNOFF PASS for ``prstx_lane`` (27 passed) and ``prstx``
(29), with ``lock`` passed and the top's goal of at most 34,000 placed cells met (33,827), and every own check and
every bad input passing. Its figures are in the README and ``runs/release_2_1.rst``.

Netlist simulation of scan and reset
------------------------------------

Short simulations of scan shift and of reset run on the final netlists, in four states and without delays, with the
kit's cell models and the project's SRAM model. Every register starts unknown. ``make check-sim`` runs them on the
lane's final netlist and on the top's final netlist with its four lanes, in about 6 s together.

Scan shift
~~~~~~~~~~

The bench holds ``scan_mode`` and ``scan_en`` at 1 and clocks ``clk_core`` at 100 MHz, so every root clock gate is
open and the dividers are bypassed. Each chain gets its own pseudo-random stream on ``scan_in``, which changes
while the clock is low, and ``scan_out`` is strobed 1 ns before each rising edge. A bit taken on edge *k* must
appear at the strobe before edge *k* + *n*, where *n* is the number of scan flops on the chain. It appears inverted
when *n* is odd, because ``SDFHx1`` to ``SDFHx3`` have only an inverting output. A lockup latch is open while its
clock is low, so it adds no shift cycle. *n* comes from the chain lengths that each level's stitch stage prints,
and at the top it is the top's own segment plus the four lanes' chains of the same index.

The load shifts the longest chain plus 64 bits, one capture cycle with ``scan_en`` low follows, and then an unload
of the same length with a new stream. The check fails when the first known bit at ``scan_out`` appears at any
strobe other than *n*, when a later strobe differs from the delayed stream (an unknown or floating output counts as
a difference), when a captured bit is unknown, or when no captured bit differs from what a further shift would have
given, which would mean that ``scan_en`` does not reach the flops.

Reset
~~~~~

The bench starts the top from unknown values in ``func`` with both resets asserted and the inputs idle. ``rst_n``
is released after 1,882 ps and ``presetn`` after 20 ns, the minimum lengths of the section Clocks, resets and sync.
``clk_core`` runs at 1.0625 GHz for 4,000 cycles and ``pclk`` at 100 MHz, 3.217 ns out of phase with it. Later in
the run each reset is asserted once alone and then both together, each for its minimum length.

Every control output must be known at each sampled edge from the end of the first reset to the end of the run,
sampled 1 ps before each rising edge of its clock. The core side is judged from edge *r* + 25 of that section, the
first edge on which every core register runs, and the APB side from the second ``pclk`` edge after the release of
``presetn``.

.. list-table::
   :header-rows: 1

   * - output
     - sampled on
     - reason
   * - ``s0_axis_tready`` to ``s3_axis_tready``
     - ``clk_core``
     - handshake of the carrier inputs
   * - ``dac_valid``
     - ``clk_core``
     - qualifies ``dac_data`` at the DAC transport block
   * - ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - end and status of an APB access
   * - ``scan_out[7:0]``
     - ``clk_core``
     - driven by the last flop of each chain in ``func`` too

``dac_data`` and ``apb_prdata`` are data qualified by ``dac_valid`` and ``apb_pready`` and are not judged. With idle
inputs ``tready`` would be known even if the buffer's state were not, so a second run holds ``tvalid`` high on all
four carriers, and ``tready`` then follows the buffer's fill count and its reset.

Results
~~~~~~~

Run on the final netlists of run ``make_signoff_final`` (commit eda181e, ``build/sim_checks/``).

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - result
   * - ``scan_prstx_lane``
     - lane
     - pass, chains of 404 flops (0, 1, 3, 4, 6) and 405 flops (2, 5, 7) at their length and polarity in 938 shift
       cycles, no unknown bit, 198 to 216 bits changed by the capture
   * - ``scan_prstx``
     - top with four lanes
     - pass, chains of 2,312, 2,316 and 2,317 flops (696 or 697 at the top, then four lane chains) in 4,762 shift
       cycles, no unknown bit
   * - ``reset_prstx``
     - top with four lanes
     - pass, no control output unknown at 3,973 ``clk_core`` and 372 ``pclk`` edges
   * - ``reset_prstx_offered``
     - the same, ``tvalid`` held high
     - pass, each ``tready`` high at 3,890 edges and low through the later core resets

After power-up, counted from the first ``clk_core`` edge (*r* = 2), ``apb_pready`` and ``apb_pslverr`` are known
from the first ``pclk`` edge, ``scan_out[3]`` to ``scan_out[7]`` from edge 9, ``dac_valid`` from edge 10, and the
four ``tready`` outputs and ``scan_out[0]`` to ``scan_out[2]`` from edge 20. The ``tready`` outputs stay unknown
until the first ``clk_div4`` edge of the phase that the reset's sync sets, because the divider counts start unknown
in this simulation and the divided branches pass no known edge before. In silicon the counts hold some value, and
the testbench's ``reset_random`` run covers that case from a random two-state start.

``make check-sim-fail`` runs four bad inputs, made from the final netlists by ``scripts/scan_faults.py`` and from
the stitch stage's chain lengths, and passes only when each fails with the bench's own verdict. Each did, on the
final netlists of run ``make_signoff_final``.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - outcome
   * - lane netlist with the scan inputs of two flops (the 100th and the 1,700th) exchanged
     - scan, lane
     - chain 0 first known at strobe 160 instead of 404, chain 4 at 470, unknown captured bits on every chain
   * - the lane's chain 3 described as 403 flops, netlist unchanged
     - scan, lane
     - chain 3 first known at 404 instead of 403, 70 mismatches
   * - top netlist with the scan input of one flop on chain 7 left open
     - scan, top
     - chain 7 first known at 2,382 with 129 mismatches, and unknown captured bits on chains 2, 3 and 7
   * - top netlist with the input of the cell that drives ``dac_valid`` set unknown
     - reset
     - ``dac_valid`` unknown at all 3,973 edges

Shift timing is not part of this check, because the netlists run without delays. The sign-off command times
``scan_shift``. The values that the capture takes are not judged beyond being known, and there is no ATPG.

Flat timing and clock figures
-----------------------------

The sign-off runs time each level on its own. The top sees a lane only through its timing view, which relates
every arc to ``clk_core``, so a path across a lane boundary is timed at one ``clk_core`` period and the lanes'
registers are out of sight of the top's ``clk_core`` pin. Three checks close that gap. Each opens one flat session
per mode and corner in the router's timer, with OpenROAD's commands (``tools/`` names the tool). The session links
the top's final netlist with the lane's final netlist in ``u_lane0`` to ``u_lane3``, reads the top's sign-off
parasitics once and the lane's once for each instance (``read_spef -path``), and reads the top's constraints for
the mode with every clock propagated. A warning or error while reading, a missing or empty input, or a loaded net
without parasitics fails the check.

The top's constraints stop at the lane pins, and with them alone every lane register would be clocked by
``clk_core`` at the full rate (3,235 register clock pins in each lane). The session therefore names each lane's
root gates again, as the lane's own constraints do, with the instance as suffix (``clk_div4_u_lane2``, for example),
the same edges and uncertainties, and the top's ``clk_core`` as master. Every register of both levels then has
exactly one clock, and every other clock and exception of the top's constraints binds unchanged.

.. list-table::
   :header-rows: 1

   * - make target
     - sessions
     - what fails it
   * - ``check-flat-timing``
     - ``func`` and ``scan_shift``, each at SS and FF
     - negative setup or hold slack on any clock, an unconstrained endpoint
   * - ``check-clock-tree``
     - ``func`` and ``scan_shift`` at SS, TT and FF
     - a clock figure over its limit below, at any corner
   * - ``check-clock-slew``
     - ``func`` and ``scan_shift`` at SS, TT and FF
     - a clock-network pin over a clock-path slew limit of the constraints
   * - ``check-timing``
     - all of the above
     -
   * - ``check-timing-fail``
     - the bad inputs below
     - any of them passing, or failing for another reason

The inputs are the folders of the two sign-off runs (``TIMING_TOP_SIGNOFF`` and ``TIMING_LANE_SIGNOFF``).
``make timing-top-stage`` writes the same layout from a stage of the top's own flow, so the checks can run before
the top's sign-off. In ``func`` the timer launches nothing from the lockup latches, so any scan data input behind
one is listed apart and timed in ``scan_shift``. The current layouts have none.

Clock figures are taken from the late arrival at every flop's clock pin, less the arrival at the top's ``clk_core``
pin. All branches of one clock count together (``clk_core_free`` and ``clk_core_gated`` as ``clk_core``, for
example). Insertion is judged in ``func`` only. In ``scan_shift`` every branch carries ``clk_core``, so the skew
there shows how well the roots of the divided branches stay aligned with the test input of their muxes.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit (ps)
   * - insertion, ``clk_core``
     - largest arrival at a lane flop
     - 600
   * - insertion, ``clk_div2`` and ``clk_div4``
     - largest arrival at a lane flop
     - 715
   * - skew within a level
     - spread of arrival over the level's flops of one clock
     - 80
   * - skew across the hierarchy
     - spread of arrival over the flops of one clock in all five levels
     - 100
   * - divider sets
     - spread of the five levels' mean ``clk_div4`` arrival, and spread of arrival at the five ``div_count``
       registers
     - 100

Neither level's constraints limit the slew on clock paths (``set_max_transition -clock_path``) in either mode, so
``check-clock-slew`` prints that no limit is set and passes. Where a limit is set, every pin of the clock network
(gates, muxes, buffers and register clock pins) is compared with it at each corner and mode, the lane's limit taken
from the text of its constraints and applied to every lane clock.

.. list-table:: Bad inputs (``make check-timing-fail``)
   :header-rows: 1

   * - input
     - check
     - outcome
   * - top sign-off folder that does not exist
     - flat timing
     - fails in every session on the missing netlist
   * - lane parasitics (SS and FF) with every resistor 50 times larger
     - flat timing
     - fails, 35 faults at ``func`` SS, the worst setup -2,199.6 ps inside each lane
   * - the same parasitics
     - clock figures
     - fails, ``clk_core`` insertion 1,433.1 ps and skew across the hierarchy 1,210.6 ps
   * - lane parasitics cut off after 200,000 lines
     - flat timing
     - fails on the read error of each lane's parasitics
   * - top constraints with a false path to a pin that does not exist
     - flat timing
     - fails on the warnings of the missing pin and of the empty exception
   * - top constraints with ``set_max_transition 20 -clock_path [all_clocks]``
     - clock-pin slew
     - fails at every corner and mode, 17,825 of 18,638 clock pins over the limit at ``func`` SS (worst 48.5 ps)

Up to run ``make_signoff_final`` these bad inputs did not run. The power checks' make include defined a macro of
the same name, which replaced this one, so ``check-timing-fail`` reported a pass without running them. The log of
``make_signoff_final`` shows the redirections failing, which is how it was found. Each include now has a macro of
its own, and the outcomes in the table above come from ``make check-timing-fail`` on the layouts of
``make_signoff_final`` with the fixed macro (3 minutes), in which every bad input failed as expected.

Results
~~~~~~~

Run on the sign-off netlists and parasitics of run ``make_signoff_final`` (commit eda181e), with the constraints
as committed (``build/timing_checks/signoff/``). Every session passes.

.. list-table:: Worst slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - clocks
     - ``func`` setup
     - ``func`` hold
     - ``scan_shift`` setup
     - ``scan_shift`` hold
   * - top ``clk_core_free``
     - 123.2
     - 11.4
     - 121.2
     - 11.4
   * - top ``clk_core_comb``
     - 166.5
     - 6.8
     - 8,953.8
     - 6.8
   * - top ``clk_div4_free``, ``_buf``, ``_loop``
     - 65.1
     - 12.8
     - 4,584.7
     - 12.8
   * - top ``clk_core`` (root gate enables in ``func``, APB registers in ``scan_shift``)
     - 454.0
     - 98.6
     - 4,407.3
     - 12.4
   * - top ``pclk``
     - 280.6
     - 12.4
     -
     -
   * - lane ``clk_core_free``, each lane
     - 84.5
     - 16.4
     - 4,198.3
     - 16.4
   * - lane ``clk_core_gated``, each lane
     - 36.6
     - 12.7
     - 8,823.9
     - 12.7
   * - lane ``clk_div2``, each lane
     - 85.0
     - 11.7
     - 7,959.5
     - 11.7
   * - lane ``clk_div4``, each lane
     - 268.9
     - 12.2
     - 4,190.0
     - 12.2

In ``scan_shift`` the top's divided branches carry ``clk_core`` and are named ``clk_core_div4_free``,
``clk_core_buf`` and ``clk_core_loop``. The carrier samples into the lanes (``clk_div4_buf`` to each lane's
``clk_div4``) meet setup with 3,070.3 to 3,143.8 ps on their real ratio. The tightest boundary paths are the
update registers into ``u_lane0`` (195.5 ps setup at SS), ``out_valid`` of ``u_lane3`` into the top's clock unit
(272.1 ps setup at SS) and ``out_data`` of ``u_lane1`` into the combiner (20.2 ps hold at FF). The smallest hold
slack of the top, 6.8 ps at FF, runs into a combiner register. Hold at SS and setup at FF are judged in every
session too.

.. list-table:: Clock figures, ``func``, SS (ps)
   :header-rows: 1

   * - figure
     - ``clk_core``
     - ``clk_div2``
     - ``clk_div4``
     - limit
   * - insertion at lane flops, mean
     - 398.5
     - 417.0
     - 403.1
     -
   * - insertion at lane flops, largest
     - 404.5
     - 419.8
     - 407.0
     - 600, 715, 715
   * - skew within the top
     - 36.3
     -
     - 29.1
     - 80
   * - skew within each lane
     - 13.5
     - 2.6
     - 4.3
     - 80
   * - skew across the hierarchy
     - 36.3
     - 5.2
     - 29.1
     - 100
   * - five ``clk_div4`` sets, spread of means
     -
     -
     - 12.3
     - 100
   * - five ``div_count`` registers
     - 9.7
     -
     -
     - 100

``pclk`` skew within the top is 6.5 ps. In ``scan_shift`` the skew is 36.3 ps within the top, 28.8 ps within each
lane and 43.4 ps across the hierarchy. At FF every figure is smaller: ``clk_core`` insertion 243.0 ps, skew 16.8 ps
within the top and across the hierarchy, ``clk_div4`` skew 24.3 ps, the five ``clk_div4`` sets 2.5 ps apart
(``build/timing_checks/signoff/clock_tree_func_FF.txt``). Against the layout of RTL freeze (run
``make_signoff_clean``: 351.6 ps of ``clk_core`` insertion, 31.6 ps within the top, 49.8 ps across the hierarchy,
4.4 ps between the ``clk_div4`` sets) the insertion rose by about 50 ps, the skew within the top by 4.7 ps and the
spread of the ``clk_div4`` sets by 7.9 ps, while the skew across the hierarchy fell by 13.5 ps. The tree of the new
placement has two more cells from the pin to the lanes (12 to 14 against 10 to 12), because the top's gated
branches came out deeper (the combiner's branch starts 325.5 ps after the pin at the clock-tree stage, against
285.9 ps) and every branch is balanced to the deepest one. Before the branches were balanced (commit 7c1f695) the
top's ``clk_core`` skew was 123.4 ps and its ``clk_div4`` skew across the hierarchy 132.4 ps. The section Clock
balancing of Floorplan and placement gives that fix.

Each level's parasitics are one set for every corner, as the kit has one RC deck, and the four lanes share one
netlist and one set of parasitics, so their internal figures agree and only the top's wiring to each lane differs.

Hand-off read-in
----------------

``make handoff-check`` reads the hand-off sets of both levels as written, in fresh sessions: the top alone in both
modes at SS and FF, a chip with two blocks and a neighbour on a flop-made ``clk_div4``, the flat top against its
Liberty model at the ports, and the GDS and LEF of both levels. It also reads each set alone from a copy outside
the checkout and compares the lane's delivered constraints with the lane's own timing. Each part also runs its bad
inputs, which must fail. Integration notes, section Checks of the views, gives the rules, the tolerance of the flat
comparison and the slack of every port group.

On the sets written from the layouts of run ``make_signoff_final`` (``build/handoff/``) every part passes. The
smallest margins of the top alone are 20.5 ps of hold on the carrier inputs at FF and 158.2 ps of setup on
``scan_in`` at SS. Every bad input failed on its expected item. The checks that came with release 1.1 (each set
read alone, the lane's comparison, the supply pins and the chip in scan shift) and all the others passed in run
``make_signoff_1_1`` (commit 2156b4d), with every bad input failing.

Power and area checks
---------------------

The sign-off command does not measure four targets of the specification: the idle power ratio, the SLVT share,
the static drop of the two levels together, and utilization, which it reports without a limit. The project's own
scripts measure them from each level's final netlist, slow-corner parasitics, DEF and sign-off report.
``make check-power`` runs all four once both levels have been signed off, on the folders of the two sign-off runs
by default (make variables in ``mk/power_checks.mk``), and ``make check-power-fail`` runs their bad inputs.

Idle power
~~~~~~~~~~

The limit compares standard-cell power over two windows of the testbench's ``workload`` run at the slow corner
(SS, 0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - window
     - figure lines
     - state of the design
   * - full load
     - ``full_start_ns`` to ``full_end_ns``
     - from the first to the last valid ``dac_valid`` cycle, with all four lanes running their 2,048 samples from
       one start edge, the carrier buffers written and read, and the loop correlating carrier 0
   * - idle
     - ``idle_start_ns`` to ``idle_end_ns``
     - from 600 ``clk_core`` cycles after the last valid sample to the end of the case, with every lane flushed and
       its root gates closed, and the top's gated branches closed

The testbench runs on the final netlists of both levels in Verilator, with the kit's cell models and the
testbench's own SRAM model. A first run gives the window times, which depend on the netlist's random start state.
A second run of the same binary writes one SAIF trace over each window, and it must pass and print the same times.
Only cell and module ports are traced. A trace opened in mid-run counts the first value of every high signal as a
toggle, so a trace of zero length is opened with it and subtracted.

OpenSTA then reads each level's netlist and SS parasitics, the SS Liberty of every threshold voltage and the
activity of that level's scope, the top once and the lane once for each of ``u_lane0`` to ``u_lane3``. No clock is
defined in these sessions, because the timer would give every pin of a clock network its clock's rate in place of
the simulated one and count a stopped branch as running. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
load 5 fF. The figure counts the standard cells of the top and of all four lanes, each lane with its own activity.
The SRAMs and the lane instances at the top are left out as macros, and the SRAMs' power is listed apart.

The check fails when the ratio is over 15%, when fewer than 95% of a level's pins (cell pins and ports, without
Liberty's internal pins) take their activity from the simulation, when a window is shorter than 1 us, when the two
runs disagree or fail, or when an input is missing.

``make check-power`` ran on the final netlists of run ``make_signoff_final`` (commit eda181e), and the idle power
check passes (``build/power_checks/idle_chip/``). Both simulation runs passed and printed the same windows, from
2,174.2 to 9,882.9 ns at full load and from 10,446.5 to 13,965.9 ns at idle.

.. list-table:: Standard-cell power at SS
   :header-rows: 1

   * - scope
     - full load (mW)
     - idle (mW)
     - idle leakage (mW)
   * - ``prstx``, own cells
     - 4.916
     - 2.123
     - 0.150
   * - ``u_lane0``
     - 7.163
     - 0.668
     - 0.096
   * - ``u_lane1``
     - 6.837
     - 0.635
     - 0.096
   * - ``u_lane2``
     - 6.660
     - 0.635
     - 0.095
   * - ``u_lane3``
     - 7.143
     - 0.665
     - 0.096
   * - chip
     - 32.719
     - 4.727
     -

Every pin of every scope took its activity from the simulation (147,356 at the top and 89,937 in each lane). The
chip idles at 14.45% of its full load, within the specification's 15% by 0.55 points (14.47% on the layout of RTL
freeze, run ``make_signoff_clean``). The four lanes alone idle at 9.36% of their load, and the top's own cells keep
43% of theirs. The macros at the top, apart from these figures,
draw 8.41 mW at full load and 1.29 mW at idle. The lanes' figures agree with the lane's sign-off power run, whose
60.4 nJ over the whole case is close to the sum of the two windows and the start-up.

First run and fix
~~~~~~~~~~~~~~~~~

The first run of the check, on the layouts of run ``top_signoff`` (commit 8ec42ef), failed:

::

    standard-cell power at full load 33.306 mW, idle 6.036 mW, ratio 18.12% (limit 15%)
    FAIL idle ratio 18.12% is over 15%

The lanes idled as now, so the excess was the top's, whose cells kept 3.43 of their 5.50 mW. The loop branch's
gate passed every ``clk_div4`` edge of the idle interval, because ``loop_open`` took the registered ``fb_valid`` as
a wake term and the observation receiver streams ``fb_valid`` while the chip idles, as the bench's feedback model
does. The loop takes feedback only in an open window, which keeps the branch open already, so the term was
removed from the top's RTL (commit bf67ff2). The configuration copy and the update registers hold their values at
idle but were clocked at 1.0625 GHz on the ungated branch. Synthesis now gives them clock gates (Floorplan and
placement, section Scan, and Clocks, resets and sync, section Clock units). The record "Top: idle power over its
limit, and the fix" gives the power of each part of the top before the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff`` (8ec42ef)
     - trial build
     - ``top_signoff_final`` (6dabaaa)
   * - top cells, full load
     - 5.503 mW
     - 4.918 mW
     - 5.061 mW
   * - top cells, idle
     - 3.432 mW
     - 1.986 mW
     - 2.152 mW
   * - four lanes, idle
     - 2.604 mW
     - 2.604 mW
     - 2.603 mW
   * - macros at the top, idle
     - 2.72 mW
     -
     - 1.29 mW
   * - chip ratio
     - 18.12%
     - 14.03%
     - 14.47%

The trial build was a build of the same files in a scratch folder, timed on the route stage's own extraction. The
figures of the last column come from the sign-off layouts.

SLVT share
~~~~~~~~~~

Every standard cell of a final netlist counts once, by the suffix of its name (``_R``, ``_L``, ``_SL``). Fill, decap
and tap cells and the macros are left out. The chip counts the top once and the lane four times. The limit of 28%
holds for each level and for the chip. The figures below come from the netlists of run ``make_signoff_final``
(commit eda181e, ``build/power_checks/``), and the check passes.

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - ``prstx_lane``
     - 19,081
     - 3,605
     - 0
     - 0%
   * - ``prstx``
     - 35,757
     - 4,134
     - 0
     - 0%
   * - chip
     - 112,081
     - 18,554
     - 0
     - 0%

Synthesis and repair are given only RVT and LVT cells, so the share is zero at both levels.

Utilization
~~~~~~~~~~~

Utilization follows the definition of the section Floorplan and placement. The lane's is its standard cells over its
core. The top's is its own standard cells and SRAMs over its core less the four lane outlines. Standard cells are
the cells with logic, tie cells included. Fill, decap and tap cells do not count, and the taps' share is given
apart because the floorplan check at placement counts them. The specification gives a starting utilization and no
limit, so the figures are reported, and the script fails only when it cannot compute them. The figures come from
the final DEFs of run ``make_signoff_final`` (commit eda181e).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um²)
     - SRAM area (um²)
     - region (um²)
     - utilization
     - with taps
     - starting figure
   * - ``prstx_lane``
     - 22,686
     - 3,348.7
     - 0
     - 5,486.7
     - 61.0%
     - 61.4%
     - 58%
   * - ``prstx``
     - 39,891
     - 5,270.1
     - 7,022.4
     - 21,820.1
     - 56.3%
     - 57.0%
     - 52%

The sign-off command reports 79.2% for the top, because it counts the lane outlines as macro area.

Static drop across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is fed at its pins from the top's grid, so the drops of the two levels add. The sign-off run of each level
holds its own share (0.5% in a lane, 2.5% at the top). ``scripts/ir_sum.py`` adds the lane's worst drop to the top's
worst drop on each rail, from the ``ir`` items of the two sign-off reports, and compares the sum with 3% of 0.63 V
(18.9 mV). The top's worst drop lies at the SRAM columns and not at a lane's pins, so the sum is an upper bound.
The top's drop at the lane pins, from the node voltages of its sign-off run, is listed for comparison. A missing
report or rail fails.

The script ran on the reports of run ``make_signoff_final`` (commit eda181e) by ``make check-power``, with its
output in ``build/power_checks/ir_sum.md``, and passes.

.. list-table::
   :header-rows: 1

   * - rail
     - lane (mV)
     - top (mV)
     - sum (mV)
     - sum
     - top at the lane pins (mV)
   * - VDD
     - 1.62
     - 14.30
     - 15.95
     - 2.53%
     - 7.29
   * - VSS
     - 1.67
     - 12.40
     - 14.11
     - 2.24%
     - 7.46

Each SRAM draws the 3 mW that the specification sets for IR analysis and not a figure of its own, so the top's drop
is an estimate.

Bad inputs
~~~~~~~~~~

``make check-power-fail`` feeds each script the inputs in ``tests/checks/power`` and passes only when each fails
with a ``FAIL`` line. Each did in run ``make_signoff_final``, and again once the make macro that runs them required
the ``FAIL`` line (since the fix after that run; before it, a bad input that failed without one would have passed).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SLVT share
     - a netlist with 2 of 5 cells SLVT
     - SLVT is 40.00% of cells, over 28%
   * - SLVT share
     - a missing netlist
     - cannot read the netlist
   * - utilization
     - a DEF with a master that no LEF has
     - master ``FAx9_ASAP7_75t_R`` is in no LEF
   * - added drop
     - a report without a VSS item
     - no drop on VSS
   * - added drop
     - a top drop of 2.8% on VDD with the lane's 0.26%
     - 3.06% together, over 3%
   * - idle power
     - four lanes at 20% of full load
     - idle ratio 20.00% is over 15%
   * - idle power
     - half the pins with activity
     - activity on 50.0% of pins, floor 95%
   * - idle power
     - a second run whose ``idle_start_ns`` differs from the first
     - the windows were cut at another time

The idle power check was also run once on real activity of the layouts of run ``top_signoff`` with every second
cell of ``u_lane0`` taken out of both traces. The floor failed at 50.0% of pins, and the lane's power rose from
7.16 to 8.69 mW at full load and from 0.67 to 1.10 mW at idle, since the timer gives pins without activity a default
one.
