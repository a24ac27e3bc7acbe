Release 1.0
===========

Release 1.0 is commit 35fc63b. ``make signoff`` ran from a clean clone of that commit (record
``make_signoff_rerun``) and gave SIGNOFF PASS for both levels with every own check and every bad input passing.
The sign-off command was then run with its release bars on each level, one after the other, in the same build
folder and on the same layouts, with eight cores for the lane and ten for the top::

    signoff run signoff/prstx_lane.toml --release -j 8 --out build/signoff/release_prstx_lane
    signoff run signoff/prstx.toml --release -j 10 --out build/signoff/release_prstx

=====================  ======================  =========================================================
run                    time                    last line
=====================  ======================  =========================================================
``release_1_0_lane``   11 minutes 5 seconds    SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                               macros, antenna, rebuilt, levels, faults
``release_1_0_top``    18 minutes 33 seconds   SIGNOFF PASS prstx: 30 passed; not applicable: frozen,
                                               antenna, rebuilt, faults
=====================  ======================  =========================================================

With the release bars nothing may be open, and ``signoff/pending`` holds nothing. ``record`` passed at both levels
(23 of 23 figures of the top within 2% of ``runs/signoff.csv``), so the release runs reproduced the figures that
``make_signoff_final`` recorded. From the top's run::

    PASS  drc          3 of 3 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 1106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

==============================  ==================  ====================
figure                          lane                top
==============================  ==================  ====================
setup SS, func / scan_shift     +36.6 / +499.1 ps   +69.4 / +158.9 ps
hold FF, both modes             +11.7 ps            +6.8 ps
IR drop                         0.26%               2.27% (VDD)
power, workload run             4.26 mW             56.1 mW
synthesized / placed cells      21,062 / 22,686     28,771 / 39,891
die                             108.0 x 54.0 um     190.944 x 246.240 um
mutants, all modules            27 of 30            26 of 30
==============================  ==================  ====================

The own checks of ``make_signoff_rerun`` on the same layouts give flat timing +36.6 ps setup and +6.8 ps hold
across the hierarchy, insertion 404.5 ps (``clk_core``) and 419.8 ps (divided) at the lanes' flops, skew 36.3 ps,
idle power 14.45% of full load, the levels' drops adding to 2.53% (VDD) and 2.24% (VSS), SLVT 0%, and the hand-off
read-in passing with every bad input failing.

The hand-off set of the release is what ``make handoff`` wrote in that build (``build/handoff/prstx/`` and
``build/handoff/prstx_lane/``), each with a manifest that names the commit and the run (``make_signoff_35fc63b``).
It is rebuilt from the committed files by ``make handoff``.

What was not run for the release: no chip-level read-in in ``scan_shift``, no clock figures at TT, no test
patterns, and no timing tool other than OpenROAD and the router on the hand-off set. The SRAM figures rest on the
kit's typical-only view and are estimates (Release notes, section Known limits).
