Release notes
=============

Release 2.1
-----------

Release 2.1 changes the top's sign-off configuration and the specification's text. ``rtl/``, the constraints, the
flow and the bench are those of release 2.0, and ``make signoff`` rebuilds both levels to release 2.0's layouts byte
for byte. The release is commit bc40544, signed off by one ``make signoff`` from a clean checkout with the locked
limits beside it (run ``make_signoff_2_1``), with the sign-off command's release runs recorded in
``runs/release_2_1.rst``.

What changed
~~~~~~~~~~~~

- The top's sign-off goal for placed cells, spares included, is at most 34,000 again. The released top places
  33,827.
- Interface, section Accesses during a core reset, says how a push meets a core reset: it is withdrawn like any
  request, on the edge after the fifth that sees the reset, and a push that a shorter reset meets is answered after
  it, with accesses waiting behind it.
- Integration notes, section Resets, says that ``clk_core`` may stop while ``rst_n`` is low, and must run for at
  least the minimum low time of ``rst_n`` before it rises and from then on. The software rule of section Software and
  the core reset points there.
- The top's crossing reason for the APB side's words says that only the request fields can change on any ``pclk``
  edge in an APB reset, and that the configuration words hold when the core side copies them.

Open items and known limits of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.0, below.

Release 2.0
-----------

Release 2.0 is a new base-layer revision of both levels. ``rtl/`` holds the change of release 1.5 and the fixes of
findings F1 to F5 and E3 (Design review, section Release 2.0), and both levels are synthesized, placed and routed
from it. The die of both levels is that of release 1.3. The release is commit 4b403ef, signed off by one ``make
signoff`` from a clean checkout with the locked limits beside it (run ``make_signoff_2_0c``), with the sign-off
command's release runs recorded in ``runs/release_2_0.rst``. The two candidates before it, 3a18556 and ea7175e,
are recorded there too.

What changed
~~~~~~~~~~~~

- A run that starts during the flush of the run before it no longer rescales that run's last samples (F1). Each
  lane's gain queue takes a run's gain when ``run`` rises and loads the gain hold for the run's first sample (Lane,
  section Gain trim).
- A window whose prompt sum is exactly zero gives a phase error of 0 and moves no phase (F2). Before, it gave
  99.9 degrees times the loop gain.
- The APB side takes a read's answer twice from registers and decides from them, and the core side takes a
  request's command twice, so a core reset or an APB reset that meets the crossing can no longer split a decision
  across flops (F3, F4). Before, a read that met a core reset could leave ``apb_pready`` high, and a request that an
  APB reset withdrew could stop all later capture reads or all later accesses until the next ``rst_n``.
- The APB side's configuration keeps its values through ``presetn`` and takes the reset values on the edge that
  raises the push of them, so a copy that the core side makes of a request from before the reset is never a mix of
  two configurations (F5).
- The APB side sees the core reset through a synchronizer of ``rst_n`` on ``pclk`` (E3). An access that needs the
  core side no longer waits for a core reset: while the reset is seen it waits up to five ``pclk`` edges, is served
  if the reset ends first, and otherwise completes, a configuration write with no error and every other such access
  with a slave error (Interface, section Accesses during a core reset). A CPU may drive ``rst_n`` from a register
  on the same APB (Integration notes, section Software and the core reset).
- The lane keeps its released outline of 108 x 54 um, which the floorplan now takes from the settings, and its
  placement repairs setup to 40 ps (``runs/layout_2_0.rst``). The top's ECO stage puts a delay buffer ahead of 29
  carrier input registers, which flat timing holds closest to the release's hold margin in ``scan_shift``.
- The gain queue's registers run behind a clock gate of their own that passes only the edges on which they can
  change, so a lane idles as in release 1.5 (Clocks, resets and sync). Its test enable is the lane's ``scan_en``.
- Each reset port's input buffer, gates and synchronizer flops go beside the port before legal placement, so that
  no net ahead of a clear pin is long enough for a switching neighbour to flip (Floorplan and placement).
- After each setup repair the flow joins a scan input that repair put behind a clock-class cell to its chain driver
  again, so that every chain link is a wire, buffers, delay cells or data-class inverters (Floorplan and
  placement, section Scan).
- ``make signoff`` builds both levels from ``rtl/``, signs off ``prstx_lane`` and ``prstx``, and runs the own
  checks in two lists side by side, the findings' tests among them. The ECO of release 1.5 (``eco/``,
  ``mk/prstx_eco.mk``, ``mk/eco_unit.mk``, ``signoff/prstx_eco.toml``) stays in the tree outside the build and CI,
  and runs at commit 267393a.
- CI runs the lane's mutant check as well as the top's, and the findings' tests with their bad inputs.
- New tests: the directed tests of F1 and F2 (``make control-tests``), the crossing test with every flop free to
  take either value of a changing signal (``make crossing-tests``), the accesses during a core reset under the new
  rules (``make control-core-reset``), and each finding's copy of ``rtl/`` as the bad input of its tests
  (``tests/faults``, Verification, section Control tests). ``make mutant-tests`` brings back two mutants that the
  sign-off command's bench lets survive (top 99, lane 112) and requires the project's test that catches each to
  fail on it (``tests/mutants``).
