Release 1.2
===========

Release 1.2 is commit cb0020f. It takes area and idle power out of the top of release 1.1 (commit 2156b4d): the
update register's fields and their per-lane copies sit behind clock gates of their own, design repair no longer
buffers against switching neighbours, the scan chains follow the clock branches, the ECO stage mends hold endpoint
by endpoint, placement targets 60% density, and the settings keep the released outline. The lane is unchanged.
The trials that led there are in ``runs/top_area_power_1_2.rst``.

``make signoff`` ran from a clean clone of that commit with the locked limits beside it (record
``make_signoff_1_2``) and gave SIGNOFF PASS for both levels, with ``lock`` passed and every own check and bad input
passing. The sign-off command was then run with its release bars on each level, one after the other, in the same
build folder and on the same layouts, with eight cores for the lane and ten for the top::

    signoff run signoff/prstx_lane.toml --release -j 8 --out build/signoff/release_prstx_lane
    signoff run signoff/prstx.toml --release -j 10 --out build/signoff/release_prstx

=====================  ======================  =========================================================
run                    time                    last line
=====================  ======================  =========================================================
``release_1_2_lane``   14 minutes 3 seconds    SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                               macros, antenna, rebuilt, levels, faults
``release_1_2_top``    16 minutes 59 seconds   SIGNOFF PASS prstx: 30 passed; not applicable: frozen,
                                               antenna, rebuilt, faults
=====================  ======================  =========================================================

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``lock`` passed at both levels.
``record`` compared each level's figures with ``runs/signoff.csv`` as ``make_signoff_1_2`` had written it, and
passed with 22 of 22 figures of the lane and 23 of 23 of the top within 2%. That file is committed after the
release commit, in commit 848c9ca, so a release run from a fresh clone of cb0020f alone must follow a ``make
signoff`` of it, which writes the same figures. From the top's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Figures against release 1.1
---------------------------

The lane's GDS is that of releases 1.0 and 1.1 byte for byte (SHA-256 45c2671e...), so every lane figure is the
same. The top's GDS is new (6a4edf68...) inside the same outline, with the same pins, SRAM places and supply
straps.

==========================================  ==================  ==================  =================================
figure                                      top, 1.1            top, 1.2            kept in 1.2
==========================================  ==================  ==================  =================================
setup SS, func / scan_shift                 +69.4 / +158.9 ps   +97.8 / +201.9 ps   at least +25 ps in func
hold FF, both modes                         +6.8 ps             +11.6 ps            at least +5 ps
flat setup SS / hold FF, func and shift     +36.6 / +6.8 ps     +36.6 / +11.2 ps    +25 / +5 ps
skew within the top, func / shift SS        36.3 / 36.3 ps      31.5 / 34.1 ps      at most 60 ps
skew across the hierarchy, func / shift SS  36.3 / 43.4 ps      37.0 / 37.0 ps      at most 80 ps
spread of the five divider sets, SS         12.3 ps (means)     4.3 ps (means),     at most 40 ps
                                                                20.5 ps (counts)
insertion at lane flops, clk_core / div     404.5 / 419.8 ps    354.8 / 370.0 ps    at most 540 / 640 ps
static drop, levels added, VDD / VSS        2.53% / 2.24%       2.53% / 2.23%       at most 2.7%
IR drop of the top                          2.27%               2.27%               
power, workload run                         56.1 mW             55.2 mW             
synthesized / placed cells                  28,771 / 39,891     28,598 / 32,902     placed at most 34,000 (goal)
chip idle against full load                 14.45%              12.09%              at most 12.5% (target)
chip full-load standard-cell power          32.719 mW           31.748 mW           at most 32.72 mW
coverage, lines / branches                  98.4% / 97.1%       98.4% / 97.0%       at least 90%
mutants, all / control                      26 / 17 of 30 / 20  26 / 18 of 30 / 20  the locked limits
bench runs                                  12                  12 (13 in make)     
die                                         190.944 x 246.24    190.944 x 246.24    unchanged
==========================================  ==================  ==================  =================================

The lane keeps +36.6 / +499.1 ps of setup and +11.7 ps of hold, 0.26% of drop, 27 of 30 and 18 of 20 mutants and
full coverage. Every figure of the top is from ``make_signoff_1_2``: the sign-off command's report, or the own
checks ``check-flat-timing``, ``check-clock-tree``, ``check-ir-sum`` and ``check-idle-power``.

The hand-off set of the release is what ``make handoff`` wrote in that build (``build/handoff/prstx/`` and
``build/handoff/prstx_lane/``). The lane's set is that of release 1.1. The top's views are written again from the
new layout.

What was not run for the release: no test patterns, no simulation of the scan chains of two joined blocks, no
view of capture mode, and no timing tool other than OpenROAD and the router on the hand-off sets. The lane clock
check and the update gate check run in ``make bench`` alone, since the sign-off command refuses a bench with a
bound module. The four open findings of the review of the update fields' gates are listed in the Design review.
The SRAM figures rest on the kit's typical-only view and are estimates.
