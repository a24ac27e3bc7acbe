Top: trials for release 1.2, placed cells and idle power
========================================================

Release 1.1 placed 39,891 cells at the top and idled at 14.45% of full-load standard-cell power. The records "Top:
causes of the added cells" and "Top: where the standard-cell power goes at idle and at full load, release 1.1"
traced both to their causes. This record gives the trials that followed, each built from its own worktree of the
repository with a copy of the release 1.1 lane (whose views and GDS stay as released) and judged at global route,
then on the routed top by ``signoff run signoff/prstx.toml --only slack,electrical,clocks,power,ir,placement``
and by ``make check-idle-power`` on that run's outputs with the lanes of release 1.1. Stage figures are the flow's
own reports. Every trial ran the layout stages on eight threads, as ``make`` does.

Trials
------

=====  ===================================================================  ==============================
trial  change                                                               commits (on main)
=====  ===================================================================  ==============================
A      repair without the router's cures against switching neighbours,      b0c76b0, 6bdc76e, 0aa1d6c,
       chains by clock branch, the ECO's hold target of 7 ps                1352011
B      A, and the update fields behind their own clock gates (RTL);         0576072, f6230a9
       placement density 0.60
C      B on the released outline, placement density 0.62                   not kept
D      B on the released outline, placement density 0.60                   the two commits after f6230a9
=====  ===================================================================  ==============================

================================================  ===========  ===========  ===========  ===========  ===========
figure                                            release 1.1  A            B            C            D
================================================  ===========  ===========  ===========  ===========  ===========
die (um)                                          190.944 x    as 1.1       190.512 x    as 1.1       as 1.1
                                                  246.24                    246.24
global route, setup SS (ps)                       +60.2        +36.2        +63.2        +61.7        +69.5
global route, hold FF (ps)                        +12.2        +12.1        +12.0        +12.0        +12.2
design repair buffers at global route             4,560        0            0            0            0
route, setup SS (ps)                              +66.0        +41.5        +68.3        +61.2        +95.3
route, hold FF, func and scan_shift (ps)          +5.58        -7.19        +5.60        +3.52,       +9.57,
                                                                                         +2.40        +5.95
ECO cells                                         0            1            0            0            0
placed cells                                      39,891       32,940       33,451       34,809       32,901
sign-off setup SS, func (ps)                      +69.4        +44.2        +67.3        not run      +97.8
sign-off setup SS, scan_shift (ps)                +158.9       +254.0       +284.1       not run      +201.9
sign-off hold FF (ps)                             +6.8         +9.9         +9.4         not run      +11.6
sign-off clock skew (ps)                          27.5         34.2         44.2         not run      34.5
sign-off IR drop                                  2.27%        2.26%        2.25%        not run      2.25%
idle check, chip full load (mW)                   32.719       32.473       31.585       not run      31.747
idle check, chip idle (mW)                        4.727        4.633        3.726        not run      3.838
idle check, top's own cells, idle (mW)            2.123        2.030        1.122        not run      1.235
idle ratio                                        14.45%       14.27%       11.80%       not run      12.09%
================================================  ===========  ===========  ===========  ===========  ===========

Trial A took the slew and load buffers of global route from 4,560 to none, the area that timing-driven global
placement added in its own repair from 7.1% to 3.8% of the cell area, and the hold buffers on scan shift
paths from 1,341 to 195, but it moved the idle ratio only from 14.45 to 14.27%. The removed cells drew mostly at
full load (Top: where the standard-cell power goes, section Candidate fixes), so the idle target needs the update
fields gated. Its routed database missed hold by 7.19 ps at FF on one endpoint, the scan input of
``u_sync.lane_sync[0]`` from ``scan_in[2]``, which the chain order now starts in the east strip. The ECO's repair
pass then put in 1,243 buffers at a 12 ps target and 408 at 7 ps, although a timing session of the same database
and extraction found that single endpoint under 7 ps. The ECO now mends hold endpoint by endpoint, and trial A
closed with one delay buffer.

Trial B gated the update fields. Synthesis then reported a netlist 5 um2 smaller, and the floorplan, which derives
the die width from that area in steps of 0.432 um, gave a die one step narrower. At placement density 0.62 its
first global route overflowed two horizontal gcell edges by one track each, in the APB and configuration logic at
x = 45 um, y = 190 um::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 congestion:1
        bbox = (45.0300, 189.8100) - (45.6000, 190.3800) on Layer -

At 0.60 it routed, and the idle ratio fell to 11.80% with the top's own cells at 1.122 of 3.782 mW. The outline
must stay as released, so the settings now give the released width (``outline_width``), and trials C and D built
the gated netlist on it at both densities. At 0.62 (C) the top routed, but with 2,921 functional hold buffers and
50 balance buffers, against 1,151 and 26 at 0.60 (D), and with +2.4 ps of hold at FF in scan_shift on the flow's
extraction. Trial D is the layout that the release builds. Its idle ratio, 12.09%, is 0.29 points over trial B's,
mostly in the top's leakage at idle (0.168 against 0.117 mW), which follows the threshold voltages that repair
chose on the other placement.

Not run on the trials: the sign-off's DRC, LVS, equivalence, bench, gate-level and mutant checks, flat timing
across the hierarchy and the project's own clock-tree, scan and hand-off checks. Release 1.2's ``make signoff``
runs them on the layout of trial D.