- The lane's stitched netlist is proved equal to its RTL whole, with the synthesis stages as hints, because the
  unit job of HB1 no longer decided its sums within its budget (``tools/README.rst``).

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Review findings G2, H2, P11 and P12 stay open (Design review).

Known limits of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A commit, release or clear that the APB side withdraws in a core reset ends with a slave error even where the core
  side acted on it on one side of the reset.
- The crossing test's loop stand-in checks its own handshake, and those checks were not seen failing.
- The top's coverage falls to 96.6% of lines and 95.3% of branches (98.4% and 97.0% in release 1.5), because the
  locked bench meets the APB side's new core reset paths only in part; the crossing and core reset tests drive them.
- The sign-off command decides an undetected mutant by a proof under a fixed limit of processor time, so a level's
  control figure can move by a mutant or two between runs (Verification, section Mutants).
- Top control mutant 107 (the core side's first take of a command moved to the staging edge) and lane mutant 29
  (the gain queue's copy of ``run`` reset to 1) have no test that catches them; each is answered by reasoning in
  Verification, section Mutants.

Release 1.5
-----------

Release 1.5 changes the top's control logic in the metal layers alone. The base layers of release 1.4's top, its
cells, their places, the pins and the clock tree stay as released, and the change uses 13 of the top's spare cells.
The lane is release 1.4's. The release is commit 267393a, signed off by one ``make signoff`` from a clean checkout
with the locked limits beside it (run ``make_signoff_1_5``), with the sign-off command's release runs recorded in
``runs/release_1_5.rst`` and the ECO in ``runs/eco_1_5.rst``.

What changed
~~~~~~~~~~~~

- A run whose ``RUN_LENGTH`` is 0 at its start edge is dropped there with no slot (finding E1). Before, a length
  set to 0 after the occasion was taken, by software or by the push after ``presetn`` alone, started a run of
  2\ :sup:`24` slots (63 ms) with ``dac_valid`` high.
- A sync that finds the block not aligned is never a sync fault (E2). Before, the first sync after a core reset set
  ``STATUS.sync_error`` when the loop was busy with a capture read that the reset had met.
- The configuration push after an APB reset disarms the update register (E4). Before, a commit armed across
  ``presetn`` alone loaded the reset values (fcw, phase and delay 0) at the next occasion.
- An APB access that needs the core side waits while the core side is in reset (E3). This is unchanged, because a
  fix needs a synchronizer of the core reset on ``pclk``, which no metal change gives. The Interface (section
  Accesses during a core reset) and the Integration notes (section Software and the core reset) give which accesses
  complete and the rule for software. The RTL fix is listed for the next base-layer revision.
- The core reset at the registers lasts at least 19 ``clk_core`` edges for the shortest ``rst_n``, not 23 as the
  documents of releases 1.0 to 1.4 said; the crossing needs 14.
- ``rtl/`` is release 1.4's. ``eco/rtl.patch`` is the change, which make applies to a copy, and
  ``eco/spare_change.tcl`` the same change in the spares' functions. ``make eco-route`` maps each gate onto the
  nearest free spare of its function (``eco/spares.tcl``), routes the 33 nets whose pins changed with every other
  wire held (``eco/route_changed.tcl``, ``eco/splice_routes.py``) and reads the layout back. The sign-off
  configuration ``prstx_eco`` keeps the release 1.4 top frozen but for its metal.
- ``make signoff`` rebuilds release 1.4's lane and top, holds their GDS and the top's final DEF to release 1.4's
  checksums (``make check-frozen-base``), runs the ECO, signs off ``prstx_lane``, ``prstx`` and ``prstx_eco`` and
  runs release 1.4's own checks beside the ECO's.
- New tests: ``make control-tests`` (the findings on the patched RTL), ``make control-tests-fail`` (each fails on
  release 1.4's RTL), ``make eco-control-tests-gates`` (the ECO's final netlist in gate simulation),
  ``make control-core-reset`` (the accesses during a core reset and the rule for software), ``make
  control-reset-length`` and ``make eco-unit`` (the clock and update register unit benches on the patched RTL).

Nets routed again
~~~~~~~~~~~~~~~~~

The change makes 13 new nets, one at each gate's output. It adds a spare input to 16 existing nets: the three OR5
sums of ``cfg_run_length`` and the start term of the run control, the released sync error and ``aligned``, and ten
nets of the configuration and update logic (the ``command_staged`` bits, ``copy``, the address decode and
``commit_load``'s complement). The nets of the five moved load pins are among these 16. It takes pins off four tie
nets. That is 33 nets, and the sign-off goal bounds them at 40. The mapping plan gave the same count before the ECO
ran, and the reading of the change (Design review, rows M1 to M14) checked it net by net.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - cells of the top added, removed, moved, resized
     - (new layout)
     - 0, 0, 0, 0
   * - nets routed again at the top
     - (new layout)
     - 33 (goal at most 40)
   * - spare cells used at the top, of 432 logic spares
     - none
     - 13, in clusters 04, 16 and 20, at most 22.1 um from the pins they meet
   * - top setup slack at SS, ``func`` / ``scan_shift``
     - +91.6 / +222.6 ps
     - +91.6 / +222.6 ps
   * - top hold slack at FF, both modes
     - +9.1 ps
     - +9.1 ps
   * - flat setup at SS / hold at FF across the hierarchy, ``func`` / ``scan_shift``
     - +49.7 / +8.8 and +7.3 ps
     - +49.7 / +8.8 and +7.3 ps
   * - ``clk_core`` skew within the top / across the hierarchy, ``func`` SS
     - 23.3 / 34.6 ps
     - 23.3 / 34.6 ps
   * - insertion at the lane flops, ``clk_core`` / divided, SS
     - 349.6 / 366.7 ps
     - 349.6 / 366.7 ps
   * - static drop, levels added, VDD / VSS
     - 2.60% / 2.26%
     - 2.60% / 2.26%
   * - chip idle standard-cell power against full load (limit 15%)
     - 11.43% (3.617 of 31.641 mW)
     - 11.43% (3.617 of 31.641 mW)

The figures of release 1.5 are those of run ``make_signoff_1_5``; the lane is release 1.4's. The change moved 133 of
the top's 12,587 setup endpoints at SS by 1 ps or more, none of them near the worst (``runs/eco_1_5.rst``).


Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's hand-off set is that of the ECO top, written into ``build/prstx_eco/tree/handoff/`` by ``make
eco-handoff``. The lane's set is release 1.4's (``build/handoff/prstx_lane``). Against release 1.4's top set:

.. list-table::
   :header-rows: 1

   * - view or rule
     - against release 1.4
   * - LEF (``prstx.lef``)
     - equal to release 1.4's byte for byte
   * - GDS
     - the metal of 33 nets differs; base layers, cells and fill are the same
   * - netlists (``prstx.v``, ``prstx_lvs.v``)
     - 13 spare cells have their inputs on logic nets and drive the change's nets, and five load pins read the
       change's nets
   * - SPEF, Liberty views of both modes, clock arrival files
     - written again from the ECO top; the clock arrivals differ by at most 0.1 ps
   * - ``spares.csv``
     - a column ``used_by`` names the gate of the change that each used spare carries
   * - constraint files (``prstx_handoff*.sdc``)
     - the same files
   * - function at the top's ports
     - findings E1, E2 and E4 as above. Software that wrote ``COMMIT`` before ``presetn`` alone must write it again
       after the APB reset.
   * - software and the core reset
     - the rule of the Integration notes, section Software and the core reset

Building releases 1.4 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is built by this release's ``make lane-route top-route handoff`` as well, and ``make check-frozen-base``
holds it to release 1.4's checksums. From its own commit, ``git checkout 7a60056`` and ``make signoff`` in a fresh
clone rebuild and sign off both levels, with the copies locked for release 1.4 beside the clone; those hold no
``flow/``, ``designs/`` or synthesis script, so the ones locked for release 1.5, which equal release 1.4's, serve
too. Release 1.3 is rebuilt from ``git checkout 86b3e19`` with the locked copies of release 1.3, as the notes of
release 1.4 say. Each release needs a build folder of its own.

Open items
~~~~~~~~~~

None in ``signoff/pending``. E3 stays open until the next base-layer revision, and review findings G2, H2, P11 and
P12 stay open (Design review).

Known limits
~~~~~~~~~~~~

Besides the known limits of release 1.4:

- The sign-off command decides an undetected mutant by a proof under a limit of processor time that ``patience``
  does not scale. Control mutant 102 of the top (the reset value of ``cfg_loop_enable``) needs 20 to 27 s of that
  26 s limit, so it is proved equivalent in some runs and survives in others. In ``make_signoff_1_5`` mutants 99
  and 102 were proved on release 1.4's top and left undecided on the ECO top, which therefore counts 16 of 20
  control mutants against 18 of 20. Every figure meets the bar.
- The unit benches that CI runs judge release 1.4's RTL; ``make eco-unit`` runs the clock and update register
  benches on the patched copy.
- The ECO's scratch routing session lists tens of thousands of violations between the held nets' special shapes,
  which the router's DRC check of the spliced layout does not find; only those that name a changed net fail it.

Release 1.4
-----------

Release 1.4 is a new base-layer revision of both levels. The function of release 1.3, which that release added by a
functional ECO on the routed top of release 1.2, is now in the RTL, and both levels are synthesized, placed and
routed from it with spare cells and decap fill. The ports, the registers and the behaviour at the top's ports are
those of release 1.3. The lane's layout is new as well, so its GDS is no longer that of release 1.0. The release is
commit 7a60056, signed off by one ``make signoff`` from a clean checkout with the locked limits beside it
(run ``make_signoff_1_4``), with the sign-off command's release runs recorded in ``runs/release_1_4.rst``.

What changed
~~~~~~~~~~~~

- The update gates of release 1.3 are in ``rtl/``. The fields' gate opens on ``commit_load``, ``loop_load`` or
  ``reset_top``, and both gates take ``scan_en`` as test enable (Clocks, resets and sync, table Gates of the update
  fields). The top is a layout of its own and no longer an ECO of release 1.2's.
- Both levels carry spare cells for a later change in the metal layers alone: 16 clusters in each lane and 24 at
  the top, each of 18 gates and two tie cells, with inputs tied and outputs open (Floorplan and placement, section
  Spare cells).
- Fill puts the kit's decap cells into every gap where one fits and plain fillers into the rest.
- Global placement holds each carrier's input word register to the row gap under its SRAM pair. Three carriers had
  it in the channel beside the SRAMs' pins, where hold buffers alone made up the 50 ps of hold that the SRAM view
  asks.
- Hold repair at the top may use the kit's delay cells (``HB1`` to ``HB4``), which give that delay in fewer cells.
- The input buffers of ``rst_n`` and ``presetn`` are ``BUFx4_ASAP7_75t_R`` and held against repair. With the
  ``BUFx2`` that repair had chosen, the router's noise analysis found a neighbour that could flip the ``presetn``
  net ahead of the APB reset synchronizer.
- The noise scan runs on both levels at SS and FF and names every net that a neighbour could flip. ``make signoff``
  fails on any such net ahead of a set or reset pin, a clock gate enable or a block pin. Sign-off still times
  without crosstalk.
- ``make signoff`` builds both levels and their hand-off sets, runs the sign-off command on ``prstx_lane`` and then
  on ``prstx``, and then the project's own checks in two lists side by side (Sign-off, section Running). The
  ``prstx_eco`` configuration, the patch and the checks of the ECO alone are gone. The scripts of a functional ECO
  stay for a later change given as a patch.
- The update gate check and the update register's unit bench of release 1.3 are the only versions, the side-by-side
  test is a unit bench (``make unit-side_by_side``), the faulty copies of the update gates are part of ``make
  bench-fail`` (35 bad inputs in all), and the scan capture check runs on the top's own netlist (``make
  check-capture``). The spare check, with 15 bad inputs, and a trace of the hold paths into the SRAMs are new
  (Verification, sections Update gate check and Layout checks).

.. list-table:: Figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - lane placed cells
     - 22,686
     - 22,987
   * - top placed cells (goal at most 34,000)
     - 32,914
     - 33,498 (33,018 without the spares)
   * - spare cells, each lane / top
     - none
     - 320 / 480
   * - decap cells, each lane / top
     - none
     - 10,379 / 23,233
   * - utilization, lane / top (starting figures 58% / 52%)
     - 61.0% / 53.9%
     - 61.8% / 53.9%
   * - chip idle standard-cell power against full load (limit 15%)
     - 11.74% (3.711 of 31.622 mW)
     - 11.43% (3.617 of 31.641 mW)
   * - the top's idle standard-cell power
     - 1.107 mW
     - 1.005 mW
   * - lane setup slack at SS / hold slack at FF
     - +36.6 / +11.7 ps
     - +49.7 / +10.0 ps
   * - top setup slack at SS, ``func`` / ``scan_shift``
     - +97.8 / +202.0 ps
     - +91.6 / +222.6 ps
   * - top hold slack at FF, both modes
     - +11.6 ps
     - +9.1 ps
   * - flat setup at SS / hold at FF across the hierarchy, ``func`` / ``scan_shift``
     - +36.6 / +11.1 and +9.0 ps
     - +49.7 / +8.8 and +7.3 ps
   * - ``clk_core`` skew within the top / across the hierarchy, ``func`` SS
     - 31.5 / 37.1 ps
     - 23.3 / 34.6 ps
   * - insertion at the lane flops, ``clk_core`` / divided, SS
     - 354.8 / 370.1 ps
     - 349.6 / 366.7 ps
   * - static drop, levels added, VDD / VSS
     - 2.53% / 2.23%
     - 2.60% / 2.26%

The figures of release 1.3 are those of its ECO top and of the lane of releases 1.0 to 1.3, from run
``make_signoff_1_3``. The spare cells count among the placed cells of both levels.

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off sets are written into ``build/handoff/`` again (``make handoff``), as for releases 1.0 to 1.2. Against
the sets of release 1.3:

.. list-table::
   :header-rows: 1

   * - view or rule
     - against release 1.3
   * - LEF of both levels (``prstx.lef``, ``prstx_lane.lef``)
     - equal to release 1.3's byte for byte
   * - GDS, netlists, SPEF and Liberty views of both modes, clock arrival files, of both levels
     - new layouts of both levels. The lane's views are no longer those of release 1.0.
   * - ``spares.csv``
     - new in each set, the list of the level's spare cells (Integration notes, section Spare cells and decap fill)
   * - netlists
     - the timing netlists (``prstx.v``, ``prstx_lane.v``) hold the spare cells, with open outputs and inputs on
       their clusters' tie nets. The LVS netlists also hold the decap cells, which have no signal pin.
   * - ``rst_n``, ``presetn``
     - each port's input buffer is a ``BUFx4_ASAP7_75t_R``, held against repair. The budgets are unchanged.
   * - constraint files of both levels (``prstx_handoff*.sdc``, ``prstx_lane_handoff_*.sdc``)
     - the same files, since ``constraints/`` is unchanged
   * - function at the top's ports
     - the same as release 1.3, cycle for cycle

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 stays buildable from its own commit. In a fresh clone, ``git checkout 86b3e19`` and ``make signoff``
rebuild release 1.2's lane and top, apply the ECO and sign off all three configurations, with the locked limits
beside the clone. That commit keeps release 1.2's RTL in ``rtl/`` and patches a copy, so the locked copies beside it
must be those of release 1.3, whose ``rtl/`` is release 1.2's. The copies locked for release 1.4 hold the changed
RTL. Its build folder must be its own, because the stage hashes of the two releases differ and each release's build
would redo the other's stages.

Open items
~~~~~~~~~~

None in ``signoff/pending``. Review findings G2, H2, P5, P11 and P12 stay open (Design review). The
update gates are untimed in a plain session of the shift mode, as the synthesis gates are, and an enable stuck at 1
is seen by no scan test. No script maps a change onto the spares yet, and some clusters stand in dense bins or at
the mouth of a channel, where a change finds fewer free tracks. Figures of the Integration notes that name a run of
release 1.0 to 1.3 describe that layout.

Known limits
~~~~~~~~~~~~

Besides the known limits of release 1.1:

- No dynamic drop analysis was run on either level, so the decap cells' effect is not measured.
- The kit has no Liberty view of its decap cells, so no leakage of theirs is in the power figures.
- The noise scan reads one extraction of each level at both SS and FF, because the kit's extraction rules hold a
  single corner.
- The SRAM hold trace is a report. It judges no limit and has no bad input.
- A spare flop that a change uses is not scanned.
- The router's warning of slow edges among the hardened blocks (41 pins over 118.1 ps at SS, 549 over 71.5 ps at FF
  on the top) is recorded and not cured. No limit asks for those edges, and sign-off's slew limits are met.

Release 1.3
-----------

Release 1.3 changes the two clock gates of the update fields by a functional ECO on the routed top of release 1.2.
The fields' gate opens only on the edges on which a commit or a loop update loads the fields, or in reset, and both
gates take ``scan_en`` as their test enable, so that a scan test sees their enables in capture (Clocks, resets and
sync, table Gates of the update fields). The lane, the die, the pins, the placement of every released cell and the
clock tree are those of release 1.2. The RTL, constraints and flow of release 1.2 stay in the repository as they
were, and ``make`` still builds its databases. The change is a patch to a copy of the RTL (``eco/rtl.patch``) and a
script on the routed database (``runs/eco_1_3.rst``), signed off in a configuration of its own
(``signoff/prstx_eco.toml``). The release is commit 86b3e19, signed off by one ``make signoff`` from a clean
checkout with the locked limits beside it (run ``make_signoff_1_3``), with the sign-off command's release runs
recorded in ``runs/release_1_3.rst``.

What changed
~~~~~~~~~~~~

- The fields' gate takes the fields' load condition (``commit_load``, ``loop_load`` or ``reset_top``) in place of
  the first ``clk_core`` cycle of each ``clk_div4`` cycle, so it stays closed while the chip idles (review finding
  G4).
- Both update gates take ``scan_en`` as test enable in place of ``scan_mode``. They are open in shift and follow
  their enables in capture, so a stuck enable changes what the scan outputs show (review finding G3).
- The ECO adds 12 cells for the new enable and moves, resizes or removes none. It routes 24 nets: the 12 new ones,
  and 12 whose pins changed. The test enables join the nearest leaves of the ``scan_en`` tree.
- The router's noise analysis on the released top names no net that switching neighbours could flip, so no net is
  cured (``runs/top_noise_1_2.rst``). Sign-off times without crosstalk.
- Tests beside the locked bench check the new rules: the ECO's update gate check and unit bench, a side-by-side run
  of the gated and ungated update registers (review finding G8), and a scan capture simulation on the ECO netlist
  and on release 1.2's. Since release 1.4 these tests run on ``rtl/`` (Verification, sections Update gate check and
  Scan capture check).

