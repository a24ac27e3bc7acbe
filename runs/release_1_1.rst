Release 1.1
===========

Release 1.1 is commit 2156b4d. It keeps the RTL, the constraints and the layouts of release 1.0 (commit 35fc63b) and
corrects the hand-off set: the lane's delivered constraints read nothing outside their folder, the top's LEF shows
every M9 strap that the static drop analysis feeds as a supply pin, and the top's set gains instance constraints
for scan shift. It adds the ``reset_together`` testbench run, the lane clock check, the clock figures at TT and
the hand-off checks that read each set alone, compare the lane's constraints with its own timing, hold the feed
points to the LEF's pins and time a chip of two blocks in scan shift.

``make signoff`` ran from a clean clone of that commit (record ``make_signoff_1_1``) and gave SIGNOFF PASS for both
levels with every own check and bad input passing. The sign-off command was then run with its release bars on each
level, one after the other, in the same build folder and on the same layouts, now with the locked limits beside the
clone, with eight cores for the lane and ten for the top::

    signoff run signoff/prstx_lane.toml --release -j 8 --out build/signoff/release_prstx_lane
    signoff run signoff/prstx.toml --release -j 10 --out build/signoff/release_prstx

=====================  ======================  =========================================================
run                    time                    last line
=====================  ======================  =========================================================
``release_1_1_lane``   10 minutes 59 seconds   SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                               macros, antenna, rebuilt, levels, faults
``release_1_1_top``    15 minutes 21 seconds   SIGNOFF PASS prstx: 30 passed; not applicable: frozen,
                                               antenna, rebuilt, faults
=====================  ======================  =========================================================

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``lock`` passed at both levels,
and ``record`` passed with 22 of 22 figures of the lane and 23 of 23 of the top within 2% of ``runs/signoff.csv``,
which ``make_signoff_1_1`` left unchanged. From the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Figures against release 1.0
---------------------------

The GDS of both levels is that of release 1.0 byte for byte (lane SHA-256 45c2671e..., top a60671a7...), because no
input of a layout stage changed, so every layout, timing, power and drop figure is the same.

==============================  ==================  ==================  ==================  ==================
figure                          lane, 1.0           lane, 1.1           top, 1.0            top, 1.1
==============================  ==================  ==================  ==================  ==================
setup SS, func / scan_shift     +36.6 / +499.1 ps   +36.6 / +499.1 ps   +69.4 / +158.9 ps   +69.4 / +158.9 ps
hold FF, both modes             +11.7 ps            +11.7 ps            +6.8 ps             +6.8 ps
IR drop                         0.26%               0.26%               2.27% (VDD)         2.27% (VDD)
power, workload run             4.26 mW             4.26 mW             56.1 mW             56.1 mW
synthesized / placed cells      21,062 / 22,686     21,062 / 22,686     28,771 / 39,891     28,771 / 39,891
coverage, lines / branches      100% / 100%         100% / 100%         98.2% / 96.9%       98.4% / 97.1%
mutants, all / control          27 / 18 of 30 / 20  27 / 18 of 30 / 20  26 / 17 of 30 / 20  26 / 17 of 30 / 20
bench runs                      11                  12                  11                  12
==============================  ==================  ==================  ==================  ==================

The own checks of ``make_signoff_1_1`` give the same flat timing (+36.6 ps setup, +6.8 ps hold across the
hierarchy), insertion (404.5 ps on ``clk_core`` and 419.8 ps on the divided clocks at SS, 300.9 and 311.9 ps at TT),
idle power (14.45%), summed drops (2.53% VDD, 2.24% VSS) and SLVT share (0%) as release 1.0, and every hand-off
check of both releases passes with every bad input failing.

The hand-off set of the release is what ``make handoff`` wrote in that build (``build/handoff/prstx/`` and
``build/handoff/prstx_lane/``), each with a manifest that names commit 2156b4d and the run
(``make_signoff_2156b4d``, the default name of the run ``make_signoff_1_1``).

What was not run for the release: no test patterns, no simulation of the scan chains of two joined blocks, no
view of capture mode, and no timing tool other than OpenROAD and the router on the hand-off sets. The lane clock
check runs in ``make bench`` alone, since the sign-off command refuses a bench with a bound module, so the
command's mutant figures do not count the five survivors that it catches. The SRAM figures rest on the kit's
typical-only view and are estimates (Release notes, section Known limits).
