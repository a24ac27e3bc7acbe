Release 1.4
===========

Release 1.4 is commit 7a60056. It is a new base-layer revision of both levels with the function of release 1.3: the
update gates of release 1.3 are in the RTL, and both levels are laid out from it with spare cells for later changes
in the metal layers alone and with decap cells in the fill. The die, core, pins and pin order, the places of the
SRAMs and lanes, the supply grid and the bumps are those of release 1.3, and the LEF of each level equals release
1.3's byte for byte. The spare plan is in Floorplan and placement, section Spare cells, and its review in Design
review, section Spare cells.

``make signoff`` ran from a clean clone of that commit with the locked limits beside it (record
``make_signoff_1_4``) and gave SIGNOFF PASS for ``prstx_lane`` and ``prstx``, with ``lock`` passed in both and every
own check and bad input passing. The sign-off command was then run with its release bars on the lane and on the top,
one after the other, in the same build folder and on the same layouts, the lane's run beside the last of ``make
signoff``'s own checks::

    signoff run signoff/prstx_lane.toml --release -j 6 --out build/signoff/release_1_4_lane
    signoff run signoff/prstx.toml --release -j 6 --out build/signoff/release_1_4_top

=====================  ==========  ==================================================================
run                    time        last line
=====================  ==========  ==================================================================
``release_1_4_lane``   18 minutes  SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults
``release_1_4_top``    31 minutes  SIGNOFF PASS prstx: 30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults
=====================  ==========  ==================================================================

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``lock`` passed in both runs.
``record`` compared each level's figures with ``runs/signoff.csv`` as ``make_signoff_1_4`` had written it, and passed
with 22 of 22 figures of the lane and 23 of 23 of the top within 2%. That file is committed after the release
commit, so a release run from a fresh clone of 7a60056 alone must follow a ``make signoff`` of it, which writes the
same figures. From the top's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Spare and decap cells
---------------------

=========================================  ==================  ==================
figure                                     each lane           top
=========================================  ==================  ==================
spare clusters, of which in control logic  16, 3               24, 6
spare cells (gates and tie cells)          320 (288 and 32)    480 (432 and 48)
share of the placed cells                  1.39%               1.43%
largest distance, register to a cluster    17.6 um (plan 20)   24.8 um (plan 35)
decap cells, area                          10,379, 1,857 um²   23,233, 5,016 um²
filler cells                               10,435              15,884
=========================================  ==================  ==================

The chip carries 1,760 spare cells and 64,749 decap cells. The spare check of both final layouts passed, and its 15
bad inputs failed.

Figures against release 1.3
---------------------------

The figures of release 1.3 are those of its ECO top and of the lane of releases 1.0 to 1.3, from run
``make_signoff_1_3``. The lane's GDS is now 39a6e7ef... and the top's 168cc9c8....

==============================================  ===================  ===================  ===========================
figure                                          release 1.3          release 1.4          kept in 1.4
==============================================  ===================  ===================  ===========================
lane setup SS, func / scan_shift                +36.6 / +499.1 ps    +49.7 / +484.3 ps    at least +25 ps in func
lane hold FF, both modes                        +11.7 ps             +10.0 ps             at least +5 ps
top setup SS, func / scan_shift                 +97.8 / +202.0 ps    +91.6 / +222.6 ps    at least +25 ps in func
top hold FF, both modes                         +11.6 ps             +9.1 ps              at least +5 ps
flat setup SS / hold FF, func and shift         +36.6 / +11.1,       +49.7 / +8.8,        +25 / +5 ps
                                                +9.0 ps              +7.3 ps
skew within the top, func / shift SS            31.5 / 34.2 ps       23.3 / 48.3 ps       at most 60 ps
skew within each lane, func / shift SS          13.5 / 28.8 ps       13.1 / 30.3 ps       at most 60 ps
skew across the hierarchy, func / shift SS      37.1 / 37.1 ps       34.6 / 48.3 ps       at most 80 ps
spread of the five divider sets, SS             4.4 ps (means),      4.3 ps (means),      at most 40 ps
                                                20.6 ps (counts)     21.9 ps (counts)
insertion at lane flops, clk_core / divided     354.8 / 370.1 ps     349.6 / 366.7 ps     at most 540 / 640 ps
static drop, levels added, VDD / VSS            2.53% / 2.23%        2.60% / 2.26%        at most 2.7%
chip idle ratio                                 11.74%               11.43%               at most 12.5%
top placed cells, spares included               32,914               33,498               at most 34,000
lane placed cells                               22,686               22,987
synthesized cells, lane / top                   21,062 / 28,599      21,062 / 28,738
utilization, lane / top                         61.0% / 53.9%        61.8% / 53.9%
coverage of the top, lines / branches           98.4% / 97.0%        98.4% / 97.0%
mutants of the top, all / control               86.7% / 90%          86.7% / 85%
SLVT share                                      0%                   0%                   at most 28%
hold cells ahead of the SRAM pins               718                  600
==============================================  ===================  ===================  ===========================

Every margin of release 1.3 is kept. The hold slack of both levels and the flat hold fell by 1.7 to 2.5 ps with the
new layouts, and the skew within the top in ``scan_shift`` rose from 34.2 to 48.3 ps, all inside the margins. The
idle ratio fell by 0.31 points: the spare cells add 3.2 uW of leakage for the chip (0.01 points), the top's own cells
draw 0.102 mW less at idle in the new layout, and the lanes 0.008 mW more in all (README, section Power). The top's
synthesis of the changed RTL holds 139 more cells than release 1.2's; the ECO of release 1.3 had made the same change
with 12 cells on the routed database. The README's tables give every figure of ``make_signoff_1_4``.