.. list-table:: Figures against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top placed cells (goal at most 34,000)
     - 32,902
     - 32,914
   * - cells added, removed, resized, moved by the ECO (goals at most 40 added, none moved)
     - 
     - 12, 0, 0, 0
   * - chip idle standard-cell power against full load (must be below release 1.2's)
     - 12.09% (3.838 of 31.748 mW)
     - 11.74% (3.711 of 31.622 mW)
   * - the top's idle standard-cell power
     - 1.235 mW
     - 1.107 mW
   * - top setup slack at SS, ``func`` / ``scan_shift``
     - +97.8 / +201.9 ps
     - +97.8 / +202.0 ps
   * - top hold slack at FF, both modes
     - +11.6 ps
     - +11.6 ps
   * - flat setup at SS / hold at FF across the hierarchy, ``func`` / ``scan_shift``
     - +36.6 / +11.4 and +11.2 ps
     - +36.6 / +11.1 and +9.0 ps
   * - ``clk_core`` skew within the top / across the hierarchy, ``func`` SS
     - 31.5 / 37.0 ps
     - 31.5 / 37.1 ps
   * - insertion at the lane flops, ``clk_core`` / divided, SS
     - 354.8 / 370.0 ps
     - 354.8 / 370.1 ps
   * - static drop, levels added, VDD / VSS
     - 2.53% / 2.23%
     - 2.53% / 2.23%

The top's idle standard-cell power falls by 0.128 mW, against the 0.09 mW that review finding G4 estimated. The
fields' gate no longer opens one cycle in four at full load either, so the full-load figure falls by 0.125 mW.
The new net from ``armed_q`` runs beside the root net of the carrier buffers' clock branch (``clknet_0__0780_``) and
adds 2.6 fF of coupling to it, which delays that branch by 4.9 ps at SS (``runs/eco_1_3.rst``). Flat timing gives a
port's input delay no credit for the common clock path, so the carrier inputs, timed against ``clk_core_free`` in
``scan_shift``, hold +9.0 ps there at FF, the smallest flat hold of the release and above the 5 ps that it keeps. The
read-in of the hand-off set holds them with 6.5 ps (Integration notes, section Checks of the views).

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off set of release 1.3 was written from the ECO's database into ``build/prstx_eco/tree/handoff/`` (``make
eco-handoff`` at commit 86b3e19). Against release 1.2's set:

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.2
   * - top LEF, the four SDC files (``prstx_handoff*.sdc``)
     - equal byte for byte
   * - top GDS, netlists (``prstx.v``, ``prstx_lvs.v``), SPEF at SS, TT and FF
     - new: 12 cells and 24 nets differ, inside the same outline with the same pins, cells and supply straps
   * - top Liberty at SS, TT and FF in both modes, ``prstx_clock_arrival.tcl``
     - written again; timing tables move by 0.32 ps at most, clock arrivals at the port registers by 0.8 ps at
       most, the area by 0.7 um2
   * - every view of the lane
     - equal byte for byte
   * - function at the top's ports
     - the same, cycle for cycle; only the scan capture of the two gates differs (Interface)

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

