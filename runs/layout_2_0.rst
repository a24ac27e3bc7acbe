Layouts of release 2.0
======================

Release 2.0 builds both levels again from ``rtl/``, which adds the lane's gain queue (two gains and a 50-stage
start line in each lane) and the crossing fixes at the top. The first layouts decided two settings of the lane.

Lane outline
------------

The lane's floorplan sized the die from the synthesized area at the starting utilization of 58%. The queue's
flops raised that area, and the first layout came out at 109.296 x 54.540 um. Its sign-off run without
``--record`` (``trial_lane``, working tree on 1f3499d) failed ``goals`` and ``record``::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 5961 (at most 5860)
    FAIL  record       19 of 22 items passed, 0 s
            fail core_area_um2: 5611.8, recorded as 5486.8 (within 110)
            fail die_area_um2: 5961, recorded as 5832 (within 117)

The same run failed ``mutants`` and ``rtl``, because the design files did not yet list the queue's source. A lane
wider than released would also move every pin and the top's floorplan. The floorplan now takes the outline's
height as well as its width from the settings, and the lane's settings give 108.0 x 54.0 um, the outline of
release 1.3.

Lane setup margin
-----------------

At 108 x 54 um the lane places at 63.7% and its first route gave +22.4 ps of setup at SS by the flow's own timing,
under the release's margin of 25 ps. The worst paths were the gain trim's sample multiplies, which take each
``gain_effective`` bit into 42 partial-product gates::

    22.4 u_gain.gain_effective[2]$_SDFF_PP0_/QN -> u_gain.product_x_low[24]$_SDFF_PP0_/D
    23.6 u_cordic.y[15][3]$_SDFF_PP0_/QN -> u_gain.product_y_low[26]$_SDFF_PP0_/D
    26.9 u_gain.gain_effective[9]$_SDFF_PP0_/QN -> u_gain.product_y_high[24]$_SDFF_PP0_/D

The placement, tree and global-route stages repaired setup to a margin of 0. With a margin of 40 ps the same
netlist routed at +69.0 ps by the flow's timing, and the sign-off run ``trial_lane2`` (the lane of commit c2f80b5,
without ``--record``) gave:

=============================  ===================  ====================
figure                         margin 0             margin 40 ps
=============================  ===================  ====================
setup at SS, ``func``          +22.4 ps (flow)      +72.3 ps (sign-off)
hold at FF, worst mode         not run              +8.6 ps (``scan_shift``, ``in_data[19]``)
placed cells                   not run              23,337
cell area                      not run              3,473.9 um2
=============================  ===================  ====================

``trial_lane2`` passed every check but ``record``, whose timed endpoints (13,350) lie more than 2% above release
1.4's 13,014 because of the queue's flops. ``make signoff`` records the new figures.

Top
---

The top's layout on that lane (commit c2f80b5) gave +102.7 ps of setup and +6.8 ps of hold at
FF by the flow's timing at global route, and its eco stage repaired hold to +7.7 ps. The APB side's change of
commit 8407056 (the configuration's reset values taken with the push) gave +88.5 ps and +11.3 ps after the eco
stage. A partial sign-off run on the first top (``trial_top_part``: crossings, structure, slack, clocks,
electrical, sdc, constrained, exceptions, size) passed every check, with +100.2 ps of setup and +9.4 ps of hold,
and its crossings check took the APB side's new synchronizer of ``rst_n`` as a reset crossing.

Top size
--------

The sign-off run ``trial_top2`` on the top of commit 43550ce passed every check but ``levels``, ``goals`` and
``record``. ``levels`` read the lane's trial report, which had failed ``record``, and ``record`` held the new
netlist to release 1.4's figures, which ``make signoff`` records anew. ``goals`` failed on the placed cells::

    FAIL  goals        5 of 6 items passed, 0 s
            fail placed_cells: 35673 (at most 34000)

The top had synthesized to 30,411 cells by the synthesis note, against 28,799 for release 1.5's RTL in the same
flow (30,647 by the sign-off command's count). Counted by unit in the two netlists, the estimator had grown from
5,274 to 6,418 cells; the other units moved by at most 212 (the APB side, whose logic
did change). The zero test of the prompt sum compared the correlator's raw 30-bit sums, which also feed the
estimator's leading zero count and shifter, and synthesis rebuilt that logic around the new load. The test now
reads the normalized sum, which is zero exactly when the sum is, and the top synthesizes to 29,129 cells by the
sign-off command's count and places 34,264 (commit 207b98a). That is 17.6% added by the layout, against 16.6% in release 1.4, and the goal,
which bounds those additions at 18% of the synthesized netlist, now follows release 2.0's netlist (34,372).

The same layout gave +55.2 ps of setup and +7.8 ps of hold at FF by the flow's timing after the eco stage.
