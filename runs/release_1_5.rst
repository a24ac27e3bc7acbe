Release 1.5
===========

Release 1.5 is commit 267393a. It changes the top's control logic in the metal layers alone, on 13 spare cells of
the routed top of release 1.4, and fixes findings E1, E2 and E4 (Design review, section Release 1.5). The lane,
the top's base layers, its cells and places, the pins and the clock tree are those of release 1.4, and the top's
hand-off LEF equals release 1.4's byte for byte. The ECO is recorded in ``runs/eco_1_5.rst``.

``make signoff`` ran from a clean clone of that commit with the locked limits beside it (record ``make_signoff_1_5``,
113 minutes). It rebuilt release 1.4's lane and top, whose GDS and the top's final DEF equal release 1.4's
checksums (lane 39a6e7ef..., top 168cc9c8..., top DEF 76d2b321...), took the change onto the top's spares and gave
SIGNOFF PASS for ``prstx_lane``, ``prstx`` and ``prstx_eco``, with ``lock`` passed in all three and every own check
and bad input passing. The ECO top's GDS is ec953bfe... and its final DEF b49bf961...; the working build gave both
byte for byte. The sign-off command was then run with its release bars on the lane and on the ECO top, one after
the other, in the same build folder and on the same layouts, beside the last of ``make signoff``'s own checks::

    signoff run signoff/prstx_lane.toml --release -j 6 --out build/signoff/release_1_5_lane
    signoff run signoff/prstx_eco.toml --release -j 6 --out build/signoff/release_1_5_eco

=====================  ==========  ==================================================================
run                    time        last line
=====================  ==========  ==================================================================
``release_1_5_lane``   17 minutes  SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults
``release_1_5_eco``    29 minutes  SIGNOFF PASS prstx_eco: 31 passed; not applicable: antenna,
                                   rebuilt, faults
=====================  ==========  ==================================================================

``lock`` passed in both runs, and ``record`` with 22 of 22 figures of the lane and 23 of 23 of the ECO top within
2%. The ECO top's run passed ``frozen`` (7 of 7), ``levels``, ``goals`` (11 of 11: the placed cells, the four cell
counts at 0 and ``nets_rerouted`` 33 among them) and ``drc``.

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``record`` compared each level's
figures with ``runs/signoff.csv`` as ``make_signoff_1_5`` had written it. That file is committed after the release
commit, so a release run from a fresh clone of 267393a alone must follow a ``make signoff`` of it, which writes the
same figures. From the ECO top's run in ``make_signoff_1_5``::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1739 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS prstx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The change
----------

=======================================  ===================================================
figure                                   release 1.5
=======================================  ===================================================
cells added, removed, moved, resized     0, 0, 0, 0 (goals 0)
nets routed again                        33 (goal at most 40)
spares used                              13 of 432 logic spares, in clusters 04, 16 and 20
largest distance, gate to the pins       22.1 um (``eco_run_length_low`` on ``spare_20_or2x2_0``)
router violations on changed nets        0, and 0 on the whole spliced layout
equivalence with the patched RTL         proved (the layout job and the four changed units)
=======================================  ===================================================

Figures against release 1.4
---------------------------

The figures of release 1.4 are those of run ``make_signoff_1_4``. The lane is release 1.4's in both columns.

==============================================  ===================  ===================  ===========================
figure                                          release 1.4          release 1.5          kept in 1.5
==============================================  ===================  ===================  ===========================
lane setup SS, func / scan_shift                +49.7 / +484.3 ps    +49.7 / +484.3 ps    at least +25 ps in func
lane hold FF, both modes                        +10.0 ps             +10.0 ps             at least +5 ps
top setup SS, func / scan_shift                 +91.6 / +222.6 ps    +91.6 / +222.6 ps    at least +25 ps in func
top hold FF, both modes                         +9.1 ps              +9.1 ps              at least +5 ps
flat setup SS / hold FF, func and shift         +49.7 / +8.8,        +49.7 / +8.8,        +25 / +5 ps
                                                +7.3 ps              +7.3 ps
skew within the top, func / shift SS            23.3 / 48.3 ps       23.3 / 48.3 ps       at most 60 ps
skew across the hierarchy, func / shift SS      34.6 / 48.3 ps       34.6 / 48.3 ps       at most 80 ps
spread of the five divider sets, SS             4.3 ps (means),      4.3 ps (means),      at most 40 ps
                                                21.9 ps (counts)     21.9 ps (counts)
insertion at lane flops, clk_core / divided     349.6 / 366.7 ps     349.6 / 366.7 ps     at most 540 / 640 ps
static drop, levels added, VDD / VSS            2.60% / 2.26%        2.60% / 2.26%        at most 2.7%
chip idle ratio                                 11.43%               11.43%               at most 12.5%
top placed cells, spares included               33,498               33,498               at most 34,000
synthesized cells of the top                    28,738               28,785 (patched)
coverage of the top, lines / branches           98.4% / 97.0%        98.4% / 97.0%
mutants of the top, all / control               86.7% / 85%          86.7% / 80%
nets a neighbour could flip, SS and FF          0                    0
==============================================  ===================  ===================  ===========================

Every margin of release 1.4 is kept, and every main figure of timing, clocks, drop and power is release 1.4's to
the tenth of a ps or the hundredth of a percent; flat setup of the ``clk_div4_free`` group fell from +229.4 to +223.6
ps, far from the worst. The control mutants of the ECO top are drawn from the patched RTL: 16 of 20 are caught, and
95, 99, 102 and 111 survive, the same in ``make_signoff_1_5`` and in ``release_1_5_eco``. Release 1.4's top in
``make_signoff_1_5`` (``prstx``) caught 18 of 20, with 99 and 102 proved equivalent; on the ECO top both proofs
ended undecided in both runs (Verification, section Mutants).

Mutants 99 and 102
------------------

The sign-off command decides a mutant that the benches miss by a reachability proof, and each proof's command line
in the run folder shows a processor-time limit of 26 s. Timed alone on copies of the proof's model taken during a
run, the proof of mutant 102 did the same work every time and took 20.3 to 27.1 s of processor time over 14 repeats
on this machine (median 23.2 s), no slower four side by side than alone, and the command's wider second attempt did
not end within 300 s. ``patience`` multiplies the command's time-outs of whole tools, not this limit, so neither it
nor the job count makes the verdict repeat; the verdict follows how fast the machine runs the proof. Both verdicts
meet the bar of 70% of the control mutants, so no pending row is due.

Not run: no dynamic drop analysis on either level; the noise scan reads one extraction of each level at both
corners.