At commit 86b3e19, ``make`` builds release 1.2's databases as before, and ``make signoff`` signs them off before it
applies the ECO. Release 1.2's own commit, cb0020f, also builds it alone.

Open items
~~~~~~~~~~

None in ``signoff/pending``. Review finding G2 stays open: the update gates are untimed in a plain session of the
shift mode, as the synthesis gates are. An enable stuck at 1 is seen by no scan test on either release (finding
H2). The proof of the patched synthesis against the patched RTL covers the update register and the top's own
logic; the top's other units rest on the sign-off command's ``rtl`` check. No test patterns are handed over, the
joined scan chains of a chip are timed but not simulated, and capture mode has no view. Figures of the Integration
notes that name a run of release 1.0, 1.1 or 1.2 describe that layout.

Release 1.2
-----------

Release 1.2 takes area and idle power out of the top. The function, the lane's layout (its GDS is that of release
1.0 byte for byte), the die outlines, the pin sides and the SRAM places are those of release 1.1. The release is
commit cb0020f, signed off by one ``make signoff`` from a clean checkout with the locked limits beside it (run
``make_signoff_1_2``), with the sign-off command's release runs on the same layouts recorded in
``runs/release_1_2.rst``.

What changed
~~~~~~~~~~~~

- The update register's fields and their per-lane copies, 704 registers of the top's free ``clk_core`` branch
  that held their values while the chip idled, sit behind two clock gates of their own (Clocks, resets and sync,
  table Gates of the update fields). The top's ports and the lanes' pins keep their behaviour cycle for cycle.
