make signoff from a clean checkout
==================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit bebbec4 with an empty build folder. It rebuilt both
levels from their sources to GDS (the ECO stage had nothing to repair at either level), wrote the top's hand-off
set, ran the sign-off command on the lane and then on the top, and then every own check with its bad inputs. It
took 55 minutes on 15 cores and ended with this table (``build/signoff/results.txt``):

::

    prstx_lane PASS
    prstx OPEN
    check-bumps PASS
    check-sim PASS
    check-sim-fail PASS
    check-timing PASS
    check-timing-fail PASS
    check-power PASS
    check-power-fail PASS
    handoff-check PASS

The target fails, as it must while the top is not signed off: the top's run ends in SIGNOFF OPEN, with 28 checks
passing and the two items of ``signoff/pending`` open (the mutant score, 25 of 30, and the specification's
``clk_div2*`` entry). The rebuilt GDS of both levels equal those of the working build byte for byte (sha256
``840a25f1...`` for the top, ``33d5c789...`` for the lane), so the figures of runs ``lane_signoff_repeat`` and
``top_signoff_final`` stand for this rebuild too, and the sign-off command's record check found the top's figures
within 2% of ``runs/signoff.csv``. The idle power check gave 14.47% again, and the added IR drop 2.53% on VDD.
