Release 1.3
===========

Release 1.3 is commit 86b3e19. It changes the two clock gates of the update fields by a functional ECO on the
routed top of release 1.2 (commit cb0020f): the fields' gate opens only on the fields' own loads and in reset, and
both gates take ``scan_en`` as test enable (review findings G3 and G4). The lane, the die, the pins, every released
cell's place and the clock tree are those of release 1.2. The ECO itself is recorded in ``runs/eco_1_3.rst``, and
the noise analysis of the released top in ``runs/top_noise_1_2.rst``.

``make signoff`` ran from a clean clone of that commit with the locked limits beside it (record
``make_signoff_1_3``) and gave SIGNOFF PASS for ``prstx_lane``, ``prstx`` and ``prstx_eco``, with ``lock`` passed
in each and every own check and bad input passing. The sign-off command was then run with its release bars on the
lane and on the ECO top, one after the other, in the same build folder and on the same layouts, the lane's run
beside the last of ``make signoff``'s own checks::

    signoff run signoff/prstx_lane.toml --release -j 8 --out build/signoff/release_prstx_lane
    signoff run signoff/prstx_eco.toml --release -j 10 --out build/signoff/release_prstx_eco

=====================  ======================  =========================================================
run                    time                    last line
=====================  ======================  =========================================================
``release_1_3_lane``   11 minutes 38 seconds   SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                               macros, antenna, rebuilt, levels, faults
``release_1_3_eco``    17 minutes 38 seconds   SIGNOFF PASS prstx_eco: 31 passed; not applicable: antenna,
                                               rebuilt, faults
=====================  ======================  =========================================================

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``lock`` passed in both runs.
``record`` compared each configuration's figures with ``runs/signoff.csv`` as ``make_signoff_1_3`` had written it,
and passed with 22 of 22 figures of the lane and 23 of 23 of the ECO top within 2%.
That file is committed after the release commit, so a release run from a fresh clone of 86b3e19 alone must follow a
``make signoff`` of it, which writes the same figures. From the ECO top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  frozen       6 of 6 items passed, 127 s
    PASS  drc          3 of 3 items passed, 897 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Frozen figures
--------------

=================  ======
figure             ECO
=================  ======
cells added        12
cells removed      0
cells resized      0
cells moved        0
nets rerouted      24
=================  ======

The 12 cells are the new enable of the fields' gate (five inverters, two AND2, an AND3, an OR2 and an OR3). The 24
nets are the 12 new ones and 12 whose pins changed: the old enable and the two old test-enable nets, which lost a
pin, the two leaves of the ``scan_en`` tree and the seven register outputs that gained one. A comparison of the two
final DEFs finds no other net with new wiring.

Figures against release 1.2
---------------------------

The lane's GDS is that of releases 1.0 to 1.2 byte for byte (SHA-256 45c2671e...), so every lane figure is the same.
The ECO top's GDS is d89a75bd... inside the same outline, with the same pins, cells, places, SRAMs and supply straps
as release 1.2's (6a4edf68...).

==========================================  ==================  ==================  =================================
figure                                      top, 1.2            ECO top, 1.3        kept in 1.3
==========================================  ==================  ==================  =================================
setup SS, func / scan_shift                 +97.8 / +201.9 ps   +97.8 / +202.0 ps   at least +25 ps in func
hold FF, both modes                         +11.6 ps            +11.6 ps            at least +5 ps
flat setup SS / hold FF, func and shift     +36.6 / +11.4,      +36.6 / +11.1,      +25 / +5 ps
                                            +11.2 ps            +9.0 ps
skew within the top, func / shift SS        31.5 / 34.1 ps      31.5 / 34.2 ps      at most 60 ps
clk_div4 skew within the top, func SS       24.5 ps             29.6 ps             at most 60 ps
skew across the hierarchy, func / shift SS  37.0 / 37.0 ps      37.1 / 37.1 ps      at most 80 ps
spread of the five divider sets, SS         4.3 ps (means),     4.4 ps (means),     at most 40 ps
                                            20.5 ps (counts)    20.6 ps (counts)
insertion at lane flops, clk_core / div     354.8 / 370.0 ps    354.8 / 370.1 ps    at most 540 / 640 ps
static drop, levels added, VDD / VSS        2.53% / 2.23%       2.53% / 2.23%       at most 2.7%
IR drop of the top                          2.27%               2.27%
chip idle ratio                             12.09%              11.74%              below 12.09%
top idle standard-cell power                1.235 mW            1.107 mW
power, workload run                         55.2 mW             55.1 mW
synthesized / placed cells                  28,598 / 32,902     28,599 / 32,914     placed at most 34,000
coverage, lines / branches                  98.4% / 97.0%       98.4% / 97.0%       90%
mutants, all / control                      26 / 18 of 30 / 20  26 / 18 of 30 / 20  85% / 70%
==========================================  ==================  ==================  =================================

Every other figure of the README's tables equals release 1.2's: the lane's, the testbench's (samples per cycle,
update latency and spread, loop latency), the model's noise figure, the die and utilization, the SLVT share, the
clock-tree cell counts and the DRC and router counts.

The top's idle standard-cell power falls by 0.128 mW, against the 0.09 mW that review finding G4 estimated. The ECO's
new net from ``armed_q`` couples to the root of the carrier buffers' clock branch and delays that branch by 4.9 ps
at SS, which moves the flat hold of the carrier inputs in ``scan_shift`` and the top's ``clk_div4`` skew; both stay
within the margins kept.

Open
----

Review finding G2 (the update gates untimed in a plain session of the shift mode) stays open, and an enable stuck
at 1 is seen by no scan test (H2). The proof of the patched synthesis against the patched RTL covers the update
register and the top's own logic. No test patterns are handed over, the joined scan chains of a chip are timed but
not simulated, and capture mode has no view. The SRAM figures are estimates.