- Design repair at the top mends the limits of Liberty and the constraints alone. The router's further buffering
  against switching neighbours put 4,560 buffers into the top of release 1.1 without a limit asking for them.
- The top's scan chains follow its clock branches, so no hold buffer is spent on a link between branches.
- The ECO stage mends hold endpoint by endpoint to 7 ps on the routed wires, and puts a delay buffer ahead of the
  one carrier input that flat timing held under 5 ps.
- Placement targets 60% density (62% before), and the settings keep the released die width.

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top placed cells (goal at most 34,000)
     - 39,891
     - 32,902
   * - chip idle standard-cell power against full load (target 12.5%, limit 15%)
     - 14.45% (4.727 of 32.719 mW)
     - 12.09% (3.838 of 31.748 mW)
   * - top setup slack at SS, ``func`` / ``scan_shift``
     - +69.4 / +158.9 ps
     - +97.8 / +201.9 ps
   * - top hold slack at FF, both modes
     - +6.8 ps
     - +11.6 ps
   * - flat setup at SS / hold at FF across the hierarchy
     - +36.6 / +6.8 ps
     - +36.6 / +11.2 ps
   * - ``clk_core`` skew within the top / across the hierarchy, ``func`` SS
     - 36.3 / 36.3 ps
     - 31.5 / 37.0 ps
   * - insertion at the lane flops, ``clk_core`` / divided, SS
     - 404.5 / 419.8 ps
     - 354.8 / 370.0 ps
   * - static drop, levels added, VDD / VSS
     - 2.53% / 2.24%
     - 2.53% / 2.23%

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view or rule
     - change
   * - top GDS, DEF, netlists and SPEF
     - a new layout inside the same outline, with the same pins, SRAM places and supply straps
   * - top timing views (``prstx_SS`` to ``prstx_FF``, both modes) and ``prstx_clock_arrival.tcl``
     - written again from the new layout; the clock reaches the port registers earlier (Integration notes)
   * - top LEF
     - the same pins, obstructions and supply pins
   * - lane views
     - unchanged
   * - ``upd_*`` between the top and the lanes
     - inside the block only: the lanes' update pins change only with ``upd_strobe`` (Interface, section Lane)

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays buildable from its own commit. In a fresh clone, ``git checkout 2156b4d`` and ``make signoff``
rebuild it and sign it off, with the locked limits beside the clone as for this release. Its build folder must be
its own, because the stage hashes of the two releases differ and each release's build would redo the other's
stages.

Open items
~~~~~~~~~~

None in ``signoff/pending``. The review of the update fields' gates leaves four findings open (Design review,
section Review of the update fields' clock gates): the gates are untimed in a plain session of the shift mode, their
test enable is ``scan_mode`` so scan capture cannot see their enables, the fields' gate opens in one cycle in four
at idle, and no side-by-side run of the gated and ungated registers is committed. The mutant scores are 27 of 30 over all modules and 18 of 20 in control logic in the lane, and 26 of 30 and 18 of
20 at the top, where mutant 99 (a lane's ``upd_strobe`` port register stuck at 1) is now proved equivalent,
because the update copies hold their values between strobes (Verification, section Mutants).
No test patterns are handed over, the joined scan chains of a chip are timed but not simulated, and capture mode
has no view. Figures of the Integration notes that name a run of release 1.0 or 1.1 describe that layout.

Release 1.1
-----------

Release 1.1 corrects the hand-off set of release 1.0 so that a chip team can read it in without change, and adds
the tests that release 1.0 listed as missing. The RTL, the constraints of both levels and the layouts are those of
release 1.0, and the GDS of both levels is the same byte for byte. The release is commit 2156b4d, signed off by one
``make signoff`` from a clean checkout (run ``make_signoff_1_1``), with the sign-off command's release runs on the
same layouts recorded in ``runs/release_1_1.rst``.

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view or rule
     - change
   * - lane constraints (``prstx_lane/``)
     - ``prstx_lane_handoff_func.sdc`` and ``prstx_lane_handoff_scan_shift.sdc`` replace the lane's implementation
       constraints, which read a helper of the sign-off command from its installation. They read the clock
       arrivals of each mode and corner from ``prstx_lane_clock_arrival.tcl`` beside them, as the top's
       constraints do, and name no path outside their folder.
   * - top LEF (``prstx.lef``)
     - every M9 strap of ``VDD`` and ``VSS`` is a supply pin, the 20 short straps of each rail over the SRAM
       columns included, so every feed point of the top's static drop analysis lies on a pin of its rail
       (Integration notes, section Supplies and routing). The GDS is unchanged.
   * - scan shift at the chip (``prstx.lef`` set)
     - ``prstx_handoff_instance_scan_shift.sdc`` constrains every instance of a chip in scan shift. The chains of
       two blocks join directly, ``scan_out[k]`` of one block to ``scan_in[k]`` of the next, because each block's
       chain ends on a lockup latch that opens on the falling edge (Integration notes, section Scan). The
       block-alone scan constraints now read the instance file, as the functional ones do.
   * - configuration fetch after a core reset
     - Interface, section Crossing edges, now states that every request but a read answers the fetch, that a
       request raised during a core reset is staged no earlier than *r* + 25, and that after both resets the reset
       push answers the fetch with no second push. The RTL is unchanged; the earlier text described a second push
       that the design never makes.
   * - clock figures
     - the README's clock table has TT beside SS and FF, and ``check-clock-tree`` holds every corner to the
       limits.

Tests added
~~~~~~~~~~~

- ``reset_together`` (seeds 7 and 11): ``rst_n`` and ``presetn`` released together and up to ten ``clk_core``
  periods apart in both orders, from a random start state, and both asserted in every cycle of a write, a read,
  the push and the fetch, with the exact ``pclk`` edge of the first access and the ``clk_core`` edge of every first
  beat predicted and checked (Verification, section Reset runs).
- The lane clock check, bound into every lane by ``make bench``: a stopped lane's gated branches carry no edge,
  a running or flushing lane's pass every edge, and ``clk_div2`` and ``clk_div4`` keep their ratio through a sync.
  It catches lane mutants 9, 98 and 105 and top mutants 23 and 95, but the sign-off command refuses a bench with a
  bound module, so its mutant figures do not count them (Verification, section Mutants).
- Hand-off checks: each set read alone from a fresh folder in both modes at SS, TT and FF, the lane's delivered
  constraints against its final netlist, every feed point of the drop analysis on a supply pin of its rail, and a
  chip with two blocks in scan shift with their chains joined. Each was seen failing on its bad inputs, among them
  the lane set and the LEF of release 1.0.

Open items
~~~~~~~~~~

None in ``signoff/pending``. The mutant scores are those of release 1.0, 27 of 30 over all modules and 18 of 20 in
control logic in the lane, and 26 of 30 and 17 of 20 at the top. Of the twelve survivors, five are caught by the
lane clock check, which the sign-off command does not run, and seven have a written answer without a test. The
joined scan chains of two blocks are timed but not simulated, and capture mode is timed by no view.

Known limits
~~~~~~~~~~~~

- The kit's ``fakeram_256x64`` has a typical-only timing view and no layout. Timing through the SRAMs carries twice
  the derate of the other cells, and their power is their Liberty figure plus the specification's 3 mW, so those
  slacks (the top's worst setup path among them), the top's power and its static drop are estimates. Their cells
  are empty in the GDS, and DRC and LVS take them as their LEF pins. The platform's simulation model of the SRAM is
  replaced by the project's own, because the former ORs a write into the old word.
- The kit has no LVS deck. LVS traces the metal and vias to the cells' pins, and extracts no device.
- The DRC deck ran on 100 of the top's 500 windows and 36 of the lane's 66, and the markers in rules that stock
  blocks also break are not judged.
- One set of RC rules serves every corner.
- The equivalence of each final netlist with the RTL rests 167 of 18,159 compare points at the top and 419 of 9,705
  in the lane on 20,000 random cycles.
- Power counts no glitches, because the workload runs without cell delays, and the idle ratio was measured at SS
  alone.
- The implementation constraints of each level take the mean clock arrival at the port registers from a helper
  of the sign-off command. The delivered constraints of both levels hold the measured arrivals instead and read
  nothing outside their folder.
- The GDS draws the M9 straps over the SRAM columns without pin shapes or labels. The LEF shows them as pins, and
  the layout check takes each as a drawn strap of its net.
- In a simulation without delays, a neighbour clocked by a flop-made ``clk_div4`` loses the first beat of every
  burst. The Integration notes give the remedy.
- No test patterns are handed over. The joined scan chains of a chip are timed, not simulated, and capture mode
  has no view.
- No timing tool other than OpenROAD and the router has read the hand-off sets.

Release 1.0
-----------

Release 1.0 hands Hilda-PRSTX to chip integration: the four-carrier PRS transmit upconverter in ASAP7 at
1.0625 GHz, with its lane partition and its top hardened to GDS. The release is commit 35fc63b. Both levels are
signed off by one ``make signoff`` from a clean checkout of that commit (run ``make_signoff_rerun``), and the
sign-off command's release runs on the same layouts are recorded in ``runs/release_1_0.rst``. The design files are
those of commit eda181e, whose clean run (``make_signoff_final``) gave the same GDS and figures.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of both levels, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers
     - ``rtl/common``, ``rtl/lane``, ``rtl/top``
   * - fixed-point reference model, which writes the test cases and the noise figure
     - ``model/``, ``tests/cases/``
   * - self-checking top-level testbench and the unit benches
     - ``tb/``, ``tests/unit/``
   * - constraints of each level in ``func`` and ``scan_shift``, and the hand-off constraints
     - ``constraints/``
   * - flow from synthesis to GDS, one script a stage, with the settings of each level
     - ``flow/``, ``mk/``, ``tools/``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - hand-off views of both levels (GDS, LEF, Liberty of both modes at SS, TT and FF, netlists, SPEF,
       constraints, manifest), written by ``make handoff``
     - ``build/handoff/``
   * - documents and run records
     - ``doc/``, ``runs/``

The Integration notes give the hand-off views and what the chip must provide around the block.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``make_signoff_rerun``
     - 35fc63b
     - lane SIGNOFF PASS, top SIGNOFF PASS, every own check and its bad inputs PASS
   * - ``make_signoff_final``
     - eda181e
     - the same verdicts, GDS and figures, but its timing bad inputs did not run (a fault of the make files, see
       the run record), so it was repeated
   * - ``release_1_0_lane``, ``release_1_0_top``
     - 35fc63b
     - the command's release bars on the layouts of ``make_signoff_rerun``

Changes since the layouts of RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sync fault and the alignment after a core reset (design review rows K1 and K2; Interface, section Sync and
  alignment). ``STATUS`` gains the ``aligned`` bit (bit 10), and ``STATUS.sync_error`` is cleared by writing 1 to
  bit 4. A sync is required after every core reset before traffic.
- The GDS writer names the via cells under each level's name.
- The top's die is 0.864 um narrower (190.944 by 246.240 um), because the floorplan derives it from the smaller
  synthesized netlist.

Open items
~~~~~~~~~~

None: ``signoff/pending`` is removed. The top's mutant score is 26 of 30 over all modules, exactly the bar, and
four survivors stay, each answered in Verification, section Mutants.
